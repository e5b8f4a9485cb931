# Slice ECO settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/route.mk

# Margins in ps for the repair on extracted parasitics, which cover the
# difference between the flow's extraction and sign-off's.
export SLICE_ECO_SETUP_MARGIN = 10
export SLICE_ECO_HOLD_MARGIN = 5

# The ECO runs beside other routing jobs, so repair and routing keep to four
# threads.
export SLICE_ECO_THREADS = 4

# The metal ECO's router stops after eight iterations. On the east slice (B6)
# three violations stayed from the fourth iteration on, at 10 to 20 minutes an
# iteration.
export SLICE_ECO_ROUTE_ITERATIONS = 8
