# the partition's abstract states no antenna area, so nets across its edge can break the rule in the layout while
# check_antennas passes: an sg13g2_antennanp goes beside each partition input and beside each gate that a
# partition drives, and the router's own repair handles the rest
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set keepout [expr {round(5.0 * $dbu)}]
set ::track_diodes 0

proc ::add_track_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "track_diode_$::track_diodes"]
  incr ::track_diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach track [$block getInsts] {
  if {[[$track getMaster] getName] ne "psync_track"} {
    continue
  }
  set box [$track getBBox]
  foreach iterm [$track getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # inputs: just outside the partition edge nearest the pin
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $keepout - [$diode getWidth]}] }
        1 { set x [expr {[$box xMax] + $keepout}] }
        2 { set y [expr {[$box yMin] - $keepout - [$diode getHeight]}] }
        3 { set y [expr {[$box yMax] + $keepout}] }
      }
      add_track_diode $block $diode $net $x $y
      continue
    }

    # outputs: beside every gate on the net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      add_track_diode $block $diode $net $x $y
    }
  }
}
puts "antennas: $::track_diodes diodes at the partitions' edges"

source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
detailed_placement
check_placement
