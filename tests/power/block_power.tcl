# Power of one workload on every instance of one database
set work $::env(POWER_WORK)
set workload $::env(POWER_WORKLOAD)

# load the database, the typical libraries and the constraints
read_db $work/design.odb
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_sdc $work/design.sdc

# parasitics: extracted where given, else estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# annotate and report each instance of the design in turn
# Every instance is one copy of the same netlist, so each read of the dump
# annotates the same pins and leaves none from the instance before.
foreach {name scope} $::env(POWER_SCOPES) {
  read_vcd -scope $scope $work/../$workload.window.vcd
  report_activity_annotation > $work/$workload.$name.annotation.txt
  report_power -format json -digits 6 > $work/$workload.$name.power.json
  report_power -instances [get_cells *] -format json -digits 6 > $work/$workload.$name.instances.json
  puts "power: $workload $name reported"
}
