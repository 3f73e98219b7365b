# clocks are propagated from here on; the constraints are read again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

if {[env_var_exists_and_non_empty CLOCK_BALANCE_TCL]} {
  source $::env(CLOCK_BALANCE_TCL)
}

repair_timing_helper
detailed_placement
check_placement -verbose
