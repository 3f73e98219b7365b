source $::env(FLOW_DIR)/scripts/keep_cells.tcl

# die from the partition's abstract: two partitions and the channel across, two partitions and the band down
set track [[ord::get_db] findMaster psync_track]
if {$track eq "NULL"} {
  error "outline: no psync_track abstract is loaded"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set track_width [expr {[$track getWidth] / double($dbu)}]
set track_height [expr {[$track getHeight] / double($dbu)}]
set margin_x 10.08
set margin_y 11.34
set core_width [expr {2 * $track_width + $::env(TOP_CHANNEL)}]
set core_height [expr {ceil((2 * $track_height + $::env(TOP_BAND)) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: partition %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $track_width $track_height $core_width $core_height $die_width $die_height \
  [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
