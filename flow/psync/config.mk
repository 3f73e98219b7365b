export DESIGN_NAME = psync
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_$(COMBINER_DEPTH)x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the four partitions are one hardened block, read as its abstract and one timing view per corner
# synthesis leaves out its RTL and takes the module from the view
TRACK_VIEWS ?= $(FLOW_DIR)/../build/flow/main/views
TRACK_FILES = $(RTL_DIR)/psync_track.sv $(wildcard $(RTL_DIR)/track_*.sv) $(RTL_DIR)/psync_sram_2p_$(HISTORY_DEPTH)x32.sv
export VERILOG_FILES = $(filter-out $(TRACK_FILES),$(RTL_FILES))
export ADDITIONAL_LEFS += $(TRACK_VIEWS)/psync_track.lef
BLOCK_SLOW_LIBS = $(TRACK_VIEWS)/psync_track_slow.lib
BLOCK_FAST_LIBS = $(TRACK_VIEWS)/psync_track_fast.lib
BLOCK_TYP_LIBS = $(TRACK_VIEWS)/psync_track_typ.lib

# signals up to TopMetal1, TopMetal2 for supply only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# outline around the partitions: the channel is the widest allowed (40 um) on the 0.48 um site grid, the band 380 um
export TOP_CHANNEL = 39.84
# at five correlators the band grows by the taller combiner SRAMs (191.34 um against 118.78 um), which keeps
# the hub's free height between them
ifeq ($(CORRELATORS),5)
  export TOP_BAND = 525
else
  export TOP_BAND = 380
endif

# keep-out around the band SRAMs and the partitions, narrow so that the channel keeps rows for the clock trunk
export MACRO_PLACE_HALO = 4 4

# clock cells of psync_clkgen at the die centre
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/psync/hub.tcl

# clock tree: the kit's fanout limit of 8 binds the clock nets too; repeaters 200 um apart on the trunks
# of the band's trees took 0.14 ns off clk_loop against 100 um
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/psync/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/psync/post_cts.tcl
export TOP_SDC = $(FLOW_DIR)/psync/psync.sdc
# insertion from the clk_core pin at the slow corner: the top sinks' mean, and the partition sinks counted
# through the internal latency of the partition's timing view, all three clocks ending together; the
# partitions' sinks end where the latest partition pin already ends with its view's latency (3.41 ns on the
# views of partition run r3), since the tree can only be delayed, so the top sinks aim 0.3 ns above the
# plan's 2.5 ns to keep the skew across the hierarchy within 0.8 ns
export TOP_CORE_LATENCY = 2.8
export TRACK_CORE_LATENCY = 2.8
# the top's clk_loop tree extracts about 0.15 ns faster than this estimate, which took the skew across the
# hierarchy to 0.845 ns on clk_loop (flat clock report of the clean run of bd9b245), so its sinks aim higher;
# at 2.95 ns the latest top clk_loop sink read 2.995 ns against the 3.0 ns cap and the skew across the
# hierarchy 0.612 ns (clean run of 829705d), at 2.88 ns 2.821 and 0.744 ns (clean run of 3fe2498); at
# 2.92 ns the latest read 3.009 ns with the SRAM clock pins among the sinks (clean run of 00d421d, top sinks
# 2.824 to 3.009 ns, skew across the hierarchy 0.368 ns), so 2.88 ns aims 0.04 ns lower
export TOP_LOOP_LATENCY = 2.88

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/psync/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/psync/post_global_route.tcl
# the stock antenna repair runs on the stage's last incremental route, which may end over capacity; with
# 59 diodes it left no global route to estimate from (EST-0005, top run r7), so the post-route hook repairs
# after its full route instead
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# test_mode and scan_clk reach the clock muxes ahead of the port budgets' reference pins, where the stage
# metrics' report_checks -from runs without end
export SKIP_REPORT_METRICS = 1

# layout: the partition's own GDS; TRACK_GDS_EMPTY = 1 streams it as an empty cell instead, for runs
# made before the partition is routed
TRACK_GDS ?= $(TRACK_VIEWS)/../psync_track/results/ihp-sg13g2/psync_track/base/6_final.gds
ifeq ($(TRACK_GDS_EMPTY),1)
  override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|psync_track
else
  export ADDITIONAL_GDS += $(TRACK_GDS)
endif

# the scheduler SRAM's pins were 11% over their capacitance and 31% over their slew limit once extracted
# (run main), with the shared 20% capacitance margin; the top buffers further below both limits
export CAP_MARGIN = 30
export SLEW_MARGIN = 40
