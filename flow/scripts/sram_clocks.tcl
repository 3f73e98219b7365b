# the tree builder gives each SRAM clock pin a short branch of its own, and the partition's port B pins came
# out 0.33 to 0.54 ns ahead of its clk_loop registers (closure run r7); a pin more than 0.1 ns ahead of its
# clock's mean register arrival at the slow corner gets delay cells in front of it, up to six
source /opt/signoff/sdc.tcl

proc ::sram_clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

set sram_clock_pins [get_pins -quiet -hierarchical {*/u_sram/A_CLK */u_sram/B_CLK}]
if {![llength $sram_clock_pins]} {
  error "sram clocks: no SRAM clock pin found"
}
set sram_clock_cells 0
foreach pin $sram_clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "sram clocks: [get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set target [mean_clock_arrival $clock slow]
  set start [expr {$target - [sram_clock_arrival $pin $clock]}]
  set shortfall $start
  set cells 0
  while {$shortfall > 0.1 && $cells < 6} {
    set cell [expr {$shortfall > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name sram_clock_delay_$sram_clock_cells
    estimate_parasitics -placement
    incr cells
    incr sram_clock_cells
    set shortfall [expr {$target - [sram_clock_arrival $pin $clock]}]
  }
  puts [format "sram clocks: %s %s %d delay cells, %.3f then %.3f ns ahead of the mean register arrival %.3f ns" \
    [get_full_name $pin] $clock $cells $start $shortfall $target]
}
puts "sram clocks: $sram_clock_cells delay cells in all"
