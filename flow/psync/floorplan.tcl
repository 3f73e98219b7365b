# pins: north pins in the channel's mouth, front end on the west and modulator on the east, both in the band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set track [[ord::get_db] findMaster psync_track]
set track_width [expr {[$track getWidth] / double($dbu)}]
set track_height [expr {[$track getHeight] / double($dbu)}]
set channel_west [expr {[$core xMin] / double($dbu) + $track_width}]
set channel_east [expr {$channel_west + $::env(TOP_CHANNEL)}]
set band_south [expr {[$core yMin] / double($dbu) + $track_height}]
set band_north [expr {[$core yMax] / double($dbu) - $track_height}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

proc ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# north: 128 pins, one Metal2 and one Metal4 pin on each 0.48 um track, clocks in the middle
set north [ports $block {reg_req reg_write reg_addr* reg_wdata* scan_in* div_sync rst_* clk_core scan_clk
  clk_loop_out test_mode scan_en scan_out* reg_ack reg_rdata*}]
set tracks [expr {([llength $north] + 1) / 2}]
set x [expr {round(($channel_west + $channel_east) / 2.0 / 0.48 - $tracks / 2.0) * 0.48}]
if {$x < $channel_west || $x + $tracks * 0.48 > $channel_east} {
  error "pins: [llength $north] north pins do not fit the channel"
}
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] $die_north] -pin_size {0.20 0.80} \
    -force_to_die_boundary
  if {$index % 2} {
    set x [expr {$x + 0.48}]
  }
  incr index
}

# west and east: two tracks apart, alternating Metal3 and Metal5, centred on the band
foreach {edge patterns} {west {fe_i* fe_q*} east {mod_* corr_ready corr_valid corr_slave* corr_code* corr_carrier* corr_freq*}} {
  set names [ports $block $patterns]
  set y [expr {round((($band_south + $band_north) / 2.0 - [llength $names] * 0.42) / 0.42) * 0.42}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
    set location [list [expr {$edge eq "west" ? 0 : $die_east}] [format %.2f $y]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.80 0.20} -force_to_die_boundary
    set y [expr {$y + 0.84}]
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no side"
  }
}

source $::env(FLOW_DIR)/scripts/scan_swap.tcl
