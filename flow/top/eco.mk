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

# Iterations of the ECO's detailed route. With the kept nets' rules set
# aside, T16's ECO route ran its first two iterations over the whole die in
# 6 min each on 14 threads and each later one in under a minute, down to
# 49 markers after the eighth and 18 after the tenth.
export TOP_ECO_ROUTE_ITER = 10
