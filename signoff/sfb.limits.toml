# sfb: the sparse fiber buffer's top level, with eight sfb_lane partitions
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.0281]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.874
uncertainty_ns = [0.008, 0.0562]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["fill_*", "probe_*", "credit_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[goal]]
figure = "bench_search_rate"
min = 31.5

[[goal]]
figure = "bench_fill_rate"
min = 7.875

[[goal]]
figure = "bench_result_latency"
max = 8

[[goal]]
figure = "bench_credit_latency"
max = 5

# Outline at RTL freeze: 670.032 x 335.34 um
[[goal]]
figure = "die_area_um2"
max = 224700
