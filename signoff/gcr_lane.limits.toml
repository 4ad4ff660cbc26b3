# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and static drop are judged at the slow corner, where the specification states its targets
[power]
corner = "SS"

[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0
fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_core", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 0.25

# Outline fixed at RTL freeze: the placed cell area before the clock tree
# (5,546 um2 with taps and scan flops) at 66% utilization, plus the macros and
# the keep-outs and margins of the frozen floorplan (2,709 um2), with a tenth
# more room for the keep-outs of a new macro arrangement
[[goal]]
figure = "die_area_um2"
max = 23400
