# deliberate test bug: u_track1 is moved 10 um east in a copy of the routed top, so the vertical channel
# between it and u_track0 is 10 um wider
read_db $::env(CHANNEL_SOURCE)
set block [ord::get_db_block]
set partition [$block findInst u_track1]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus LOCKED
write_db $::env(CHANNEL_TARGET)
