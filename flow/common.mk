export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RTL_DIR ?= $(abspath $(FLOW_DIR)/../rtl)
export FLOW_DIR

# sizing: the released build is at three correlators; a derivative build defines its own (make CORRELATORS=5)
CORRELATORS ?= 3
ifneq ($(CORRELATORS),3)
  export VERILOG_DEFINES = -DCORRELATORS=$(CORRELATORS)
endif

# history depths follow the slave count, as in psync_pkg: 256 words up to 8 slaves a partition, 512 above
HISTORY_DEPTH = $(if $(filter 5,$(CORRELATORS)),512,256)
COMBINER_DEPTH = $(if $(filter 5,$(CORRELATORS)),512,256)

# sources
export SDC_FILE = $(FLOW_DIR)/$(DESIGN_NAME)/$(DESIGN_NAME).sdc
export SYNTH_HDL_FRONTEND = slang
RTL_FILES = $(RTL_DIR)/psync_pkg.sv $(filter-out $(RTL_DIR)/psync_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_FILES ?= $(RTL_FILES)

# kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) $(BLOCK_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# the platform bars sg13g2_slgcp_1, which the RTL instantiates as its clock gate
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7519
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# repair after placement
export HOLD_SLACK_MARGIN = 0.05

# a history SRAM's output pin drove 71 fF against its 64 fF limit once extracted, so buffering aims 20% below
export CAP_MARGIN = 20

# clock tree: the kit's fanout limit of 8 binds the tree's leaves too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100

# timing repair after the tree runs in the hook, once the constraints are read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)

# routing and fill; decap cells break M1.b when placed after routing
export SETUP_SLACK_MARGIN = 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# run
export NUM_CORES = 4
export OR_SEED = 4127
