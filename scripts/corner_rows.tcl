# Row area taken by cells near the top's notch corner
#
# openroad -exit scripts/corner_rows.tcl with CORNER_ODB set: for reaches of
# 3, 6, 10 and 15 um, the share of row area under cell boxes above the
# notch's inner corner (2 x reach wide, reach high) and beside it (right of
# the notch's vertical edge, reach wide and high). Macros count as no cells.
read_db $::env(CORNER_ODB)
set block [ord::get_db_block]
set notch [[lindex [$block getObstructions] 0] getBBox]
set cx [$notch xMax]
set cy [$notch yMax]

# Return the share of a window's row area under cell boxes, in percent
proc taken {x0 y0 x1 y1} {
  global block
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set cells [expr {$cells + double($width) * $height}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  if {$rows == 0} {
    error "corner_rows: no rows in the window ($x0 $y0 $x1 $y1)"
  }
  return [expr {100.0 * $cells / $rows}]
}

puts [format "corner_rows: notch corner at (%.3f, %.3f) um" [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
foreach reach {3 6 10 15} {
  set r [ord::microns_to_dbu $reach]
  puts [format "corner_rows: within %d um, %.0f%% above and %.0f%% beside" $reach \
    [taken [expr {$cx - $r}] $cy [expr {$cx + $r}] [expr {$cy + $r}]] \
    [taken $cx [expr {$cy - $r}] [expr {$cx + $r}] $cy]]
}
