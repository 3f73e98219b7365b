# top, on the routed partition's views in $(TRACK_VIEWS), from synthesis to the layout
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-gds flow-top-eco
flow-top-cts:
	$(call ORFS,psync) $(TOP_RESULTS)/4_cts.odb

flow-top-grt:
	$(call ORFS,psync) $(TOP_RESULTS)/5_1_grt.odb

flow-top-route:
	$(call ORFS,psync) $(TOP_RESULTS)/5_route.odb

flow-top-gds:
	$(call ORFS,psync) $(TOP_RESULTS)/6_final.gds

# engineering changes on the routed top (flow/psync/eco.tcl) as variant eco, whose GDS and databases are
# the top's final results; the ECO script reads copies of the base variant's routed database and SDC, so
# make flow-top-gds first (make signoff does)
flow-top-eco:
	mkdir -p $(TOP_FINAL_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_0_eco.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_FINAL_RESULTS)/6_0_eco.sdc
	$(call ORFS,psync) eco FLOW_VARIANT=eco
	$(call ORFS,psync) do-6_report do-gds FLOW_VARIANT=eco

# hand-off views of both levels (scripts/handoff.sh) into build/handoff: the partition's abstract and timing
# views before the top's sign-off, which compares them with those committed in handoff/ ([[rebuilt]]), and
# the netlists, the top's layout, parasitics and constraints after it
.PHONY: handoff-views handoff
handoff-views:
	scripts/handoff.sh views $(FLOW_RUN) $(TRACK_VIEWS) $(TRACK_RESULTS) $(TOP_FINAL_RESULTS) build/signoff/$(TOP_LEVEL) build/handoff$(LEVEL)

handoff:
	scripts/handoff.sh all $(FLOW_RUN) $(TRACK_VIEWS) $(TRACK_RESULTS) $(TOP_FINAL_RESULTS) build/signoff/$(TOP_LEVEL) build/handoff$(LEVEL)
