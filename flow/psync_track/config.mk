export DESIGN_NAME = psync_track
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# signals stay below the grid on Metal5 and TopMetal1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export TRACK_UTILIZATION = 0.53

# keep-out around the history SRAMs; the edge covers the other sides, so y acts on the pin side
export MACRO_PLACE_HALO = 10 15
