# rlq_top: the shared top of namibe-rlq with its eight slices.

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: its synthesized count at RTL freeze, about
# 35,000 cells. The first estimate of 12,000 left out the 16-entry return ingress,
# the spine registers beside each slice and the request buffers.
cells = 35000

[limits]
# The specification's 3% per rail at 1.25 times power-virus power is 2.4% at the
# virus power. The top keeps 1.8% of it and the slice 0.6%, because their drops add.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
mode = "func"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Link layer ports: the link layer block is adjacent.
[[timing.port]]
name = "link_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# SM issue, drain and wake ports: they cross the die.
[[timing.port]]
name = "sm*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register port, on reg_clk.
[[timing.port]]
name = "reg_req"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_write"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 4.0]

# Sustained return throughput, from the sustained workload run.
[[goal]]
figure = "bench_returns_per_cycle"
min = 2.0

# Return to wakeup at the SM port, without contention.
[[goal]]
figure = "bench_wake_latency_cycles"
max = 7

# Outline at RTL freeze: the L's bounding box around eight slices, the 50 um
# spine and channels of at most 12 um is 424,570 um2. About 1% is left for the
# spine's final width.
[[goal]]
figure = "die_area_um2"
max = 430000
