# Crumhorn-MSHR top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000                     # twice the planned 17,000 of the top's own logic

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

[[timing.port]]
name = ["l2_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["b*_req_*", "b*_ld_*", "b*_fill_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# reset and scan ports, and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0                 # the top's share of 3%

# misses accepted per bank per cycle in the workload's burst phases
[[goal]]
figure = "bench_accept_rate"
min = 1.0

# cycles from a miss's acceptance to the answer of its shared-file search, without contention
[[goal]]
figure = "bench_shared_answer_cycles"
max = 7

# cycles from the BIST start packet to the last result read back
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline at RTL freeze: 504.5 by 234.6 um, 2.15 to 1, from the partition's outline at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 118400
