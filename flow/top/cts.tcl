# rlq_top clock tree and post-tree repair

set ::clock_tree_built 0
source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Read a slice's insertion delay from its Liberty view
# The view gives its registers' earliest and latest clock arrival as the min
# and max clock tree paths of the clk pin, in ps. A view written before the
# slice's tree was built has an ideal clock, a min path of zero and arcs that
# count from the clk pin itself, so its insertion delay is taken as zero.
proc view_insertion {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -indices {pin\("clk"\)} $text found]} {
    error "$path has no clk pin"
  }
  set delays {}
  foreach role {min max} {
    set pattern [string map [list ROLE $role] {timing_type : ROLE_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp -start [lindex $found 0] $pattern $text -> value]} {
      error "$path gives no $role clock tree path for clk"
    }
    dict set delays $role $value
  }
  if {[dict get $delays min] <= 0.0} {
    puts [format "cts: %s has an ideal clock (clock tree path %.1f to %.1f ps), so its insertion delay is taken as 0" \
      [file tail $path] [dict get $delays min] [dict get $delays max]]
    return 0.0
  }
  return [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
}

set insertion {}
foreach {master views} [list rlq_slice_n $::env(SLICE_N_VIEWS) rlq_slice_e $::env(SLICE_E_VIEWS)] {
  foreach corner {slow fast} {
    dict set insertion $master $corner [view_insertion $views/${master}_$corner.lib]
    puts [format "cts: %s insertion delay %.1f ps at %s" $master [dict get $insertion $master $corner] $corner]
  }
}

# Take the slices' clock pins off the clock net
# Each slice gets a feed of its own after the register tree is built, so
# that it is clocked one insertion delay ahead of the top's registers.
set slices {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend slices $iterm
    $iterm disconnect
  }
}
set slices [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $slices]
puts "cts: [llength $slices] slice clock pins taken off [$clock_net getName]"

# Build the register trees
# clk and reg_clk each get a tree of LVT buffers. SLVT is held back here, so
# that the tree is LVT throughout. The load-balancing dummy cells stay out,
# since the tree builder finds no layout for the fast corner's inverters.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Create a buffer driving a new clock net, at a location
proc clock_buffer {name master input x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Return points at a fixed step along a route of straight segments, the
# first at the given distance or one step from the start
proc route_points {points step {first ""}} {
  set found {}
  set travelled 0.0
  set next [expr {$first eq "" ? $step : $first}]
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set fraction [expr {($next - $travelled) / double($length)}]
      lappend found [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]
      set next [expr {$next + $step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $found
}

# Chain delay buffers ahead of a pin, beside its cell
proc delay_chain {input count} {
  global block db delay_index
  set master [$db findMaster BUFx2_ASAP7_75t_L]
  set net [$input getNet]
  $input disconnect
  lassign [[$input getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer clkdelay_[incr delay_index] $master $net $x $y]
  }
  $input connect $net
}

# Return the mean clock arrival at a slice's clk pin in ps
proc slice_arrival {name corner} {
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
}

# Return the mean clock arrival in ps at a feed's end, a slice's clk pin or
# the registers of a late group
proc feed_arrival {name corner} {
  global late_groups
  if {![dict exists $late_groups $name]} {
    return [slice_arrival $name $corner]
  }
  set total 0.0
  set pins [dict get $late_groups $name]
  foreach pin $pins {
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]}]
  }
  return [expr {$total / [llength $pins] * 1e12}]
}

# Return how much later than its target each feed's end is, in ps
# A slice's clk pin must see the clock one insertion delay before the mean
# arrival at the top's registers, so that the slice's registers and the
# top's are clocked together. A late group's registers must see it at the
# mean.
proc feed_lateness {corner} {
  global feeds insertion block late_groups
  set mean [mean_clock_arrival clk $corner]
  set lateness {}
  dict for {name last} $feeds {
    set target $mean
    if {![dict exists $late_groups $name]} {
      set master [[[$block findInst $name] getMaster] getName]
      set target [expr {$mean - [dict get $insertion $master $corner]}]
    }
    dict set lateness $name [expr {[feed_arrival $name $corner] - $target}]
  }
  return $lateness
}

