# Engineering changes on the routed partition, found on its own extraction with sign-off's func constraints and
# 5% derates: setup paths that the estimates before routing passed. The base variant's routed database and SDC
# come in as 6_0_eco.odb and .sdc; the result is 6_1_fill.odb and .sdc of the ECO variant. With no target the
# database passes through unchanged. Each step runs in a session of its own (ECO_STEP find, change, check), as at
# the top, because extract_parasitics drops the router's patches.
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

# sign-off's view of setup: func constraints with their input drivers, propagated clocks, 5% on late paths
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# targets: on every path under 0.35 ns of setup slack at slow, each stage slower than 0.35 ns; a buffer or
# inverter is sized up to the 8 drive, and any other cell gets an sg13g2_buf_8 on its output; sign-off's own
# extraction read the snapshot select path of the clean run of 00d421d 0.31 ns slower than this one (-0.549
# against -0.242 ns)
set setup_margin 0.35
set stage_limit 0.35
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

proc setup_targets {} {
  # a later report frees the path ends, so only their pins are kept
  set ends [lmap end [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 1000 \
    -endpoint_path_count 1] {get_full_name [$end pin]}]
  set targets {}
  foreach end $ends {
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_pins $end] -fields {fanout cap slew} -digits 4
    set report [sta::redirect_string_end]
    # the data path runs from the launching clock pin or the input delay to the data arrival
    set data 0
    set rows 0
    foreach line [split $report "\n"] {
      if {[string match "*data arrival time*" $line]} {
        break
      }
      if {[string match "*input external delay*" $line] || [regexp {/(CLK|GATE)\s+\(} $line]} {
        set data 1
        continue
      }
      if {$data && [regexp {^\s*(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} \
          $line -> fanout cap slew delay time pin cell]} {
        incr rows
        if {$delay > $::stage_limit && [string match sg13g2_* $cell] && ![regexp {sg13g2_(s?dfr|dll|dlh|slgcp)} $cell]} {
          dict set targets $pin $cell
        }
      }
    }
    if {$rows == 0} {
      error "eco: no stage rows in the path to $end"
    }
  }
  return [list [llength $ends] $targets]
}

set targets_file $::env(RESULTS_DIR)/6_0_eco_targets.tcl
if {$step eq "find" || $step eq "check"} {
  extract
  report_worst_slack -max -digits 3
  lassign [setup_targets] ends targets
  puts "eco: $step: $ends setup endpoints under $setup_margin ns, [dict size $targets] stages over $stage_limit ns"
  dict for {pin cell} $targets {
    puts "eco: stage $pin ($cell)"
  }
  if {$step eq "check"} {
    if {$ends == 0} {
      puts "eco: done"
      exit 0
    }
    if {$round >= $last_round || [dict size $targets] == 0} {
      error "eco: $ends setup endpoints remain after round $round"
    }
    puts "eco: round $round leaves $ends setup endpoints"
  }
  set stream [open $targets_file w]
  puts $stream [list set targets $targets]
  close $stream
  if {$step eq "check"} {
    exit 3
  }
  exit 0
}

source $targets_file
if {[dict size $targets] == 0} {
  file copy -force $::env(RESULTS_DIR)/6_0_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "eco: no change"
  exit 0
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# cells placed now stay where they are; only the changed and new cells are legalised
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set touched {}
set index [expr {1000 * ($round - 1)}]
dict for {name cell} $targets {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $cell -> kind drive] && $drive < 8} {
    set master [[ord::get_db] findMaster sg13g2_${kind}_8]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] $cell to sg13g2_${kind}_8"
  } else {
    set location [$inst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
      -buffer_name eco_setup_$index -net_name eco_setup_net_$index]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    puts "eco: sg13g2_buf_8 eco_setup_$index after $name ($cell)"
    incr index
  }
}

# diodes for the new cells on nets into the SRAMs
source $::env(FLOW_DIR)/scripts/diodes.tcl
lappend touched {*}[edge_diodes]

detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the wires of the nets that changed pins are routed again, and so are those of any cell that legalisation moved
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
