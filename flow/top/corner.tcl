# rlq_top notch corner guard
#
# The return lanes, the ingress entries and the crossbar converge on the
# notch's inner corner, and the detailed route clears the corner only where
# its rows stay thin through every repair. Run T11, whose route left 20
# violations there, held 35% of the rows within 3 um above the corner and
# 37% within 6 um at global route. T10 and T13 held 59 to 60% and 51 to 56%,
# and their routes stalled with 370 and 322 violations at the corner. In
# T13 the repair buffers of the later stages refilled the corner after the
# placement's partial blockages were gone (scripts/corner_rows.tcl).
#
# The guard keeps the rows within 4 um above the corner free by hard
# placement blockages between the taps and end caps, and gives each movable
# cell within 8 um of the corner 12 sites of padding a side at every
# legalization. On T13's global-route database this took the rows within
# 6 um above the corner from 51% to 26% and beside it from 34% to 35%, and
# moved no cell more than 19 um. Padding lasts for one placer call only, so
# each stage legalizes through this file.

set corner_guard_block 4.0
set corner_guard_reach 8.0
set corner_guard_padding 12

# The guard moved T14's hot spot 5 to 15 um west of the corner, into the
# rows along the notch's top edge. There the link return ports' input
# buffers, capture registers and 625 hold cells (two HB4xp67 a bit on most
# inputs, for the OCV derates on the 680 ps tree) filled the 5 um above the
# edge to 91 to 98% of the row area over 50 um, against 55 to 70% elsewhere,
# and T14's route had 139 of its 179 violations there after its sixth
# iteration and 85 of 100 after its tenth. Each movable cell in the band
# along the edge gets two sites of padding a side at every legalization, so
# that the legalizer spreads the band into the thinner rows above it.
set corner_guard_band_length 70.0
set corner_guard_band_height 6.0
set corner_guard_band_padding 2

# Return the notch's inner corner in database units
proc corner_guard_point {block} {
  set notch [[lindex [$block getObstructions] 0] getBBox]
  return [list [$notch xMax] [$notch yMax]]
}

# Return the guard's hard blockage box in database units
proc corner_guard_box {block} {
  global corner_guard_block
  lassign [corner_guard_point $block] x y
  set reach [ord::microns_to_dbu $corner_guard_block]
  return [list [expr {$x - $reach}] $y [expr {$x + $reach}] [expr {$y + $reach}]]
}

# List the guard's blockages
proc corner_guard_blockages {block} {
  lassign [corner_guard_box $block] x0 y0 x1 y1
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend found $blockage
    }
  }
  return $found
}

# Block the rows above the corner, row by row around the taps and end caps,
# which the placer's row check would otherwise count as misplaced
proc corner_guard_block {block} {
  if {[llength [corner_guard_blockages $block]] > 0} {
    return
  }
  lassign [corner_guard_box $block] x0 y0 x1 y1
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set taken {}
    foreach cell $fixed {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy1 > [$box yMin] && $cy0 < [$box yMax]} {
        lappend taken [list $cx0 $cx1]
      }
    }
    set start [expr {max([$box xMin], $x0)}]
    set end [expr {min([$box xMax], $x1)}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if {$from > $start} {
        odb::dbBlockage_create $block $start [$box yMin] [expr {min($from, $end)}] [$box yMax]
        incr count
      }
      set start [expr {max($start, $to)}]
    }
    if {$end > $start} {
      odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
      incr count
    }
  }
  puts "corner guard: $count blockages around [llength $fixed] taps and end caps"
}

# Free the rows above the corner for the fillers
proc corner_guard_release {block} {
  foreach blockage [corner_guard_blockages $block] {
    odb::dbBlockage_destroy $blockage
  }
}

# List the movable cells within the guard's reach above or beside the corner
proc corner_guard_cells {block} {
  global corner_guard_reach
  lassign [corner_guard_point $block] x y
  set reach [ord::microns_to_dbu $corner_guard_reach]
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set above [expr {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y && [$box yMin] < $y + $reach}]
    set beside [expr {[$box xMax] > $x && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y}]
    if {$above || $beside} {
      lappend cells $inst
    }
  }
  return $cells
}

# List the movable cells in the band along the notch's top edge, west of
# the corner, that are not within the corner's own reach
proc corner_guard_band_cells {block corner_cells} {
  global corner_guard_band_length corner_guard_band_height
  lassign [corner_guard_point $block] x y
  set x0 [expr {$x - [ord::microns_to_dbu $corner_guard_band_length]}]
  set y1 [expr {$y + [ord::microns_to_dbu $corner_guard_band_height]}]
  set skip [dict create]
  foreach inst $corner_cells {
    dict set skip $inst 1
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $skip $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x && [$box yMax] > $y && [$box yMin] < $y1} {
      lappend cells $inst
    }
  }
  return $cells
}

# Legalize with the corner's cells and the edge band's cells padded
proc legalize {args} {
  global corner_guard_padding corner_guard_band_padding
  set block [ord::get_db_block]
  corner_guard_block $block
  set cells [corner_guard_cells $block]
  set band [corner_guard_band_cells $block $cells]
  foreach inst $cells {
    dpl::set_padding_inst $inst $corner_guard_padding $corner_guard_padding
  }
  foreach inst $band {
    dpl::set_padding_inst $inst $corner_guard_band_padding $corner_guard_band_padding
  }
  detailed_placement {*}$args
  foreach inst [concat $cells $band] {
    dpl::set_padding_inst $inst 0 0
  }
  puts "legalize: [llength $cells] cells padded at the notch corner and [llength $band] in the band along its top edge"
}
