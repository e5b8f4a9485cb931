# Slice ECO clock-side threshold swap settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco_vt.mk

# Hold slack in ps that the swaps aim each endpoint at, and how many clock
# cells above the register they may try. The target leaves room for the
# 0.1 ps by which the sign-off's own timing of B9i east read the miss
# differently from the flow's.
export SLICE_ECO_CLOCK_HOLD_TARGET = 2
export SLICE_ECO_CLOCK_DEPTH = 6
