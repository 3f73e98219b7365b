# targets that run inside the flow's own environment, read after its Makefile

.PHONY: check-stage
check-stage:
	STAGE_ODB=$(RESULTS_DIR)/$(STAGE).odb $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/scripts/check_stage.tcl \
	  > $(LOG_DIR)/check_$(STAGE).log 2>&1 || { grep '^stage:\|ERROR\|Error' $(LOG_DIR)/check_$(STAGE).log; exit 1; }
	grep '^stage:' $(LOG_DIR)/check_$(STAGE).log

.PHONY: check-floorplan
check-floorplan:
	FLOORPLAN_ODB=$(RESULTS_DIR)/$(STAGE).odb $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/../scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/floorplan_$(STAGE).log 2>&1 || { grep '^floorplan:\|ERROR\|Error' $(LOG_DIR)/floorplan_$(STAGE).log; exit 1; }
	grep '^floorplan:' $(LOG_DIR)/floorplan_$(STAGE).log

.PHONY: views
views:
	VIEW_ODB=$(RESULTS_DIR)/$(STAGE).odb VIEW_CORNER=$(VIEW_CORNER) VIEW_SPEF=$(VIEW_SPEF) $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/scripts/views.tcl \
	  > $(LOG_DIR)/views_$(VIEW_CORNER).log 2>&1 || { tail -20 $(LOG_DIR)/views_$(VIEW_CORNER).log; exit 1; }

.PHONY: eco
# the top's engineering changes unless a level names its own
ECO_SCRIPT ?= $(FLOW_DIR)/psync/eco.tcl
eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(LOG_DIR)/6_0_eco_*.log
	ECO_STEP=find ECO_ROUND=1 $(OPENROAD_CMD) -no_splash $(ECO_SCRIPT) > $(LOG_DIR)/6_0_eco_find.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/6_0_eco_find.log; exit 1; }
	round=1; \
	while :; do \
	  ECO_STEP=change ECO_ROUND=$$round $(OPENROAD_CMD) -no_splash $(ECO_SCRIPT) \
	    > $(LOG_DIR)/6_0_eco_change_$$round.log 2>&1 || { tail -30 $(LOG_DIR)/6_0_eco_change_$$round.log; exit 1; }; \
	  status=0; \
	  ECO_STEP=check ECO_ROUND=$$round $(OPENROAD_CMD) -no_splash $(ECO_SCRIPT) \
	    > $(LOG_DIR)/6_0_eco_check_$$round.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then grep '^eco: done' $(LOG_DIR)/6_0_eco_check_$$round.log; break; fi; \
	  if [ $$status -ne 3 ]; then tail -30 $(LOG_DIR)/6_0_eco_check_$$round.log; exit 1; fi; \
	  round=$$((round + 1)); \
	done
