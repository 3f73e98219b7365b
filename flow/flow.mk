FLOW_RUN ?= $(if $(LEVEL),c$(CORRELATORS),main)
FLOW_WORK = $(CURDIR)/build/flow/$(FLOW_RUN)
TRACK_VIEWS = $(FLOW_WORK)/views
EARLY_VIEWS = $(FLOW_WORK)/views_early
FLOW_INPUTS = $(wildcard rtl/*.sv flow/*.mk flow/*/*.mk flow/*/*.tcl flow/*/*.sdc)
ORFS = python3 scripts/restamp.py $(FLOW_WORK)/inputs.json $(FLOW_INPUTS) && $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/orfs.mk \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) TRACK_VIEWS=$(TRACK_VIEWS) $(if $(LEVEL),CORRELATORS=$(CORRELATORS))
TRACK_RESULTS = $(FLOW_WORK)/psync_track/results/ihp-sg13g2/psync_track/base
TOP_RESULTS = $(FLOW_WORK)/psync/results/ihp-sg13g2/psync/base
# the top's final results: the routed base after its engineering changes (flow/top.mk, flow-top-eco)
TOP_FINAL_RESULTS = $(FLOW_WORK)/psync/results/ihp-sg13g2/psync/eco

# partition
.PHONY: flow-track-cts flow-track-grt flow-track-gds flow-track-synth flow-track-place flow-track-check check-floorplan flow-track-views
flow-track-synth:
	$(call ORFS,psync_track) synth

flow-track-place:
	$(call ORFS,psync_track) $(TRACK_RESULTS)/3_3_place_gp.odb

flow-track-check: flow-track-place
	$(call ORFS,psync_track) check-stage STAGE=3_3_place_gp

check-floorplan: flow-track-place
	$(call ORFS,psync_track) check-floorplan STAGE=3_3_place_gp

flow-track-cts: flow-track-place
	$(call ORFS,psync_track) $(TRACK_RESULTS)/4_1_cts.odb

flow-track-grt: flow-track-cts
	$(call ORFS,psync_track) $(TRACK_RESULTS)/5_1_grt.odb

flow-track-gds: flow-track-grt
	$(call ORFS,psync_track) finish

# early views from the placed partition, for the top's synthesis and early checks in CI
flow-track-views: flow-track-place
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=slow VIEW_DIR=$(EARLY_VIEWS)
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=fast VIEW_DIR=$(EARLY_VIEWS)
	$(call ORFS,psync_track) views STAGE=3_3_place_gp VIEW_CORNER=typ VIEW_DIR=$(EARLY_VIEWS)

# engineering changes on the routed partition (flow/psync_track/eco.tcl): setup paths that sign-off's extraction and
# derates find and the estimates before routing passed; a changed database replaces the base variant's final
# results, which every later step reads, and with no target nothing changes
TRACK_ECO_RESULTS = $(FLOW_WORK)/psync_track/results/ihp-sg13g2/psync_track/eco
.PHONY: flow-track-eco
flow-track-eco:
	mkdir -p $(TRACK_ECO_RESULTS)
	cp $(TRACK_RESULTS)/6_final.odb $(TRACK_ECO_RESULTS)/6_0_eco.odb
	cp $(TRACK_RESULTS)/6_1_fill.sdc $(TRACK_ECO_RESULTS)/6_0_eco.sdc
	rm -f $(TRACK_ECO_RESULTS)/6_1_fill.odb
	$(call ORFS,psync_track) eco FLOW_VARIANT=eco ECO_SCRIPT=$(CURDIR)/flow/psync_track/eco.tcl
	if ! cmp -s $(TRACK_ECO_RESULTS)/6_0_eco.odb $(TRACK_ECO_RESULTS)/6_1_fill.odb; then \
	  $(call ORFS,psync_track) do-6_report do-gds FLOW_VARIANT=eco && \
	  for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_1_fill.odb 6_1_fill.sdc; do \
	    cp $(TRACK_ECO_RESULTS)/$$file $(TRACK_RESULTS)/$$file || exit 1; \
	  done; \
	fi

# routed views, one corner a session, on the parasitics that sign-off extracted from the routed partition
TRACK_PARASITICS = $(CURDIR)/build/signoff/$(TRACK_LEVEL)/parasitics
.PHONY: flow-track-views-final
flow-track-views-final:
	$(call ORFS,psync_track) views STAGE=6_final VIEW_CORNER=slow VIEW_DIR=$(TRACK_VIEWS) \
	  VIEW_SPEF=$(TRACK_PARASITICS)/slow_1p08V_125C.spef
	$(call ORFS,psync_track) views STAGE=6_final VIEW_CORNER=fast VIEW_DIR=$(TRACK_VIEWS) \
	  VIEW_SPEF=$(TRACK_PARASITICS)/fast_1p32V_m40C.spef
	$(call ORFS,psync_track) views STAGE=6_final VIEW_CORNER=typ VIEW_DIR=$(TRACK_VIEWS) \
	  VIEW_SPEF=$(TRACK_PARASITICS)/typ_1p20V_25C.spef

# top synthesis, which takes the partition as a black box from its views
.PHONY: flow-top-synth flow-top-place flow-top-check
flow-top-synth: flow-track-views
	$(call ORFS,psync) synth TRACK_VIEWS=$(EARLY_VIEWS)

flow-top-place: flow-track-views
	$(call ORFS,psync) $(TOP_RESULTS)/3_3_place_gp.odb TRACK_VIEWS=$(EARLY_VIEWS)

flow-top-check: flow-top-place
	$(call ORFS,psync) check-stage STAGE=3_3_place_gp TRACK_VIEWS=$(EARLY_VIEWS)

# continuous integration: the partition through global placement, held to its constraints and floorplan
.PHONY: flow-ci
flow-ci: flow-track-check check-floorplan

# the top with every level flattened into one cell, for hand-off
FLAT_GDS = $(FLOW_WORK)/psync_flat.gds
.PHONY: flat-gds
flat-gds:
	klayout -zz -r scripts/flat_gds.py -rd source=$(TOP_FINAL_RESULTS)/6_final.gds -rd target=$(FLAT_GDS)

# supply feed points for both levels' sign-off drop, from the top's floorplan (scripts/feed_points.tcl);
# the two files are committed
.PHONY: feed-points
feed-points:
	FEED_RUN=$(FLOW_RUN) FEED_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_FEED=signoff/$(TOP_LEVEL).feed.toml \
	  TRACK_FEED=signoff/$(TRACK_LEVEL).feed.toml openroad -no_splash -exit -threads 1 scripts/feed_points.tcl
