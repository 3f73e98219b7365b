# clock generator at the die centre: muxes, delay cell and the clock-source flops of the dividers
# placed after the macros, since the macro placer refuses fixed cells among them
source $::env(FLOW_DIR)/scripts/scan_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set roots [clock_roots $block]
set hub {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkgen/* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match *_mux/u_cell $name] || [string match *u_core_delay $name]
      || ([dict exists $::scan_twin $master] && [clock_domain [[$inst findITerm CLK] getNet] $roots] eq "")} {
    lappend hub $inst
  }
}
set site 0.48
set row 3.78
set centre_x [expr {round(([$die xMax] / 2.0 / $dbu - [$core xMin] / double($dbu)) / $site) * $site + [$core xMin] / double($dbu)}]
set centre_y [expr {round(([$die yMax] / 2.0 / $dbu - [$core yMin] / double($dbu)) / $row) * $row + [$core yMin] / double($dbu)}]
set x $centre_x
set y $centre_y
foreach inst $hub {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$x + $width > $centre_x + 24} {
    set x $centre_x
    set y [expr {$y + $row}]
  }
  $inst setOrient [expr {round(($y - [$core yMin] / double($dbu)) / $row) % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}
puts "hub: [llength $hub] clock cells placed at [format %.2f $centre_x] [format %.2f $centre_y]"

