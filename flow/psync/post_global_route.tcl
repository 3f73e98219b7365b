source $::env(FLOW_DIR)/psync/macro_pins.tcl

# hold repair puts the north inputs' delay cells beside their pins, and in the clean run of 00d421d 71 of them
# (two on each register-port input) sat within 300 by 210 um of the channel's mouth, where the full route below
# then left 106 gcells over capacity; each delay cell on a path from a north port is moved to the cell it drives,
# down the channel towards the hub, so the mouth keeps its tracks for the 128 north nets
set north_edge [expr {[[$block getDieArea] yMax] / double($dbu)}]
set moved 0
# a chain of delay cells follows its last cell down over a few passes
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dlygate4sd\d_1$} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$north_edge - $y / double($dbu) > 250} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set load ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set load [$iterm getInst]
        break
      }
    }
    if {$load eq ""} {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if {$load_y >= $y} {
      continue
    }
    $inst setLocation $load_x $load_y
    incr moved
  }
}
puts "north hold cells: $moved moves to their loads"

# diodes for the cells that the stage's repair put on nets across the macros' edges
source $::env(FLOW_DIR)/scripts/diodes.tcl
set diode_nets [edge_diodes]
if {[llength $diode_nets] > 0} {
  source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
}
if {$moved > 0 || [llength $diode_nets] > 0} {
  detailed_placement
  check_placement -verbose
}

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
