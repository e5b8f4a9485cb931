# rlq_top ECO detailed route
#
# Routes in detail the nets that eco.tcl took the wires off: the delay
# cells' nets and the nets at the detailed route's markers. The
# router keeps every other wire. The rows are then filled again.
#
# The nets at markers that stand are not routed again in this session:
# on T16 a round that took their wires off, made them again for the global
# router and called the detailed router a second time stopped with signal
# 11 at the start of its second iteration.
#
# A router session started on a routed database reads every kept wire of a
# clock net at the net's non-default spacing, the tapered ends at its pins
# too: the database keeps no taper. T16's ECO route flagged 349 such ends
# against the rails and its neighbours, none of them a marker in the route
# that drew them, and could move neither side. The kept nets' rules are
# therefore set aside while the router runs and restored before the
# database is written; the nets it routes keep theirs.

source [file join [file dirname [info script]] load.tcl]
source $top_dir/layers.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Keep the wired nets as they are
# The database holds the global route's guides of every net. With guides, a
# net that kept its wires is routed again on top of them (run T16's first
# ECO route read 1.7 million markers in its first iteration), so the wired
# nets lose their guides, and the router keeps them for its first three
# iterations and only rips them up where a marker stands later.
proc drop_wired_guides {block} {
  set kept 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr kept
    }
  }
  return $kept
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
            puts "eco route: [$net getName] is split on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $layer ($x, $y)"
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

# Make a net again with its pins, signal type and non-default rule
# A router that starts on the database does not route a net that it read
# there, but routes one made while it watches (T16: the 38 delay cells'
# output nets, which eco.tcl made, got no guides, and neither did four
# kept nets whose wires were taken off after it started). A port net is
# not made again; it keeps the guides that the database holds.
proc remake_net {block net} {
  if {[llength [$net getBTerms]] > 0} {
    error "eco route: [$net getName] has a port and cannot be made again"
  }
  set name [$net getName]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $net
}

# Route the given nets globally, each made again while the router watches,
# and fail if one of them gets no guides
proc route_globally {block nets} {
  global_route -start_incremental
  set made {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getBTerms]] == 0} {
      set net [remake_net $block $net]
    }
    grt::add_net_to_route $net
    lappend made $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/reports/congestion_eco.rpt
  set unguided {}
  foreach net $made {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "eco route: [llength $unguided] of [llength $made] nets to route have no guides: [lrange $unguided 0 9]"
  }
  return $made
}

# Set aside the non-default rules of the nets that keep their wires, that
# is the wired nets without guides (see the head of this file)
set set_aside [dict create]
proc set_rules_aside {block} {
  global set_aside
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
      dict set set_aside [$net getName] [$rule getName]
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "eco route: non-default rules of $count kept nets set aside for the router"
}
proc restore_rules {block} {
  global set_aside
  dict for {name rule} $set_aside {
    [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
  }
  puts "eco route: non-default rules of [dict size $set_aside] nets restored"
}

# Take the wires off each net whose kept wire is split on one of its pins
# The router's first iterations read the end at the split as a pin
# connection, and the worker whose box edge falls on it finds none of the
# pin's access points inside its box and stops with DRT-1231 (T16's first
# ECO route, at a scan enable pin in the ingress). These nets are routed
# with the others from fresh guides.
set split [split_pin_nets $block]
foreach net $split {
  odb::dbWire_destroy [$net getWire]
}
puts "eco route: wires taken off [llength $split] nets split on a pin"

# Route the nets without wires globally
# eco.tcl took their wires off, and this router has seen no swap, so it
# routes these nets alone.
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unwired $net
  }
}
set unwired [route_globally $block $unwired]
puts "eco route: [llength $unwired] nets without wires routed globally"
puts "eco route: [drop_wired_guides $block] wired nets keep their wires"

# Route in detail
set end_iter $::env(TOP_ECO_ROUTE_ITER)
set drc_report $build_dir/reports/5_4_eco_drc.rpt
set route_args [list -output_maze $build_dir/maze_eco.log -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1]
set_rules_aside $block
detailed_route -output_drc $drc_report {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations routing violations after the first route"

# Repair antennas that routing left, then route the changed nets again
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  repair_antennas
  global_connect
  set_rules_aside $block
  detailed_route -output_drc $drc_report {*}$route_args
  incr antenna_round
}
check_antennas -report_file $build_dir/reports/eco_antennas.log
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations routing violations after $antenna_round antenna rounds"
if {[file exists $drc_report]} {
  file copy -force $drc_report $build_dir/reports/5_4_eco_drc_final.rpt
}

restore_rules $block

# Fail if a signal net is left without wires
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "eco route: [llength $open] nets without wires after the route: [lrange $open 0 9]"
}

# Fill the rows again, as the fill stage does
corner_guard_release $block
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/5_4_eco.odb
