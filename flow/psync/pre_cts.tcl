source $::env(FLOW_DIR)/scripts/scan_cells.tcl
set block [ord::get_db_block]
set roots [clock_roots $block]
set core_delay [$block findInst u_clkgen/u_core_delay]

# the clk_core delay cell is kept from buffer removal, but the tree builder moves its input onto the trunk
$core_delay setDoNotTouch 0

# pins held off their clock nets while the tree is built, and joined again in the post-tree hook:
# the clock-source flops of the dividers, which the tree's latency balancing would delay to the registers'
# latency, though their clock-to-output starts clk_smp and clk_loop and the delay cell matches it;
# the partition clock pins, which are reached early by the partition's internal latency, not balanced with
# the top registers; and the port buffer of the forwarded clock, which makes the tree builder take the
# clk_loop root for built (CTS-0105)
set ::held_sources {}
set ::held_tracks {}
set ::held_ports {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm getInst] ne $core_delay} {
    lappend ::held_sources $iterm
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "psync_track"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[dict exists $roots [$iterm getNet]]} {
      lappend ::held_tracks $iterm [$iterm getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set input [[$iterm getInst] findITerm A]
    if {[$iterm isOutputSignal] && $input ne "NULL" && [dict exists $roots [$input getNet]]} {
      lappend ::held_ports $input [$input getNet]
    }
  }
}
foreach iterm [concat $::held_sources [dict keys $::held_tracks] [dict keys $::held_ports]] {
  $iterm disconnect
}
puts "clock: held off the tree: [llength $::held_sources] clock-source flops,\
  [dict size $::held_tracks] partition clock pins, [dict size $::held_ports] forwarded clock ports"
