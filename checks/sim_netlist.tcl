# netlist
read_db $::env(SIM_ODB)
set block [ord::get_db_block]
write_verilog $::env(SIM_VERILOG)
if {![info exists ::env(SIM_CHAINS)]} {
  exit 0
}

# chain lengths of the hardened partition, for chains that pass through one
set partition_length {}
set partition_latches {}
set partition_inverted {}
if {[info exists ::env(SIM_PARTITION_CHAINS)]} {
  set stream [open $::env(SIM_PARTITION_CHAINS)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^scan_out\[(\d+)\] \S+ (\d+) (\d+) (\d+)$} $line -> index flops latches inverted]} {
      dict set partition_length $index $flops
      dict set partition_latches $index $latches
      dict set partition_inverted $index $inverted
    }
  }
  close $stream
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend outputs $index
  }
}

# chains, traced back from each scan_out through buffers, lockup latches and partitions
set stream [open $::env(SIM_CHAINS) w]
set chained 0
foreach index [lsort -integer $outputs] {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set latches 0
  set inverted 0
  set start ""
  set steps 0
  while {1} {
    if {$net eq "NULL"} {
      error "scan_out\[$index\]: chain ends on an unconnected pin"
    }
    set start [input_port $net]
    if {$start ne ""} {
      break
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      error "scan_out\[$index\]: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $scan_flops [$inst getName]] && $pin in {Q Q_N}} {
      if {[dict get $scan_flops [$inst getName]]} {
        error "scan_out\[$index\]: [$inst getName] is met twice"
      }
      dict set scan_flops [$inst getName] 1
      incr flops
      incr chained
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq_* $master] || [string match sg13g2_dlhq_* $master]} {
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "X"
              && [[$inst findITerm B] getNet] eq [[$block findBTerm test_mode] getNet]} {
      # the chain's end passes an AND with test_mode, which shift holds at 1
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> inner] && [dict exists $partition_length $inner]} {
      incr flops [dict get $partition_length $inner]
      incr latches [dict get $partition_latches $inner]
      if {[dict get $partition_inverted $inner]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      error "scan_out\[$index\]: chain passes $pin of [$inst getName] ($master)"
    }
    if {[incr steps] > 100000} {
      error "scan_out\[$index\]: chain does not end"
    }
  }
  puts $stream "scan_out\[$index\] $start $flops $latches $inverted"
  puts "chain scan_out\[$index\] from $start: $flops flops, $latches lockup latches, inverted $inverted"
}
close $stream

# every scan register sits on a chain
set missing {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend missing $name
  }
}
puts "[dict size $scan_flops] scan registers, $chained on chains"
if {[llength $missing] > 0} {
  error "[llength $missing] scan registers on no chain, first [lindex $missing 0]"
}
