# Slice ECO pass naming
#
# The balance script counts the cells named after its own delay cells as
# new, and routes their nets again. Ahead of the third pass, the second
# pass's cells take the pass's name as a prefix, so that they keep their
# places and wires.

read_db $::env(RESULTS_DIR)/$::env(SLICE_STAGE_INPUT)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match balance_eco* $name] || [string match hold_balance* $name]} {
    $inst rename $::env(SLICE_ECO_PASS_NAME)_$name
    incr count
  }
}
puts "eco: $count cells of the earlier pass renamed with the prefix $::env(SLICE_ECO_PASS_NAME)"
write_db $::env(RESULTS_DIR)/$::env(SLICE_STAGE_OUTPUT)
