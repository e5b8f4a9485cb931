# Slice ECO settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route.mk

# Margins for the repair on extracted parasitics, in ps and for slew in
# percent. The hold margin covers the 4 to 6 ps by which the top's flat
# timing reads a slice's hold worse than the slice alone.
export SLICE_ECO_SETUP_MARGIN = 10
export SLICE_ECO_HOLD_MARGIN = 8
export SLICE_ECO_SLEW_MARGIN = 10

# Hold repair falls back to a plain buffer where setup leaves no room for
# the smallest delay cell.
export SLICE_ECO_HOLD_CELLS = BUFx2_ASAP7_75t_L $(SLICE_HOLD_CELLS)

# The repair runs beside other jobs on four threads. The detailed route of
# the changed nets runs in a session of its own on a fixed six threads.
export SLICE_ECO_THREADS = 4
export SLICE_ECO_ROUTE_THREADS = 6
export SLICE_ECO_ROUTE_ITERATIONS = 8
export SLICE_ECO_REROUTE_ROUNDS = 3
