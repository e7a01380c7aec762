# sfb_lane: one of the eight identical lane partitions of the sparse fiber buffer
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.0281]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 76.464 x 243.0 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 18590
