# Slice clock tree and post-tree repair

set ::clock_tree_built 0
source [file join [file dirname [info script]] load.tcl]
unset_dont_use $::env(SLICE_HOLD_CELLS)
set block [ord::get_db_block]
set clock_net [[[$block findBTerm clk] getNet] getName]

# Take the SRAM clock pins off the clock net. The tree builder would put the
# macros on a tree of their own, balanced apart from the flip-flops, so they
# are hung on the register tree after it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off $clock_net"

# build the register tree
repair_clock_inverters
log_cmd clock_tree_synthesis {*}$::env(SLICE_CTS_ARGS)

# Return the register clock pins that a leaf buffer drives, or nothing if it
# also drives other buffers.
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Return the number of clock buffers between a net and the root of its
# tree, with the net that the root buffer hangs on.
proc tree_position {net} {
  set depth 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return [list $depth [$net getName]]
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}

# Move each leaf buffer that stands more than 10 um from the centre of its
# sinks to that centre.
proc centre_leaf_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set sinks [leaf_sinks $inst]
    if {[llength $sinks] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) > 10 * $dbu} {
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  return $moved
}

# Place the leaf buffers at the centre of their sinks, then move each clock
# pin still more than 20 um from its leaf buffer to the nearest leaf buffer
# of the same tree and depth, and centre the buffers again. The H-tree left
# leaf buffers 30 to 60 um from their registers, and a few registers that
# far from their cluster, and those wires broke the clock pin slew limit.
puts "cts: [centre_leaf_buffers $block] leaf buffers moved to the centre of their sinks"
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [llength [leaf_sinks $inst]]} {
    set net [[$inst findITerm Y] getNet]
    dict lappend leaves [tree_position $net] $inst
  }
}
set moved 0
dict for {key buffers} $leaves {
  foreach buffer $buffers {
    lassign [$buffer getLocation] own_x own_y
    foreach iterm [leaf_sinks $buffer] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
      if {$own_distance <= 20 * $dbu} {
        continue
      }
      set best $buffer
      set best_distance $own_distance
      foreach other $buffers {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {2 * $best_distance < $own_distance} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        puts [format "cts: %s/%s moved to %s, %.1f um instead of %.1f um away" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}] [expr {double($own_distance) / $dbu}]]
      }
    }
  }
}
puts "cts: $moved clock pins moved to a nearer leaf buffer"
puts "cts: [centre_leaf_buffers $block] leaf buffers moved again"

# Return whether a clock net lies below a clock gate
proc on_gated_clock {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

# Hang each macro clock pin on the register tree. Its own buffer joins the
# leaf net of the nearest clock gate, so the macro is clocked one buffer
# after the gates, a little ahead of the gated flip-flops. Only gates on the
# ungated tree qualify, since the counters' group gates sit below their
# warp's gate, whose clock stops while the warp is idle.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![on_gated_clock [[$inst findITerm CLK] getNet]]} {
    lappend gate_pins [$inst findITerm CLK]
  }
}
puts "cts: [llength $gate_pins] gates on the ungated tree for the macro clock buffers"

set macro_buffer [[ord::get_db] findMaster $::env(SLICE_MACRO_CLOCK_BUFFER)]

