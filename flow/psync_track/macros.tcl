# history SRAMs flush with the west edge, away from the channel: low word along the near (south) edge,
# high word along the far (north) edge, pins facing the logic between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[string match *u_history/*u_memory_low/u_sram $name]} {
    place_macro -macro_name $name -location [list $west $south] -orientation MX -exact
  } elseif {[string match *u_history/*u_memory_high/u_sram $name]} {
    place_macro -macro_name $name -location [list $west [expr {$north - $height}]] -orientation R0 -exact
  } else {
    error "macros: no place for $name"
  }
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 2} {
  error "macros: placed $placed history SRAMs, expected 2"
}
