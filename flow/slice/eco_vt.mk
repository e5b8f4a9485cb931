# Slice ECO threshold voltage settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco.mk

# Setup margin in ps for the swaps to SLVT on the extracted route, and the
# setup slack in ps that a swap to LVT for hold must leave at the cell.
export SLICE_ECO_VT_SETUP_MARGIN = 5
export SLICE_ECO_VT_SETUP_FLOOR = 3