# Return the clock gate or tree root that heads a register's branch
# The walk goes up the clock net through buffers and inverters. A clock
# gate heads its own branch. Registers that reach the clock port ungated
# share the register tree's root buffer, which the tree builder names.
proc branch_head {pin} {
  global block register_root
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $register_root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {$inst eq [$register_root getInst]} {
      return $register_root
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return $register_root
    }
  }
}

# Return the mean clock arrival in ps of each branch's registers at a corner
proc branch_means {corner} {
  global branches
  sta::worst_slack_cmd max
  set means {}
  dict for {head pins} $branches {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]}]
    }
    dict set means $head [expr {$total / [llength $pins] * 1e12}]
  }
  return $means
}

# Build a feed of buffers every 60 um along a route, ending in a buffer of
# the given master at the route's end, and return that buffer and the count
# At 120 um, each segment's wire delay took a third of the segment and came
# out 15 to 19 ps later after extraction than estimated, so that the feed of
# u_slice_4 reached its clk pin 49 ps late at slow and 46 ps at fast (run
# T14). The wire part shrinks with the square of the segment length.
# Feeds that share their first segment are staggered by their index, each
# feed's buffers standing 4 um further along than the previous feed's,
# starting 6 um from the source.
proc build_feed {name source route master index} {
  global block db dbu
  set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
  set stagger [expr {4 * $index * $dbu}]
  set points [lrange [route_points $route [expr {6 * $dbu + $stagger}]] 0 1]
  lappend points {*}[route_points $route [expr {60 * $dbu}] [expr {60 * $dbu + $stagger}]]
  set net $source
  set count 0
  foreach {x y} $points {
    set net [clock_buffer clkfeed_${name}_$count $repeater $net $x $y]
    incr count
  }
  clock_buffer clkfeed_${name}_last [$db findMaster $master] $net {*}[lrange $route end-1 end]
  return [list [$block findInst clkfeed_${name}_last] [incr count]]
}

# Return each register's clock arrival in ps at a corner
proc register_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk $corner]} {
      dict set arrivals $pin [expr {[dict get $times clk $corner] * 1e12}]
    }
  }
  return $arrivals
}

# Give registers on the trunk a leaf buffer
# The tree builder leaves a few registers on nets that also drive leaf
# buffers. There the clock pin saw the trunk's slew, 113 ps at TT against 60
# (run T8), so each such group of registers gets a buffer of its own.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  incr trunk_leaves
  set leaf_net [clock_buffer clkleaf_trunk_$trunk_leaves $leaf_master $net \
    [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
puts "cts: $trunk_leaves leaf buffers added for registers on the trunk"

# Legalize the trees
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
legalize
estimate_parasitics -placement

# Balance the branches of the register tree
# The tree builder balances each clock gate's input against the ungated
# registers, but not the gate's own subtree, so gated registers come about
# 50 ps after ungated ones and the spread across the top exceeds the port
# skew limit. Each branch is delayed at its head, a clock gate's input or
# the register tree's root, to the latest branch's mean arrival at slow.
set register_root [$block findInst clkbuf_regs_0_[$clock_net getName]]
if {$register_root eq "NULL"} {
  error "the tree builder left no register tree root clkbuf_regs_0_[$clock_net getName]"
}
set register_root [$register_root findITerm A]
set branches {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]} {
    continue
  }
  dict lappend branches [branch_head $pin] $pin
}
set register_pins [concat {*}[dict values $branches]]
set delay_index 0

# Feed the late registers of the register tree from its root
# The tree builder puts the register tree's branch points on the notch
# edge. Registers out along the spines then hang on long repaired wires and
# come 100 to 240 ps after the mean, while the bulk near the root comes 40
# to 80 ps before it (run T10). Registers more than 80 ps after the tree's
# median are taken off it in groups of up to 12 within 40 um. Each group
# gets a leaf buffer and a feed along the spine from a tap beside the root,
# and the feeds are tuned with the slices' feeds.
set root_pins [dict get $branches $register_root]
set arrivals [register_arrivals $root_pins slow]
set median [lindex [lsort -real [dict values $arrivals]] [expr {[dict size $arrivals] / 2}]]
set late {}
dict for {pin arrival} $arrivals {
  if {$arrival > $median + 80.0} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend late [list $x $y $pin [$inst findITerm [get_property $pin lib_pin_name]]]
  }
}
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin] && [$box yMin] == [[$block getDieArea] yMin]} {
    set notch $box
  }
}
lassign [[$register_root getInst] getLocation] root_x root_y
set tap [clock_buffer clkfeed_late_tap [$db findMaster BUFx12f_ASAP7_75t_L] \
  [[[$register_root getInst] findITerm Y] getNet] $root_x $root_y]
