source /opt/signoff/sdc.tcl

# the divided trees are shorter than clk_core's, so each gets buffers at its root until its mean register
# insertion at the slow corner is within 0.1 ns of clk_core's; crossings then see little skew
set block [ord::get_db_block]
set reference [mean_clock_arrival clk_core slow]
puts "clock balance: clk_core [format %.3f $reference] ns at slow"

foreach clock {clk_smp clk_loop} {
  set port [$block findBTerm $clock]
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]

  for {set count 0} {$count < 24} {incr count} {
    set insertion [mean_clock_arrival $clock slow]
    puts "clock balance: $clock [format %.3f $insertion] ns after $count buffers"
    if {$reference - $insertion < 0.1} {
      break
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CLOCK_PAD_CELL) \
      -location $location -buffer_name ${clock}_balance_$count
    estimate_parasitics -placement
  }
}

foreach clock {clk_core clk_smp clk_loop} {
  puts "clock balance: $clock slow [format %.3f [mean_clock_arrival $clock slow]] fast [format %.3f [mean_clock_arrival $clock fast]]"
}
source $::env(FLOW_DIR)/scripts/sram_clocks.tcl
