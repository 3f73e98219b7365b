export DESIGN_NAME = psync
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the four partitions are one hardened block, read as its abstract and one timing view per corner
# synthesis leaves out its RTL and takes the module from the view
TRACK_VIEWS ?= $(FLOW_DIR)/../build/flow/main/views
TRACK_FILES = $(RTL_DIR)/psync_track.sv $(wildcard $(RTL_DIR)/track_*.sv) $(RTL_DIR)/psync_sram_2p_256x32.sv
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
export TOP_BAND = 380

# keep-out around the band SRAMs and the partitions, narrow so that the channel keeps rows for the clock trunk
export MACRO_PLACE_HALO = 4 4

# clock cells of psync_clkgen at the die centre
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/psync/hub.tcl
