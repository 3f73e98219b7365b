# Engineering changes on the routed top, found on its own extraction: hold misses and electrical misses that
# the estimates before routing did not show. The base variant's routed database and SDC come in as
# 6_0_eco.odb and .sdc; the result is 6_1_fill.odb and .sdc of the ECO variant, from which the flow's final
# report and GDS follow. With no target the database passes through unchanged. Each step runs in a session
# of its own (ECO_STEP find, change, check), because extract_parasitics drops the router's patches and leaves
# wires that detailed routing refuses (DRT-1010). A change can push a pin that was not a target under the
# target (u_scheduler/applied_length[6], 0.017 ns, in the clean run of 34db9b8), so a check that finds
# targets hands them to another round (ECO_ROUND) on the changed database; a target left after the third
# round stops the stage.
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set last_round 3
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "check" || ($step eq "change" && $round > 1)} {
  load_design 6_1_fill.odb 6_1_fill.sdc
} else {
  load_design 6_0_eco.odb 6_0_eco.sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
# the flow's constraints cap every slew at 0.6 ns, so that repair keeps the partition pins within their timing
# views' tables; the engineering change judges the library's limits, as sign-off does, and the 0.6 ns cap
# would name input ports (test_mode), which it cannot buffer
set_max_transition 10.0 [current_design]

# targets: hold slack under 0.02 ns at a data pin whose setup slack can spare delay cells, and every pin
# over its capacitance or slew limit
set hold_target 0.02
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

proc hold_targets {} {
  set pins [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend pins $pin
      }
    }
  }
  set targets {}
  set seen {}
  foreach pin $pins {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < $::hold_target} {
      lappend targets $pin $hold [get_property $pin slack_max]
    }
  }
  return $targets
}

# the flow's constraints hold test_mode at 0, which leaves the scan-out gates' nets constant and unchecked,
# though they switch in shift (scan_out_gate_0 drove 364.7 fF against 300 there, top run r7)
# this extraction is nominal, while sign-off's slow corner takes about 11% more capacitance, so a pin
# counts once its load or slew times 1.15 reaches the limit (u_scheduler/u_table/u_sram/A_DOUT[21] drove
# 64.14 fF against 64 at sign-off with no target found here, clean run of bd9b245)
set electrical_scale 1.15
proc electrical_targets {} {
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_count 2000
  set report [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  set targets {}
  set rows 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value slack]} {
      incr rows
      if {$value * $::electrical_scale >= $limit} {
        lappend targets [pin_named $pin]
      }
    } elseif {[regexp {MET|VIOLATED} $line]} {
      error "eco: unparsed line: $line"
    }
  }
  if {$rows == 0} {
    error "eco: no capacitance or slew rows in the report"
  }
  if {$rows >= 4000 && [llength $targets] >= 2000} {
    error "eco: the report's 2,000 pins a check may not reach every target"
  }
  return [lsort -unique $targets]
}

# partition inputs: the partition's timing views take each input at an ideal slew, so a slew that reaches the
# flow's 0.6 ns cap after a routing detour is buffered beside the pin; test_mode is constant in both modes
set edge_slew 0.6
proc edge_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "psync_track"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "test_mode"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} {
        error "eco: no slew at [get_full_name $pin]"
      }
      if {$slew * $::electrical_scale >= $::edge_slew} {
        lappend targets $pin $slew
      }
    }
  }
  return $targets
}

# a point beside the pin, outside a macro's edge for a macro pin, from which legalisation finds a site
proc beside_pin {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: pin $name has no shape"
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
    set gap [expr {round(6.0 * $dbu)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# names with brackets in an instance name need them escaped, while a bus pin's bit matches as it stands
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "eco: no pin $name"
  }
  return $pin
}

set targets_file $::env(RESULTS_DIR)/6_0_eco_targets.tcl
if {$step eq "find" || $step eq "check"} {
  extract
  set holds [hold_targets]
  set loads [electrical_targets]
  set edges [edge_targets]
  report_worst_slack -min
  report_worst_slack -max
  set names {}
  foreach {pin hold setup} $holds {
    lappend names [format "%s %.3f" [get_full_name $pin] $hold]
  }
  foreach pin $loads {
    lappend names [get_full_name $pin]
  }
  foreach {pin slew} $edges {
    lappend names [format "%s slew %.3f ns" [get_full_name $pin] $slew]
  }
  puts "eco: $step: [expr {[llength $holds] / 3}] hold targets, [llength $loads] electrical targets,\
    [expr {[llength $edges] / 2}] partition input targets"
  if {$step eq "check"} {
    if {[llength $names] == 0} {
      puts "eco: done"
      exit 0
    }
    if {$round >= $last_round} {
      error "eco: targets remain after round $round: [join $names {, }]"
    }
    puts "eco: round $round leaves [join $names {, }]"
  }
  set stream [open $targets_file w]
  puts $stream [list set holds [lmap {pin hold setup} $holds {list [get_full_name $pin] $hold $setup}]]
  puts $stream [list set loads [lmap pin $loads {get_full_name $pin}]]
  puts $stream [list set edges [lmap {pin slew} $edges {get_full_name $pin}]]
  close $stream
  if {$step eq "check"} {
    exit 3
  }
  exit 0
}

source $targets_file
if {[llength $holds] == 0 && [llength $loads] == 0 && [llength $edges] == 0} {
  file copy -force $::env(RESULTS_DIR)/6_0_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: no change"
  exit 0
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

# hold: sg13g2_dlygate4sd1_1 cells of about 0.1 ns at the fast corner ahead of the pin, half a
# nanosecond of setup slack left for each
set touched {}
set index [expr {1000 * ($round - 1)}]
foreach target $holds {
  lassign $target name hold setup
  set pin [pin_named $name]
  set cells [expr {min(3, int(ceil(($hold_target - $hold) / 0.1)))}]
  if {$setup < 0.5 * $cells + 0.5} {
    error [format "eco: %s misses hold by %.3f ns with %.3f ns of setup slack" $name $hold $setup]
  }
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -location [beside_pin $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  puts [format "eco: %s hold %.3f ns, %d delay cells" $name $hold $cells]
}

# capacitance and slew: a buffer beside the driver takes its net
set index [expr {1000 * ($round - 1)}]
foreach name $loads {
  set pin [pin_named $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  }
  set name [get_full_name $pin]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location [beside_pin $pin] \
    -buffer_name eco_load_$index -net_name eco_load_net_$index
  puts "eco: sg13g2_buf_4 eco_load_$index after $name"
  incr index
}

# partition inputs: a buffer beside the pin takes the long wire
foreach name $edges {
  set pin [pin_named $name]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [beside_pin $pin] \
    -buffer_name eco_edge_$index -net_name eco_edge_net_$index
  puts "eco: sg13g2_buf_4 eco_edge_$index before $name"
  incr index
}

# diodes for the new cells on nets across the macros' edges
source $::env(FLOW_DIR)/scripts/diodes.tcl
lappend touched {*}[edge_diodes]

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
# antenna repair, up to five rounds as in the flow's detailed routing stage, since a diode inserted beside a gate
# can leave the rerouted net still over the ratio
set repairs 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  if {$repairs == 5} {
    error "eco: antenna violations remain after $repairs repairs"
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1
  incr repairs
  puts "eco: antenna repair $repairs"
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
puts "eco: changed"
