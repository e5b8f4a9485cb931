# rlq_slice: one slice of the namibe-rlq return queue, hardened in a north and an east variant.

kind = "block"
kit = "asap7"

# Planned size, as a ceiling: twice the slice estimate of 22,000 cells.
cells = 44000

[limits]
# The specification's 3% per rail at 1.25 times power-virus power is 2.4% at the
# virus power. The slice keeps 0.6% of it and the top 1.8%, because their drops add.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"
mode = "func"
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 54% starting utilization gives a 135 um square
# (18,222.6 um2). The goal holds it within about 1%.
[[goal]]
figure = "die_area_um2"
min = 18000
max = 18450
