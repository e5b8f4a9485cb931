# rlq_top placement

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_db $build_dir/3_pdn.odb
read_sdc flow/constraints/rlq_top_func.sdc
set block [ord::get_db_block]

# Set wire parasitics
# The platform leaves M8 and M9 without resistance, which stops power-grid
# analysis, so they take the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep repair to LVT cells
# SLVT is held back for the timing repair that follows the clock tree.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Buffer the ports
buffer_ports -inputs -outputs

# Return the slice pin that a register drives, directly or through an
# inverter, or else the slice pin that drives it
proc facing_slice_pin {register slice} {
  foreach input [$register getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] eq $slice} {
      return $driver
    }
  }
  foreach output [$register getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set cell [$sink getInst]
      if {$cell eq $slice} {
        return $sink
      }
      if {[string match INV* [[$cell getMaster] getName]] && [$sink isInputSignal]} {
        set next [[$cell findITerm Y] getNet]
        if {$next eq "NULL"} {
          continue
        }
        foreach pin [$next getITerms] {
          if {[$pin getInst] eq $slice} {
            return $pin
          }
        }
      }
    }
  }
  return ""
}

# Return the logic that feeds only the given cells, with the sinks of each
# The walk goes back from the cells' inputs and takes a combinational driver
# once every sink of its output is taken, so nets shared with other units,
# such as the lanes, end it.
proc private_fanin {cells} {
  set members [dict create]
  foreach cell $cells {
    dict set members $cell 1
  }
  set found {}
  set queue $cells
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set sinks {}
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[[$output getNet] getBTermCount] > 0} {
          set sinks ""
          break
        }
        foreach sink [[$output getNet] getITerms] {
          if {$sink ne $output} {
            lappend sinks [$sink getInst]
          }
        }
      }
      if {$sinks eq "" || ![tcl::mathfunc::min {*}[lmap sink $sinks {dict exists $members $sink}]]} {
        continue
      }
      dict set members $inst 1
      lappend found [list $inst $sinks]
      lappend queue $inst
    }
  }
  return $found
}

