# clocks are propagated from here on; the constraints are read again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)

# the tree builder can leave more loads than the library's fanout limit of 8 on a small tree's root, when its
# sinks lie closer than the buffer distance (clk_smp's root drove 16 in the clean run of 3fe2498); such a
# buffer then drives two new ones, which take half of its loads each
foreach cell [get_cells -quiet -hierarchical *clkbuf_*] {
  set name [get_full_name $cell]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
  if {[llength $loads] <= 8} {
    continue
  }
  set half [expr {([llength $loads] + 1) / 2}]
  puts "clock fanout: $name drives [llength $loads] loads, split in two"
  insert_buffer -load_pins [lrange $loads 0 [expr {$half - 1}]] -buffer_cell sg13g2_buf_16 -buffer_name ${name}_split_0
  insert_buffer -load_pins [lrange $loads $half end] -buffer_cell sg13g2_buf_16 -buffer_name ${name}_split_1
}

# the platform estimates clock wires with Metal2's resistance, and the partition's routed clk_core tree came
# out 0.31 ns faster than that estimate (1.83 against 1.52 ns), which left the padded divided trees late;
# clock wires are estimated with Metal4's RC instead
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

if {[env_var_exists_and_non_empty CLOCK_BALANCE_TCL]} {
  source $::env(CLOCK_BALANCE_TCL)
}

repair_timing_helper

# the SRAMs' data pins read up to 0.22 ns less hold slack at sign-off than estimated here (partition run
# exp), because the routed clock reaches the macros later; a pin under 0.35 ns gets delay cells of its own,
# since repair with extra uncertainty on the SRAM clocks put them at shared drivers, on the clk_core to
# clk_loop paths into port B
set sram_margin 0.35
set sram_cells 0
foreach pin [get_pins -quiet -hierarchical */u_sram/*] {
  if {[get_property $pin direction] ne "input" || [string match *_CLK [get_name $pin]]} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "INF" || $hold >= $sram_margin} {
    continue
  }
  set cells [expr {min(3, int(ceil(($sram_margin - $hold) / 0.1)))}]
  # an sg13g2_dlygate4sd1_1 takes 0.25 to 0.29 ns at slow (flat timing of the flow run of a8a8f0e), so each
  # cell counts 0.3 ns of setup and the pin keeps 0.3 ns; at 0.5 ns and 0.5 ns, u_memory_low's A_DIN[0] got
  # one of its three cells and read -0.012 ns of hold at fast in the flattened design of that run
  set room [expr {max(0, int(($setup - 0.3) / 0.3))}]
  if {$room < $cells} {
    puts [format "sram pins: %s hold %.3f ns, setup %.3f ns leaves room for %d of %d delay cells" \
      [get_full_name $pin] $hold $setup $room $cells]
    set cells $room
  }
  if {$cells == 0} {
    continue
  }
  puts [format "macro pins: %s hold %.3f ns, %d delay cells" [get_full_name $pin] $hold $cells]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name macro_hold_$sram_cells \
      -net_name macro_hold_net_$sram_cells
    incr sram_cells
  }
}
puts "sram pins: $sram_cells delay cells in all"
estimate_parasitics -placement

detailed_placement
check_placement -verbose
