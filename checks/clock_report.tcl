set began [clock seconds]
if {[catch {
  set ::env(SIGNOFF_MODE) func
  source [file join [file dirname [info script]] flat_design.tcl]
  set name ${level}_$corner
  file mkdir $::env(REPORT_DIR)
  set clocks {clk_core clk_smp clk_loop}
  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      error "no clock $clock"
    }
  }

  proc name_of {object} {
    return [string map {\\/ /} [get_full_name $object]]
  }

  # clock pins of registers and SRAM ports with their late arrival
  # the divider counter is clocked from the trunk ahead of the balanced tree, so it stays out of the skew figures
  set source_flops {^u_clkgen/phase\[[01]\]\$}
  set registers {}
  set macros {}
  set excluded {}
  set sink_of_pin {}
  set register_clock {}
  foreach pin [all_registers -clock_pins] {
    set pin_name [name_of $pin]
    set cell [get_cells -of_objects $pin]
    set cell_name [name_of $cell]
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1} {
      error "$pin_name is reached by [llength $pin_clocks] clocks ($pin_clocks)"
    }
    set clock [lindex $pin_clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "$pin_name has no arrival"
    }
    set group [expr {[regexp {^(u_track\d+)/} $pin_name -> copy] ? $copy : ($level eq "flat" ? "top" : "partition")}]
    if {[get_property $cell is_memory]} {
      if {![regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]]} {
        error "$pin_name is not the clock pin of an SRAM port"
      }
      set sink [list $pin_name $clock $group $arrival macro]
      lappend macros $sink
      dict set sink_of_pin $pin_name $sink
    } elseif {$level eq "flat" && [regexp $source_flops $cell_name]} {
      lappend excluded [list $pin_name $clock $group $arrival clock_source]
    } else {
      if {[dict exists $register_clock $cell_name]} {
        error "$cell_name has two clock pins"
      }
      set sink [list $pin_name $clock $group $arrival register]
      lappend registers $sink
      dict set sink_of_pin $pin_name $sink
      dict set register_clock $cell_name $pin_name
    }
  }
  if {![llength $registers]} {
    error "no register clock pins"
  }
  if {$level eq "flat" && [llength $excluded] != 2} {
    error "found [llength $excluded] of the 2 clock-source flops in u_clkgen"
  }

  # every port clock pin of every SRAM must be among the sinks
  set memories [get_cells -hierarchical -quiet -filter "is_memory==1" *]
  foreach cell $memories {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {^[AB]_CLK$} [get_property $pin lib_pin_name]] && ![dict exists $sink_of_pin [name_of $pin]]} {
        error "SRAM clock pin [name_of $pin] is not a clocked sink"
      }
    }
  }
  if {![llength $memories] || ![llength $macros]} {
    error "no SRAM clock pins found"
  }
  set sinks [concat $registers $macros]

  # spread of a set of sinks
  proc spread {sinks} {
    set arrivals [lmap sink $sinks {lindex $sink 3}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [list [llength $sinks] $low $high [expr {$high - $low}] [llength [lsearch -all -index 4 $sinks macro]]]
  }
  set copies [lsearch -all -inline -regexp [lsort -unique [lmap sink $sinks {lindex $sink 2}]] {^u_track\d+$}]
  set levels [expr {$level eq "flat" ? {top partition} : {partition}}]
  set misses {}
  set rows {}
  set worst_level_skew 0.0
  set worst_hierarchy_skew 0.0
  set latest [dict create top 0.0 partition 0.0]
  foreach clock $clocks {
    set clock_sinks [lsearch -all -inline -index 1 $sinks $clock]
    if {![llength [lsearch -all -index 4 $clock_sinks register]]} {
      error "clock $clock reaches no register"
    }
    foreach group $copies {
      set members [lsearch -all -inline -index 2 $clock_sinks $group]
      if {[llength $members]} {
        lassign [spread $members] count low high skew macro_count
        lappend rows [format "%-9s %-10s %7d %7d %8.3f %8.3f %8.3f" $clock $group $count $macro_count $low $high $skew]
      }
    }
    foreach part $levels {
      set members [expr {$part eq "top" ? [lsearch -all -inline -index 2 $clock_sinks top] \
        : [lsearch -all -inline -regexp -index 2 $clock_sinks {^(u_track\d+|partition)$}]}]
      if {![llength $members]} {
        continue
      }
      lassign [spread $members] count low high skew macro_count
      lappend rows [format "%-9s %-10s %7d %7d %8.3f %8.3f %8.3f  level" $clock $part $count $macro_count $low $high \
        $skew]
      dict set latest $part [expr {max([dict get $latest $part], $high)}]
      set worst_level_skew [expr {max($worst_level_skew, $skew)}]
      if {$skew > $::env(LEVEL_SKEW_LIMIT)} {
        lappend misses [format "%s skew %.3f ns in the %s level over %s" $clock $skew $part $::env(LEVEL_SKEW_LIMIT)]
      }
    }
    if {$level eq "flat"} {
      lassign [spread $clock_sinks] count low high skew macro_count
      lappend rows [format "%-9s %-10s %7d %7d %8.3f %8.3f %8.3f  hierarchy" $clock both $count $macro_count $low \
        $high $skew]
      set worst_hierarchy_skew [expr {max($worst_hierarchy_skew, $skew)}]
      if {$skew > $::env(HIERARCHY_SKEW_LIMIT)} {
        lappend misses [format "%s skew %.3f ns across the hierarchy over %s" $clock $skew $::env(HIERARCHY_SKEW_LIMIT)]
      }
    }
  }

  # insertion caps, which bind only in the flat design
  if {$level eq "flat"} {
    foreach {part limit} [list top $::env(TOP_INSERTION_LIMIT) partition $::env(TRACK_INSERTION_LIMIT)] {
      set high [dict get $latest $part]
      if {$part eq "top"} {
        set high [expr {max($high, [lindex [spread $excluded] 2])}]
        dict set latest top $high
      }
      if {$high > $limit} {
        lappend misses [format "%s insertion %.3f ns over %s" $part $high $limit]
      }
    }
  }

  # crossing pairs: each register or SRAM port capturing in one clock from a register or SRAM port in another
  set endpoints {}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        dict set endpoints [$end pin] 1
      }
    }
  }

  # an SRAM data pin is captured on the clock pin of its own port (A_ADDR on A_CLK, B_MEN on B_CLK)
  proc capture_sink {pin} {
    set cell [get_cells -of_objects $pin]
    set cell_name [name_of $cell]
    if {[dict exists $::register_clock $cell_name]} {
      return [dict get $::sink_of_pin [dict get $::register_clock $cell_name]]
    }
    if {[get_property $cell is_memory] && [regexp {^([AB])_(?!BIST_)} [get_property $pin lib_pin_name] -> port]} {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==${port}_CLK"]
      if {[llength $clock_pin] == 1 && [dict exists $::sink_of_pin [name_of $clock_pin]]} {
        return [dict get $::sink_of_pin [name_of $clock_pin]]
      }
    }
    error "crossing endpoint [name_of $pin] is neither a register nor an SRAM port pin"
  }

  set pairs 0
  set macro_pairs 0
  set port_ends 0
  set pair_count {}
  set pair_worst {}
  set macro_pair_count {}
  set macro_pair_worst {}
  foreach endpoint [dict keys $endpoints] {
    if {[get_property $endpoint is_port]} {
      incr port_ends
      continue
    }
    lassign [capture_sink $endpoint] capture_pin capture_clock capture_group capture_arrival capture_kind
    foreach launch_point [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $launch_point is_port]} {
        continue
      }
      set launch_name [name_of $launch_point]
      if {![dict exists $sink_of_pin $launch_name]} {
        error "crossing launch point $launch_name is neither a register nor an SRAM port clock pin"
      }
      lassign [dict get $sink_of_pin $launch_name] launch_pin launch_clock launch_group launch_arrival launch_kind
      if {$launch_clock eq $capture_clock} {
        continue
      }
      incr pairs
      set key "$launch_clock -> $capture_clock"
      set skew [expr {$capture_arrival - $launch_arrival}]
      set entry [list $skew $launch_pin $capture_pin]
      dict incr pair_count $key
      if {![dict exists $pair_worst $key] || abs($skew) > abs([lindex [dict get $pair_worst $key] 0])} {
        dict set pair_worst $key $entry
      }
      if {"macro" in [list $launch_kind $capture_kind]} {
        incr macro_pairs
        dict incr macro_pair_count $key
        if {![dict exists $macro_pair_worst $key] || abs($skew) > abs([lindex [dict get $macro_pair_worst $key] 0])} {
          dict set macro_pair_worst $key $entry
        }
      }
    }
  }
  if {!$pairs} {
    error "no crossing register pairs found"
  }
  set crossing_rows {}
  set worst_crossing 0.0
  dict for {key entry} $pair_worst {
    lassign $entry skew launch_pin capture_pin
    lappend crossing_rows [format "%-22s %7d %8.3f  %s -> %s" $key [dict get $pair_count $key] $skew $launch_pin \
      $capture_pin]
    set worst_crossing [expr {max($worst_crossing, abs($skew))}]
    if {abs($skew) > $::env(CROSSING_SKEW_LIMIT)} {
      lappend misses [format "%s skew %.3f ns between %s and %s over %s" $key $skew $launch_pin $capture_pin \
        $::env(CROSSING_SKEW_LIMIT)]
    }
  }
  set macro_rows {}
  dict for {key entry} $macro_pair_worst {
    lassign $entry skew launch_pin capture_pin
    lappend macro_rows [format "%-22s %7d %8.3f  %s -> %s" $key [dict get $macro_pair_count $key] $skew $launch_pin \
      $capture_pin]
  }

  # every sink, for reference
  set table [open $::env(REPORT_DIR)/$name.sinks.tsv w]
  puts $table "pin\tclock\tgroup\tinsertion_ns\tkind"
  foreach sink [concat $registers $excluded $macros] {
    puts $table [join $sink \t]
  }
  close $table

  # summary
  set report [open $::env(REPORT_DIR)/$name.txt w]
  puts $report "clock insertion and skew, [expr {$level eq "flat" ? "flat psync from its clk_core pin" : "psync_track alone from its own clock pins"}], corner $corner, mode func"
  foreach path $inputs {
    puts $report "  read $path"
  }
  puts $report "  late arrival at each register and SRAM clock pin, propagated with parasitics and the 5% late derate"
  puts $report "  the arrival counts from the clock edge at the driving cell that the SDC sets on each clock pin"
  puts $report [format "  sinks: %d register clock pins, %d SRAM port clock pins of %d SRAMs" [llength $registers] \
    [llength $macros] [llength $memories]]
  puts $report ""
  puts $report [format "%-9s %-10s %7s %7s %8s %8s %8s" clock sinks count macros "min ns" "max ns" "skew ns"]
  puts $report [join $rows \n]
  puts $report ""
  if {$level eq "flat"} {
    puts $report "clock-source flops, left out of balancing and of the skew figures because psync_clkgen clocks them"
    puts $report "from the end of the clk_core trunk, ahead of the balanced tree"
    foreach sink $excluded {
      puts $report [format "  %-50s %-9s %8.3f" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
    }
    puts $report ""
  }
  puts $report "SRAM port clock pins, counted as sinks above"
  foreach sink $macros {
    puts $report [format "  %-60s %-9s %8.3f" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
  }
  puts $report ""
  puts $report "crossing pairs (capture minus launch arrival, the largest magnitude of each clock pair)"
  puts $report [format "%-22s %7s %8s  %s" clocks pairs "skew ns" "launch -> capture"]
  puts $report [join $crossing_rows \n]
  puts $report "  $port_ends crossing endpoints at ports left out"
  puts $report ""
  puts $report "of these, $macro_pairs pairs with an SRAM port at either end"
  puts $report [join $macro_rows \n]
  puts $report ""

  # the plan's build targets, reported only
  if {$level eq "flat"} {
    foreach {part centre} {top 2.5 partition 2.8} {
      set members [expr {$part eq "top" ? [lsearch -all -inline -index 2 $sinks top] \
        : [lsearch -all -inline -regexp -index 2 $sinks {^u_track\d+$}]}]
      set outside 0
      foreach sink $members {
        if {abs([lindex $sink 3] - $centre) > 0.2} {
          incr outside
        }
      }
      lassign [spread $members] count low high
      puts $report [format "plan: %s sinks %.3f to %.3f ns, %d of %d outside %.1f +/- 0.2 ns" $part $low $high \
        $outside $count $centre]
    }
  } else {
    lassign [spread $sinks] count low high
    puts $report [format "plan: insertion inside the partition %.3f to %.3f ns, segment budget 1.50 ns" $low $high]
  }
  puts $report ""
  foreach miss $misses {
    puts $report "miss: $miss"
  }
  puts $report "[expr {[clock seconds] - $began}] s"
  close $report

  if {$level eq "flat"} {
    set figures [format "flat %s: insertion top %.3f ns (limit %s), partition %.3f ns (limit %s); skew in a level %.3f ns (limit %s), across the hierarchy %.3f ns (limit %s), crossing pairs %.3f ns (limit %s, %d pairs); %d macro sinks" \
      $corner [dict get $latest top] $::env(TOP_INSERTION_LIMIT) [dict get $latest partition] \
      $::env(TRACK_INSERTION_LIMIT) $worst_level_skew $::env(LEVEL_SKEW_LIMIT) $worst_hierarchy_skew \
      $::env(HIERARCHY_SKEW_LIMIT) $worst_crossing $::env(CROSSING_SKEW_LIMIT) $pairs [llength $macros]]
  } else {
    set figures [format "partition %s: insertion %.3f ns from its clock pins; skew %.3f ns (limit %s), crossing pairs %.3f ns (limit %s, %d pairs); %d macro sinks" \
      $corner [dict get $latest partition] $worst_level_skew $::env(LEVEL_SKEW_LIMIT) $worst_crossing \
      $::env(CROSSING_SKEW_LIMIT) $pairs [llength $macros]]
  }
  if {[llength $misses]} {
    puts "clock_report: FAIL $figures; [llength $misses] misses, first: [lindex $misses 0]"
    exit 1
  }
  puts "clock_report: PASS $figures"
} message]} {
  puts stderr $::errorInfo
  puts "clock_report: FAIL cannot run: $message"
  exit 1
}
