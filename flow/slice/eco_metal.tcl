# Slice ECO detailed route

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
set_thread_count $::env(SLICE_ECO_ROUTE_THREADS)
set block [ord::get_db_block]

# List the nets of the markers in a router report, and the signal nets of
# the cells within a micron of each marker.
proc marker_nets {block report} {
  set micron [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $name 1
          }
        }
      }
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {($x1 - 1) * $micron}] [expr {($y1 - 1) * $micron}] \
        [expr {($x2 + 1) * $micron}] [expr {($y2 + 1) * $micron}]]
    }
  }
  close $file
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$bbox xMin] <= $x2 && [$bbox xMax] >= $x1 && [$bbox yMin] <= $y2 && [$bbox yMax] >= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $nets]
}

# List the signal nets whose kept wire is split on one of their own pins,
# that is where two pieces of the wire meet on a pin shape and one of them
# ends there without extension.
proc split_pin_nets {block} {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set ends [dict create]
    set previous {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        set truncated [expr {$op == $odb::dbWireDecoder_POINT_EXT && [lindex [$decoder getPoint_ext] 2] == 0}]
        if {[lindex $previous 0] eq $layer && [lrange $previous 1 2] ne [list $x $y]} {
          dict lappend ends [lrange $previous 0 2] [lindex $previous 3]
          dict lappend ends [list $layer $x $y] $truncated
        }
        set previous [list $layer $x $y $truncated]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
    }
    set joints {}
    dict for {point flags} $ends {
      if {[llength $flags] > 1 && 1 in $flags} {
        lappend joints $point
      }
    }
    set split 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        foreach point $joints {
          lassign $point layer x y
          if {[$pin_layer getName] eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax] \
                && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set split 1
            puts "eco: [$net getName] is split on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $layer ($x, $y)"
          }
        }
      }
    }
    if {$split} {
      lappend nets $net
    }
  }
  return $nets
}

# Take the wires off some nets and route them globally again, so that the
# detailed route takes them from fresh guides.
proc route_globally {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    grt::add_net_to_route $net
  }
  log_cmd global_route -end_incremental -allow_congestion
}

# Route again each net whose kept wire is split on one of its pins. The
# router's first three iterations read the end at the split as a pin
# connection, and the worker whose box edge falls on it finds none of the
# pin's access points inside its box and stops with DRT-1231.
set split [split_pin_nets $block]
if {[llength $split] > 0} {
  route_globally $split
}
puts "eco: wires taken off [llength $split] nets split on a pin"

# Route the changed nets in detail. Every net that kept its wires is left
# in place for the first three iterations.
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $::env(SLICE_ECO_ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1]
log_cmd detailed_route -output_drc $drc_report {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations after the first route"

# Route the nets at the markers and their neighbours again from fresh
# guides. The router keeps every wire that it did not rip up, so markers
# that stand for several iterations are cleared only by taking the wires
# off around them.
set round 0
while {$violations > 0 && $round < $::env(SLICE_ECO_REROUTE_ROUNDS)} {
  incr round
  set names [marker_nets $block $drc_report]
  set nets [split_pin_nets $block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  route_globally $nets
  puts "eco: round $round routes [llength $nets] nets at $violations markers and split pins again: [lrange $names 0 19]"
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  log_cmd detailed_route -output_drc $drc_report {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations routing violations after round $round"
}

# Repair antennas that routing left, then route the changed nets again.
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(SLICE_ANTENNA_ITERATIONS)} {
  repair_antennas
  global_connect
  set split [split_pin_nets $block]
  if {[llength $split] > 0} {
    route_globally $split
  }
  log_cmd detailed_route -output_drc $drc_report {*}$route_args
  incr antenna_round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations after $round rerouting and $antenna_round antenna rounds"

# fill the rows again
log_cmd filler_placement $::env(SLICE_FILL_CELLS)
global_connect
check_placement -verbose
report_design_area
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Stop the chain on a route that is not clean. The database stays for study.
if {$violations > 0} {
  error "eco: $violations routing violations left, see $drc_report"
}
