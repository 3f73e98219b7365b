source $::env(FLOW_DIR)/psync/macro_pins.tcl

# the whole design routed again after the stage's repair, which must end without overflow; the incremental
# routes after repair may end over capacity (see global_route.tcl)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# long channel nets still broke the antenna rule after detailed routing, at ratios up to 828 against 200,
# and a repair after detailed routing reroutes the whole die; they are repaired here with 30% margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# the diodes' incremental route leaves the stage without a global route to estimate from (EST-0005, top
# run r7), so the design is routed once more
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
check_antennas
