# diodes at the macros' edges before the first global route (flow/scripts/diodes.tcl)
source $::env(FLOW_DIR)/scripts/diodes.tcl
edge_diodes
source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
detailed_placement
check_placement
