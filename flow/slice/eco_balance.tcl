# Slice second ECO pass: clock balance and hold on the routed slice
#
# The tree stage balances the clock at the gates' inputs, not in the
# subtrees below them. Where a gate's registers come out early, they break
# the port skew limit and the paths into them miss setup: on B9g east, the
# counters of groups 20 and 21 were clocked at 256.6 ps at SS against a
# mean of 313.2 ps, and missed setup by 21.9 ps. This pass clocks such a
# gate later by delay cells on its clock pin, then mends the hold misses
# that the first pass's route left, each by a delay cell on the endpoint's
# data pin. It rebuffers no data net, so no wire that setup depends on goes
# back to a placement estimate. A slice with nothing to mend passes its
# database on unchanged, and says so in the stage's status file, which the
# route and swap stages after it read.

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
unset_dont_use $::env(SLICE_HOLD_CELLS)
set_propagated_clock [all_clocks]
set_thread_count $::env(SLICE_ECO_THREADS)
set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/$::env(SLICE_STAGE_INPUT)
set output $::env(RESULTS_DIR)/$::env(SLICE_STAGE_OUTPUT)
set status $::env(RESULTS_DIR)/$::env(SLICE_ECO_STATUS)
file delete -force $status

# Extract the routed wires in a session of their own
set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(SLICE_STAGE_INPUT)]].spef
set extract_commands "
  source [file join [file dirname [file normalize [info script]]] load.tcl]
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
"
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(SLICE_ECO_THREADS) << $extract_commands >@ stdout 2>@ stderr

# Take the fillers out, start the global router's watch on the netlist and
# annotate the extracted wires, as in the first pass. The constraints are
# read again so that the port budgets count from the extracted arrivals.
remove_fillers
global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage "balance: routed"

# New nets from here on get placement estimates
est::set_parasitics_src placement

# Return each register clock pin's arrival in ps at a corner, and their mean,
# as the sign-off's port skew check counts them (macros aside).
proc register_arrivals {corner} {
  set arrivals [dict create]
  set total 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $corners $corner]} {
      set time [expr {[dict get $corners $corner] * 1e12}]
      dict set arrivals [get_full_name $pin] $time
      set total [expr {$total + $time}]
    }
  }
  return [list $arrivals [expr {$total / max(1, [dict size $arrivals])}]]
}

