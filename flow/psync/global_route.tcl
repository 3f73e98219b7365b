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

# the incremental route after hold repair left 5 to 37 gcells over capacity at the partitions' edges and in
# the die's margin (GRT-0232, top trial run r3, twice), while a full route of the placement before it had
# none; the stage's incremental routes may therefore end over capacity, and the post-route hook routes the
# whole design again, which must end without overflow
if {[info commands ::psync_global_route] eq ""} {
  rename ::global_route ::psync_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::psync_global_route {*}$args]
  }
}
