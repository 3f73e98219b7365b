# clocks are propagated from here on; the constraints are read again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# the platform estimates clock wires with Metal2's resistance, and the partition's routed clk_core tree came
# out 0.31 ns faster than that estimate (1.83 against 1.52 ns), which left the padded divided trees late;
# clock wires are estimated with Metal4's RC instead
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

if {[env_var_exists_and_non_empty CLOCK_BALANCE_TCL]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# the SRAMs' data pins missed hold by up to 0.1 ns at sign-off after repair with the 0.05 ns margin, because
# the routed clock reaches the macros later than estimated here; their clock pins get 0.2 ns more for repair
set sram_clocks [get_pins -quiet -hierarchical */u_sram/?_CLK]
if {[llength $sram_clocks] > 0} {
  set_clock_uncertainty -hold 0.25 $sram_clocks
}

repair_timing_helper
detailed_placement
check_placement -verbose
