# inputs: full sign-off runs of both levels, and the flow's databases
TRACK_SIGNOFF ?= build/signoff/$(TRACK_LEVEL)
TOP_SIGNOFF ?= build/signoff/$(TOP_LEVEL)
TRACK_NETLIST ?= $(TRACK_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TRACK_SPEF_slow ?= $(TRACK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TRACK_SPEF_fast ?= $(TRACK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_TRACK_RESULTS ?= $(TRACK_RESULTS)
CHECK_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
TRACK_FLOORPLAN_ODB ?= $(CHECK_TRACK_RESULTS)/2_1_floorplan.odb
TRACK_PLACED_ODB ?= $(CHECK_TRACK_RESULTS)/3_3_place_gp.odb
TRACK_FINAL_ODB ?= $(CHECK_TRACK_RESULTS)/6_final.odb
TOP_FINAL_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
TRACK_FLOW_LOGS ?= $(subst /results/,/logs/,$(CHECK_TRACK_RESULTS))
TOP_FLOW_LOGS ?= $(sort $(subst /results/,/logs/,$(TOP_RESULTS) $(CHECK_TOP_RESULTS)))

# limits and plan figures
SETUP_LIMIT ?= 0.0
HOLD_LIMIT ?= 0.0
TOP_INSERTION_LIMIT ?= 3.0
TRACK_INSERTION_LIMIT ?= 5.1
LEVEL_SKEW_LIMIT ?= 0.6
HIERARCHY_SKEW_LIMIT ?= 0.8
CROSSING_SKEW_LIMIT ?= 0.8
HOLD_BUFFER_LIMIT ?= 8.0
START_UTILIZATION ?= 53.0
START_TOLERANCE ?= 1.0
CHANNEL_LIMIT ?= 40.0
ASPECT_LIMIT ?= 1.5

CHECKS_OUT = build/checks$(LEVEL)
CHECK_THREADS ?= 3
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CLOCK_LEVELS ?= flat partition
STA = sta -no_splash -threads $(CHECK_THREADS) -exit
OPENROAD_CHECK = openroad -no_splash -threads $(CHECK_THREADS) -exit

# runs one check into its log and prints its verdict; a log without one fails
# $(1) check, $(2) log name, $(3) tool, $(4) settings
check_run = mkdir -p $(CHECKS_OUT)/$(1); \
  env $(4) REPORT_DIR=$(CHECKS_OUT)/$(1) $(3) checks/$(1).tcl > $(CHECKS_OUT)/$(1)/$(2).log 2>&1; \
  code=$$?; \
  grep "^$(1): " $(CHECKS_OUT)/$(1)/$(2).log || { echo "$(1): FAIL no verdict, see $(CHECKS_OUT)/$(1)/$(2).log"; code=1; }; \
  [ $$code -eq 0 ] || status=1;

flat_settings = CHECK_CORNER=$(1) SIGNOFF_MODE=$(2) TRACK_NETLIST=$(TRACK_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  TRACK_SPEF=$(TRACK_SPEF_$(1)) TOP_SPEF=$(TOP_SPEF_$(1)) TRACK_SDC=flow/psync_track/psync_track.sdc \
  TOP_SDC=flow/psync/psync.sdc TOP_SIGNOFF=$(TOP_SIGNOFF) TRACK_INSTANCES="u_track0 u_track1 u_track2 u_track3" \
  CHECK_SRAMS="$(CHECK_SRAMS)"

.PHONY: flat-timing clock-report hold-buffers utilization own-physical

flat-timing:
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_run,flat_timing,$(mode)_$(corner),$(STA),$(call flat_settings,$(corner),$(mode)) \
	    SETUP_LIMIT=$(SETUP_LIMIT) HOLD_LIMIT=$(HOLD_LIMIT)))) \
	exit $$status

# the flat design, then the partition alone from its own clock pins
clock-report:
	@status=0; \
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_run,clock_report,$(level)_$(corner),$(STA),$(call flat_settings,$(corner),func) \
	    CHECK_LEVEL=$(level) TOP_INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) TRACK_INSERTION_LIMIT=$(TRACK_INSERTION_LIMIT) \
	    LEVEL_SKEW_LIMIT=$(LEVEL_SKEW_LIMIT) HIERARCHY_SKEW_LIMIT=$(HIERARCHY_SKEW_LIMIT) \
	    CROSSING_SKEW_LIMIT=$(CROSSING_SKEW_LIMIT)))) \
	exit $$status

hold-buffers:
	@status=0; \
	$(call check_run,hold_buffers,psync_track,$(OPENROAD_CHECK),LEVEL_ODB=$(TRACK_FINAL_ODB) \
	  FLOW_LOGS="$(TRACK_FLOW_LOGS)" HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT)) \
	$(call check_run,hold_buffers,psync,$(OPENROAD_CHECK),LEVEL_ODB=$(TOP_FINAL_ODB) \
	  FLOW_LOGS="$(TOP_FLOW_LOGS)" HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT)) \
	exit $$status

utilization:
	@status=0; \
	$(call check_run,utilization,utilization,$(OPENROAD_CHECK),TRACK_FLOORPLAN_ODB=$(TRACK_FLOORPLAN_ODB) \
	  TRACK_PLACED_ODB=$(TRACK_PLACED_ODB) TRACK_FINAL_ODB=$(TRACK_FINAL_ODB) TOP_FINAL_ODB=$(TOP_FINAL_ODB) \
	  START_UTILIZATION=$(START_UTILIZATION) START_TOLERANCE=$(START_TOLERANCE) CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	  ASPECT_LIMIT=$(ASPECT_LIMIT)) \
	exit $$status

# every check runs, and any miss fails the target
own-physical:
	@status=0; \
	for target in utilization hold-buffers clock-report flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the floorplan check on the partition's floorplan database, from synthesis and floorplan alone: pins, macros,
# rows against the keep-outs, layers and settings, with no chain, since placement stitches them
.PHONY: check-floorplan-early
check-floorplan-early:
	$(call ORFS,psync_track) $(TRACK_RESULTS)/2_floorplan.odb
	$(call ORFS,psync_track) check-floorplan STAGE=2_floorplan

# the same on the derivative at five correlators, as one step for the step runner
.PHONY: check-floorplan-early-c5
check-floorplan-early-c5:
	$(MAKE) --no-print-directory check-floorplan-early CORRELATORS=5

# antennas on the top's GDS with the partitions' and SRAMs' own metal and gates (checks/antenna.sh); its
# test layout, from tests/cases/antenna/make_gds.py, must fail with the faults listed in tests/cases/antenna/expected.txt
ANTENNA_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
.PHONY: antenna antenna-test
antenna:
	checks/antenna.sh $(ANTENNA_GDS) psync $(CHECKS_OUT)/antenna $(ANTENNA_THREADS) $(ANTENNA_TIMEOUT)

antenna-test:
	tests/cases/antenna/run.sh build/check/antenna_test
