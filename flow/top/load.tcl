# rlq_top back-end session

set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD)
set top_dir [file dirname [info script]]
source $top_dir/corner.tcl

# Read the stage's input database
read_db $build_dir/$::env(TOP_STAGE_INPUT)

# Read both corners
# Setup is repaired at SS and hold at FF and SS, each corner with the slice
# views of that corner.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  read_liberty -corner $corner $::env(SLICE_N_VIEWS)/rlq_slice_n_$corner.lib
  read_liberty -corner $corner $::env(SLICE_E_VIEWS)/rlq_slice_e_$corner.lib
}

# Set wire parasitics
# M8 and M9 take the extraction rules' resistance, as in placement. Clock
# wires are estimated on M5, where the tree routes, with the platform's
# values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Estimate signal wires on M5 to M7 with this top's own extracted values
# The platform's values come from small blocks. Fitted over the 6,946
# two-pin signal nets longer than 20 um of run T14's extraction, the top's
# nets carry 20% (M5), 29% (M6) and 43% (M7) more capacitance per um and
# 22%, 63% and 24% more resistance. The record of run T14 compares the
# global-route estimates of both with its extraction.
set_layer_rc -layer M5 -resistance 0.0236 -capacitance 0.207
set_layer_rc -layer M6 -resistance 0.0193 -capacitance 0.227
set_layer_rc -layer M7 -resistance 0.0155 -capacitance 0.210

# Read or estimate parasitics ahead of the constraints
# at_mean_arrival picks its reference register when the constraints are
# read, so the clock wires must be known by then, or the port budgets count
# from a register far from the mean.
if {[info exists ::env(TOP_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Read the repair constraints, or a mode's own for the final reports
# The port budgets follow the tree once ::clock_tree_built is set, so the
# clock tree stage clears it before it sources this file.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
if {[info exists ::env(TOP_MODE)]} {
  read_sdc $top_dir/../constraints/rlq_top_$::env(TOP_MODE).sdc
} else {
  read_sdc $top_dir/repair.sdc
}

# Keep the cells without a scan twin or with thin pins out of repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG* */SDF*}]

# Print setup and hold slack by corner, with cell and hold buffer counts
proc report_stage {title} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  set cells 0
  set hold_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps at slow, hold WNS %.1f ps at slow and %.1f ps at fast, %d cells, %d hold buffers" \
    $title [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_slow * 1e12}] [expr {$hold_fast * 1e12}] \
    $cells $hold_buffers]
}
