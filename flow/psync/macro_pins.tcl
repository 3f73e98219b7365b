# margins at the band SRAMs' pins, on global-route parasitics, before the whole design is routed again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing

# a point 6 um outside the macro edge nearest the pin, from which legalisation finds a site
proc outside_macro {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(6.0 * $dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# data inputs: the macro needs 0.375 ns of hold, and sign-off read up to 0.15 ns less slack at the fast
# corner than these estimates (the combiner's A_DIN[47], -0.001 ns, in the clean run of 3fe2498), so an
# input with less than 0.25 ns gets delay cells of about 0.1 ns each, where its setup slack at the slow
# corner can spare them
set hold_margin 0.25
set hold_cells 0
set hold_targets {}
set memories {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold >= $hold_margin} {
      continue
    }
    set cells [expr {min(3, int(ceil(($hold_margin - $hold) / 0.1)))}]
    if {$setup < 0.5 * $cells + 0.5} {
      puts [format "macro pins: %s hold %.3f ns, setup %.3f ns too short for delay cells" [get_full_name $pin] $hold $setup]
      continue
    }
    lappend hold_targets $iterm $cells
    puts [format "macro pins: %s hold %.3f ns, %d delay cells" [get_full_name $pin] $hold $cells]
  }
}

# buffers go in on placement estimates, since inserting them over the global route's parasitics stopped
# the resizer (SIGFPE); the whole design is routed again after this script
estimate_parasitics -placement
foreach {iterm cells} $hold_targets {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -location [outside_macro $iterm] \
      -buffer_name macro_hold_$hold_cells -net_name macro_hold_net_$hold_cells
    incr hold_cells
  }
}

# data outputs: a long net from an SRAM output read 67.77 fF once extracted against the pin's 64 fF, though
# repair_design with a 30% margin had passed it (top run r4), so an output whose net spans more than 200 um
# gets a buffer beside the pin, which takes the long wire
set load_cells 0
foreach inst $memories {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$span <= 200} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location [outside_macro $iterm] \
      -buffer_name macro_load_$load_cells -net_name macro_load_net_$load_cells
    incr load_cells
    puts [format "macro pins: %s drives %.0f um, buffered" [get_full_name $pin] $span]
  }
}
puts "macro pins: $hold_cells delay cells at SRAM inputs, $load_cells buffers at SRAM outputs"
if {$hold_cells + $load_cells > 0} {
  detailed_placement
}
