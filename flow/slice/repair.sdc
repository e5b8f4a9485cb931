# Slice constraints for repair in the back-end stages

source [file join [file dirname [info script]] .. constraints rlq_slice_func.sdc]

# Leave scan_en free, so that hold repair also covers the shift paths from
# each flip-flop to the next scan input.
unset_case_analysis [get_ports scan_en]

# Time scan_en itself for hold only. It changes between shift and capture
# at the 10 ns shift clock, and the functional period would have repair
# rebuild its tree of several thousand loads.
set_false_path -setup -from [get_ports scan_en]

# Repair the macro data inputs to 8 ps more hold slack than the flip-flops.
# Their wires are long and routed late, and extraction took up to 6 ps off
# the hold slack that global routing showed there. An uncertainty on a pin
# replaces the clock's for both checks, so the pins get the clock's 28 ps of
# setup uncertainty as well.
set macro_clock_pins [get_pins -quiet {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -setup 28 $macro_clock_pins
set_clock_uncertainty -hold 16 $macro_clock_pins
