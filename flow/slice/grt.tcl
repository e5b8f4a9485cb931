# Slice global routing and repair on its parasitics

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
unset_dont_use $::env(SLICE_HOLD_CELLS)
set_propagated_clock [all_clocks]

# route globally
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(SLICE_GRT_ARGS)
estimate_parasitics -global_routing
report_stage "grt: before repair"

# Repair slew, capacitance and fanout, then setup and hold, each followed by
# legalization and rerouting of the nets that moved.
repair_design_helper
global_route -start_incremental
log_cmd detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup

# Repair hold with delay cells on the last pin of each short path that has
# setup slack to spare, the cell's delay at slow plus 10 ps. The cells
# HB1 to HB4 give 10 to 30 ps or more at fast, and up to 40, 70, 110 and
# 170 ps at slow behind a slow input edge. Hold repair
# by repair_timing buffers at the endpoint, and on the SM input paths,
# whose minimum input delay is negative, its delay cells took up to 62 ps
# of setup at slow. A round mends only paths that share no pin, since two
# cells on one path would each spend the same setup slack, and the search
# stops at the launching clock pin.
set hold_cells $::env(SLICE_HOLD_CELLS)
set slow_delays {40 70 110 170}
# The path search takes the libraries' unit (ps), and a path's slack comes
# back in seconds.
set margin_ps $::env(HOLD_SLACK_MARGIN)
set margin [expr {$margin_ps * 1e-12}]
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
    }
  }
}
set mended 0
for {set round 1} {$round <= 10} {incr round} {
  set misses {}
  foreach scene {fast slow} {
    set scale [expr {$scene eq "fast" ? 1.0 : 2.5}]
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $margin_ps] {
      set pins {}
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $clock_pins $name]} {
          break
        }
        lappend pins [list $name [$pin is_load]]
      }
      lappend misses [list [expr {($margin - [$end slack]) * 1e12 / $scale}] $pins]
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  set chosen {}
  set used {}
  foreach miss $misses {
    lassign $miss need pins
    set shared 0
    foreach entry $pins {
      if {[dict exists $used [lindex $entry 0]]} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    foreach entry $pins {
      lassign $entry pin load
      set size [expr {min(3, int($need / 10.0))}]
      if {$load && [get_property [get_pins $pin] slack_max] > [lindex $slow_delays $size] + 10} {
        dict set chosen $pin [lindex $hold_cells $size]
        foreach entry $pins {
          dict set used [lindex $entry 0] 1
        }
        break
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {pin cell} $chosen {
    incr mended
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
  }
  estimate_parasitics -global_routing
}
puts "grt: $mended delay cells added on short hold paths"

global_route -start_incremental
log_cmd detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
report_stage "grt: after repair"

# repair antennas
log_cmd repair_antennas -iterations $::env(SLICE_ANTENNA_ITERATIONS)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# report
estimate_parasitics -global_routing
report_stage "grt: final"
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
