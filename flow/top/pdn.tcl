# rlq_top power grid

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] bump_plan.tcl]
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Define the grid
# The definition stands in a file of its own, so that an IR check can rebuild
# the grid on a routed database without a new route.
source [file join [file dirname [info script]] grid.tcl]

# Build the grid
pdngen

# Move the north pins off the strap columns
# Each M7 strap that reaches the north edge drops a stack to every rail of
# the port strip. The top rail's M5 pad left no access to an M5 pin within
# 0.3 um of the strap, which gave 114 of run T11's 157 routing violations.
# Such a pin moves to the nearest free M5 track, and its port buffer follows
# it at placement.
set die_top [[$block getDieArea] yMax]
set clearance [ord::microns_to_dbu 0.3]
set columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box yMax] < $die_top} continue
      lappend columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
proc in_column {x columns} {
  foreach column $columns {
    if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

set m5 [[ord::get_db_tech] findLayer M5]
set north_pins {}
set taken [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] == $die_top} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend north_pins [list [$bterm getName] $x]
        dict set taken $x 1
      }
    }
  }
}

set tracks [lsort -integer [[$block findTrackGrid $m5] getGridX]]
set moved 0
foreach pin $north_pins {
  lassign $pin port x
  if {![in_column $x $columns]} continue
  set best ""
  foreach track $tracks {
    if {[dict exists $taken $track] || [in_column $track $columns]} continue
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free M5 track for $port"
  }
  dict unset taken $x
  dict set taken $best 1
  set width [ord::dbu_to_microns [$m5 getWidth]]
  place_pin -pin_name $port -layer M5 -location [list [ord::dbu_to_microns $best] [expr {[ord::dbu_to_microns $die_top] - 0.2}]] \
    -pin_size [list $width 0.4] -placed_status
  incr moved
}
puts "Moved $moved of [llength $north_pins] north pins off the strap columns"

# Check each rail
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Count the straps and vias
foreach net {VDD VSS} {
  set shapes [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr shapes "vias [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
      } else {
        dict incr shapes "shapes [[$box getTechLayer] getName]"
      }
    }
  }
  foreach key [lsort [dict keys $shapes]] {
    puts [format "Grid %s: %s %d" $net $key [dict get $shapes $key]]
  }
}

write_db $build_dir/3_pdn.odb
puts "Power grid written to $build_dir/3_pdn.odb"
