# diodes for the cells that the stage's repair put on nets into the SRAMs
source $::env(FLOW_DIR)/scripts/diodes.tcl
global_route -start_incremental
set diode_nets [edge_diodes]
if {[llength $diode_nets] > 0} {
  source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
estimate_parasitics -global_routing
