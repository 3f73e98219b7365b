# Antenna diodes at macro edges. The abstracts of the partition and the SRAMs do not describe the metal and
# gates inside them, so check_antennas passes nets that break the rule in the GDS, where a diode or a driver
# protects a gate only from the first metal that joins it. An sg13g2_antennanp therefore goes beside each input
# pin of every macro (partition or SRAM) and beside each gate that a partition output drives; the stages call
# ::edge_diodes after every change of the netlist, and it adds only the diodes that are missing. Returns the
# nets that got a diode.

# a diode within these distances of its pin or gate counts as beside it, since legalisation moves it a little
set ::diode_pin_reach 30.0
set ::diode_gate_reach 12.0

proc ::diode_near {net x y reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $reach * $dbu && abs($dy - $y) <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

proc ::diode_add {net x y} {
  set block [ord::get_db_block]
  while {[$block findInst "edge_diode_$::edge_diode_index"] ne "NULL"} {
    incr ::edge_diode_index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "edge_diode_$::edge_diode_index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc ::edge_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {![info exists ::edge_diode_index]} {
    set ::edge_diode_index 0
  }
  set halo 0.0
  if {[info exists ::env(MACRO_PLACE_HALO)]} {
    set halo [tcl::mathfunc::max {*}$::env(MACRO_PLACE_HALO)]
  }
  set nets {}
  set pins 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    # 2 um outside the macro's keep-out, where legalisation finds rows
    set clear [expr {round((2.0 + $halo) * $dbu)}]
    set partition [expr {[[$macro getMaster] getName] eq "psync_track"}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }

      # input pin: just outside the macro edge nearest the pin
      if {[$iterm isInputSignal]} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
          [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
          0 { set x [expr {[$box xMin] - $clear - [$master getWidth]}] }
          1 { set x [expr {[$box xMax] + $clear}] }
          2 { set y [expr {[$box yMin] - $clear - [$master getHeight]}] }
          3 { set y [expr {[$box yMax] + $clear}] }
        }
        if {![diode_near $net $x $y $::diode_pin_reach]} {
          diode_add $net $x $y
          lappend nets $net
          incr pins
        }
        continue
      }

      # partition output: beside every gate on the net
      if {!$partition} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {![diode_near $net $x $y $::diode_gate_reach]} {
          diode_add $net $x $y
          lappend nets $net
          incr gates
        }
      }
    }
  }
  puts "edge diodes: $pins beside macro inputs, $gates beside gates that partitions drive"
  return [lsort -unique $nets]
}
