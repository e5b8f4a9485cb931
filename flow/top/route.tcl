# rlq_top detailed routing

source [file join [file dirname [info script]] load.tcl]
source $top_dir/layers.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(ROUTE_THREADS)

# Route in detail
# The router stops after ROUTE_END_ITER iterations. In run T7 every iteration
# after the tenth took ten minutes on one thread and cleared at most three of
# about 95 violations, so the rest are left to sign-off's DRC and listed as
# misses. A marker report is written after every iteration, so that the
# violations can be located while the router still runs.
set end_iter $::env(ROUTE_END_ITER)
set drc_report $build_dir/reports/5_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 1 \
  -output_maze $build_dir/maze.log -droute_end_iter $end_iter -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "route: $violations routing violations after $end_iter iterations"
write_db $build_dir/5_2_route_main.odb

# Repair antennas that routing left, then route the changed nets again
# One round, with a shorter iteration cap: each round reroutes every region
# that still holds a violation.
set antenna_args [lreplace $route_args end-2 end-2 $::env(ROUTE_ANTENNA_END_ITER)]
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas
  global_connect
  detailed_route {*}$antenna_args
  incr round
}
check_antennas -report_file $build_dir/reports/drt_antennas.log

# Count routing violations
set violations [drt::detailed_route_num_drvs]
puts "route: $violations routing violations after $round antenna rounds"
report_design_area

write_db $build_dir/5_2_route.odb
