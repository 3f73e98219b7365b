# the 40 um channel carries the 128 north nets on Metal2, Metal4 and TopMetal1 only, so the top leaves
# Metal2 more of its tracks than a partition does; with the partition's 0.65 the channel overflowed
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30

# the clock nets into partition pins take default width and spacing: the buffers inserted there copied the
# tree's non-default rule, and the gcells at the pins, mostly under the abstract's blockage, overflowed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "psync_track"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "global route: [$net getName] to [$inst getName]/[[$iterm getMTerm] getName] without its non-default rule"
    }
  }
}

source $::env(FLOW_DIR)/psync/antennas.tcl
