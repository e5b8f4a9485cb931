# Slice routing settings

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/cts.mk

export FASTROUTE_TCL = $(SLICE_ROOT)/flow/slice/fastroute.tcl
export SLICE_GRT_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SLICE_ANTENNA_ITERATIONS = 5
export SLICE_ROUTE_ITERATIONS = 64
export SLICE_ROUTE_THREADS = 6

# Fill after detailed routing with filler cells only. The decap cells' M1
# shapes beside routed pins slowed the router and risk spacing errors. The
# filler placer matches each gap to its neighbours' threshold voltage, so both
# the LVT and the SLVT fillers are listed.
export SLICE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
