set began [clock seconds]
if {[catch {
  set ::env(CHECK_LEVEL) flat
  source [file join [file dirname [info script]] flat_design.tcl]
  set setup_limit $::env(SETUP_LIMIT)
  set hold_limit $::env(HOLD_LIMIT)
  set name ${mode}_$corner
  file mkdir $::env(REPORT_DIR)
  set paths $::env(REPORT_DIR)/$name.paths.txt
  file delete $paths

  # slack over every path end
  set rows {}
  foreach {check min_max} {setup max hold min} {
    set wns [worst_slack -$min_max]
    if {$wns > 1e20} {
      error "no $check path was timed"
    }
    set tns [total_negative_slack -$min_max]
    set misses [sta::endpoint_violation_count $min_max]
    dict set slack $check [list $wns $tns $misses]
    lappend rows [format "%-8s %10.3f %10.3f %8d" $check $wns $tns $misses]
  }

  # worst paths of each group
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $paths
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $paths

  # paths across each partition's edge
  # every path into a copy passes a data load inside it, and every path out of it a load at the top, so the worst
  # slack at those loads is the worst across the edge. Loads on a clock network are left out, because their slack
  # is that of the registers they clock.
  set crossing_rows {}
  set crossing [dict create setup 1e30 hold 1e30]
  foreach instance $partitions {
    foreach direction {input output} {
      set loads {}
      foreach pin [get_fanout -from [get_pins $instance/* -filter "direction == $direction"] -flat -pin_levels 1] {
        set port [llength [get_ports -quiet [get_full_name $pin]]]
        if {[get_property $pin direction] eq ($port ? "output" : "input") && ![llength [get_property $pin clocks]]} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        error "no data loads behind the $direction pins of $instance"
      }
      set row [format "%-9s %-7s %6d" $instance $direction [llength $loads]]
      foreach {check min_max} {setup max hold min} {
        set worst 1e30
        foreach pin $loads {
          set pin_slack [get_property $pin slack_$min_max]
          if {$pin_slack < $worst} {
            set worst $pin_slack
            set worst_pin $pin
          }
        }
        if {$worst > 1e20} {
          error "no $check path crosses the $direction pins of $instance"
        }
        dict set crossing $check [expr {min([dict get $crossing $check], $worst)}]
        append row [format " %10.3f" $worst]
        report_checks -through $worst_pin -path_delay $min_max -format full_clock_expanded \
          -fields {slew cap fanout} -digits 3 >> $paths
      }
      lappend crossing_rows $row
    }
  }

  # summary
  set report [open $::env(REPORT_DIR)/$name.txt w]
  puts $report "flat timing of psync with [llength $partitions] partitions, mode $mode, corner $corner"
  foreach path $inputs {
    puts $report "  read $path"
  }
  puts $report "  [llength [get_cells -hierarchical *]] instances, every loaded driver annotated"
  puts $report ""
  puts $report [format "%-8s %10s %10s %8s" check "WNS ns" "TNS ns" failing]
  puts $report [join $rows \n]
  puts $report ""
  puts $report "worst slack across the partition edge, ns"
  puts $report [format "%-9s %-7s %6s %10s %10s" instance pins loads setup hold]
  puts $report [join $crossing_rows \n]
  puts $report ""
  puts $report "paths: $paths"
  puts $report "[expr {[clock seconds] - $began}] s"
  close $report

  lassign [dict get $slack setup] setup_wns setup_tns setup_misses
  lassign [dict get $slack hold] hold_wns hold_tns hold_misses
  set figures [format "%s %s: setup WNS %.3f TNS %.3f ns (%d failing, limit %s), hold WNS %.3f TNS %.3f ns (%d failing, limit %s), across partitions setup %.3f hold %.3f ns" \
    $mode $corner $setup_wns $setup_tns $setup_misses $setup_limit $hold_wns $hold_tns $hold_misses $hold_limit \
    [dict get $crossing setup] [dict get $crossing hold]]
  if {$setup_wns < $setup_limit || $hold_wns < $hold_limit} {
    puts "flat_timing: FAIL $figures"
    exit 1
  }
  puts "flat_timing: PASS $figures"
} message]} {
  puts stderr $::errorInfo
  puts "flat_timing: FAIL cannot run: $message"
  exit 1
}
