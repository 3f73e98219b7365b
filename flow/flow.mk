FLOW_RUN ?= main
FLOW_WORK = $(CURDIR)/build/flow/$(FLOW_RUN)
TRACK_VIEWS = $(FLOW_WORK)/views
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) TRACK_VIEWS=$(TRACK_VIEWS)
TRACK_RESULTS = $(FLOW_WORK)/psync_track/results/ihp-sg13g2/psync_track/base
TOP_RESULTS = $(FLOW_WORK)/psync/results/ihp-sg13g2/psync/base

# partition
.PHONY: flow-track-synth flow-track-place flow-track-check check-floorplan flow-track-views
flow-track-synth:
	$(call ORFS,psync_track) synth

flow-track-place:
	$(call ORFS,psync_track) $(TRACK_RESULTS)/3_3_place_gp.odb

flow-track-check: flow-track-place
	$(call ORFS,psync_track) check-stage STAGE=3_3_place_gp

check-floorplan: flow-track-place
	$(call ORFS,psync_track) check-floorplan STAGE=3_3_place_gp

flow-track-views: flow-track-place
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=slow VIEW_DIR=$(TRACK_VIEWS)
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=fast VIEW_DIR=$(TRACK_VIEWS)
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=typ VIEW_DIR=$(TRACK_VIEWS)

# top, on the partition's early views
.PHONY: flow-top-synth flow-top-place flow-top-check
flow-top-synth: flow-track-views
	$(call ORFS,psync) synth

flow-top-place: flow-track-views
	$(call ORFS,psync) $(TOP_RESULTS)/3_3_place_gp.odb

flow-top-check: flow-top-place
	$(call ORFS,psync) check-stage STAGE=3_3_place_gp

# continuous integration: the partition through global placement, held to its constraints and floorplan
.PHONY: flow-ci
flow-ci: flow-track-check check-floorplan
