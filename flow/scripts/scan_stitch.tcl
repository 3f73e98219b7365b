# four chains in location order; a chain that changes clock domain passes a lockup latch
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 4

# the pins are fixed, so the flow skipped this placement; stitching needs locations
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# scan registers by domain, and synchronizer first stages (D tied high) with their second stages
set roots [clock_roots $block]
set domains {}
set follower {}
set twins [dict values $::scan_twin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet] $roots]
  if {$domain eq ""} {
    error "scan: [$inst getName] is a scan register on no clock root"
  }
  dict lappend domains $domain $inst
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      set stage [[$inst findITerm Q] getNet]
      if {$stage eq "NULL"} {
        continue
      }
      foreach load [$stage getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $twins} {
          dict set follower $inst [$load getInst]
        }
      }
    }
  }
}

# serpentine over bands eight rows high, one domain after another
set band [expr {8 * 3.78 * $dbu}]
set order {}
foreach domain {clk_core clk_smp clk_loop} {
  if {![dict exists $domains $domain]} {
    continue
  }
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}
set seconds [dict values $follower]
set ordered {}
foreach inst $order {
  if {$inst in $seconds} {
    continue
  }
  lappend ordered $inst
  if {[dict exists $follower $inst]} {
    lappend ordered [dict get $follower $inst]
  }
}

# scan ports that the RTL leaves free: inputs that drive nothing, outputs tied low
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match scan_in* $name] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend scan_inputs $name
  }
  if {[string match scan_out* $name] && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend scan_outputs $name
      }
    }
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
set scan_outputs [lsort -dictionary $scan_outputs]
if {[llength $scan_inputs] != $chains || [llength $scan_outputs] != $chains} {
  error "scan: free ports $scan_inputs and $scan_outputs, expected $chains of each"
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# test_mode, which gates the chain outputs
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  set test_mode [odb::dbNet_create $block test_mode]
  [$block findBTerm test_mode] connect $test_mode
}

# chains of equal length that never end on a first stage
set total [llength $ordered]
set start 0
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {$chain == $chains - 1 ? $total : ($total * ($chain + 1)) / $chains}]
  if {[dict exists $follower [lindex $ordered [expr {$end - 1}]]]} {
    incr end
  }
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  set input [$block findBTerm [lindex $scan_inputs $chain]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set net [output_net $block $previous Q]
      set domain [clock_domain [[$previous findITerm CLK] getNet] $roots]
      if {$domain ne [clock_domain [[$inst findITerm CLK] getNet] $roots]} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$latches]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$latches]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $tie setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $block $tie L_HI]
        set net [output_net $block $latch Q]
        incr latches
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }

  # the chain's end reaches its port through an AND with test_mode, so the port stays low in functional
  # mode as the RTL's tied output does
  set output [$block findBTerm [lindex $scan_outputs $chain]]
  set tied [$output getNet]
  $output disconnect
  if {[llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [output_net $block $previous Q]
  [$gate findITerm B] connect $test_mode
  set net [odb::dbNet_create $block [$output getName]_gated]
  [$gate findITerm X] connect $net

  # a port is driven by a buffer, never by logic
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [$output getName]_buffered]
  [$buffer findITerm X] connect $net
  $output connect $net
  puts "scan: chain $chain from [$input getName] to [$output getName], [llength $members] registers"
}

# supplies of the latches and ties
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] || [string match scan_out_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {$type eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      }
    }
  }
}
# the port buffers are kept from the buffer removal ahead of timing-driven placement and from repair; marked
# only now, since an instance marked dont_touch can no longer be connected (ODB-0369)
foreach inst [$block getInsts] {
  if {[string match scan_out_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan: [llength $ordered] registers in $chains chains, $latches lockup latches"
