# Engineering change on the routed top: the edits that its sign-off run asked for, made on the routed
# database of the base variant (copied in as 6_0_eco.odb and .sdc), routed incrementally, and written as
# 6_1_fill.odb and .sdc of the ECO variant, from which the flow's final report and GDS merge follow.
#
# Edits, from the top's sign-off run on run r4:
# - hold: the combiner's SRAM data inputs met hold at the fast corner by -3, 16 and 21 ps (A_DIN[35], [33],
#   [38]), against the SRAM's 0.375 ns hold time; each gets a delay cell just ahead of its pin, worth
#   about 0.1 ns at the fast corner, on paths with 7 ns or more of setup slack at the slow one
# - capacitance: the scheduler SRAM's A_DOUT[17] drove 67.77 fF once extracted, against the pin's 64 fF;
#   a buffer beside the pin takes the long wire
#
# Edit, from the flat timing of the design after those edits (func and shift, fast):
# - clock: 23 hold misses inside the partitions (func, worst -0.026 ns, clk_loop to clk_core, as
#   u_loop/ready_taken to u_history/ready), 25 in shift (-0.030 ns). The top delays each partition's clk_core pin
#   to meet the longer clk_loop and clk_smp trees inside it, balanced at the slow corner; those trees are 0.40 and
#   0.21 ns longer than its clk_core tree at slow but only 0.11 and 0.02 ns at fast, so at fast the partitions'
#   clk_core sinks end after their clk_loop sinks. The pad's delay cell (sg13g2_dlygate4sd1_1) becomes an
#   sg13g2_buf_2, 0.13 ns shorter at slow and 0.05 ns at fast: in the flat timing of the same extraction
#   with the cell replaced, hold went to +0.018 ns (func) and +0.014 ns (shift) at fast, and setup at slow
#   from +0.170 to +0.102 ns
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_pins {
  u_combiner/u_memory_low/u_sram/A_DIN[35]
  u_combiner/u_memory_low/u_sram/A_DIN[33]
  u_combiner/u_memory_low/u_sram/A_DIN[38]
}
set hold_cell sg13g2_dlygate4sd1_1
set load_pins {
  u_scheduler/u_table/u_sram/A_DOUT[17]
}
set load_cell sg13g2_buf_4
set clock_pad_pattern clk_core_track_delay_0*
set clock_pad_from sg13g2_dlygate4sd1_1
set clock_pad_to sg13g2_buf_2

# a point 6 um outside the macro edge nearest the pin, from which legalisation finds a site
proc outside_pin {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: pin $name has no shape"
  }
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(6.0 * $::dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# cells placed now stay where they are; only the new cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set touched {}
set index 0
foreach name $hold_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lappend touched [sta::sta_to_db_net $net]
  insert_buffer -net $net -load_pins $pin -buffer_cell $hold_cell -location [outside_pin $name] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts "eco: $hold_cell eco_hold_$index ahead of $name"
  incr index
}
set index 0
foreach name $load_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lappend touched [sta::sta_to_db_net $net]
  insert_buffer -net $net -buffer_cell $load_cell -location [outside_pin $name] \
    -buffer_name eco_load_$index -net_name eco_load_net_$index
  puts "eco: $load_cell eco_load_$index after $name"
  incr index
}

set pads [get_cells $clock_pad_pattern]
if {[llength $pads] != 1 || [get_property $pads ref_name] ne $clock_pad_from} {
  error "eco: expected one $clock_pad_from named $clock_pad_pattern, found [llength $pads]"
}
foreach pin [get_pins -of_objects $pads] {
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
}
replace_cell $pads $clock_pad_to
puts "eco: [get_full_name $pads] $clock_pad_from to $clock_pad_to"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of the nets that lost or changed pins are routed again
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: net [$net getName] routed again"
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    error "eco: antenna violations remain"
  }
}
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
if {$markers} {
  error "eco: $markers routing violations remain"
}
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
