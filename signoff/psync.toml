# the drop is fed at the ends of the TopMetal2 straps, where a chip's ring joins them (scripts/feed_points.tcl)
include = ["signoff/psync.limits.toml", "signoff/psync.feed.toml"]
design = "designs/psync.json"

[vars]
run = "main"
# the routed top after its engineering changes (flow/psync/eco.tcl); base is the flow's own result
variant = "eco"
views = "build/flow/$run/views"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the hardened partition, from its own flow run
[[macro]]
name = "psync_track"
lef = "$views/psync_track.lef"
gds = "build/flow/$run/psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds"
lib = { slow = "$views/psync_track_slow.lib", typical = "$views/psync_track_typ.lib", fast = "$views/psync_track_fast.lib" }

[files]
synth = "build/flow/$run/psync/results/ihp-sg13g2/psync/base/1_2_yosys.v"
odb = "build/flow/$run/psync/results/ihp-sg13g2/psync/$variant/6_final.odb"
gds = "build/flow/$run/psync/results/ihp-sg13g2/psync/$variant/6_final.gds"

# the delay cell on the clk_core root stands for the divider's clock-to-output, one scheduling step in a zero-delay
# simulation, so the three roots rise together
[sim]
models = ["tb/delay_cell.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/psync/psync.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psync/psync.sdc"]

# forwarded clock of the register port
[[timing.clock]]
name = "clk_loop_out"
modes = ["func"]
period_ns = 30.0774
uncertainty_ns = [0.05, 0.90]

# clk_core still runs the dividers in shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 7.5193
uncertainty_ns = [0.05, 0.23]

# div_sync, counted from the mean clk_core arrival at its port register, in both modes
[[timing.port]]
name = "div_sync"
modes = ["func", "shift"]
input_ns = [1.0, 4.0]

# scan ports outside shift; scan_clk then reaches only the unselected clock-mux inputs
[[timing.port]]
name = "scan_clk"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# shift: every port against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# the kit's extra rules take over an hour on a die of this size and a release leaves them out above 10,000 cells
[decks]
extra_rules = false

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, added at stitching"

[[allow]]
what = "constant_output"
names = ["corr_slave[5]"]
reason = "the slave ID field is six bits wide for up to 40 slaves; at three correlators the 24 slaves need five"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_loop_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through the two-stage synchronizer of each domain in psync_clkgen"

# the divider's clock-source flops sit at the end of the trunk, clocked ahead of the balanced tree
[[timing.offset]]
name = ["u_clkgen/phase*"]
reason = "clock-source flops of the divider: the divider counter is clocked from the trunk's end, ahead of the balanced tree, so that clk_smp and clk_loop leave psync_clkgen with clk_core"

# faults that the project's own simulations must catch
[[fault]]
name = "divider_early_reload"
patch = "tests/faults/divider_early_reload.patch"
command = "make divider-sim"
says = "divider-sim: FAIL"

[[fault]]
name = "delay_cell_edges_only"
patch = "tests/faults/delay_cell_edges_only.patch"
command = "make delay-cell-sim"
says = "delay-cell-sim: FAIL"

[[fault]]
name = "scheduler_enable_unreset"
patch = "tests/faults/scheduler_enable_unreset.patch"
command = "make reset-sim"
says = "res_window is x"

# the partition's hand-off views, committed in handoff/ and written again by make handoff-views
[[rebuilt]]
committed = "handoff/psync_track.lef"
built = "build/handoff/psync_track.lef"

[[rebuilt]]
committed = "handoff/psync_track_*.lib"
built = "build/handoff/psync_track_*.lib"
