# Slice ECO threshold voltage swaps on the routed ECO

source [file join [file dirname [info script]] load.tcl]
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(SLICE_ECO_THREADS)
set block [ord::get_db_block]

# Extract the routed wires in a session of its own. Extraction drops the
# router's patches from the database, and this session writes it out again.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
set extract_commands "
  source [file join [file dirname [file normalize [info script]]] load.tcl]
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
"
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(SLICE_ECO_THREADS) << $extract_commands >@ stdout 2>@ stderr

# Start the global router's watch on the netlist ahead of any swap, which
# otherwise crashes in addDirtyNet, then annotate the extracted wires.
global_route -start_incremental
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the constraints again, so that the port budgets count from the clock
# arrivals on the extracted wires.
read_sdc $::env(SLICE_REPAIR_SDC)
set_propagated_clock [all_clocks]
report_stage "eco: routed"

# Note each instance's cell, to find what the swaps change.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap cells on setup misses to SLVT. An LVT cell and its SLVT twin share
# footprint and pins, so the routing stays as it is.
log_cmd repair_timing -setup -setup_margin $::env(SLICE_ECO_VT_SETUP_MARGIN) -sequence "vt_swap" -skip_last_gasp -verbose
report_stage "eco: after setup swaps"

# Swap the SLVT cells on paths short of the hold margin to LVT, each only
# where its output keeps the setup floor afterwards. Hold misses on the SM
# inputs have no room for a delay cell, since the same cells carry the
# inputs' setup paths.
set margin $::env(SLICE_ECO_HOLD_MARGIN)
set floor $::env(SLICE_ECO_VT_SETUP_FLOOR)
set clock_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set clock_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
    }
  }
}
set swapped 0
set tried [dict create]
for {set round 1} {$round <= 10} {incr round} {
  # List the driver pins of each short path first, since a swap voids the
  # paths found before it.
  set drivers {}
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port] || [dict exists $clock_pins $name]} {
          break
        }
        if {![$pin is_load] && ![dict exists $tried $name]} {
          dict set tried $name 1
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
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [get_property $pin slack_max] < $floor + 5} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    if {[get_property $pin slack_max] < $floor} {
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
foreach scene {fast slow} {
  set short [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  puts "eco: [llength $short] endpoints left under the hold margin at $scene"
  foreach end [lrange $short 0 9] {
    puts [format "eco:   %.1f ps at %s" [expr {[$end slack] * 1e12}] [get_full_name [[$end path] pin]]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Apply the swaps to a copy of the routed database, which no router watches.
# The global router's incremental end would take the wires off every net
# that it marked.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/$::env(SLICE_STAGE_INPUT)
set copy_block [[$copy getChip] getBlock]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $before [$inst getName]] ne $master} {
    [$copy_block findInst [$inst getName]] swapMaster [$copy findMaster $master]
    incr swaps
  }
}
puts "eco: $swaps cells swapped in the routed database"
odb::write_db $copy $::env(RESULTS_DIR)/5_4_eco_vt.odb
