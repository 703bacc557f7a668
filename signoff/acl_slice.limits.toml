# Slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                     # twice the planned 27,000

[limits]
ir_drop_pct = 0.48                # 0.6% share of the 3% budget, at 1.25 times the workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Release 2.1 speed grade: 1.1 GHz core clock at SS, 0.63 V, 100 C, as 908 ps,
# whose half period is a whole picosecond for the testbench's 1 ps precision
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.908
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Outline area fixed at RTL freeze by 56% starting utilization
# (191.268 x 208.440 um in releases 1.0 to 1.2; the aspect may change)
[[goal]]
figure = "die_area_um2"
max = 39868

# Release 2.1, 1.1 GHz: power at most 1.1 times release 2.0's 31.72 mW
# (run R27) plus 5%, on the sign-off workload at 908 ps, with the margins kept
[[goal]]
figure = "power_mw"
max = 36.6

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005
