# rlq_top repair constraints

source [file join [file dirname [info script]] .. constraints rlq_top_func.sdc]

# Leave scan_en free, so that hold repair also covers the shift paths from
# each flip-flop to the next scan input.
unset_case_analysis [get_ports scan_en]

# Leave scan_en itself untimed. Every sign-off mode holds it constant, and
# timing it at the functional period would have repair build a tree of
# several thousand loads.
set_false_path -from [get_ports scan_en]

# Leave the hold of the SM inputs to the slices
# These paths run from the outer edges' ports through the 6 um port strip
# into the slices, whose constraints keep their hold margin with a -80 ps
# minimum input delay. Hold buffers for them overflowed the strip (run T5),
# so repair skips them, and sign-off times them in full.
set_false_path -hold -to [get_pins -filter "direction == input" u_slice_*/sm_*]

# Time both resets as shift mode does
# The functional constraints treat rst_n and reg_rst_n as asynchronous and
# drop their hold checks. In shift the tester drives them as ordinary
# inputs timed from the mean clock arrival, and there the core reset missed
# hold by 81 ps after extraction (run T14), so repair times them that way.
unset_path_exceptions -from [get_ports {rst_n reg_rst_n}]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [all_registers -clock clk]
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -clock clk]
