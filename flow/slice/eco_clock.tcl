# Slice ECO: threshold swaps on the capture branch of the clock for the last
# hold misses
#
# A hold miss that the routes leave after the last delay cell would take one
# more cell and one more detailed route of the whole die, 2.5 hours on a
# slice. This stage clocks the capture register a little earlier instead: it
# swaps LVT cells on the register's clock branch to their SLVT twins, which
# share footprint and pins, so that every wire stays. It tries the cells
# nearest the register first, since they clock the fewest other registers.
# A cell that the launch clock shares gains nothing, as the common part of
# the two paths cancels out, so the gain at the endpoint is what decides.
# A swap is kept only where no other endpoint goes under zero for setup or
# hold, setup stays at least at the floor or where it was, and no register
# falls below the port skew floor; otherwise it is undone. A slice with
# nothing to mend passes its database on unchanged.

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(SLICE_ECO_THREADS)
set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/$::env(SLICE_STAGE_INPUT)
set output $::env(RESULTS_DIR)/$::env(SLICE_STAGE_OUTPUT)
set target $::env(SLICE_ECO_CLOCK_HOLD_TARGET)
set setup_floor $::env(SLICE_ECO_VT_SETUP_FLOOR)
set depth $::env(SLICE_ECO_CLOCK_DEPTH)

# Extract the routed wires in a session of their own, as the swap stage does
set spef $::env(RESULTS_DIR)/[file rootname [file tail $output]].spef
set extract_commands "
  source [file join [file dirname [file normalize [info script]]] load.tcl]
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
"
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(SLICE_ECO_THREADS) << $extract_commands >@ stdout 2>@ stderr

global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage "clock swap: routed"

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

# The endpoint's hold slack in ps
proc hold_at {name} {
  set worst 1e6
  foreach scene {fast slow} {
    foreach end [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}

# Register clock arrivals at SS in ps and their mean, as the port skew check
# counts them (macros aside)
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

# Registers under the port skew floor
proc below_floor {limit} {
  lassign [register_arrivals] arrivals mean
  set below {}
  dict for {name time} $arrivals {
    if {$time < $mean - $limit} {
      lappend below $name
    }
  }
  return $below
}

# The cells that drive a register's clock pin, nearest first, up to a depth
proc clock_branch {pin_name depth} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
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

proc names {ends} {
  return [lsort [dict keys $ends]]
}

set misses [endpoints min $target]
if {[dict size $misses] == 0} {
  puts "clock swap: no endpoint under the hold target of $target ps, database passed on unchanged"
  file copy -force $input $output
  exit
}

set period [expr {[get_property [get_clocks clk] period] * 1.0}]
set skew_limit [expr {max(0.05 * $period, 30.0)}]
set swaps {}
dict for {end_pin slack} $misses {
  set register [get_full_name [[get_pins $end_pin] instance]]
  set clock_pin [get_pins -quiet $register/CLK]
  if {$clock_pin eq ""} {
    puts [format "clock swap: %s at %.1f ps has no clock pin, left" $end_pin $slack]
    continue
  }
  puts [format "clock swap: %s at %.1f ps" $end_pin $slack]
  foreach cell [clock_branch [get_full_name $clock_pin] $depth] {
    set now [hold_at $end_pin]
    if {$now >= $target} {
      break
    }
    set master [get_property [get_cells $cell] ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || [llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    # What the swap must keep
    set setup_ends [names [endpoints max 0]]
    set hold_ends [names [endpoints min 0]]
    set setup_worst [worst max]
    set below [below_floor $skew_limit]

    replace_cell [get_cells $cell] [lindex [get_lib_cells */$twin] 0]
    set after [hold_at $end_pin]
    set reason ""
    if {$after < $now + 0.1} {
      set reason "gains nothing at the endpoint"
    } elseif {[worst max] < min($setup_worst, $setup_floor)} {
      set reason [format "takes setup to %.1f ps" [worst max]]
    } else {
      foreach name [names [endpoints max 0]] {
        if {$name ni $setup_ends} {
          set reason "makes $name miss setup"
          break
        }
      }
      foreach name [names [endpoints min 0]] {
        if {$reason eq "" && $name ni $hold_ends} {
          set reason "makes $name miss hold"
        }
      }
      foreach name [below_floor $skew_limit] {
        if {$reason eq "" && $name ni $below} {
          set reason "takes $name under the port skew floor"
        }
      }
    }
    if {$reason ne ""} {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
      puts "clock swap:   $cell $master to $twin undone, it $reason"
    } else {
      lappend swaps $cell $twin
      puts [format "clock swap:   %s %s to %s, hold %.1f to %.1f ps" $cell $master $twin $now $after]
    }
  }
  puts [format "clock swap: %s now at %.1f ps" $end_pin [hold_at $end_pin]]
}
report_stage "clock swap: after swaps"
set left [endpoints min 0]
puts "clock swap: [dict size $left] endpoints under zero hold left"
dict for {name slack} $left {
  puts [format "clock swap:   %.1f ps at %s" $slack $name]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Apply the swaps to a copy of the routed database, which no router watches
set copy [odb::dbDatabase_create]
odb::read_db $copy $input
set copy_block [[$copy getChip] getBlock]
foreach {cell twin} $swaps {
  [$copy_block findInst $cell] swapMaster [$copy findMaster $twin]
}
puts "clock swap: [expr {[llength $swaps] / 2}] cells swapped in the routed database"
odb::write_db $copy $output
