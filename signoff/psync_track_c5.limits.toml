# sorgue-psync tracking partition at five correlators (10 slaves), from the specification

kind = "block"
kit = "ihp-sg13g2"

# the specification sizes cells only at the planned four correlators, so no cell ceiling here;
# the outline joins as a die-area goal once it is fixed from the first synthesis at five

[limits]
# 3% per rail shared between levels: 2.0% partition, 1.0% top
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks, on the partition's own clock pins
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
