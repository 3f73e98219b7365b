# tools and models
SIM_DIR = build/sim$(LEVEL)
SIM_RUN = checks/sim_run.sh
SIM_IVERILOG = iverilog -g2012 -DFUNCTIONAL $(CHECK_DEFINES)
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_UDP = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_DELAYED_CELLS = $(SIM_DIR)/cells/sg13g2_stdcell_q.v
SIM_RTL_CELLS = $(SIM_DIR)/cells/sg13g2_stdcell_rtl.v tb/delay_cell.sv
SIM_GATE_CELLS = $(SIM_DELAYED_CELLS)
SIM_SRAM_MODELS = $(foreach macro,$(CHECK_SRAMS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL_FILES = rtl/psync_pkg.sv $(filter-out rtl/psync_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_WRITE_NETLIST = openroad -no_splash -exit checks/sim_netlist.tcl

# the routed database once it exists, else the stage given
sim_latest = $(firstword $(wildcard $(1)/6_final.odb) $(1)/$(2))
# the top: its final database after the engineering changes, else the base variant's
sim_top = $(firstword $(wildcard $(TOP_FINAL_RESULTS)/6_final.odb) $(call sim_latest,$(TOP_RESULTS),$(1)))

# paths in verdicts, from the project root
sim_shown = $(patsubst $(CURDIR)/%,%,$(1))

# a netlist given as a database is written out first
sim_verilog = $(if $(filter %.odb,$(1)),$(2),$(1))
sim_write = $(if $(filter %.odb,$(1)),SIM_ODB=$(1) SIM_VERILOG=$(2) \
  $(SIM_RUN) --step "writing $(2)" $(3) $(2).log 300 $(SIM_WRITE_NETLIST))

SIM_TARGETS = delay-cell-sim divider-sim divider-sim-netlist reset-sim reset-sim-netlist scan-sim-track scan-sim-top
.PHONY: own-simulation scan-sim $(SIM_TARGETS)

own-simulation:
	@failed=""; for target in $(SIM_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-simulation: FAIL$$failed"; exit 1; fi; \
	echo "own-simulation: PASS $(words $(SIM_TARGETS)) simulations"

# the delay cell's model in two-state simulation with random initial values, as sign-off's gate-level runs
# simulate it, from four random starts
DELAY_CELL_SEEDS = 1 2 3 4
delay-cell-sim:
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/delay_cell/compile.log 300 \
	  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --binary --x-initial unique \
	  --x-assign unique --Mdir $(SIM_DIR)/delay_cell/obj -o bench --top-module delay_cell_tb \
	  tb/delay_cell_tb.sv tb/delay_cell.sv
	@$(SIM_RUN) $@ $(SIM_DIR)/delay_cell/run.log 60 bash -c 'for seed in $(DELAY_CELL_SEEDS); do \
	  $(SIM_DIR)/delay_cell/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; done'

# divider, with the partitions stubbed, since Icarus cannot read their RTL and they take no part in the clocks
DIVIDER_RTL_FILES = $(filter-out rtl/psync_track.sv rtl/track_%.sv,$(SIM_RTL_FILES))
DIVIDER_NETLIST ?= $(call sim_top,1_2_yosys.v)
DIVIDER_VERILOG = $(call sim_verilog,$(DIVIDER_NETLIST),$(SIM_DIR)/divider/psync.v)

divider-sim:
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh --rtl $(firstword $(SIM_RTL_CELLS))
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/divider/rtl_compile.log 120 \
	  $(SIM_IVERILOG) -DDIVIDER_TRACK_STUB -s divider_tb -o $(SIM_DIR)/divider/rtl.vvp \
	  tb/divider_tb.sv $(DIVIDER_RTL_FILES) $(SIM_RTL_CELLS) $(SIM_UDP) $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/divider/rtl.log 60 vvp -n $(SIM_DIR)/divider/rtl.vvp

divider-sim-netlist:
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh $(SIM_DELAYED_CELLS)
	@$(call sim_write,$(DIVIDER_NETLIST),$(DIVIDER_VERILOG),$@)
	@$(SIM_RUN) --step "clock probes" $@ $(SIM_DIR)/divider/probes.log 60 \
	  checks/sim_probes.sh $(DIVIDER_VERILOG) $(SIM_DIR)/divider/divider_probes.svh
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/divider/netlist_compile.log 300 \
	  $(SIM_IVERILOG) -DNETLIST -DDIVIDER_TRACK_STUB -DDIVIDER_PROBES -I$(SIM_DIR)/divider -s divider_tb \
	  -o $(SIM_DIR)/divider/netlist.vvp tb/divider_tb.sv $(DIVIDER_VERILOG) $(SIM_GATE_CELLS) $(SIM_UDP) \
	  $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/divider/netlist.log 120 vvp -n $(SIM_DIR)/divider/netlist.vvp \
	  +netlist=$(call sim_shown,$(DIVIDER_NETLIST))

# four-state reset; Icarus cannot read the partition RTL, so the RTL is first elaborated by Yosys into
# word-level cells, whose simulation library is at least as pessimistic about X as the RTL
SIM_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(CHECK_SRAMS),$(SIM_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SIM_YOSYS_SIMLIB = $(shell yosys-config --datdir 2>/dev/null)/simlib.v
RESET_NETLIST ?= $(call sim_top,1_2_yosys.v)
RESET_TRACK_NETLIST ?= $(call sim_latest,$(TRACK_RESULTS),1_2_yosys.v)
RESET_VERILOG = $(call sim_verilog,$(RESET_NETLIST),$(SIM_DIR)/reset/psync.v)
RESET_TRACK_VERILOG = $(call sim_verilog,$(RESET_TRACK_NETLIST),$(SIM_DIR)/reset/psync_track.v)

reset-sim:
	@$(SIM_RUN) --step elaboration $@ $(SIM_DIR)/reset/elaborate.log 300 \
	  yosys -q -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --keep-hierarchy --compat=vcs --ignore-assertions $(CHECK_DEFINES) --top psync $(SIM_RTL_FILES); \
	  setattr -unset init; proc; opt_clean; write_verilog -noexpr -noattr $(SIM_DIR)/reset/psync_rtl.v"
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh --rtl $(firstword $(SIM_RTL_CELLS))
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/reset/rtl_compile.log 300 \
	  $(SIM_IVERILOG) -s reset_x_tb -o $(SIM_DIR)/reset/rtl.vvp tb/reset_x_tb.sv $(SIM_DIR)/reset/psync_rtl.v \
	  $(SIM_YOSYS_SIMLIB) $(SIM_RTL_CELLS) $(SIM_UDP) $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/reset/rtl.log 300 vvp -n $(SIM_DIR)/reset/rtl.vvp '+netlist=RTL elaborated by Yosys'

reset-sim-netlist:
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh $(SIM_DELAYED_CELLS)
	@$(call sim_write,$(RESET_NETLIST),$(RESET_VERILOG),$@)
	@$(call sim_write,$(RESET_TRACK_NETLIST),$(RESET_TRACK_VERILOG),$@)
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/reset/netlist_compile.log 300 \
	  $(SIM_IVERILOG) -DNETLIST -s reset_x_tb -o $(SIM_DIR)/reset/netlist.vvp tb/reset_x_tb.sv \
	  $(RESET_VERILOG) $(RESET_TRACK_VERILOG) $(SIM_GATE_CELLS) $(SIM_UDP) $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/reset/netlist.log 900 vvp -n $(SIM_DIR)/reset/netlist.vvp \
	  +netlist=$(call sim_shown,$(RESET_NETLIST)),$(call sim_shown,$(RESET_TRACK_NETLIST))

# scan shift through every chain of a placed or routed database; the top takes the partition's netlist
SCAN_TRACK_ODB ?= $(call sim_latest,$(TRACK_RESULTS),3_3_place_gp.odb)
SCAN_TOP_ODB ?= $(call sim_top,3_3_place_gp.odb)
SCAN_SEED ?= 1

scan-sim: scan-sim-track scan-sim-top

scan-sim-track:
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh $(SIM_DELAYED_CELLS)
	@SIM_ODB=$(SCAN_TRACK_ODB) SIM_VERILOG=$(SIM_DIR)/scan/psync_track.v \
	  SIM_CHAINS=$(SIM_DIR)/scan/psync_track.chains $(SIM_RUN) --step "netlist and chains" $@ \
	  $(SIM_DIR)/scan/psync_track_chains.log 300 $(SIM_WRITE_NETLIST)
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/scan/track_compile.log 300 \
	  $(SIM_IVERILOG) -s scan_shift_tb -o $(SIM_DIR)/scan/track.vvp tb/scan_shift_tb.sv \
	  $(SIM_DIR)/scan/psync_track.v $(SIM_GATE_CELLS) $(SIM_UDP) $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/scan/track.log 900 \
	  vvp -n $(SIM_DIR)/scan/track.vvp +chains=$(SIM_DIR)/scan/psync_track.chains +seed=$(SCAN_SEED) \
	  +netlist=$(call sim_shown,$(SCAN_TRACK_ODB))

scan-sim-top:
	@$(SIM_RUN) --step "cell models" $@ $(SIM_DIR)/cells/$@.log 60 checks/sim_cells.sh $(SIM_DELAYED_CELLS)
	@SIM_ODB=$(SCAN_TRACK_ODB) SIM_VERILOG=$(SIM_DIR)/scan/top_track.v \
	  SIM_CHAINS=$(SIM_DIR)/scan/top_track.chains $(SIM_RUN) --step "partition netlist and chains" $@ \
	  $(SIM_DIR)/scan/top_track_chains.log 300 $(SIM_WRITE_NETLIST)
	@SIM_ODB=$(SCAN_TOP_ODB) SIM_VERILOG=$(SIM_DIR)/scan/psync.v SIM_CHAINS=$(SIM_DIR)/scan/psync.chains \
	  SIM_PARTITION_CHAINS=$(SIM_DIR)/scan/top_track.chains \
	  $(SIM_RUN) --step "netlist and chains" $@ $(SIM_DIR)/scan/psync_chains.log 300 $(SIM_WRITE_NETLIST)
	@$(SIM_RUN) --step compile $@ $(SIM_DIR)/scan/top_compile.log 300 \
	  $(SIM_IVERILOG) -DSCAN_TOP -s scan_shift_tb -o $(SIM_DIR)/scan/top.vvp tb/scan_shift_tb.sv \
	  $(SIM_DIR)/scan/psync.v $(SIM_DIR)/scan/top_track.v $(SIM_GATE_CELLS) $(SIM_UDP) $(SIM_SRAM_MODELS)
	@$(SIM_RUN) $@ $(SIM_DIR)/scan/top.log 1800 \
	  vvp -n $(SIM_DIR)/scan/top.vvp +chains=$(SIM_DIR)/scan/psync.chains +seed=$(SCAN_SEED) \
	  +netlist=$(call sim_shown,$(SCAN_TOP_ODB)),$(call sim_shown,$(SCAN_TRACK_ODB))
