# Slice ECO power grid jumpers

read_db $::env(RESULTS_DIR)/$::env(SLICE_STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# The macro grids keep the core grid's vias 2 um off each macro. The rail of
# the row beside a macro lies on the halo's edge, where a core M5 strap
# either ends too short to enclose a via or passes over without one. That
# rail then feeds its row from the far ends of the macro's span, and B9's
# north root clock buffer, in that row under the register files, dropped
# VDD by 0.711% against the slice's 0.6%. The M4 tracks there carry the
# macro's pin wires, so a full via stack does not fit. Instead each such
# rail gets an M3 jumper to the next rail of its net, which the strap's
# last stack feeds, on the free M3 track nearest the strap.
set rail_layer [$tech findLayer M2]
set strap_layer [$tech findLayer M5]
set reach [expr {round(0.6 * $micron)}]

# Collect the rails, straps and via stacks of each supply net
set candidates {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set straps {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend stacks [list $x $y] $box
      } elseif {[$box getTechLayer] eq $rail_layer && [$box getDY] < [$box getDX]} {
        lappend rails $box
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
  }

  # Find the rails that a strap of their net crosses or nearly reaches
  # without a via stack
  foreach strap $straps {
    set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
    set stacked {}
    set short {}
    foreach rail $rails {
      if {[$rail xMin] > $x || [$rail xMax] < $x} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {[dict exists $stacks [list $x $y]]} {
        if {$y > [$strap yMin] && $y < [$strap yMax]} {
          lappend stacked $y
        }
      } elseif {$y >= [$strap yMin] - $reach && $y <= [$strap yMax] + $reach} {
        lappend short [list $y $rail]
      }
    }
    foreach pair $short {
      lassign $pair y rail
      set nearest {}
      foreach template_y $stacked {
        if {$nearest eq "" || abs($template_y - $y) < abs($nearest - $y)} {
          set nearest $template_y
        }
      }
      if {$nearest eq "" || abs($nearest - $y) > $reach} {
        puts [format "eco: %s rail at (%.3f, %.3f) um has no fed rail of its net within 0.6 um" $name \
          [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        continue
      }
      lappend candidates [list $net $strap $x $y $rail $nearest]
    }
  }
}
puts "eco: [llength $candidates] rails cross or end short of a strap of their net without a via stack"

# Collect the M3 and V2 shapes of the signals near each rail, and the
# signal router's own M2 to M3 via
set m3 [$tech findLayer M3]
set checked [list $m3 [$tech findLayer V2]]
set window [expr {round(3.0 * $micron)}]
set near [dict create]
proc keep_shape {shape} {
  global candidates checked window near
  lassign $shape layer x1 y1 x2 y2
  if {$layer ni $checked} {
    return
  }
  set index 0
  foreach candidate $candidates {
    lassign $candidate - - cx cy
    if {$x1 <= $cx + $window && $x2 >= $cx - $window && $y1 <= $cy + $window && $y2 >= $cy - $window} {
      dict lappend near $index $shape
    }
    incr index
  }
}
set via_uses [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set previous {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set found {}
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      if {[lindex $previous 0] eq $layer} {
        lassign $previous - px py
        lappend found [list $layer [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
          [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
      }
      set previous [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$op == $odb::dbWireDecoder_TECH_VIA && [[$via getBottomLayer] getName] eq "M2"} {
        dict incr via_uses [$via getName]
      }
      lassign [$decoder getPoint] x y
      foreach box [$via getBoxes] {
        lappend found [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set previous [list [$decoder getLayer] $x $y]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # Take a patch as a box 0.1 um about its point on either side.
      lassign [lrange $previous 1 2] x y
      set patch [expr {round(0.1 * $micron)}]
      lappend found [list [$decoder getLayer] [expr {$x - $patch}] [expr {$y - $patch}] [expr {$x + $patch}] [expr {$y + $patch}]]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    }
    foreach shape $found {
      keep_shape $shape
    }
  }
}

# Count the supply nets' shapes as obstacles too, since a cut keeps its
# spacing to the cuts of its own net
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [$via getBoxes] {
          keep_shape [list [$shape getTechLayer] [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
            [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
        }
      } else {
        keep_shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# Keep the vias off cells with M2 shapes of their own, the flip-flops and
# latches, since the placement check counts a supply shape on a layer that
# a cell uses as blocking it, unless it is a rail
set m2 [$tech findLayer M2]
set m2_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $m2_masters [$master getName]]} {
    continue
  }
  set uses 0
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m2} {
      set uses 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m2} {
          set uses 1
        }
      }
    }
  }
  dict set m2_masters [$master getName] $uses
}
set m2_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [dict get $m2_masters [$master getName]]} {
    set box [$inst getBBox]
    set index 0
    foreach candidate $candidates {
      lassign $candidate - - cx cy
      if {[$box xMin] <= $cx + $window && [$box xMax] >= $cx - $window && [$box yMin] <= $cy + $window && [$box yMax] >= $cy - $window} {
        dict lappend m2_cells $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      incr index
    }
  }
}
set jumper_via [$tech findVia [lindex [lsort -stride 2 -index 1 -integer -decreasing $via_uses] 0]]
puts "eco: M3 and V2 shapes near the rails collected, jumpers use [$jumper_via getName]"

# Give the shapes of a jumper at x between two rails
proc jumper_shapes {via layer x y1 y2} {
  set shapes {}
  foreach y [list $y1 $y2] {
    foreach box [$via getBoxes] {
      lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  set half [expr {[$layer getWidth] / 2}]
  lappend shapes [list $layer [expr {$x - $half}] [expr {min($y1, $y2)}] [expr {$x + $half}] [expr {max($y1, $y2)}]]
  return $shapes
}

# Add a jumper on the nearest M3 track whose jumper keeps the M3 and V2
# spacing to every signal and supply shape. The M2 shapes of its vias lie
# within the rails, away from the cells with M2 shapes.
set tracks [[$block findTrackGrid $m3] getGridX]
set reach_x [expr {round(2.7 * $micron)}]
set added 0
set index -1
foreach candidate $candidates {
  incr index
  lassign $candidate net strap x y rail stacked_y
  set shapes [expr {[dict exists $near $index] ? [dict get $near $index] : {}}]
  set cells [expr {[dict exists $m2_cells $index] ? [dict get $m2_cells $index] : {}}]
  set where [format "(%.3f, %.3f) um" [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set options {}
  foreach track $tracks {
    if {abs($track - $x) <= $reach_x} {
      lappend options [list [expr {abs($track - $x)}] $track]
    }
  }
  set placed 0
  foreach option [lsort -integer -index 0 $options] {
    set track [lindex $option 1]
    set new [jumper_shapes $jumper_via $m3 $track $y $stacked_y]
    set clash 0
    foreach shape $new {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq $m2} {
        foreach cell $cells {
          lassign $cell cx1 cy1 cx2 cy2
          if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
            set clash 1
            break
          }
        }
      }
      if {$clash || $layer ni $checked} {
        continue
      }
      set spacing [expr {[$layer getSpacing] + round(0.02 * $micron)}]
      foreach other $shapes {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$other_layer eq $layer && $ox1 < $x2 + $spacing && $ox2 > $x1 - $spacing \
              && $oy1 < $y2 + $spacing && $oy2 > $y1 - $spacing} {
          set clash 1
          break
        }
      }
      if {$clash} {
        break
      }
    }
    if {$clash} {
      continue
    }
    set swire [$strap getSWire]
    foreach jumper_y [list $y $stacked_y] {
      odb::dbSBox_create $swire $jumper_via $track $jumper_y [$strap getWireShapeType]
    }
    set half [expr {[$m3 getWidth] / 2}]
    odb::dbSBox_create $swire $m3 [expr {$track - $half}] [expr {min($y, $stacked_y)}] \
      [expr {$track + $half}] [expr {max($y, $stacked_y)}] [$strap getWireShapeType]
    puts [format "eco: %s jumper at x %.3f um from the rail at %.3f um to the rail at %.3f um, for the strap at %s" \
      [$net getName] [expr {double($track) / $micron}] [expr {double($y) / $micron}] [expr {double($stacked_y) / $micron}] $where]
    incr added
    set placed 1
    break
  }
  if {!$placed} {
    puts "eco: [$net getName] rail at $where gets no jumper, every M3 track within 2.7 um is taken"
  }
}
puts "eco: $added of [llength $candidates] short rails get a jumper"

write_db $::env(RESULTS_DIR)/5_4_eco_grid.odb
