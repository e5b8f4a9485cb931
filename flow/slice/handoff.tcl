# Slice hand-off netlists and constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view $::env(SLICE_VIEW)
set source $::env(SLICE_VIEW_SOURCE)
set stem $::env(SLICE_HANDOFF_STEM)
puts "views: writing the $view view of $::env(DESIGN_NAME) from $source"
read_db $source

if {$view eq "netlist"} {
  # Write the netlist without and with the physical-only cells
  # The physical netlist keeps taps, fill and decaps with every supply
  # connection, for LVS and power-aware simulation.
  write_verilog -remove_cells [find_physical_only_masters] $stem.v
  write_verilog -include_pwr_gnd ${stem}_physical.v
  puts "views: wrote $stem.v and ${stem}_physical.v"
} else {
  # Read the mode's constraints as the final reports do
  # The port budgets follow the mean register arrival on the extracted tree,
  # so the written file names the reference register by pin and needs no
  # procedure of the sign-off.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SLICE_VIEW_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp ${stem}_$view.sdc
  puts "views: wrote ${stem}_$view.sdc"
}
