# sorgue-psync top level at five correlators (40 slaves), from the specification

kind = "block"
kit = "ihp-sg13g2"

# the specification sizes cells only at the planned four correlators, so no cell ceiling here;
# the outline joins as a die-area goal once it is fixed from the first synthesis at five

[limits]
# 3% per rail shared between levels: 1.0% top, 2.0% partition
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5193
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 15.0387
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_loop"
modes = ["func"]
period_ns = 30.0774
uncertainty_ns = [0.05, 0.90]

# scan shift reaches every tree, so it takes the largest setup uncertainty
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.90]

# front end, west, adjacent
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.8, 6.0]
against = "mean"

# modulator replica, east, adjacent
[[timing.port]]
name = "mod_*"
modes = ["func"]
input_ns = [0.0, 6.8]
against = "mean"

# correction words, east, adjacent
[[timing.port]]
name = "corr_ready"
modes = ["func"]
input_ns = [0.0, 13.5]
against = "mean"

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 13.5]
against = "mean"

# register port, north, far: counted from the clock at the block pin
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.5]
output_ns = [0.0, 16.5]
against = "pin"
load_ff = 20

# every port, both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: every slave updated once per clk_smp cycle
[[goal]]
figure = "bench_slave_update_pct"
min = 100.0
