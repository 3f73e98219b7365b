# holds the partition, floorplanned or placed, and the flow's settings to the floorplan and scan plan; any miss fails
set odb $::env(FLOORPLAN_ODB)
set failures {}
proc miss {text} {
  lappend ::failures $text
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# a database ahead of global placement has its cells unplaced and its chains not yet stitched
set stage [file rootname [file tail $odb]]
set unplaced [regexp {^[12]_} $stage]
if {$unplaced} {
  puts "floorplan: $stage is ahead of placement, so only rows are held to the keep-outs and no scan chain is traced"
}

# settings
set settings {
  MIN_ROUTING_LAYER Metal2
  MAX_ROUTING_LAYER Metal5
  TRACK_UTILIZATION 0.53
  SYNTH_HIERARCHICAL 1
}
dict for {name value} $settings {
  if {![info exists ::env($name)]} {
    miss "settings: $name is not set"
  } elseif {$::env($name) ne $value} {
    miss "settings: $name is $::env($name), the plan has $value"
  }
}

# outline: a rectangle starting at 53%, its core height a whole number of row pairs
set start_utilization [odb::dbDoubleProperty_find $block start_utilization]
set start_area [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_utilization eq "NULL" || $start_area eq "NULL"} {
  miss "outline: the floorplan recorded no start utilization"
} else {
  set measured [expr {[$start_area getValue] / $core_area}]
  puts [format "floorplan: start utilization %.2f%% (set %.2f), core %.2f x %.2f um" \
    [expr {100 * $measured}] [$start_utilization getValue] [um [$core dx]] [um [$core dy]]]
  if {abs($measured - 0.53) > 0.01} {
    miss [format "outline: start utilization %.2f%%, the plan has 53%%" [expr {100 * $measured}]]
  }
}
set row_pairs [expr {[um [$core dy]] / 7.56}]
if {abs($row_pairs - round($row_pairs)) > 1e-6} {
  miss [format "outline: core height %.3f um is not a multiple of 7.56 um" [um [$core dy]]]
}
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
if {$aspect > 1.5} {
  miss [format "outline: aspect %.2f over 1.5" $aspect]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: utilization now %.2f%% with %d instances" [expr {100 * $cell_area / $core_area}] [llength [$block getInsts]]]

# macros: history SRAMs at the west edge, low word near (south, MX), high word far (north, R0), pins facing the logic
set expected {
  u_history/*u_memory_low/u_sram {MX south}
  u_history/*u_memory_high/u_sram {R0 north}
}
lassign $::env(MACRO_PLACE_HALO) keepout_x keepout_y
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  set found 0
  dict for {pattern place} $expected {
    if {[string match *$pattern $name]} {
      set found 1
      lassign $place orientation edge
      if {[$inst getOrient] ne $orientation} {
        miss "macros: $name is [$inst getOrient], the plan has $orientation"
      }
      if {abs([$box xMin] - [$core xMin]) > 0.5 * $dbu} {
        miss "macros: $name is not at the west edge of the core"
      }
      set edge_gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
      if {abs($edge_gap) > 0.5 * $dbu} {
        miss "macros: $name is not at the $edge edge of the core"
      }
    }
  }
  if {!$found} {
    miss "macros: $name has no place in the plan"
  }

  # the signal pins must lie on the macro's side towards the core centre
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set pin_y [expr {$pin_y + $y}]
      incr pins
    }
  }
  if {$pins == 0} {
    miss "macros: $name shows no signal pins"
  } else {
    set pin_y [expr {$pin_y / $pins}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
    if {($pin_y - $middle) * ($centre - $middle) <= 0} {
      miss "macros: the pins of $name face away from the logic"
    }
  }
  lappend keepouts $name [list [expr {[$box xMin] - $keepout_x * $dbu}] [expr {[$box yMin] - $keepout_y * $dbu}] \
    [expr {[$box xMax] + $keepout_x * $dbu}] [expr {[$box yMax] + $keepout_y * $dbu}]]
}
if {$macros != 2} {
  miss "macros: found $macros, the plan has 2"
}

# keep-outs: no row inside a macro's keep-out, and no cell there once legalized (in memory only)
# before placement the only placed cells are tie cells at the macro pins, which placement moves, and legalizing
# the unplaced rest does not finish, so cells are held from placement on
if {!$unplaced && [catch {detailed_placement} message]} {
  miss "keep-out: legalization failed: $message"
}
foreach {name area} $keepouts {
  lassign $area x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {$unplaced || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      miss "keep-out: [$inst getName] lies in the keep-out of $name"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      miss "keep-out: row [$row getName] runs into the keep-out of $name"
    }
  }
}

# pins: signals on the south edge in the 230 um next to the channel, clocks in the middle of the group
set signal_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          miss "pins: supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    miss "pins: $name is not placed"
    continue
  }
  if {[$box yMin] != [$die yMin]} {
    miss "pins: $name is not on the south edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < [$die xMax] - 230 * $dbu} {
    miss [format "pins: %s at x %.2f um is outside the 230 um next to the channel" $name [um $x]]
  }
  foreach {macro area} $keepouts {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && [$die yMin] < $y1 && [$die yMin] >= $y0 - $keepout_y * $dbu} {
      miss [format "pins: %s at x %.2f um lies behind %s" $name [um $x] $macro]
    }
  }
  lappend signal_x [list $x $name]
}
set signal_x [lsort -integer -index 0 $signal_x]

# one res_window pin for each slave, two a correlator; the flow passes CORRELATORS only to a derivative
set correlators [expr {[info exists ::env(CORRELATORS)] ? $::env(CORRELATORS) : 3}]
set windows [llength [lsearch -all -regexp -index 1 $signal_x {^res_window\[\d+\]$}]]
if {$windows != 2 * $correlators} {
  miss "pins: $windows res_window pins, the plan has [expr {2 * $correlators}] at $correlators correlators"
}
set count [llength $signal_x]
foreach clock {clk_core clk_smp clk_loop} {
  set position [lsearch -index 1 $signal_x $clock]
  if {$position < 0 || abs($position - ($count - 1) / 2.0) > 0.1 * $count} {
    miss "pins: $clock is not in the middle of the pin group"
  }
}

# routing layers: no signal shape above Metal5
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
          miss "layers: pin [$bterm getName] is on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}

# scan: four chains, one clock domain each or a lockup latch at a change, none ending on a first stage
source $::env(FLOW_DIR)/scripts/scan_cells.tcl
set roots [clock_roots $block]
set twins [dict values $::scan_twin]
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::scan_twin $master] && [clock_domain [[$inst findITerm CLK] getNet] $roots] ne ""} {
    miss "scan: [$inst getName] was not swapped"
  }
  if {$master in $twins} {
    incr registers
  }
}
# loads of a net, followed through buffers and the chain ends' gates on test_mode; an output port stands
# for itself
proc through_buffers {net} {
  set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set gated [expr {[string match scan_out_gate_* [$inst getName]] && [[$inst findITerm B] getNet] eq $test_mode}]
    if {[string match sg13g2_buf_* $master] || ($gated && [$iterm getMTerm] eq [[$inst findITerm A] getMTerm])} {
      set driven [[$inst findITerm X] getNet]
      if {$driven ne "NULL"} {
        lappend loads {*}[through_buffers $driven]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# chains, once placement has stitched them
if {!$unplaced} {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    set output [$block findBTerm scan_out\[$chain\]]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
      miss "scan: chain $chain has no ports"
      continue
    }
    set net [$input getNet]
    set length 0
    set domain ""
    set last ""
    set ended 0
    while {!$ended} {
      set next ""
      foreach iterm [through_buffers $net] {
        if {$iterm eq $output} {
          set ended 1
          continue
        }
        if {$iterm in [$block getBTerms]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($master in $twins && $pin eq "SCD") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
          set next [$iterm getInst]
        }
      }
      if {$ended} {
        break
      }
      if {$next eq ""} {
        miss "scan: chain $chain breaks after [expr {$last eq "" ? "its input" : [$last getName]}]"
        break
      }
      if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
        set domain ""
      } else {
        set here [clock_domain [[$next findITerm CLK] getNet] $roots]
        if {$domain ne "" && $here ne $domain} {
          miss "scan: chain $chain passes from $domain to $here at [$next getName] without a lockup latch"
        }
        set domain $here
        incr length
        set last $next
      }
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL" || $length > $registers} {
        miss "scan: chain $chain stops at [$next getName]"
        break
      }
    }
    if {$ended && $last ne ""} {
      set data [[$last findITerm D] getNet]
      foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
          miss "scan: chain $chain ends on the synchronizer first stage [$last getName]"
        }
      }
    }
    incr chained $length
    lappend lengths $length
  }
  puts "floorplan: scan chains of $lengths registers, $registers scan registers"
  if {$chained != $registers} {
    miss "scan: chains hold $chained registers of $registers"
  }
  if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    miss "scan: chain lengths $lengths are not balanced"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "floorplan: FAIL $failure"
  }
  puts "floorplan: [llength $failures] failures in $odb"
  exit 1
}
puts "floorplan: pass, $odb"
