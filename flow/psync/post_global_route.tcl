source $::env(FLOW_DIR)/psync/macro_pins.tcl

# the whole design routed again after the stage's repair; the incremental routes after repair may end over
# capacity (see global_route.tcl), and so may this one at the channel's mouth, where the gcells that the
# partitions' abstracts half cover count no tracks while the channel's half has them (106 gcells over in the
# clean run of 00d421d, all within 100 um of the mouth); detailed routing works on the tracks themselves and must
# end without a violation
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# long channel nets still broke the antenna rule after detailed routing, at ratios up to 828 against 200,
# and a repair after detailed routing reroutes the whole die; they are repaired here with 30% margin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# the diodes' incremental route leaves the stage without a global route to estimate from (EST-0005, top
# run r7), so the design is routed once more
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
check_antennas
