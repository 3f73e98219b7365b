# the drop is fed where the top's TopMetal2 straps cross the TopMetal1 supply pins (scripts/feed_points.tcl)
include = ["signoff/psync_track_c5.limits.toml", "signoff/psync_track_c5.feed.toml"]
design = "designs/psync_track_c5.json"

# the three clocks come from one divider at the hub and rise together on clk_core's edges
related_clocks = [["clk_core", "clk_smp", "clk_loop"]]

# the flow run whose layout is judged
[vars]
run = "c5"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "build/flow/$run/psync_track/results/ihp-sg13g2/psync_track/base/1_2_yosys.v"
odb = "build/flow/$run/psync_track/results/ihp-sg13g2/psync_track/base/6_final.odb"
gds = "build/flow/$run/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds"

# the bench runs psync beside the partition, whose clk_core root delay cell is one scheduling step in a zero-delay
# simulation, as at the top level
[sim]
models = ["tb/delay_cell.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/psync_track/psync_track.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psync_track/psync_track.sdc"]

# port budgets, shared out from the top's clk_smp and clk_loop cycles; they count from the partition's clock
# pins, because its timing views carry the internal latency to the top
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [1.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "meas_ready"
modes = ["func"]
input_ns = [1.0, 8.0]
against = "pin"

[[timing.port]]
name = "meas_*"
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, added at stitching"

# the kit's extra rules take over an hour on a die of this size and a release leaves them out above 10,000 cells
[decks]
extra_rules = false
