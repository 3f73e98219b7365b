# partitions at the corners with their pin groups towards the hub, and the band SRAMs against the near SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [size $inst] width height
  switch -glob -- $name {
    u_track0 {
      set place [list $west [expr {$north - $height}] R0]
    }
    u_track1 {
      set place [list [expr {$east - $width}] [expr {$north - $height}] MY]
    }
    u_track2 {
      set place [list $west $south MX]
    }
    u_track3 {
      set place [list [expr {$east - $width}] $south R180]
    }
    *u_scheduler/u_table/u_sram {
      set band_top [expr {$north - [lindex [size [$block findInst u_track0]] 1]}]
      set place [list $west [expr {$band_top - $height}] R0]
    }
    *u_combiner/*u_memory_low/u_sram {
      set band_top [expr {$north - [lindex [size [$block findInst u_track1]] 1]}]
      set place [list [expr {$east - $width}] [expr {$band_top - $height}] R0]
    }
    *u_combiner/*u_memory_high/u_sram {
      set band_bottom [expr {$south + [lindex [size [$block findInst u_track3]] 1]}]
      set place [list [expr {$east - $width}] $band_bottom MX]
    }
    default {
      error "macros: no place for $name"
    }
  }
  lassign $place x y orientation
  set x [expr {$west + floor(($x - $west) / 0.48 + 1e-6) * 0.48}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 7} {
  error "macros: placed $placed blocks, expected four partitions and three SRAMs"
}
