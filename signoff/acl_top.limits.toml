# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                     # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.92                # 2.4% share of the 3% budget, at 1.25 times the workload

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Release 2.1 speed grade: 1.1 GHz core clock at SS, 0.63 V, 100 C, as 908 ps,
# whose half period is a whole picosecond for the testbench's 1 ps precision;
# crossings are bounded to one core period
[timing]
max_delay_ns = 0.908

[[timing.clock]]
name = ["clk"]
period_ns = 0.908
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

# Outline of release 2.0, kept by release 2.1: four slices around a vertical
# spine, 438.912 x 429.300 um (188,424.9 um2, run R27)
[[goal]]
figure = "die_area_um2"
max = 189000

# Release 2.1, 1.1 GHz: power at most 1.1 times release 2.0's 137.95 mW
# (run R27) plus 5%, on the sign-off workload at 908 ps, slices included,
# with the margins kept
[[goal]]
figure = "power_mw"
max = 159.3

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005