set late_groups {}
set feeds {}
set late [lsort -integer -index 0 $late]
while {[llength $late]} {
  lassign [lindex $late 0] seed_x seed_y
  set ranked [lsort -integer -index 4 [lmap entry $late {
    list {*}$entry [expr {abs([lindex $entry 0] - $seed_x) + abs([lindex $entry 1] - $seed_y)}]
  }]]
  set members {}
  set rest {}
  set box [list $seed_x $seed_y $seed_x $seed_y]
  foreach entry $ranked {
    lassign $entry x y pin iterm
    lassign $box x0 y0 x1 y1
    set grown [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    lassign $grown x0 y0 x1 y1
    if {[llength $members] < 12 && $x1 - $x0 + $y1 - $y0 <= 40 * $dbu} {
      lappend members [list $pin $iterm]
      set box $grown
    } else {
      lappend rest [lrange $entry 0 3]
    }
  }
  set late [lsort -integer -index 0 $rest]
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set route [list $root_x $root_y $root_x $y $x $y]
  if {$notch ne "" && $root_x < [$notch xMax] && $y < [$notch yMax]} {
    set route [list $root_x $root_y $x $root_y $x $y]
  }
  set name late[dict size $late_groups]
  set master [expr {[llength $members] > 6 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set leaf [lindex [build_feed $name $tap $route $master [dict size $late_groups]] 0]
  foreach member $members {
    lassign $member pin iterm
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  dict set feeds $name $leaf
  dict set late_groups $name [lmap member $members {lindex $member 0}]
}
set late_pins [concat {*}[dict values $late_groups]]
set root_pins [lmap pin $root_pins {if {$pin in $late_pins} continue; set pin}]
dict set branches $register_root $root_pins

# Remove the tree buffers left without loads
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL"
        || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts [format "cts: %d late registers in %d groups fed from the register tree's root, %d idle tree buffers removed" \
  [llength $late_pins] [dict size $late_groups] $removed]
legalize
estimate_parasitics -placement

# Delay the early leaves of the register tree
# Each leaf buffer of the tree whose registers come more than 20 ps before
# its latest leaf gets a chain of delay buffers up to 10 ps before that
# leaf. A count common to every load of a tree buffer is moved ahead of that
# buffer, so that an early subtree shares one chain.
set step 18.0
for {set round 0} {$round < 2} {incr round} {
  set leaves {}
  dict for {pin arrival} [register_arrivals $root_pins slow] {
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      dict lappend leaves $driver $arrival
    }
  }
  set before [dict map {leaf times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set latest [tcl::mathfunc::max {*}[dict values $before]]
  set wanted {}
  dict for {leaf mean} $before {
    set count [expr {int(round(($latest - 10.0 - $mean) / $step))}]
    if {$mean < $latest - 20.0 && $count > 0} {
      dict set wanted $leaf $count
    }
  }
  if {[dict size $wanted] == 0} {
    break
  }
  set counts $wanted
  set moved 1
  while {$moved} {
    set moved 0
    dict for {inst count} $counts {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set loads {}
      foreach iterm [[$driver getNet] getITerms] {
        if {$iterm ne $driver} {
          lappend loads [$iterm getInst]
        }
      }
      set least [tcl::mathfunc::min {*}[lmap load $loads {
        expr {[dict exists $counts $load] ? [dict get $counts $load] : 0}
      }]]
      if {$least > 0} {
        dict incr counts [$driver getInst] $least
        foreach load $loads {
          dict incr counts $load [expr {-$least}]
          if {[dict get $counts $load] == 0} {
            dict unset counts $load
          }
        }
        set moved 1
        break
      }
    }
  }
  dict for {inst count} $counts {
    delay_chain [$inst findITerm A] $count
  }
  legalize
  estimate_parasitics -placement

  # Measure the delay of one buffer from the leaves' shift
  set after {}
  dict for {pin arrival} [register_arrivals $root_pins slow] {
    set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]] getNet]
    dict lappend after [[$net getFirstOutput] getInst] $arrival
  }
  set measured [lmap {leaf count} $wanted {
    set times [dict get $after $leaf]
    expr {([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $before $leaf]) / $count}
  }]
  set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  puts [format "cts: round %d delayed %d of %d register tree leaves by %d buffers at %d points, %.1f ps each at slow" \
    $round [dict size $wanted] [dict size $leaves] [tcl::mathop::+ {*}[dict values $counts]] [dict size $counts] $step]
}
set arrivals [dict values [register_arrivals $root_pins slow]]
puts [format "cts: register tree from %.1f to %.1f ps at slow, without its late registers" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Delay each branch to the latest branch
# The spine registers beside each slice take the crossbar's select across up
# to 500 um of spine and launch into the slice a few um away, where setup has
# over 480 ps to spare and hold is the tight check. Their gated branches are
# therefore clocked later than the rest by spine_skew at slow. In run T14 the
# select paths to them missed setup by 16 to 104 ps after extraction, and
# the slice inputs that they drive missed hold by up to 45 ps.
set spine_skew 80.0
proc branch_offset {head} {
  global spine_skew
  if {[string match u_xbar_final_*.u_gate* [[$head getInst] getName]]} {
    return $spine_skew
  }
  return 0.0
}
set step 15.0
for {set round 0} {$round < 3} {incr round} {
  set before [branch_means slow]
  set target [tcl::mathfunc::max {*}[dict values [dict map {head mean} $before {expr {$mean - [branch_offset $head]}}]]]
  set added {}
  dict for {head mean} $before {
    set count [expr {int(round(($target + [branch_offset $head] - $mean) / $step))}]
    if {$count > 0} {
      delay_chain $head $count
      dict set added $head $count
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  legalize
  estimate_parasitics -placement
  set after [branch_means slow]
  set measured {}
  dict for {head count} $added {
    lappend measured [expr {([dict get $after $head] - [dict get $before $head]) / $count}]
  }
  set step [expr {max(5.0, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  puts [format "cts: round %d delayed %d of %d branches by %d buffers, %.1f ps each at slow" $round \
    [dict size $added] [dict size $branches] [tcl::mathop::+ {*}[dict values $added]] $step]
}
set means [dict values [dict map {head mean} [branch_means slow] {expr {$mean - [branch_offset $head]}}]]
puts [format "cts: branch means from %.1f to %.1f ps at slow, the spine registers' less %.0f ps" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $spine_skew]

# Build a feed from the clock port to each slice
# The feed runs up the vertical notch edge and along the slice's spine, with
# a buffer every 60 um, and ends in a strong buffer beside the clk pin. A
# view written before the slice's tree was built gives its clk pin the whole
# unbuffered clock net as load, so that buffer is then the largest there is.
# Feeds share their route up to the arm, so each feed's buffers stand 4 um
# further along it than the previous feed's, starting 6 um from the port.
# Stacked, eight first buffers drew their current from the ends of the same
# few rails at the notch edge (5.5% of drop in run T8).
lassign [$clock_port getFirstPinLocation] found port_x port_y
set feed_index 0
foreach pin $slices {
  set inst [$pin getInst]
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {[[$inst getMaster] getName] eq "rlq_slice_n"} {
    set approach_x $pin_x
    set approach_y [expr {[$box yMin] - 3 * $dbu}]
    set route [list $port_x $port_y $port_x $approach_y $approach_x $approach_y]
  } else {
    set approach_x [expr {[$box xMin] - 3 * $dbu}]
    set approach_y $pin_y
    set route [list $port_x $port_y $approach_x $port_y $approach_x $approach_y]
  }
  set load [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/clk] 0] capacitance]
  set master [expr {$load > 100.0 ? "BUFx24_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  lassign [build_feed $name $clock_net $route $master $feed_index] last count
  incr feed_index
  $pin connect [[$last findITerm Y] getNet]
  dict set feeds $name $last
  puts [format "cts: %s fed by %d buffers over %.0f um, %.0f fF at its clk pin" $name $count \
    [expr {(abs($approach_x - $port_x) + abs($approach_y - $port_y)) / double($dbu)}] $load]
}

# Legalize the feeds
legalize
estimate_parasitics -placement

# Delay the register tree if a feed cannot be early enough
# A slice farther away than its insertion delay allows becomes the latest
# sink, so the register tree follows it through a chain at its root.
set step 15.0
set late [tcl::mathfunc::max {*}[dict values [feed_lateness slow]]]
if {$late > 0.0} {
  set count [expr {int(ceil($late / $step))}]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkfeed_* [[$iterm getInst] getName]]} {
      delay_chain $iterm $count
    }
  }
  legalize
  estimate_parasitics -placement
  puts [format "cts: register tree delayed by %d buffers, since a slice came %.1f ps late" $count $late]
}

# Delay each feed to its target
# Delay buffers ahead of the feed's last buffer make up the difference. The
# first round adds at most four to each feed to measure the delay of one on
# that feed at both corners. It differs between feeds, and an average over
# the slices and late groups left three slices 22 to 29 ps late.
# The next rounds add the count that leaves the smaller error of the two
# corners, since the buffers scale less with the corner than the register
# tree does.
set step_slow [dict map {name last} $feeds {expr {15.0}}]
set step_fast [dict map {name last} $feeds {expr {10.0}}]
for {set round 0} {$round < 4} {incr round} {
  set added {}
  set before_slow [feed_lateness slow]
  set before_fast [feed_lateness fast]
  dict for {name lateness} $before_slow {
    set slow [dict get $step_slow $name]
    set fast [dict get $step_fast $name]
    set early_fast [expr {-[dict get $before_fast $name]}]
    set best 0
    set best_error [expr {max(abs($lateness), abs($early_fast))}]
    for {set count 1} {$count * $slow < 2 * max(-$lateness, 0) + $slow} {incr count} {
      set error [expr {max(abs($lateness + $count * $slow), abs($count * $fast - $early_fast))}]
      if {$error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    if {$round == 0} {
      set best [expr {min($best, 4)}]
    }
    if {$best > 0} {
      delay_chain [[dict get $feeds $name] findITerm A] $best
      dict set added $name $best
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  legalize
  estimate_parasitics -placement

  # Measure the delay of one buffer on each feed from this round's additions
  set after_slow [feed_lateness slow]
  set after_fast [feed_lateness fast]
  dict for {name count} $added {
    dict set step_slow $name [expr {max(5.0, ([dict get $after_slow $name] - [dict get $before_slow $name]) / $count)}]
    dict set step_fast $name [expr {max(3.0, ([dict get $after_fast $name] - [dict get $before_fast $name]) / $count)}]
  }
  set measured_slow [lmap name [dict keys $added] {dict get $step_slow $name}]
  set measured_fast [lmap name [dict keys $added] {dict get $step_fast $name}]
  puts [format "cts: round %d added %d delay buffers, %.1f to %.1f ps each at slow and %.1f to %.1f ps at fast" \
    $round [tcl::mathop::+ {*}[dict values $added]] [tcl::mathfunc::min {*}$measured_slow] \
    [tcl::mathfunc::max {*}$measured_slow] [tcl::mathfunc::min {*}$measured_fast] [tcl::mathfunc::max {*}$measured_fast]]
}

# report the balance
foreach corner {slow fast} {
  puts [format "cts: mean register clock arrival %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
  set arrivals [dict values [register_arrivals $register_pins $corner]]
  puts [format "cts: register clock arrival from %.1f to %.1f ps at %s" [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $corner]
  dict for {name lateness} [feed_lateness $corner] {
    if {[dict exists $late_groups $name]} {
      puts [format "cts: %s registers at %.1f ps at %s, %.1f ps from the mean" $name [feed_arrival $name $corner] \
        $corner $lateness]
    } else {
      puts [format "cts: %s clk at %.1f ps at %s, %.1f ps from its target" $name [slice_arrival $name $corner] \
        $corner $lateness]
    }
  }
}

# Read the constraints again, now that the port budgets can follow the
# registers' mean clock arrival
read_sdc $top_dir/repair.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage "cts: before repair"

# Repair setup at slow and hold at both corners
# The HB delay cells are freed for hold, which then needs fewer cells than
# with plain buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_design -max_wire_length 80
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "cts: after repair"

# report the trees
report_clock_skew
foreach corner {slow fast} {
  puts [format "cts: mean register clock arrival %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -digits 1

write_db $build_dir/4_cts.odb
