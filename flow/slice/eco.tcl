# Slice ECO repair on the routed database

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
unset_dont_use $::env(SLICE_HOLD_CELLS)
set_propagated_clock [all_clocks]
set_thread_count $::env(SLICE_ECO_THREADS)
set block [ord::get_db_block]

# Extract the routed wires in a session of its own. Extraction drops the
# router's patches from the database, and this session writes it out again.
set spef $::env(RESULTS_DIR)/5_3_fill.spef
set extract_commands "
  source [file join [file dirname [file normalize [info script]]] load.tcl]
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
"
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(SLICE_ECO_THREADS) << $extract_commands >@ stdout 2>@ stderr

# Take the fillers out ahead of the parasitics, since their removal marks
# the supply nets for estimation again and repair then stops on EST-0104.
remove_fillers

# Start the global router's watch on the netlist, then annotate the
# extracted wires.
global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the constraints again, so that the port budgets count from the clock
# arrivals on the extracted wires. Read before the extraction, they counted
# from the placement estimate's arrivals, and B9's north ECO met SM input
# hold there (+5.5 ps at FF) that the extracted wires then missed by
# 19.6 ps.
read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage "eco: before repair"

# List the pins of each signal net, to find the nets that repair changes.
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

# Note each instance's cell and place.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins $block]

# Give the worst hold slack in ps of some pins.
proc worst_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# Clock the clock gates of a name pattern whose enables miss setup later, by
# a delay cell on each gate's clock pin, HB2 where the gate misses by more
# than 30 ps and HB1 otherwise. The cell takes 20 to 40 ps of hold from the
# gated registers and their scan links, which the hold repair below mends.
# The log gives the cost for each gate.
proc skew_gates {block pattern} {
  set gates {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [[$end path] pin]
    if {[string match $pattern/ENA [get_full_name $pin]]} {
      lappend gates [[sta::sta_to_db_pin $pin] getInst]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  foreach gate $gates {
    set name [$gate getName]
    set prefix [join [lrange [split $name .] 0 end-2] .]
    set registers {}
    foreach inst [$block getInsts] {
      if {[string first $prefix. [$inst getName]] == 0 && [[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
        lappend registers [get_pins [$inst getName]/D]
      }
    }
    set enable [get_pins $name/ENA]
    set before [list [get_property $enable slack_max] [worst_hold $enable] [worst_hold $registers]]
    set cell [lindex $::env(SLICE_HOLD_CELLS) [expr {[lindex $before 0] < -30 ? 1 : 0}]]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name skew_eco -net_name skew_eco_net
    set after [list [get_property $enable slack_max] [worst_hold $enable] [worst_hold $registers]]
    puts [format "eco: %s clocked later by %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps at the enable and %.1f to %.1f ps at %d gated registers" \
      $name $cell [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
      [lindex $before 2] [lindex $after 2] [llength $registers]]
  }
  return [llength $gates]
}

# Clock the return buffer's entry gates that miss setup later. They sit near
# the root, about 180 ps ahead of the return registers that launch their
# enables. Skewing every gate that misses instead delays the registers that
# launch into other gates, and left the north slice 12 ps worse after
# repair. New nets from here on get placement estimates.
est::set_parasitics_src placement
skew_gates $block *.u_entry_gate.u_icg
report_stage "eco: after useful skew"

# Take the wires off the nets into the endpoints that miss setup, which
# repair is to rebuffer. On a fully routed design repair builds its buffer
# trees from the detailed wires and stops where a patch joins a pin
# (RSZ-0074). With these nets unrouted it works from placement estimates.
set setup_margin $::env(SLICE_ECO_SETUP_MARGIN)
set stripped {}
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set net [[sta::sta_to_db_pin [[$end path] pin]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend stripped [$net getName]
  }
}
puts "eco: wires taken off [llength $stripped] nets into setup misses"

# Repair slew, capacitance and fanout. The routed wire of a long net can
# break the slew limit where placement estimates did not, so the nets over
# the limit lose their wires and repair reads their extracted parasitics.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_nets [dict create]
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    dict set slew_nets [[$pin getNet] getName] 1
  }
}
foreach name [dict keys $slew_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend stripped $name
  }
}
puts "eco: wires taken off [dict size $slew_nets] nets over the slew limit: [dict keys $slew_nets]"
log_cmd repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN) -verbose
report_stage "eco: after design repair"

# repair setup
log_cmd repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
report_stage "eco: after setup repair"

# Clock any gate whose enable still misses setup later, and repair again.
if {[skew_gates $block *.u_icg] > 0} {
  log_cmd repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  report_stage "eco: after the second setup repair"
}

# Repair hold with delay cells on the last pin of each short path that has
# setup slack to spare, as at global routing, but with the largest cell
# that the setup slack allows, down to a plain buffer. A round mends only
# paths that share no pin, and the search stops at the launching clock pin.
set hold_cells $::env(SLICE_ECO_HOLD_CELLS)
set slow_delays {30 40 70 110 170}
# The path search takes its slack bound in the libraries' unit (ps), while
# path slacks come in seconds.
set margin [expr {$::env(SLICE_ECO_HOLD_MARGIN) * 1e-12}]
set margin_ps $::env(SLICE_ECO_HOLD_MARGIN)
set clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
    }
  }
}
set mended 0
for {set round 1} {$round <= 40} {incr round} {
  set misses {}
  foreach scene {fast slow} {
    set scale [expr {$scene eq "fast" ? 1.0 : 2.5}]
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $margin_ps] {
      set pins {}
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $clock_pins $name]} {
          break
        }
        lappend pins [list $name [$pin is_load]]
      }
      lappend misses [list [expr {($margin - [$end slack]) * 1e12 / $scale}] $pins]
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
      if {!$load} {
        continue
      }
      set slack [expr {[get_property [get_pins $pin] slack_max] - 10}]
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
  }
}
puts "eco: $mended delay cells added on short hold paths in [expr {$round - 1}] rounds"
foreach scene {fast slow} {
  set short [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps]
  puts "eco: [llength $short] endpoints left under the hold margin at $scene"
  foreach end [lrange $short 0 9] {
    puts [format "eco:   %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
  }
}
report_stage "eco: after hold repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Legalize only the new and resized cells, with every other cell locked.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
puts "eco: $changed_cells cells new or resized"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Take the wires off each net whose pins changed or moved. A threshold
# voltage swap keeps the footprint and the pin shapes, so its nets keep
# their wires unless the cell moved.
set touched [dict create]
foreach name $stripped {
  dict set touched $name 1
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    continue
  }
  lassign [dict get $cells $name] master location orient
  set new_master [[$inst getMaster] getName]
  set resized [expr {[regsub {_ASAP7_75t_[A-Z]+$} $master {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $new_master {}]}]
  if {$resized || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Take the wires off the touched nets and queue them for global routing.
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  grt::add_net_to_route $net
}
puts "eco: [dict size $touched] nets touched, $unwired more wires taken off"

# Route the touched nets globally. The layer adjustments count against the
# routed wires too, so the incremental route reports overflow that the
# detailed router clears.
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Check that each net without wires has guides for the detailed route,
# which runs in a session of its own.
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] of $unrouted nets to route have no guides: [lrange $unguided 0 9]"
}
puts "eco: $unrouted nets to route in detail, each with guides"
write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
