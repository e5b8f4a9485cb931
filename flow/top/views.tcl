# rlq_top hand-off views

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top_dir [file dirname [info script]]
set view $::env(TOP_VIEW)
set stem $::env(TOP_VIEW_STEM)
set source $::env(BUILD)/$::env(TOP_STAGE_INPUT)
puts "views: writing the $view view of rlq_top from $source"

# Read the standard cells and slice views of one corner
proc read_corner {corner} {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $::lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  read_liberty $::env(SLICE_N_VIEWS)/rlq_slice_n_$corner.lib
  read_liberty $::env(SLICE_E_VIEWS)/rlq_slice_e_$corner.lib
}

switch $view {
  physical {
    # Write the abstract and both netlists
    # Cells without a Liberty view and without signal pins (taps, fill,
    # decaps) are physical-only. The physical netlist keeps them with every
    # supply connection, for LVS and power-aware simulation.
    read_corner slow
    read_db $source
    write_abstract_lef -bloat_occupied_layers $stem.lef
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet */[$master getName]]]} {
          continue
        }
        set signal_pins 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins} {
          puts "views: ERROR [$master getName] has signal pins but no Liberty view"
          exit 1
        }
        lappend physical_only [$master getName]
      }
    }
    puts "views: physical-only masters: [lsort $physical_only]"
    write_verilog -remove_cells $physical_only $stem.v
    write_verilog -include_pwr_gnd ${stem}_physical.v
    puts "views: wrote $stem.lef, $stem.v and ${stem}_physical.v"
  }

  slow - typical - fast {
    # Read one corner alone
    # Each corner runs in a session of its own: with several corners loaded,
    # every view gets the slow corner's delays.
    read_corner $view
    read_db $source
    read_spef $::env(TOP_SPEF)

    # Constrain the clocks only
    # The model carries no port drive, load or budget, since the chip times
    # its own drivers and loads against it. scan_en and test_mode stay free,
    # so that one view serves every mode.
    create_clock -name clk -period 943 [get_ports clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_propagated_clock [all_clocks]

    # Write the timing model
    write_timing_model -library_name rlq_top_$view -cell_name rlq_top ${stem}_$view.lib
    puts "views: wrote ${stem}_$view.lib"
  }

  func - shift - mbist {
    # Read the mode's constraints as the final reports do
    # The port budgets follow each clock's mean register arrival, which the
    # sign-off procedures find on the extracted tree, so the written file
    # names the reference register by pin and needs no procedure.
    set ::env(TOP_MODE) $view
    source $top_dir/load.tcl
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp ${stem}_$view.sdc
    puts "views: wrote ${stem}_$view.sdc"
  }

  default {
    puts "views: ERROR unknown view $view"
    exit 1
  }
}
