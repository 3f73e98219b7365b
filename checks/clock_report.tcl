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

  # register clock pins with their late arrival, macros apart
  # the divider counter is clocked from the trunk ahead of the balanced tree, so it stays out of the skew figures
  set source_flops {^u_clkgen/phase\[[01]\]\$}
  set sinks {}
  set macros {}
  set excluded {}
  set register_pin {}
  foreach pin [all_registers -clock_pins] {
    set pin_name [string map {\\/ /} [get_full_name $pin]]
    set cell [get_cells -of_objects $pin]
    set cell_name [string map {\\/ /} [get_full_name $cell]]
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
    set sink [list $pin_name $clock $group $arrival]
    if {[get_property $cell is_memory]} {
      lappend macros $sink
    } elseif {$level eq "flat" && [regexp $source_flops $cell_name]} {
      lappend excluded $sink
    } else {
      lappend sinks $sink
      dict set register_pin $cell $sink
    }
  }
  if {![llength $sinks]} {
    error "no register clock pins"
  }
  if {$level eq "flat" && [llength $excluded] != 2} {
    error "found [llength $excluded] of the 2 clock-source flops in u_clkgen"
  }

  # spread of a set of sinks
  proc spread {sinks} {
    set arrivals [lmap sink $sinks {lindex $sink 3}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [list [llength $sinks] $low $high [expr {$high - $low}]]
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
    if {![llength $clock_sinks]} {
      error "clock $clock reaches no register"
    }
    foreach group $copies {
      set members [lsearch -all -inline -index 2 $clock_sinks $group]
      if {[llength $members]} {
        lappend rows [format "%-9s %-10s %7d %8.3f %8.3f %8.3f" $clock $group {*}[spread $members]]
      }
    }
    foreach part $levels {
      set members [expr {$part eq "top" ? [lsearch -all -inline -index 2 $clock_sinks top] \
        : [lsearch -all -inline -regexp -index 2 $clock_sinks {^(u_track\d+|partition)$}]}]
      if {![llength $members]} {
        continue
      }
      lassign [spread $members] count low high skew
      lappend rows [format "%-9s %-10s %7d %8.3f %8.3f %8.3f  level" $clock $part $count $low $high $skew]
      dict set latest $part [expr {max([dict get $latest $part], $high)}]
      set worst_level_skew [expr {max($worst_level_skew, $skew)}]
      if {$skew > $::env(LEVEL_SKEW_LIMIT)} {
        lappend misses [format "%s skew %.3f ns in the %s level over %s" $clock $skew $part $::env(LEVEL_SKEW_LIMIT)]
      }
    }
    if {$level eq "flat"} {
      lassign [spread $clock_sinks] count low high skew
      lappend rows [format "%-9s %-10s %7d %8.3f %8.3f %8.3f  hierarchy" $clock both $count $low $high $skew]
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

  # crossing pairs: each register capturing in one clock from a register in another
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
  set pairs 0
  set other_ends 0
  set pair_count {}
  set pair_worst {}
  foreach endpoint [dict keys $endpoints] {
    set cell [get_cells -quiet -of_objects $endpoint]
    if {![dict exists $register_pin $cell]} {
      incr other_ends
      continue
    }
    lassign [dict get $register_pin $cell] capture_pin capture_clock capture_group capture_arrival
    foreach launch_point [get_fanin -to $endpoint -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $launch_point]
      if {![dict exists $register_pin $cell]} {
        continue
      }
      lassign [dict get $register_pin $cell] launch_pin launch_clock launch_group launch_arrival
      if {$launch_clock eq $capture_clock} {
        continue
      }
      incr pairs
      set key "$launch_clock -> $capture_clock"
      set skew [expr {$capture_arrival - $launch_arrival}]
      dict incr pair_count $key
      if {![dict exists $pair_worst $key] || abs($skew) > abs([lindex [dict get $pair_worst $key] 0])} {
        dict set pair_worst $key [list $skew $launch_pin $capture_pin]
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

  # every sink, for reference
  set table [open $::env(REPORT_DIR)/$name.sinks.tsv w]
  puts $table "pin\tclock\tgroup\tinsertion_ns\tkind"
  foreach {kind list} [list register $sinks clock_source $excluded macro $macros] {
    foreach sink $list {
      puts $table [join [concat $sink $kind] \t]
    }
  }
  close $table

  # summary
  set report [open $::env(REPORT_DIR)/$name.txt w]
  puts $report "clock insertion and skew, [expr {$level eq "flat" ? "flat psync from its clk_core pin" : "psync_track alone from its own clock pins"}], corner $corner, mode func"
  foreach path $inputs {
    puts $report "  read $path"
  }
  puts $report "  late arrival at each register clock pin, propagated with parasitics and the 5% late derate"
  puts $report "  the arrival counts from the clock edge at the driving cell that the SDC sets on each clock pin"
  puts $report ""
  puts $report [format "%-9s %-10s %7s %8s %8s %8s" clock sinks count "min ns" "max ns" "skew ns"]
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
  puts $report "macro clock pins, listed only"
  foreach sink $macros {
    puts $report [format "  %-60s %-9s %8.3f" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
  }
  puts $report ""
  puts $report "crossing pairs (capture minus launch arrival, the largest magnitude of each clock pair)"
  puts $report [format "%-22s %7s %8s  %s" clocks pairs "skew ns" "launch -> capture"]
  puts $report [join $crossing_rows \n]
  puts $report "  $other_ends crossing endpoints at ports or macros left out"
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
    set figures [format "flat %s: insertion top %.3f ns (limit %s), partition %.3f ns (limit %s); skew in a level %.3f ns (limit %s), across the hierarchy %.3f ns (limit %s), crossing pairs %.3f ns (limit %s, %d pairs)" \
      $corner [dict get $latest top] $::env(TOP_INSERTION_LIMIT) [dict get $latest partition] \
      $::env(TRACK_INSERTION_LIMIT) $worst_level_skew $::env(LEVEL_SKEW_LIMIT) $worst_hierarchy_skew \
      $::env(HIERARCHY_SKEW_LIMIT) $worst_crossing $::env(CROSSING_SKEW_LIMIT) $pairs]
  } else {
    set figures [format "partition %s: insertion %.3f ns from its clock pins; skew %.3f ns (limit %s), crossing pairs %.3f ns (limit %s, %d pairs)" \
      $corner [dict get $latest partition] $worst_level_skew $::env(LEVEL_SKEW_LIMIT) $worst_crossing \
      $::env(CROSSING_SKEW_LIMIT) $pairs]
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
