if {[catch {
  set start_plan $::env(START_UTILIZATION)
  set start_tolerance $::env(START_TOLERANCE)
  set channel_limit $::env(CHANNEL_LIMIT)
  set aspect_limit $::env(ASPECT_LIMIT)
  set misses {}
  set lines {}

  # cells without fill, decap and taps, with macros, over the core
  proc utilization {odb} {
    if {![file readable $odb]} {
      error "missing database $odb"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
      } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cells [expr {$cells + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0 || $cells <= 0} {
      error "no core or no cells in $odb"
    }
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area $block]
  }

  # the partition at its start, after placement and at the end
  foreach {stage variable} {floorplan TRACK_FLOORPLAN_ODB placement TRACK_PLACED_ODB final TRACK_FINAL_ODB} {
    lassign [utilization $::env($variable)] percent cells macros core_area block
    odb::dbDatabase_destroy [[$block getChip] getDb]
    dict set track $stage $percent
    lappend lines [format "psync_track %-9s %6.2f%%  cells %10.1f um2, macros %9.1f um2, core %10.1f um2  %s" \
      $stage $percent $cells $macros $core_area $::env($variable)]
  }
  set start [dict get $track floorplan]
  if {abs($start - $start_plan) > $start_tolerance} {
    lappend misses [format "partition starts at %.2f%%, the plan has %s%% +/- %s" $start $start_plan $start_tolerance]
  }

  # the top: utilization, outline and the gaps between the partitions
  set top_odb $::env(TOP_FINAL_ODB)
  lassign [utilization $top_odb] percent cells macros core_area block
  lappend lines [format "psync       %-9s %6.2f%%  cells %10.1f um2, macros %9.1f um2, core %10.1f um2  %s" \
    final $percent $cells $macros $core_area $top_odb]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
  lappend lines [format "psync die %.2f x %.2f um, aspect %.3f (limit %s)" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] $aspect $aspect_limit]
  if {$aspect > $aspect_limit} {
    lappend misses [format "top aspect %.3f over %s" $aspect $aspect_limit]
  }

  set partitions {}
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psync_track"} {
      lappend partitions [$inst getName] [$inst getBBox]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend others [$inst getName] [$inst getBBox]
    }
  }
  if {[llength $partitions] != 8} {
    error "found [expr {[llength $partitions] / 2}] psync_track instances at the top, expected 4"
  }

  # neighbours side by side leave a vertical channel, one above the other a horizontal one; a gap that holds
  # a macro is the band, not a plain channel
  set widest 0.0
  set channels 0
  foreach {name box} $partitions {
    foreach {other other_box} $partitions {
      if {[string compare $name $other] >= 0} {
        continue
      }
      set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$overlap_y > 0 && $overlap_x <= 0} {
        set kind vertical
        set gap [expr {-$overlap_x}]
        set area [list [expr {min([$box xMax], [$other_box xMax])}] [expr {max([$box yMin], [$other_box yMin])}] \
          [expr {max([$box xMin], [$other_box xMin])}] [expr {min([$box yMax], [$other_box yMax])}]]
      } elseif {$overlap_x > 0 && $overlap_y <= 0} {
        set kind horizontal
        set gap [expr {-$overlap_y}]
        set area [list [expr {max([$box xMin], [$other_box xMin])}] [expr {min([$box yMax], [$other_box yMax])}] \
          [expr {min([$box xMax], [$other_box xMax])}] [expr {max([$box yMin], [$other_box yMin])}]]
      } elseif {$overlap_x > 0 && $overlap_y > 0} {
        lappend misses "$name overlaps $other"
        continue
      } else {
        continue
      }
      lassign $area x0 y0 x1 y1
      set inside {}
      foreach {macro macro_box} $others {
        if {[$macro_box xMin] < $x1 && $x0 < [$macro_box xMax] && [$macro_box yMin] < $y1 && $y0 < [$macro_box yMax]} {
          lappend inside $macro
        }
      }
      set width [expr {$gap / double($dbu)}]
      if {[llength $inside]} {
        lappend lines [format "%s channel %s to %s: %.2f um, holds %d macros (%s), not a plain channel" $kind $name \
          $other $width [llength $inside] [join $inside {, }]]
        continue
      }
      incr channels
      set widest [expr {max($widest, $width)}]
      lappend lines [format "%s channel %s to %s: %.2f um plain (limit %s)" $kind $name $other $width $channel_limit]
      if {$width > $channel_limit} {
        lappend misses [format "plain channel %s to %s %.2f um over %s" $name $other $width $channel_limit]
      }
    }
  }
  if {!$channels} {
    error "no plain channel between the partitions"
  }

  file mkdir $::env(REPORT_DIR)
  set report [open $::env(REPORT_DIR)/utilization.txt w]
  puts $report "utilization is cell area (fill, decap and taps left out) with macros, over the core"
  puts $report [join $lines \n]
  foreach miss $misses {
    puts $report "miss: $miss"
  }
  close $report

  set figures [format "partition %.2f%% at floorplan (plan %s%% +/- %s), %.2f%% placed, %.2f%% final; top %.2f%% final, aspect %.3f (limit %s), widest plain channel %.2f um of %d (limit %s)" \
    $start $start_plan $start_tolerance [dict get $track placement] [dict get $track final] $percent $aspect \
    $aspect_limit $widest $channels $channel_limit]
  if {[llength $misses]} {
    puts "utilization: FAIL $figures; [join $misses {; }]"
    exit 1
  }
  puts "utilization: PASS $figures"
} message]} {
  puts stderr $::errorInfo
  puts "utilization: FAIL cannot run: $message"
  exit 1
}