# Find the M5 supply straps of the core grid, as x centre and y span, and the
# cells that legalization must not move.
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        dict lappend straps $supply [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Pair each VDD strap with the VSS strap beside it.
set pairs {}
foreach vdd [dict get $straps VDD] {
  lassign $vdd vdd_x vdd_low vdd_high
  foreach vss [dict get $straps VSS] {
    lassign $vss vss_x vss_low vss_high
    if {abs($vss_x - $vdd_x) < $dbu && $vss_low < $vdd_high && $vss_high > $vdd_low} {
      lappend pairs [list [expr {($vdd_x + $vss_x) / 2}] [expr {max($vdd_low, $vss_low)}] [expr {min($vdd_high, $vss_high)}]]
    }
  }
}

# Return the legal site on a row that puts a cell of the given width across
# a strap pair, nearest to the point, that overlaps no fixed cell. The list
# holds x, y and orientation.
proc strap_site {block pairs fixed_boxes width x y} {
  set best {}
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach pair $pairs {
      lassign $pair centre low high
      if {$row_y < $low || $row_y > $high} {
        continue
      }
      set site_x [expr {$origin + round(($centre - $width / 2.0 - $origin) / double($site_width)) * $site_width}]
      if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach fixed $fixed_boxes {
        lassign $fixed x0 y0 x1 y1
        if {$site_x < $x1 && $site_x + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $site_x [$box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach gate_pin $gate_pins {
    lassign [$gate_pin getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $gate_pin
      set distance $d
    }
  }
  set inst [$pin getInst]
  set name [string map {. _} [$inst getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$nearest getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Fix the buffer on the row across the nearest strap pair of the core
  # grid. A buffer beside the pin, at the end of a short row, drew its
  # current through several microns of M1 and M2 rail and gave the slice's
  # worst drop. Legalization then moves the other cells off its sites.
  set site [strap_site $block $pairs $fixed_boxes [$macro_buffer getWidth] $pin_x $pin_y]
  if {$site eq {}} {
    utl::error FLW 911 "No row site across a supply strap for [$buffer getName]."
  }
  lassign $site x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set box [$buffer getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "cts: %s/%s on %s, %.1f um away, buffer at (%.2f, %.2f)" [$inst getName] [[$pin getMTerm] getName] \
    [[$nearest getNet] getName] [expr {double($distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# legalize the tree
global_connect
estimate_parasitics -placement
log_cmd detailed_placement

# Read the constraints again, now that the port budgets can follow the
# registers' mean clock arrival.
set ::clock_tree_built 1
log_cmd read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean clock arrival at slow of all registers, and of those on
# the tree below a net.
proc register_arrivals {net} {
  set below {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set below [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]] 1
      }
    }
  }
  set all {}
  set tree {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [dict get $corners slow]
    lappend all $time
    if {[dict exists $below [get_full_name $pin]]} {
      lappend tree $time
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {[tcl::mathop::+ 0.0 {*}$tree] / max(1, [llength $tree])}]]
}

# Take delay buffers off the root of the ungated register tree while its
# registers are clocked more than 10 ps after the mean arrival of all
# registers, from which the port budgets count. Latency balancing matches
# that tree to the slowest gated branch, which clocked the SM input
# registers up to 44 ps late, a hold miss that repair could not mend
# without breaking setup.
set regs_net [$block findNet clk_regs]
while {$regs_net ne "NULL"} {
  lassign [register_arrivals $regs_net] all_mean tree_mean
  puts [format "cts: ungated registers clocked %.1f ps after the mean arrival at slow" [expr {($tree_mean - $all_mean) * 1e12}]]
  set root_buffer ""
  foreach iterm [$regs_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$tree_mean - $all_mean < 10e-12 || $root_buffer eq ""} {
    break
  }
  set input_net [[$root_buffer findITerm A] getNet]
  set delay_buffer ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set delay_buffer [$iterm getInst]
    }
  }
  if {$delay_buffer eq ""} {
    break
  }
  set upstream [[$delay_buffer findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm getInst] ne $delay_buffer} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  puts "cts: [$delay_buffer getName] taken off the ungated register tree"
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $input_net
  estimate_parasitics -placement
}
log_cmd read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "cts: before repair"

# Buffer scan_en, which placement left unbuffered under case analysis, then
# repair setup at slow and hold at both corners.
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "cts: after repair"

# report the tree
report_clock_skew
report_clock_latency
set worst 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: clock pin slew at most %.1f ps at %s" $worst $worst_pin]
foreach corner {slow fast} {
  puts [format "cts: mean register clock arrival %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
