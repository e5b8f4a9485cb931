# rlq_top ECO: threshold swaps and hold delay cells on the routed top
#
# The global-route estimate of the top's long spine nets and clock feeds
# misses their extracted delay by tens of ps either way (run T14). This
# stage mends the extracted misses on the routed database. Setup misses get
# SLVT cells on their data paths first, and short hold paths get LVT cells
# where setup allows. What is left is then met on the clock side: LVT cells
# on the launch branch of a setup miss or the capture branch of a hold miss
# become SLVT, nearest to the register or slice first, since those clock the
# fewest other sinks. A slice's capture branch is its own clock feed. A
# clock swap is kept only where the endpoint gains, no other endpoint goes
# under zero, the worst setup stays at the floor or where it was, and no
# register leaves the port skew window; otherwise it is undone. Hold misses
# that the clock side cannot mend get a delay cell on their last pin.
#
# A swap keeps the footprint and pins, so its wires stay. The new delay
# cells are legalized with every other cell locked, and their nets lose
# their wires, as do the signal nets that the detailed route's remaining
# markers name. eco_route.tcl routes these nets in a session of its own.

set top_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD)
set input $build_dir/$::env(TOP_STAGE_INPUT)
set unfilled 5_4_eco_unfilled.odb
set output $build_dir/5_4_eco_repair.odb
set spef $build_dir/5_4_eco.spef
set route_markers $build_dir/reports/5_route_drc.rpt
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set setup_floor $::env(TOP_ECO_SETUP_FLOOR)
set hold_target $::env(TOP_ECO_HOLD_TARGET)
set depth $::env(TOP_ECO_CLOCK_DEPTH)
set feed_depth $::env(TOP_ECO_FEED_DEPTH)

# Take the fillers out and extract the routed top in a session of its own,
# as the final stage does. The fillers go first, so that the delay cells
# find free sites; taken out after the parasitics are read, they mark the
# supply nets for estimation again. The database is written ahead of the
# extraction, which drops the router's patches: written after it, T16's
# ECO route met 44,539 markers a tenth of the way into its first iteration.
set extract_commands [string map [list @TOP_DIR@ $top_dir @SPEF@ $spef @UNFILLED@ $build_dir/$unfilled] {
  source @TOP_DIR@/load.tcl
  remove_fillers
  write_db @UNFILLED@
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef @SPEF@
}]
exec openroad -no_init -no_splash -exit -threads [ord::thread_count] << $extract_commands >@ stdout 2>@ stderr

# Read the design on its extracted wires
# The port budgets then count from the clock arrivals on those wires. The
# global router watches the netlist ahead of any swap, which otherwise
# crashes in addDirtyNet.
set ::env(TOP_SPEF) $spef
set ::env(TOP_STAGE_INPUT) $unfilled
source $top_dir/load.tcl
source $top_dir/layers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_route -start_incremental
report_stage "eco: routed"

# Report the stage's figures on a full timing update
# The worst slack that OpenSTA keeps between updates went stale after a
# register was swapped on run T16: it read -966.0 ps while every path
# search read +5.0 ps, and a full update gave +5.0 ps again.
proc report_fresh {title} {
  sta::arrivals_invalid
  report_stage $title
}

# Measure how much earlier the shift mode counts its scan inputs and resets
# Each mode's constraints count these ports from the register nearest its
# own mean clock arrival, and the test controls' shift values move that
# mean: after T16's ECO the shift reference sat 17.0 ps (SS) earlier than
# the functional one, and u_slice_7's scan inputs, met here at +3.8 ps in
# the repair constraints, missed hold by 19.1 ps in shift. Paths from these
# ports aim at the hold target plus the difference at each corner.
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  set times [dict create]
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] {
    dict set times $corner [expr {$time * 1e12}]
  }
  return [list [get_full_name $pin] $times]
}
set shift_ports [dict create rst_n clk reg_rst_n reg_clk {scan_in[67]} reg_clk]
for {set chain 0} {$chain < 67} {incr chain} {
  dict set shift_ports "scan_in\[$chain\]" clk
}
set functional [dict create]
foreach clock {clk reg_clk} {
  dict set functional $clock [reference_arrival $clock]
}
set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift [dict create]
foreach clock {clk reg_clk} {
  dict set shift $clock [reference_arrival $clock]
}
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set shift_offset [dict create]
set max_offset 0.0
foreach clock {clk reg_clk} {
  lassign [dict get $functional $clock] functional_pin functional_times
  lassign [dict get $shift $clock] shift_pin shift_times
  foreach corner {slow fast} {
    set offset [expr {max(0.0, [dict get $functional_times $corner] - [dict get $shift_times $corner])}]
    dict set shift_offset $clock $corner $offset
    set max_offset [expr {max($max_offset, $offset)}]
  }
  puts [format "eco: %s reference %s, in shift %s, %.1f ps earlier at slow and %.1f ps at fast" $clock \
    $functional_pin $shift_pin [dict get $shift_offset $clock slow] [dict get $shift_offset $clock fast]]
}

