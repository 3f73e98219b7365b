# macro depths as psync_pkg sizes them, each rounded up to a power of two
# a partition's history keeps 32 dumps of each slave, two slaves a correlator, and the combiner keeps 8 epochs of
# every slave in the four partitions. The slot table has 256 words at every size.
power_of_two = $(shell words=1; while [ $$words -lt $$(( $(1) )) ]; do words=$$((words * 2)); done; echo $$words)
CHECK_HISTORY_DEPTH := $(call power_of_two,2 * $(CORRELATORS) * 32)
CHECK_COMBINER_DEPTH := $(call power_of_two,4 * 2 * $(CORRELATORS) * 8)
CHECK_SRAMS = RM_IHPSG13_2P_$(CHECK_HISTORY_DEPTH)x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_$(CHECK_COMBINER_DEPTH)x64_c2_bm_bist

# the released size leaves CORRELATORS undefined, so the RTL keeps its own default
CHECK_DEFINES = $(if $(LEVEL),-DCORRELATORS=$(CORRELATORS))