# Return the clock gate whose output clocks a register clock pin through
# buffers and inverters only, or an empty string for a register on the
# ungated tree
proc register_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# Return the worst slack in ps of a list of pins, by path type and corner
proc worst_slack {pins type corner} {
  set worst 1e6
  foreach end [find_timing_paths -to $pins -path_delay $type -scenes $corner -group_path_count [llength $pins] -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# Find the registers clocked so early that they break the port skew limit,
# less a guard for the mean's shift, or that miss setup at SS with setup
# margin to spare on their own launches.
set period [expr {[get_property [get_clocks clk] period] * 1.0}]
set limit [expr {max(0.05 * $period, 30.0)}]
set guard $::env(SLICE_ECO_SKEW_GUARD)
set setup_margin $::env(SLICE_ECO_SETUP_MARGIN)
set hold_margin $::env(SLICE_ECO_HOLD_MARGIN)
lassign [register_arrivals slow] arrivals mean
set floor [expr {$mean - $limit + $guard}]
puts [format "balance: registers clocked at SS from %.1f ps, mean %.1f ps, port skew limit %.2f ps, floor %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] $mean $limit $floor]
set needs [dict create]
dict for {name time} $arrivals {
  if {$time < $floor} {
    dict set needs $name [expr {$floor - $time}]
  }
}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [[$end path] pin]
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {$clock_pin ne "" && ![string match ICG* [get_property [$pin instance] ref_name]]} {
    set name [get_full_name $clock_pin]
    set need [expr {$setup_margin - [$end slack] * 1e12}]
    dict set needs $name [expr {[dict exists $needs $name] ? max($need, [dict get $needs $name]) : $need}]
  }
}

# Group them by their clock gate
set gates [dict create]
set ungated {}
dict for {name need} $needs {
  set gate [register_gate [get_pins $name]]
  if {$gate eq ""} {
    lappend ungated $name
  } else {
    dict set gates $gate [expr {[dict exists $gates $gate] ? max($need, [dict get $gates $gate]) : $need}]
  }
}
puts "balance: [dict size $needs] registers to clock later, under [dict size $gates] gates and [llength $ungated] on the ungated tree"
foreach name $ungated {
  puts "balance: not moved, on the ungated tree: $name"
}

# List each gate's registers, with their clock pins and the data pins that
# they capture on, the gate's own enable among them
set gate_clock_pins [dict create]
set gate_data_pins [dict create]
dict for {name time} $arrivals {
  set pin [get_pins $name]
  set gate [register_gate $pin]
  if {![dict exists $gates $gate]} {
    continue
  }
  dict lappend gate_clock_pins $gate $pin
  set inst [get_full_name [$pin instance]]
  foreach data [list $inst/D $inst/SI $inst/SE] {
    set data_pin [get_pins -quiet $data]
    if {$data_pin ne ""} {
      dict lappend gate_data_pins $gate $data_pin
    }
  }
}

# Insert a delay cell ahead of a load pin, and return it
proc insert_delay_cell {cell pin name} {
  set block [ord::get_db_block]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set micron [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $name -net_name ${name}_net]]
}

# Take a delay cell out again
proc remove_delay_cell {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [$output getITerms]
  foreach load $loads {
    if {[$load getInst] ne $buffer} {
      $load disconnect
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach load $loads {
    if {[$load getInst] ne $buffer} {
      $load connect $input
    }
  }
}

# Return the worst setup slack in ps of the paths that a gate's registers
# launch
proc setup_out {clock_pins} {
  foreach end [find_timing_paths -from $clock_pins -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
    return [expr {[$end slack] * 1e12}]
  }
  return 1e6
}

# Clock each gate later by delay cells on its clock pin, one at a time, for
# as long as the setup of the paths out of its registers keeps its margin.
# The cell is a buffer while less than 20 ps is wanted, HB1 up to 40 ps and
# HB2 beyond. Hold into the registers is left to the repair below: the
# functional paths into the early registers have hold to spare (40 ps at FF
# into the counters of group 20 on B9g east), and their scan links take a
# delay cell of their own.
set delay_cells [lrange $::env(SLICE_ECO_HOLD_CELLS) 0 2]
set added 0
dict for {gate need} $gates {
  set clock_pins [dict get $gate_clock_pins $gate]
  set first [lindex $clock_pins 0]
  set start [dict get $arrivals [get_full_name $first]]
  set cells 0
  set moved 0.0
  while {$moved < $need} {
    set wanted [expr {$need - $moved}]
    set cell [lindex $delay_cells [expr {$wanted < 20 ? 0 : ($wanted < 40 ? 1 : 2)}]]
    set buffer [insert_delay_cell $cell [get_pins $gate/CLK] balance_eco]
    set slack [setup_out $clock_pins]
    if {$slack < $setup_margin} {
      remove_delay_cell $buffer
      puts [format "balance: %s stops at %d cells, since one more %s leaves %.1f ps of setup out of its registers" \
        $gate $cells $cell $slack]
      break
    }
    incr added
    incr cells
    set moved [expr {[dict get [::clock_arrival::at_vertex [lindex [$first vertices] 0] rise] clk slow] * 1e12 - $start}]
    puts [format "balance: %s clocked %.1f ps later at SS by %d cells (%.1f ps wanted), %.1f ps of setup out of its registers" \
      $gate $moved $cells $need $slack]
  }
}
lassign [register_arrivals slow] arrivals mean
puts [format "balance: %d delay cells on clock gates; registers now clocked at SS from %.1f to %.1f ps, mean %.1f ps" \
  $added [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $mean]

# Read the constraints again, so that the port budgets follow the new mean
read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage "balance: after the clock balance"

# Return by how much a pin's hold slack falls short of the margin at the
# worse corner, in ps
proc hold_need {pin margin} {
  set need -1e6
  foreach scene {fast slow} {
    foreach end [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set need [expr {max($need, $margin - [$end slack] * 1e12)}]
    }
  }
  return $need
}

# Mend each hold miss under the margin by a delay cell on the endpoint's data
# pin: the smallest of a buffer and the HB cells that meets the margin at
# both corners, or else the largest that leaves the setup margin at the pin.
# Each cell is tried in place and timed.
set hold_cells $::env(SLICE_ECO_HOLD_CELLS)
set mended 0
set short {}
foreach scene {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set name [get_full_name [[$end path] pin]]
    if {$name ni $short} {
      lappend short $name
    }
  }
}
foreach name $short {
  set pin [get_pins $name]
  if {[hold_need $pin $hold_margin] <= 0} {
    continue
  }
  set best ""
  foreach cell $hold_cells {
    set buffer [insert_delay_cell $cell $pin hold_balance]
    set setup [get_property $pin slack_max]
    set met [expr {$setup >= $setup_margin && [hold_need $pin $hold_margin] <= 0}]
    remove_delay_cell $buffer
    if {$setup < $setup_margin} {
      break
    }
    set best $cell
    if {$met} {
      break
    }
  }
  if {$best eq ""} {
    puts [format "balance: no room for a delay cell at %s, setup slack %.1f ps" $name [get_property $pin slack_max]]
  } else {
    insert_delay_cell $best $pin hold_balance
    incr mended
  }
}
puts "balance: $mended delay cells on short hold paths"
foreach scene {fast slow} {
  set left [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  puts "balance: [llength $left] endpoints left under the hold margin at $scene"
  foreach end [lrange $left 0 9] {
    puts [format "balance:   %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
  }
}
report_stage "balance: after hold repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# A slice with nothing to mend keeps its database
if {$added + $mended == 0} {
  file copy -force $input $output
  set file [open $status w]
  puts $file "unchanged"
  close $file
  puts "balance: nothing to mend, $::env(SLICE_STAGE_INPUT) passed on unchanged"
  exit
}

# Legalize the new cells with every other cell locked
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match balance_eco* [$inst getName]] || [string match hold_balance* [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Take the wires off the new cells' nets and route them globally
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
puts "balance: [llength $new_cells] cells new, [dict size $touched] nets to route"
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt

set unguided {}
foreach net [dict values $touched] {
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "balance: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
write_db $output
set file [open $status w]
puts $file "changed [llength $new_cells] cells, [dict size $touched] nets"
close $file
