# Top: the specification's limits
kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static drop are judged at the slow corner, where the specification states its targets
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 7.0
fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_core", "clk_fab", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Ring and scan pins: half their clock's period, the next stop being across the die
[[timing.port]]
name = ["ring_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4 and descriptor ports on the south edge, abutting the fabric router
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: the 3:2 rectangle that holds the row of lanes
# along the north edge and the strip of staging and page buffers (560 x 373.3 um)
[[goal]]
figure = "die_area_um2"
max = 209100
