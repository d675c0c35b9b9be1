# Crumhorn-MSHR bank partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 42000                     # twice the planned 21,000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0                 # the partition's share of 3%

[power]
macro_mw.fakeregfile_64x64 = 1.5

# outline at RTL freeze: 48.006 by 174.96 um, from the placed area at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8400
