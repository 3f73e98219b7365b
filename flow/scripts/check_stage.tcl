# holds a placed database to its constraints, macros and supplies; fails on any miss
set odb $::env(STAGE_ODB)
set failures {}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, read with every warning counted as a miss
rename ::sta::sta_warn ::sta::sta_warn_counted
set ::sdc_warnings {}
proc ::sta::sta_warn {id msg} {
  lappend ::sdc_warnings "STA-$id $msg"
  ::sta::sta_warn_counted $id $msg
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_counted ::sta::sta_warn
foreach warning $::sdc_warnings {
  lappend failures "sdc: $warning"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops and clock faults
set stem $::env(REPORTS_DIR)/[file rootname [file tail $odb]]
set report $stem.check_setup.txt
check_setup -verbose > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  foreach line [lrange [split $text \n] 0 19] {
    lappend failures "check_setup: $line"
  }
}

# clock cells that the RTL instantiates keep their kit masters, and the top keeps its three muxes and delay cell
set clock_cells 0
set top [expr {[$block findInst u_clkgen/u_core_delay] ne "NULL"}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clkgen/u_*_mux/u_cell $name] || $name eq "u_clkgen/u_core_delay"} {
    incr clock_cells
  }
  if {[string match *_mux/u_cell $name] && $master ne "sg13g2_mux2_2"} {
    lappend failures "clock: $name became $master"
  }
  if {[string match *u_core_delay $name] && ![string match sg13g2_dlygate4sd*_1 $master]} {
    lappend failures "clock: $name became $master"
  }
  if {[string match *u_gate/u_cell $name] && $master ne "sg13g2_slgcp_1"} {
    lappend failures "clock: $name became $master"
  }
}
if {$top && $clock_cells != 4} {
  lappend failures "clock: $clock_cells of the three clock muxes and the delay cell remain"
}

# macros: placed, fixed, inside the core, on the grid and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid at $x $y"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}
puts "stage: [expr {[llength $boxes] / 2}] macros"

# supplies: every supply pin on a net of its kind, and each grid whole
# cells added since the grid (port buffers, repair) are joined first, as the later stages of the flow join them
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 20} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend failures "supply: [expr {$open_pins - 20}] more supply pins unconnected"
}

# the grid check follows rows, so it runs on a legalized copy held in memory only
if {[catch {detailed_placement} message]} {
  lappend failures "placement: legalization failed: $message"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -error_file $stem.[$net getName].grid.txt} message]} {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

# figures: worst setup slack per clock at the slow corner, and utilization
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -corner slow] {
  set clock [$path target_clk]
  puts [format "stage: worst %s slack %s %.3f ns" [$path check_role] \
    [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] [expr {[$path slack] * 1e9}]]
}
report_design_area

if {[llength $failures]} {
  foreach failure $failures {
    puts "stage: FAIL $failure"
  }
  puts "stage: [llength $failures] failures in $odb"
  exit 1
}
puts "stage: pass, $odb"
