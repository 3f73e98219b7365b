source $::env(FLOW_DIR)/psync/clock_arrivals.tcl
set block [ord::get_db_block]

proc ::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc ::microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point {expr {$value / double($dbu)}}]
}

proc ::driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [microns [[$iterm getInst] getLocation]]
    }
  }
  error "clock: [$net getName] has no driver"
}

# clock-source flops on the trunk's end, beside the delay cell, which is kept again
set core_delay [$block findInst u_clkgen/u_core_delay]
set trunk_end [[$core_delay findITerm A] getNet]
foreach iterm $::held_sources {
  $iterm connect $trunk_end
}
$core_delay setDoNotTouch 1

# forwarded clock and partition pins back on their roots, each partition pin with a buffer of its own
dict for {iterm net} [dict merge $::held_ports $::held_tracks] {
  $iterm connect $net
}
estimate_parasitics -placement
set track_buffers {}
foreach iterm [dict keys $::held_tracks] {
  set box [$iterm getBBox]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pin $iterm] \
    -location [microns [list [$box xCenter] [$box yCenter]]] \
    -buffer_name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer]
  lappend track_buffers [[sta::sta_to_db_inst $buffer] findITerm A]
}

# each clock mux drives three buffers beside it: one for the long wires to the partition pins, one for the
# forwarded clock's port and one for its top tree's roots; with those wires on the mux itself, clk_loop took
# 0.9 ns through it, and with the tree's roots on it as well, the mux2_2 slewed at 0.43 ns and brought
# clk_loop to the partition pins 0.34 ns after clk_core (top run main)
foreach {root clock} [clock_roots $block] {
  set tracks {}
  set ports {}
  set tops {}
  foreach iterm [$root getITerms] {
    if {$iterm in $track_buffers} {
      lappend tracks [sta_pin $iterm]
    } elseif {[dict exists $::held_ports $iterm]} {
      lappend ports [sta_pin $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend tops [sta_pin $iterm]
    }
  }
  foreach {name loads} [list track $tracks port $ports top $tops] {
    if {[llength $loads]} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [driver_location $root] \
        -buffer_name ${clock}_${name}_buffer
    }
  }
}
estimate_parasitics -placement
repair_clock_nets

# constraints again with the tree built: propagated clocks, and port budgets from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_arrivals tree

# sinks below a load of a clock net, through the tree's buffers, inverters and delay cells
proc ::branch_sinks {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks {*}[branch_sinks $load]
      }
    }
  }
  return $sinks
}

# branches of a clock net that reach partition pins only or top sinks only; a buffer that feeds both is
# followed down to where they part, and the forwarded clock's branch, with no sink, is left as built
proc ::split_branches {net} {
  set branches {}
  set groups {track {} top {}}
  foreach load [$net getITerms] {
    set sinks [branch_sinks $load]
    if {![$load isInputSignal] || [llength $sinks] == 0} {
      continue
    }
    set tracks 0
    foreach sink $sinks {
      if {[[[$sink getInst] getMaster] getName] eq "psync_track"} {
        incr tracks
      }
    }
    if {$tracks == [llength $sinks]} {
      dict lappend groups track $load
    } elseif {$tracks == 0} {
      dict lappend groups top $load
    } else {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend branches {*}[split_branches [$output getNet]]
        }
      }
    }
  }
  dict for {group loads} $groups {
    if {[llength $loads]} {
      lappend branches [list $net $group $loads]
    }
  }
  return $branches
}

# the partitions' sinks of all three clocks end together: at TRACK_CORE_LATENCY, or where the latest partition
# pin with its internal latency already ends, since the tree can only be delayed
proc ::track_sink_target {} {
  set internal [view_latencies]
  set latest $::env(TRACK_CORE_LATENCY)
  foreach clock {clk_core clk_smp clk_loop} {
    foreach pin [dict get [clock_sinks $clock] track] {
      set latest [expr {max($latest, [arrival $pin] + [dict get $internal [get_property $pin lib_pin_name]])}]
    }
  }
  return $latest
}

# how much later a branch must arrive: the top sinks' mean against TOP_CORE_LATENCY (TOP_LOOP_LATENCY on
# clk_loop), and each partition
# pin against the partitions' sink target less its internal latency
proc ::branch_shortfall {clock group loads} {
  set internal [view_latencies]
  set top_target [expr {$clock eq "clk_loop" ? $::env(TOP_LOOP_LATENCY) : $::env(TOP_CORE_LATENCY)}]
  set total 0.0
  set count 0
  foreach load $loads {
    foreach sink [branch_sinks $load] {
      if {$group eq "track"} {
        set target [expr {$::track_target - [dict get $internal [[$sink getMTerm] getName]]}]
      } else {
        set target $top_target
      }
      set total [expr {$total + $target - [arrival [sta_pin $sink]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# delay cells where the branches part, largest first and timed again after each, so that a branch ends
# within 0.06 ns of its target or late; a branch that comes late already is left as built
set ::track_target [track_sink_target]
puts [format "clock: partition sinks of every clock to end at %.3f ns" $::track_target]
set delays 0
foreach {root clock} [clock_roots $block] {
  foreach branch [split_branches $root] {
    lassign $branch net group loads
    set pins [lmap load $loads {sta_pin $load}]
    set shortfall [branch_shortfall $clock $group $loads]
    set start $shortfall
    set cells 0
    while {$shortfall > 0.06 && $cells < 12} {
      set cell [expr {$shortfall > 0.8 ? "sg13g2_dlygate4sd3_1" : $shortfall > 0.55 ? "sg13g2_dlygate4sd2_1"
        : $shortfall > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [driver_location $net] \
        -buffer_name ${clock}_${group}_delay_$delays
      estimate_parasitics -placement
      incr cells
      incr delays
      set shortfall [branch_shortfall $clock $group $loads]
    }
    puts [format "clock: %s %s branch at %s, %d delay cells, %.3f then %.3f ns early" $clock $group \
      [[[lindex $loads 0] getInst] getName] $cells $start $shortfall]
  }
}
source $::env(FLOW_DIR)/scripts/sram_clocks.tcl
if {$delays > 0 || $sram_clock_cells > 0} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_arrivals built

# port buffers far from their ports drive long wires that run beside each other to the north edge; the
# placement estimate leaves out their coupling, which took port buffer output749 (sg13g2_buf_2) to 627 fF
# against its 600 fF once extracted, over 1.3 mm to scan_out[11] (top run main); beyond 500 um a port
# gets sg13g2_buf_4, whose limit is 1.2 pF
set far_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [microns [list [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [microns [$inst getLocation]] x y
    if {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1]) > 500} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      $inst setDoNotTouch $kept
      incr far_ports
    }
  }
}
puts "clock: $far_ports port buffers more than 500 um from their ports made sg13g2_buf_4"
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_arrivals repaired
