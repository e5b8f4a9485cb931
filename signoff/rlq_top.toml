# Top sign-off with the eight slices as hardened blocks
include = ["signoff/rlq_top.limits.toml", "signoff/rlq_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/rlq_top/1_synth.v"
odb = "build/rlq_top/6_final.odb"
gds = "build/rlq_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rlq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rlq_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/rlq_top_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/rlq_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rlq_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rlq_slice_n"
lef = "build/rlq_slice-n/rlq_slice_n.lef"
gds = "build/rlq_slice-n/6_final.gds"
lib = { slow = "build/rlq_slice-n/rlq_slice_n_slow.lib", fast = "build/rlq_slice-n/rlq_slice_n_fast.lib", typical = "build/rlq_slice-n/rlq_slice_n_typical.lib" }

[[macro]]
name = "rlq_slice_e"
lef = "build/rlq_slice-e/rlq_slice_e.lef"
gds = "build/rlq_slice-e/6_final.gds"
lib = { slow = "build/rlq_slice-e/rlq_slice_e_slow.lib", fast = "build/rlq_slice-e/rlq_slice_e_fast.lib", typical = "build/rlq_slice-e/rlq_slice_e_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, and the interface ignores bits 1:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port_core.core_ack"]
reason = "four-phase register port: request into clk and acknowledge into reg_clk, each through rlq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["u_reg_port_core.access_write", "u_reg_port_core.access_addr", "u_reg_port_core.access_wdata"]
reason = "held by the protocol from request to acknowledge, and captured on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_core.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held on clk until the request falls, and captured on reg_clk only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside resets, synchronized to their own clocks"

# Port budgets that the limits leave to the implementation: scan ports and the
# shift mode. Input drivers and output loads apply to every port.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "sm*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
