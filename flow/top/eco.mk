# rlq_top ECO settings

# Setup margin in ps for the data path swaps, the worst setup in ps that a
# clock swap may leave where the top had more, the hold slack in ps that the
# clock swaps and delay cells aim each endpoint at, and how many clock cells
# above a register or a slice's clk pin they may try. A slice's feed runs up
# to 24 cells from the clock port, its delay buffers included. The hold
# target covers the ECO route's own change: on T16 it took a path met at
# +2.1 ps before it to -2.2 ps after it.
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_SETUP_FLOOR = 3
export TOP_ECO_HOLD_TARGET = 4
export TOP_ECO_CLOCK_DEPTH = 6
export TOP_ECO_FEED_DEPTH = 24

# Detailed route of the ECO: iterations of each route, and how many times
# the nets at standing markers are routed again from fresh guides. T16's
# route ran iterations 0 to 6 on 14 threads in 5 to 22 min each, and each
# later one on about one thread in 24 min, so the ECO stops after 7. A
# round of routing again repeats the first two iterations over the whole
# die, 15 min each on T16's ECO route, and the markers that stand there,
# at the notch's corner point, stood through T16's ten iterations, so no
# round is run.
export TOP_ECO_ROUTE_ITER = 7
export TOP_ECO_REROUTE_ROUNDS = 0