# Place cells in a band of rows, each on the free site nearest its target
# Targets are pairs of a cell and its position along the band. Below and
# above fill rows from the west, the band running in x under or over the
# edge. West and east fill rows away from an edge in x, the band running in
# y. Each cell stays fixed through global placement.
proc place_in_band {targets rows side edge} {
  set site [[[lindex $rows 0] getSite] getWidth]
  set cursor {}
  foreach row $rows {
    set box [$row getBBox]
    dict set cursor $row [expr {$side eq "west" ? $edge : [$box xMin]}]
  }
  set placed {}
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target cell along
    set width [[$cell getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set free [dict get $cursor $row]
      switch $side {
        below - above {
          set start [expr {max($along - $width / 2, $free)}]
          set x [expr {[$box xMin] + ($start - [$box xMin] + $site - 1) / $site * $site}]
          set cost [expr {abs($x + $width / 2 - $along) + abs($middle - $edge)}]
        }
        west {
          set x [expr {[$box xMin] + ($free - $width - [$box xMin]) / $site * $site}]
          set cost [expr {abs($middle - $along) + $edge - $x - $width}]
        }
        east {
          set x [expr {[$box xMin] + ($free - [$box xMin] + $site - 1) / $site * $site}]
          set cost [expr {abs($middle - $along) + $x - $edge}]
        }
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
    if {$best eq ""} {
      error "no room in the band for [$cell getName]"
    }
    lassign $best cost row x
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    dict set cursor $row [expr {$side eq "west" ? $x : $x + $width}]
    lappend placed $cell
  }
  return $placed
}

# Place the spine registers and their lane select beside their slices
# Each u_xbar_final_N register drives one return pin of its slice or takes
# one drop pin, and the slice's reset register drives its rst_n pin. The
# lane select, the logic that feeds this unit only, goes beside the register,
# so that each lane bit crosses the spine once. Left to global placement, the
# reset registers sat on their own up to 150 um from their slices, where the
# tree reached them 200 ps late (run T10). Each register goes on the first
# 5.4 um of rows clear of the slice's halo, on the free site nearest the pin
# that it drives, and its select cells follow it. A region per slice made
# global placement diverge (GPL-0304), because the region's free area came
# out negative on the L.
set band [ord::microns_to_dbu 5.4]
set pinned {}
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [$block findInst u_slice_$slice]
  set box [$inst getBBox]
  set north [expr {[[$inst getMaster] getName] eq "rlq_slice_n"}]

  # Collect the rows beside the slice's spine side
  # A north slice's band is the rows below it, an east slice's band the ends
  # of the rows to its west.
  set beside {}
  foreach row [$block getRows] {
    set rows [$row getBBox]
    if {$north && [$rows xMax] > [$box xMin] && [$rows xMin] < [$box xMax] && [$rows yMax] <= [$box yMin]} {
      lappend beside [list $row [$rows yMax]]
    } elseif {!$north && [$rows yMin] >= [$box yMin] && [$rows yMax] <= [$box yMax] && [$rows xMax] <= [$box xMin]} {
      lappend beside [list $row [$rows xMax]]
    }
  }
  set edge [tcl::mathfunc::max {*}[lmap item $beside {lindex $item 1}]]
  set band_rows {}
  foreach item $beside {
    lassign $item row reach
    if {$reach == $edge || ($north && $reach > $edge - $band)} {
      lappend band_rows $row
    }
  }

  # Find each register's pin
  # The clock gate drives no slice pin and goes to the middle of the pins.
  set registers {}
  set along {}
  foreach cell [get_cells [list u_xbar_final_$slice.* "u_reset_ctrl.slice_rst_n\[$slice\]*"]] {
    set register [sta::sta_to_db_inst $cell]
    lappend registers $register
    set pin [facing_slice_pin $register $inst]
    if {$pin ne ""} {
      set pin_box [$pin getBBox]
      dict set along $register [expr {$north ? ([$pin_box xMin] + [$pin_box xMax]) / 2 : ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  set pins [dict values $along]
  set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
  foreach register $registers {
    if {![dict exists $along $register]} {
      dict set along $register $middle
    }
  }

  # Give each select cell the mean position of its sinks
  set select [private_fanin $registers]
  foreach item $select {
    lassign $item cell sinks
    set positions [lmap sink $sinks {dict get $along $sink}]
    dict set along $cell [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$positions]] / [llength $positions])}]
  }

  set targets {}
  dict for {cell position} $along {
    lappend targets [list $cell $position]
  }
  set placed [place_in_band $targets $band_rows [expr {$north ? "below" : "west"}] $edge]
  lappend pinned {*}$placed
  puts [format "Spine of u_slice_%d: %d registers and %d select cells placed, %d registers beside their pins" \
    $slice [llength $registers] [llength $select] [llength $pins]]
}

# Place the port buffers of the link layer block at their pins
# The link return pins sit on the horizontal notch edge and the others on the
# vertical one. Each buffer goes on the nearest free site inside the edge, so
# that the pin's wire is a stub and global placement pulls the ingress and
# pick logic to the junction.
set notch [[lindex [$block getObstructions] 0] getBBox]
set notch_width [$notch xMax]
set notch_height [$notch yMax]
set depth [ord::microns_to_dbu 3.0]
set horizontal {}
set vertical {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$net getITermCount] != 1} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] <= $notch_height && [$pin yMax] >= $notch_height && [$pin xMax] <= $notch_width} {
    lappend horizontal [list $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  } elseif {[$pin xMin] <= $notch_width && [$pin xMax] >= $notch_width && [$pin yMax] <= $notch_height} {
    lappend vertical [list $buffer [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
}
set above_rows {}
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_height && [$box yMin] < $notch_height + $depth && [$box xMin] < $notch_width} {
    lappend above_rows $row
  } elseif {[$box yMax] <= $notch_height && [$box xMin] < $notch_width + $depth} {
    lappend east_rows $row
  }
}
lappend pinned {*}[place_in_band $horizontal $above_rows above $notch_height]
lappend pinned {*}[place_in_band $vertical $east_rows east $notch_width]
puts [format "Port buffers: %d on the horizontal notch edge, %d on the vertical one" \
  [llength $horizontal] [llength $vertical]]

# Place the SM port buffers at their pins
# Each SM pin on the outer edges faces its slice pin across the port strip,
# so its buffer goes on the free site nearest the pin and every wire in the
# strip stays straight. Left to global placement, the buffers of u_slice_5
# spread 30 um past its pins and overflowed the strip (run T5).
set die [$block getDieArea]
set north {}
set east {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match sm* [$bterm getName]] || [$net getITermCount] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMax] >= [$die yMax]} {
    lappend north [list $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  } elseif {[$pin xMax] >= [$die xMax]} {
    lappend east [list $buffer [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
}
set below_rows {}
set west_rows {}
set east_edge [$die xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$die yMax] - $depth} {
    lappend below_rows $row
  } elseif {[$box xMax] > [$die xMax] - $depth} {
    lappend west_rows $row
    set east_edge [expr {min($east_edge, [$box xMax])}]
  }
}
lappend pinned {*}[place_in_band $north $below_rows below [$die yMax]]
lappend pinned {*}[place_in_band $east $west_rows west $east_edge]
puts [format "Port buffers: %d on the north edge, %d on the east edge" [llength $north] [llength $east]]

# Thin out the cells at the notch's inner corner
# The return lanes, the ingress entries and the crossbar converge on the
# corner, and the router left most of its violations in a 2 x 3 um spot
# there, among some 60 cells packed against the concave edge (runs T8 and
# T10). Within 5 um of the corner T10 had 44% of the rows taken above it and
# 22% beside it. Partial blockages hold both to 30% within 6 um.
set corner_reach 6.0
set corner_density 30
set corner_x [ord::dbu_to_microns $notch_width]
set corner_y [ord::dbu_to_microns $notch_height]
create_blockage -region [list [expr {$corner_x - $corner_reach}] $corner_y \
  [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]] -max_density $corner_density
create_blockage -region [list $corner_x [expr {$corner_y - $corner_reach}] \
  [expr {$corner_x + $corner_reach}] $corner_y] -max_density $corner_density

# Keep the rows just above the corner free for good (see corner.tcl)
corner_guard_block $block

# Return the share of a window's row area taken by cells, in percent
proc window_density {x0 y0 x1 y1} {
  global block
  set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  set taken 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set width [expr {min([$cell xMax], [lindex $box 2]) - max([$cell xMin], [lindex $box 0])}]
    set height [expr {min([$cell yMax], [lindex $box 3]) - max([$cell yMin], [lindex $box 1])}]
    if {$width > 0 && $height > 0} {
      set taken [expr {$taken + double($width) * $height}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set area [$row getBBox]
    set width [expr {min([$area xMax], [lindex $box 2]) - max([$area xMin], [lindex $box 0])}]
    set height [expr {min([$area yMax], [lindex $box 3]) - max([$area yMin], [lindex $box 1])}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  return [expr {$rows > 0 ? 100.0 * $taken / $rows : 0.0}]
}

# Place globally
set start [clock seconds]
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1
puts "Global placement: [expr {[clock seconds] - $start}] s"
puts [format "Notch corner: %.0f%% of the rows above it and %.0f%% beside it taken after global placement" \
  [window_density [expr {$corner_x - $corner_reach}] $corner_y [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]] \
  [window_density $corner_x [expr {$corner_y - $corner_reach}] [expr {$corner_x + $corner_reach}] $corner_y]]

# Take the corner's blockages off again
# Legalization counts the taps and end caps in a partial blockage as
# misplaced (DPL-0033), and global placement has done what they are for.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $corner_density} {
    odb::dbBlockage_destroy $blockage
  }
}

# Release the pinned cells to legalization
foreach cell $pinned {
  $cell setPlacementStatus PLACED
}

# Stitch the top's scan chains
scan_stitch_by_location $block $build_dir/scan_chains.rpt

# Buffer the top's scan outputs
# The chains are stitched after the ports were buffered, so each chain's last
# flip-flop would drive its port directly.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set chain $scan_first_chain} {$chain <= $scan_first_chain + $scan_core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_${chain}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# Repair slew, capacitance and fanout
# Nets are cut to 80 um, as at global route.
estimate_parasitics -placement
repair_design -max_wire_length 80
legalize
# Repair setup
# SLVT stays held back, so the repair buffers, sizes and restructures in LVT.
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
puts "Setup repair: [expr {[clock seconds] - $start}] s"
report_design_area

# Place in detail
legalize
optimize_mirroring
check_placement -verbose

# Count failing setup endpoints by unit
proc report_failing_units {} {
  set counts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    regexp {^([^./]+)} $endpoint -> unit
    regsub {_[0-9]+$} $unit {_N} unit
    dict incr counts $unit
  }
  puts "Failing setup endpoints by unit: [expr {[llength $counts] ? $counts : "none"}]"
}

# Report placed timing at SS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_failing_units
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Route globally
# Resistance-aware layer assignment takes the worst failing nets, most of
# them long spine and lane nets, to M4 to M7.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
puts "Global route: [expr {[clock seconds] - $start}] s"

# Report routed timing at SS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_failing_units
report_checks -path_delay max -group_path_count 5 -digits 1

write_db $build_dir/4_place.odb
puts "Placement written to $build_dir/4_place.odb"
