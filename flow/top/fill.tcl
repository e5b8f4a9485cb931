# rlq_top fill cells

source [file join [file dirname [info script]] load.tcl]

# Fill the free sites once the routing is done
# Filler cells carry only the rails, so they cannot break spacing to the
# routed pins. The filler placer matches each gap to its neighbours'
# threshold voltage, so the SLVT fillers are listed beside the LVT ones.
# The corner guard's blockage is released, so that the fillers close the rows
# there as everywhere else.
corner_guard_release [ord::get_db_block]
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/5_3_fill.odb
