# top, on the routed partition's views in $(TRACK_VIEWS), from synthesis to the layout
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-gds
flow-top-cts:
	$(call ORFS,psync) $(TOP_RESULTS)/4_cts.odb

flow-top-grt:
	$(call ORFS,psync) $(TOP_RESULTS)/5_1_grt.odb

flow-top-route:
	$(call ORFS,psync) $(TOP_RESULTS)/5_route.odb

flow-top-gds:
	$(call ORFS,psync) $(TOP_RESULTS)/6_final.gds
