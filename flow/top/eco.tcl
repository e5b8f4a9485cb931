# rlq_top ECO: threshold swaps on the routed top
#
# The global-route estimate of the top's long spine nets and clock feeds
# misses their extracted delay by tens of ps either way (run T14), and each
# new cell on the top costs a detailed route of more than four hours. This
# stage mends the extracted misses with cells swapped between LVT and their
# SLVT twins, which share footprint and pins, so that every wire stays.
# Setup misses get SLVT cells on their data paths first, and short hold
# paths get LVT cells where setup allows. What is left is then met on the
# clock side: LVT cells on the launch branch of a setup miss or the capture
# branch of a hold miss become SLVT, nearest to the register or slice first,
# since those clock the fewest other sinks. A slice's capture branch is its
# own clock feed. A clock swap is kept only where the endpoint gains, no
# other endpoint goes under zero, the worst setup stays at the floor or
# where it was, and no register leaves the port skew window; otherwise it
# is undone. A top with nothing to mend passes its database on unchanged.

set top_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD)
set input $build_dir/$::env(TOP_STAGE_INPUT)
set output $build_dir/5_4_eco.odb
set spef $build_dir/5_4_eco.spef
set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set setup_floor $::env(TOP_ECO_SETUP_FLOOR)
set hold_target $::env(TOP_ECO_HOLD_TARGET)
set depth $::env(TOP_ECO_CLOCK_DEPTH)
set feed_depth $::env(TOP_ECO_FEED_DEPTH)

# Extract the routed top in a session of its own, as the final stage does
set extract_commands [string map [list @TOP_DIR@ $top_dir @SPEF@ $spef] {
  source @TOP_DIR@/load.tcl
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
source $top_dir/load.tcl
source $top_dir/layers.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_route -start_incremental
report_stage "eco: routed"

# Note each instance's cell, to find what the swaps change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap data path cells on setup misses to SLVT
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -skip_last_gasp -verbose
report_stage "eco: after setup swaps"

# Swap the SLVT cells on paths short of the hold target back to LVT, each
# only where its output keeps the setup floor afterwards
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
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_property $pin slack_max] < $setup_floor + 5} {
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
report_stage "eco: after hold swaps"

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

# Worst slack in ps over both corners
proc worst {type} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene slow] $type], \
                    [sta::worst_slack_scene [sta::find_scene fast] $type]) * 1e12}]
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
dict for {end_pin slack} [endpoints min $hold_target] {
  puts [format "eco: hold %s at %.1f ps" $end_pin $slack]
  mend min $end_pin $end_pin $hold_target
}
puts "eco: [llength $swaps] clock cells swapped to SLVT"

# report
report_stage "eco: after clock swaps"
foreach type {max min} {
  set left [endpoints $type 0]
  puts "eco: [dict size $left] endpoints under zero [expr {$type eq "max" ? "setup" : "hold"}] left"
  dict for {name slack} $left {
    puts [format "eco:   %.1f ps at %s" $slack $name]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Apply the swaps to a copy of the routed database, which no router watches
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed == 0} {
  puts "eco: nothing swapped, database passed on unchanged"
  file copy -force $input $output
  exit
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $input
set copy_block [[$copy getChip] getBlock]
set changed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne $master} {
    [$copy_block findInst [$inst getName]] swapMaster [$copy findMaster $master]
    incr changed
  }
}
puts "eco: $changed cells swapped in the routed database"
odb::write_db $copy $output
