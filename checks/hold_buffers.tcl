if {[catch {
  set odb $::env(LEVEL_ODB)
  set limit $::env(HOLD_BUFFER_LIMIT)
  if {![file readable $odb]} {
    error "missing database $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  # standard cells without fill, decap, taps and macros
  # repair_timing -hold names its buffers hold<N>, under the module's path where it has one; the top's
  # SRAM pin margins (flow/psync/macro_pins.tcl) and engineering change (flow/psync/eco.tcl) name their
  # delay cells macro_hold_<N> and eco_hold_<N>
  set cell_area 0.0
  set hold_area 0.0
  set antenna_area 0.0
  set holds 0
  set hold_masters {}
  set buffer_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set antenna_area [expr {$antenna_area + $area}]
    }
    set name [$inst getName]
    if {[regexp {(^|/)(hold\d+|eco_hold_\d+|macro_hold_\d+)$} $name]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
      dict incr hold_masters [$master getName]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      regsub -all {\d+} [lindex [split $name /] end] {} stem
      dict incr buffer_names $stem
    }
  }
  if {$cell_area <= 0} {
    error "no standard cells in $odb"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]

  # the flow's own count, to show that the naming holds; FLOW_LOGS lists the log folders of the stages
  # that made the database, each of which must hold logs
  set logs {}
  foreach folder $::env(FLOW_LOGS) {
    set found [glob -nocomplain -directory $folder *.log]
    if {![llength $found]} {
      error "no flow logs in $folder"
    }
    lappend logs {*}$found
  }
  if {![llength $logs]} {
    error "no flow log folder given"
  }
  set inserted 0
  foreach log $logs {
    set stream [open $log]
    set text [read $stream]
    close $stream
    # repair_timing's hold table restarts its buffer column when a second pass begins, and RSZ-0032
    # reports only the last pass, so each pass is counted at its last row
    set section 0
    foreach line [split $text "\n"] {
      if {[regexp {RSZ-0046\]} $line]} {
        set section 1
        set last 0
        set passes 0
      } elseif {$section && [regexp {^\s*(\d+|final)\s*\|\s*\d+\s*\|\s*(\d+)\s*\|} $line -> row buffers]} {
        if {$buffers < $last} {
          incr passes $last
        }
        set last $buffers
      } elseif {$section && [regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        if {$count != $last} {
          error "$log: RSZ-0032 reports $count hold buffers, the table's last row $last"
        }
        incr inserted [expr {$passes + $last}]
        set section 0
      }
    }
    if {$section} {
      error "$log: a hold repair table without its RSZ-0032 line"
    }
    foreach {line count} [regexp -all -inline -line {^(?:eco|macro pins): \S+ hold -?[0-9.]+ ns, (\d+) delay cells$} $text] {
      incr inserted $count
    }
  }

  file mkdir $::env(REPORT_DIR)
  set report [open $::env(REPORT_DIR)/$design.txt w]
  puts $report "hold buffers of $design in $odb"
  puts $report [format "standard cell area %.1f um2 (fill, decap, taps and macros left out; antenna diodes %.1f um2 counted)" \
    $cell_area $antenna_area]
  puts $report [format "hold buffers %d, %.1f um2, %.2f%% of the cell area, limit under %s%%" $holds $hold_area $share $limit]
  puts $report "hold buffers that the flow logs report inserted: $inserted ([llength $logs] logs in $::env(FLOW_LOGS))"
  puts $report ""
  puts $report "hold buffer masters"
  dict for {master count} $hold_masters {
    puts $report [format "  %-24s %6d" $master $count]
  }
  puts $report "other buffer and delay cells by name"
  dict for {stem count} [lsort -stride 2 -index 1 -integer -decreasing $buffer_names] {
    puts $report [format "  %-24s %6d" $stem $count]
  }
  close $report

  set figures [format "%s: %d hold buffers, %.1f of %.1f um2, %.2f%% (limit under %s%%), flow logs report %d inserted" \
    $design $holds $hold_area $cell_area $share $limit $inserted]
  if {$inserted > 0 && $holds == 0} {
    puts "hold_buffers: FAIL $figures; no instance carries the hold<N> name"
    exit 1
  }
  if {$holds > $inserted} {
    puts "hold_buffers: FAIL $figures; more hold<N> instances than the flow inserted"
    exit 1
  }
  if {$share >= $limit} {
    puts "hold_buffers: FAIL $figures"
    exit 1
  }
  puts "hold_buffers: PASS $figures"
} message]} {
  puts stderr $::errorInfo
  puts "hold_buffers: FAIL cannot run: $message"
  exit 1
}
