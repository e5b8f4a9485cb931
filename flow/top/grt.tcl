# rlq_top global routing and repair on its parasitics

source [file join [file dirname [info script]] load.tcl]
source $top_dir/layers.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_propagated_clock [all_clocks]

# Estimate the wires from the global route, but the clock nets from
# placement on M5 as the tree was built. The global route's layers made the
# far end of the east arm 50 to 70 ps early against the extracted route of
# run T11, where the M5 estimate came within 20 ps, so repair chased skew
# that the routed top does not have.
proc estimate_wires {} {
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
    }
  }
  est::set_parasitics_src global_routing
}

# Route globally
# Resistance-aware layer assignment takes the most critical nets, most of
# them long lane and spine nets, to the upper layers.
set grt_args [list -critical_nets_percentage 10 -resistance_aware -congestion_iterations 30 -allow_congestion -verbose]
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt {*}$grt_args
estimate_wires
report_stage "grt: before repair"

# Repair slew, capacitance and fanout, then setup and hold
# GRT_HOLD_REPAIR = 0 leaves hold to the tree stage's repair, for views
# whose clock pin is off by so much that repair would not end.
# Each repair is followed by legalization and a reroute of the nets that
# moved. Slew is repaired with a 25% margin, because the routed top read up
# to 0.44 ns against 0.32 on nets that global-route estimates had passed (run
# T8).
# Nets are also cut to 80 um. The extractor makes each straight wire one
# resistor and puts its coupling capacitance on one end. On a 153 um M3 net
# of run T11 that was the far end, and the wire's delay came out at 112 ps
# against the estimate's 56 ps. The error grows with the square of the length.
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 80
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt {*}$grt_args
estimate_wires
# Buffer removal would undo the cuts to 80 um on the critical nets.
# Setup is repaired to a 20 ps margin. Against run T14's extraction, the
# global-route estimate of the endpoints within 50 ps of a miss was right on
# average but off by 35 ps (one standard deviation).
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffer_removal -verbose
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
}
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt {*}$grt_args
global_connect
estimate_wires
report_stage "grt: after repair"

# Repair antennas
# The platform's LEF has no antenna rules, so this finds nothing unless the
# kit changes. It runs so that the check is on record.
repair_antennas -iterations 5
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/grt_antennas.log

# report
report_stage "grt: final"
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -digits 1 -fields {slew cap fanout}

write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
