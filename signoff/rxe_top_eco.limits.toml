# The functional ECO of the top (release 1.1) is held to the top's limits, unchanged.
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling, twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                  # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.150, 0.150]

# PORT BUDGETS
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# BENCH FIGURES
[[goal]]
figure = "bench_small_latency_cycles"
max = 13

[[goal]]
figure = "bench_write_beats_per_kcycle"
min = 900

# OUTLINE (RTL freeze)
# 562.14 x 401.49 um: two columns of 52% slices, 60 um spine, 10 um channels, 30 um north band
[[goal]]
figure = "die_area_um2"
max = 225900
