# pins on the band-facing (south) edge, in the 230 um next to the channel (east), clocks in the middle
set block [ord::get_db_block]
set groups {
  {test_mode scan_en scan_in* scan_out*}
  {meas_*}
  {rst_loop_n}
  {clk_loop clk_core clk_smp}
  {rst_smp_n rst_core_n}
  {res_*}
  {cfg_*}
}
set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
set order {}
foreach group $groups {
  foreach pattern $group {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $order} {
        lappend order $name
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $order} {
    error "pins: [$bterm getName] belongs to no pin group"
  }
}

# signal pins two tracks apart, alternating Metal2 and Metal4; each clock pin has a free track on each side
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set window 230.0
set corner_clearance 9.6
set pitch 0.96
set east [expr {[$die xMax] / double($dbu) - $corner_clearance}]
set span 0.0
foreach name $order {
  set span [expr {$span + ([string match clk_* $name] ? 3 * $pitch : $pitch)}]
}
if {$span > $window - $corner_clearance} {
  error "pins: [llength $order] pins need $span um, more than the window of $window um"
}
set x [expr {$east - $span}]
set index 0
foreach name $order {
  set step [expr {[string match clk_* $name] ? 3 * $pitch : $pitch}]
  set x [expr {$x + $step / 2.0}]
  set layer [expr {[string match clk_* $name] || $index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] 0] -pin_size {0.30 0.80} \
    -force_to_die_boundary
  set x [expr {$x + $step / 2.0}]
  incr index
}
puts [format "pins: %d pins from x %.2f to %.2f um" [llength $order] [expr {$east - $span}] $east]

source $::env(FLOW_DIR)/scripts/scan_swap.tcl
