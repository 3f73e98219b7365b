export DESIGN_NAME = psync_track
SRAMS = RM_IHPSG13_2P_$(HISTORY_DEPTH)x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# signals stay below the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export TRACK_UTILIZATION = 0.53

# core fixed from the first synthesis at each size, at 53% of its cells and macros (outline.tcl prints the
# count): 38,782 cells of 646,516 um2 at three correlators, 59,717 cells of 1,011,842 um2 at five
ifeq ($(CORRELATORS),5)
  export TRACK_CORE = 1568.16 1580.04
else
  export TRACK_CORE = 1254.24 1262.52
endif

# keep-out around the history SRAMs; the edge covers the other sides, so y acts on the pin side
export MACRO_PLACE_HALO = 10 15

# antenna diodes beside the SRAM inputs, before global routing and after its repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/psync_track/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/psync_track/post_global_route.tcl

# divided trees padded to clk_core's insertion after the tree is built
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/psync_track/clock_balance.tcl
export CLOCK_PAD_CELL = sg13g2_buf_8

# repeaters every 200 um on the tree's trunks: at 100 um the clk_core registers sat ten levels and 1.99 ns deep
export CTS_BUF_DISTANCE = 200
