# Slice constraints shared by all modes

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% instead of 5%, because their Liberty views are
# typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive the clock pin like a leaf buffer of the top's tree, the data inputs
# like a spine register's output, and load the outputs with a spine wire and
# register input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the slice's registers.
# The top's registers that face a port get what the slice leaves of the
# 943 ps, minus 28 ps of uncertainty:
#   rtn_* in 250 ps: the E2 register beside the slice (60 ps clock to output
#     at SS) and up to 50 um of spine wire; the return input register keeps 665 ps.
#   rst_n in 250 ps: the per-slice reset register sits beside E2.
#   req_* out 300 ps, req_ready in 300 ps: the arm merge register can be four
#     slice widths along the spine, so the top needs the longer wire budget.
#   rtn_drop out, bist_* in and out 300 ps: top registers in the spine.
#   sm_* in and out 500 ps: the top port's 470 ps plus 30 ps through the top's
#     port strip, so drain and wake registers keep 415 ps to the pin.
# The minimum input delay of 20 ps is the fastest clock to output of the
# launching register in the top. The sm_* inputs are the exception: they
# pass the top unregistered and are timed there from the top's mean clock
# arrival, about 350 ps later than the slice's at SS, and the 5% derate on
# that longer clock path takes up to 83 ps of hold (run T4). Their minimum
# of -80 ps makes the slice keep that margin itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# return input
set_input_delay {*}$outside -max 250 [get_ports {rtn_valid rtn_data[*] rtn_tag[*]}]
set_input_delay {*}$outside -min 20 [get_ports {rtn_valid rtn_data[*] rtn_tag[*]}]
set_output_delay {*}$outside -max 300 [get_ports {rtn_drop[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rtn_drop[*]}]

# reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# line requests
set_output_delay {*}$outside -max 300 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 300 [get_ports req_ready]
set_input_delay {*}$outside -min 20 [get_ports req_ready]

# memory BIST control
set_input_delay {*}$outside -max 300 [get_ports bist_start]
set_input_delay {*}$outside -min 20 [get_ports bist_start]
set_output_delay {*}$outside -max 300 [get_ports {bist_busy bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_busy bist_fail[*]}]

# SM issue
set_input_delay {*}$outside -max 500 [get_ports {sm_iss_valid sm_iss_warp[*] sm_iss_dest[*] sm_iss_mask[*] sm_iss_addr[*]}]
set_input_delay {*}$outside -min -80 [get_ports {sm_iss_valid sm_iss_warp[*] sm_iss_dest[*] sm_iss_mask[*] sm_iss_addr[*]}]
set_output_delay {*}$outside -max 500 [get_ports sm_iss_ready]
set_output_delay {*}$outside -min 0 [get_ports sm_iss_ready]

# SM drain and wake
set_output_delay {*}$outside -max 500 [get_ports {sm_drn_valid sm_drn_data[*] sm_drn_warp[*] sm_drn_dest[*] sm_drn_line[*] sm_drn_lanes[*] sm_drn_last}]
set_output_delay {*}$outside -min 0 [get_ports {sm_drn_valid sm_drn_data[*] sm_drn_warp[*] sm_drn_dest[*] sm_drn_line[*] sm_drn_lanes[*] sm_drn_last}]
set_input_delay {*}$outside -max 500 [get_ports sm_drn_ready]
set_input_delay {*}$outside -min -80 [get_ports sm_drn_ready]
set_output_delay {*}$outside -max 500 [get_ports {sm_wake_valid sm_wake_warp[*] sm_wake_group[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sm_wake_valid sm_wake_warp[*] sm_wake_group[*]}]
