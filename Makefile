SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
THREADS ?= 4

# sizing: the released build is at three correlators; make CORRELATORS=5 builds the derivative into its own
# folders, as the sign-off levels psync_c5 and psync_track_c5
CORRELATORS ?= 3
LEVEL = $(if $(filter 3,$(CORRELATORS)),,_c$(CORRELATORS))
TOP_LEVEL = psync$(LEVEL)
TRACK_LEVEL = psync_track$(LEVEL)

include flow/flow.mk
-include flow/top.mk
-include checks/*.mk

.PHONY: all ci model-test cases bench bench-track bench-sizes mutants early-track early-top signoff clean

all: ci

# model
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --correlators 4
	python3 model/gen_cases.py --correlators 5

# function, through the sign-off command
bench:
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage --out build/check/$(TOP_LEVEL)_bench -j $(THREADS)

bench-track:
	signoff run signoff/$(TRACK_LEVEL).toml --only lock,design,bench,coverage --out build/check/$(TRACK_LEVEL)_bench -j $(THREADS)

# the same bench at CORRELATORS 4 and 5, on the cases of those sizes, in a plain Verilator build
bench-sizes:
	scripts/bench_sizes.sh

# the derivative's design files and bench at five correlators, as one step for the step runner
.PHONY: bench-c5
bench-c5:
	signoff run signoff/psync_c5.toml --only lock,design,bench --out build/check/psync_c5_bench -j $(THREADS)
	signoff run signoff/psync_track_c5.toml --only lock,design,bench --out build/check/psync_track_c5_bench -j $(THREADS)

mutants:
	signoff run signoff/$(TOP_LEVEL).toml --only mutants --out build/check/$(TOP_LEVEL)_mutants -j $(THREADS)

# constraints on the placed partition and the synthesized top
early-track: flow-track-place
	signoff run signoff/$(TRACK_LEVEL).toml --early $(TRACK_RESULTS)/3_3_place_gp.odb --out build/check/$(TRACK_LEVEL)_early -j $(THREADS)

early-top: flow-top-synth
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_RESULTS)/1_2_yosys.v -D views=build/flow/$(FLOW_RUN)/views_early --out build/check/$(TOP_LEVEL)_early -j $(THREADS)

# continuous integration
CI_STEPS = model-test flow-ci flow-track-views bench bench-track bench-sizes mutants early-track early-top \
  delay-cell-sim divider-sim divider-sim-netlist reset-sim reset-sim-netlist scan-sim-track bench-c5 check-floorplan-early-c5 \
  antenna-test

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# sign-off: both levels from their sources to GDS, the command on each, then the project's own checks
SIGNOFF_STEPS = flow-track-gds flow-track-eco signoff-track flow-track-views-final handoff-views flow-top-gds flow-top-eco signoff-top \
  handoff flat-gds own-physical own-simulation antenna

signoff:
	STEPS_NAME=signoff$(LEVEL) scripts/ci_steps.sh $(SIGNOFF_STEPS)

# the derivative at five correlators, from its sources to GDS and through every check
.PHONY: signoff-c5
signoff-c5:
	$(MAKE) signoff CORRELATORS=5

.PHONY: signoff-track signoff-top
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run (a run outside CI only)
SIGNOFF_FLAGS ?=
signoff-track:
	signoff run signoff/$(TRACK_LEVEL).toml -D run=$(FLOW_RUN) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/$(TOP_LEVEL).toml -D run=$(FLOW_RUN) -j $(THREADS) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/check build/flow
