# Slice second ECO pass settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco.mk

# The clock balance aims the early registers this far inside the port skew
# limit, in ps. Clocking them later raises the mean that the limit counts
# from, by 0.4 ps on B9g east, and the route of the new cells' nets moves
# the arrivals by a few ps.
export SLICE_ECO_SKEW_GUARD = 5
