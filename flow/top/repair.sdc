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
