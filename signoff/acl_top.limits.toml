# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                     # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.92                # 2.4% share of the 3% budget, at 1.25 times the workload

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["shift_clk*"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_peak_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_lookup_rate_pct"
min = 75

# Release 2.0 outline: four slices around a vertical spine, planned at about
# 516 x 358 um (185,000 um2); the goal is 7.8% below release 1.2's 204,958.5 um2
[[goal]]
figure = "die_area_um2"
max = 189000

# Release 2.0: power within 5% of release 1.2's 135.8 mW (run R21) on the
# sign-off workload, slices included, with the timing margin kept
[[goal]]
figure = "power_mw"
max = 142.6

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005
