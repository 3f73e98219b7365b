# clock arrivals from the clk_core pin, late and with the derates of the SDC; the latest over the loaded
# corners is the slow corner's
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

# internal latency of each partition clock pin: write_timing_model gives it as max_clock_tree_path
proc ::view_latencies {} {
  set latencies {}
  foreach lib $::env(SLOW_LIB_FILES) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![string match "*cell (\"psync_track\")*" $text]} {
      continue
    }
    set pin ""
    set tree 0
    foreach line [split $text \n] {
      if {[regexp {^\s*pin\("(\w+)"\)} $line -> name]} {
        set pin $name
        set tree 0
      } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        set tree [expr {$type eq "max_clock_tree_path"}]
      } elseif {$tree && [regexp {cell_rise} $line]} {
        set tree 2
      } elseif {$tree == 2 && [regexp {values\("([-0-9.eE]+)"\)} $line -> value]} {
        dict set latencies $pin $value
        set tree 0
      }
    }
  }
  if {[dict size $latencies] == 0} {
    error "clock arrivals: no clock tree latency in the partition's slow view"
  }
  return $latencies
}

# sinks of each clock: partition pins, clock-source flops (clocked ahead of the clk_core root) and top sinks
proc ::clock_sinks {clock} {
  set block [ord::get_db_block]
  set roots [clock_roots $block]
  set sinks {track {} source {} top {}}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == psync_track"]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach found [get_property $pin clocks] {
      if {[get_name $found] eq $clock} {
        dict lappend sinks track $pin
      }
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "psync_track"} {
      continue
    }
    if {![[$inst getMaster] isBlock]
        && [clock_domain [[$inst findITerm [get_property $pin lib_pin_name]] getNet] $roots] eq ""} {
      dict lappend sinks source $pin
    } else {
      dict lappend sinks top $pin
    }
  }
  return $sinks
}

proc ::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# one line per clock for the top sinks, and one per partition pin with its internal latency
proc ::report_clock_arrivals {title} {
  set internal [view_latencies]
  foreach clock {clk_core clk_smp clk_loop} {
    set sinks [clock_sinks $clock]
    foreach group {top source} {
      set times {}
      foreach pin [dict get $sinks $group] {
        lappend times [arrival $pin]
      }
      if {[llength $times] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %s %s %s sinks %d, arrival %.3f to %.3f, mean %.3f, spread %.3f ns" $title $clock $group \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    foreach pin [dict get $sinks track] {
      set name [get_full_name $pin]
      set latency [dict get $internal [get_property $pin lib_pin_name]]
      puts [format "clock: %s %s %s at %.3f, internal %.3f, sinks at %.3f ns" $title $clock $name \
        [arrival $pin] $latency [expr {[arrival $pin] + $latency}]]
    }
  }
}
