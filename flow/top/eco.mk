# rlq_top ECO settings

# Setup margin in ps for the data path swaps, the worst setup in ps that a
# clock swap may leave where the top had more, the hold slack in ps that the
# clock swaps aim each endpoint at, and how many clock cells above a
# register or a slice's clk pin they may try. A slice's feed runs up to 24
# cells from the clock port, its delay buffers included.
export TOP_ECO_SETUP_MARGIN = 5
export TOP_ECO_SETUP_FLOOR = 3
export TOP_ECO_HOLD_TARGET = 2
export TOP_ECO_CLOCK_DEPTH = 6
export TOP_ECO_FEED_DEPTH = 24