# The extra hold target in ps of a path launched at a pin, at one corner or
# the larger of both
proc shift_extra {start {corner ""}} {
  global shift_ports shift_offset
  if {![dict exists $shift_ports $start]} {
    return 0.0
  }
  set offsets [dict get $shift_offset [dict get $shift_ports $start]]
  if {$corner eq ""} {
    return [expr {max([dict get $offsets slow], [dict get $offsets fast])}]
  }
  return [dict get $offsets $corner]
}

# List the pins of each signal net, to find the nets that the delay cells
# change
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Note each instance's cell and place, and each net's pins
set before [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# Swap data path cells on setup misses to SLVT
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -skip_last_gasp -verbose
report_fresh "eco: after setup swaps"

# Swap the SLVT gates on paths short of the hold target back to LVT, each
# only where its output keeps the setup floor afterwards
# Registers are left: the check at a register's output does not see its own
# setup and hold, and its clock pin load changes the branch it sits on.
set clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
    }
  }
}
set swapped 0
set checked [dict create]
for {set round 1} {$round <= 10} {incr round} {
  # list the driver pins of each short path first, since a swap voids the
  # paths found before it
  set drivers {}
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $clock_pins $name]} {
          break
        }
        if {![$pin is_load] && ![dict exists $checked $name]} {
          dict set checked $name 1
          lappend drivers $name
        }
      }
    }
  }
  set changed 0
  foreach name $drivers {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential] || [string match ICG* $master]
        || ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_property $pin slack_max] < $setup_floor + 5} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    if {[get_property $pin slack_max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      incr swapped
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to LVT on short hold paths"
report_fresh "eco: after hold swaps"

# Endpoints under a slack in ps, with their worst slack over both corners
proc endpoints {type limit} {
  set ends [dict create]
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay $type -scenes $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] {
      set name [get_full_name [[$end path] pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

# Worst slack in ps over both corners, from a path search, which the
# stale worst slack does not affect
proc worst {type} {
  set worst 1e6
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay $type -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# Return the pin that launches a path: the clock pin of its register or
# slice, or its input port
# The path's pins run from the endpoint back through the clock tree, so the
# first input on a clock net is the launching clock pin.
proc launch_pin {path} {
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      return [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# The endpoint's slack in ps over both corners, and the start of its worst
# path
proc slack_at {type name} {
  set worst 1e6
  set start ""
  set to [get_pins -quiet $name]
  if {$to eq ""} {
    set to [get_ports $name]
  }
  foreach scene {fast slow} {
    foreach end [find_timing_paths -to $to -path_delay $type -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$slack < $worst} {
        set worst $slack
        set start [launch_pin [$end path]]
      }
    }
  }
  return [list $worst $start]
}

# Register clock arrivals at SS in ps and their mean, as the port skew check
# counts them (slices aside)
proc register_arrivals {} {
  set arrivals [dict create]
  set total 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $corners slow]} {
      set time [expr {[dict get $corners slow] * 1e12}]
      dict set arrivals [get_full_name $pin] $time
      set total [expr {$total + $time}]
    }
  }
  return [list $arrivals [expr {$total / max(1, [dict size $arrivals])}]]
}

# Registers outside the port skew floor
proc off_floor {limit} {
  lassign [register_arrivals] arrivals mean
  set off {}
  dict for {name time} $arrivals {
    if {abs($time - $mean) > $limit} {
      lappend off $name
    }
  }
  return $off
}

# Return the clock pin of the register or slice that owns a pin
proc clock_pin_of {name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The cells that drive a clock pin, nearest first, up to a depth
proc clock_branch {iterm depth} {
  set cells {}
  while {[llength $cells] < $depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend cells [$inst getName]
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $cells
}

# Swap LVT cells on one clock branch to SLVT until the endpoint reaches its
# target, keeping each swap only where the checks allow it
proc mend {type end_pin branch_pin target} {
  global depth feed_depth setup_floor skew_limit swaps tried
  if {[get_pins -quiet $branch_pin] eq ""} {
    puts "eco: $end_pin is timed against a port on its $type branch, left"
    return
  }
  set iterm [clock_pin_of $branch_pin]
  if {$iterm eq ""} {
    puts "eco: $end_pin has no clock pin on its $type branch, left"
    return
  }
  set reach [expr {[[[$iterm getInst] getMaster] isBlock] ? $feed_depth : $depth}]
  foreach cell [clock_branch $iterm $reach] {
    set now [lindex [slack_at $type $end_pin] 0]
    if {$now >= $target} {
      break
    }
    set master [get_property [get_cells $cell] ref_name]
    if {[dict exists $tried $cell] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]
        || [llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    dict set tried $cell 1

    # note what the swap must keep
    set setup_ends [dict keys [endpoints max 0]]
    set hold_ends [dict keys [endpoints min 0]]
    set setup_worst [worst max]
    set off [off_floor $skew_limit]

    replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
    set after [lindex [slack_at $type $end_pin] 0]
    set reason ""
    if {$after < $now + 0.1} {
      set reason "gains nothing at the endpoint"
    } elseif {[worst max] < min($setup_worst, $setup_floor)} {
      set reason [format "takes setup to %.1f ps" [worst max]]
    } else {
      foreach name [dict keys [endpoints max 0]] {
        if {$name ni $setup_ends} {
          set reason "makes $name miss setup"
          break
        }
      }
      foreach name [dict keys [endpoints min 0]] {
        if {$reason eq "" && $name ni $hold_ends} {
          set reason "makes $name miss hold"
        }
      }
      foreach name [off_floor $skew_limit] {
        if {$reason eq "" && $name ni $off} {
          set reason "takes $name off the port skew floor"
        }
      }
    }
    if {$reason ne ""} {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
      puts "eco:   $cell $master to $twin undone, it $reason"
    } else {
      lappend swaps $cell
      puts [format "eco:   %s %s to %s, %s %.1f to %.1f ps" $cell $master $twin [dict get {max setup min hold} $type] $now $after]
    }
  }
}

# Mend what is left on the clock side
# A setup miss is mended on its launch branch, which then comes earlier, and
# a hold miss on its capture branch. Each cell is tried once, for the first
# miss whose branch holds it.
set period [expr {[get_property [get_clocks clk] period] * 1.0}]
set skew_limit [expr {max(0.05 * $period, 30.0)}]
set swaps {}
set tried [dict create]
dict for {end_pin slack} [endpoints max 0] {
  lassign [slack_at max $end_pin] slack start
  puts [format "eco: setup %s at %.1f ps, launched at %s" $end_pin $slack $start]
  mend max $end_pin $start 0.0
}
dict for {end_pin slack} [endpoints min [expr {$hold_target + $max_offset}]] {
  lassign [slack_at min $end_pin] slack start
  set target [expr {$hold_target + [shift_extra $start]}]
  if {$slack >= $target} {
    continue
  }
  puts [format "eco: hold %s at %.1f ps, launched at %s, target %.1f ps" $end_pin $slack $start $target]
  mend min $end_pin $end_pin $target
}
puts "eco: [llength $swaps] clock cells swapped to SLVT"

report_fresh "eco: after clock swaps"

# Mend the hold misses that are left with a delay cell on the last pin of
# each short path that has setup slack to spare, the largest cell that the
# setup slack allows, down to a plain buffer, as the slice's ECO does. A
# round mends only paths that share no pin, and the search stops at the
# launching clock pin. Slow delays in ps of each cell at the slow corner
# bound the choice; the fast corner's miss counts in full and the slow
# corner's at 1/2.5 of it.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set hold_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slow_delays {30 40 70 110 170}
set mended 0
for {set round 1} {$round <= 20} {incr round} {
  set misses {}
  foreach scene {fast slow} {
    set scale [expr {$scene eq "fast" ? 1.0 : 2.5}]
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
                   -slack_max [expr {$hold_target + $max_offset}]] {
      set need [expr {$hold_target + [shift_extra [launch_pin [$end path]] $scene] - [$end slack] * 1e12}]
      if {$need <= 0} {
        continue
      }
      set pins {}
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $clock_pins $name]} {
          break
        }
        lappend pins [list $name [$pin is_load]]
      }
      lappend misses [list [expr {$need / $scale}] $pins]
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
      if {!$load || [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getMaster] isBlock]} {
        continue
      }
      set slack [expr {[get_property [get_pins $pin] slack_max] * 1.0 - 10}]
      set size [expr {min(4, int($need / 10.0) + 1)}]
      while {$size >= 0 && [lindex $slow_delays $size] >= $slack} {
        incr size -1
      }
      if {$size >= 0} {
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
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_eco_$mended -net_name hold_eco_net_$mended
    puts "eco:   $cell before $pin"
  }
}
puts "eco: $mended delay cells added on short hold paths in [expr {$round - 1}] rounds"
report_fresh "eco: after hold cells"

# report
foreach type {max min} {
  set left [endpoints $type 0]
  puts "eco: [dict size $left] endpoints under zero [expr {$type eq "max" ? "setup" : "hold"}] left"
  dict for {name slack} $left {
    puts [format "eco:   %.1f ps at %s" $slack $name]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Legalize the delay cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# List the signal nets that the detailed route's markers name, with the
# number of markers
# The nets of the cells beside each marker are left to the router, which
# rips up wires around a marker that stands after its third iteration.
# Taking them off too gave T16's ECO route 850 nets to route about 40
# markers, 8,620 markers in its first iteration, and a port net
# (reg_addr[10]) whose pin off the routing grid the router then left
# unconnected (DRT-0206). Port nets keep their wires.
proc marker_nets {block report} {
  set nets [dict create]
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      incr markers
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet [string map {\\ {}} $name]]
          if {$net eq "NULL"} {
            set net [$block findNet $name]
          }
          if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 0} {
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  close $file
  return [list [dict keys $nets] $markers]
}

# List the nets whose pins changed or moved, and the nets at the markers
set touched [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set changed_nets [dict size $touched]
lassign [marker_nets $block $route_markers] names markers
foreach name $names {
  dict set touched $name 1
}

# Apply the changes to a copy of the routed database, which no router
# watches
# The global router has watched every swap since the start, and its
# incremental updates during repair take the wires off each net of a
# swapped cell: on T16 that unrouted 354 nets besides the changed ones, the
# clock nets of the 124 clock swaps among them, and the ECO route then ended
# with 321 markers, most of them those clock nets against the rails. The
# copy keeps every wire but those of the listed nets.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build_dir/$unfilled
set copy_block [[$copy getChip] getBlock]
set swapped 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    set new [odb::dbInst_create $copy_block [$copy findMaster $master] $name]
    $new setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    incr added
  } elseif {[dict get $before $name] ne $master} {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
    incr swapped
  }
}
set rewired 0
foreach inst [$block getInsts] {
  set copy_inst [$copy_block findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    set copy_iterm [$copy_inst findITerm [[$iterm getMTerm] getName]]
    set copy_net [$copy_iterm getNet]
    set want [expr {$net eq "NULL" ? "" : [$net getName]}]
    set have [expr {$copy_net eq "NULL" ? "" : [$copy_net getName]}]
    if {$want eq $have} {
      continue
    }
    if {$copy_net ne "NULL"} {
      $copy_iterm disconnect
    }
    if {$want ne ""} {
      set target [$copy_block findNet $want]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $copy_block $want]
      }
      $copy_iterm connect $target
    }
    incr rewired
  }
}
set unwired 0
foreach name [dict keys $touched] {
  set net [$copy_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing from the copy"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: copy takes $swapped swaps, $added new cells and $rewired pin connections"
puts "eco: $changed_nets nets changed by the delay cells, [llength $names] nets at $markers route markers, $unwired wires taken off"

# Count the nets left without wires, which eco_route.tcl routes
set unrouted 0
foreach net [$copy_block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route in detail"
if {$unrouted > [dict size $touched]} {
  error "eco: $unrouted nets without wires, more than the [dict size $touched] listed"
}
odb::write_db $copy $output
file delete $build_dir/$unfilled
