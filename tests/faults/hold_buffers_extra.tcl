# deliberate test bug: delay cells named as hold buffers are added to a copy of the routed partition
# HOLD_EXTRA cells, and with HOLD_LOG set, a log line that reports them as an engineering change
read_db $::env(HOLD_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count $::env(HOLD_EXTRA)
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
write_db $::env(HOLD_TARGET)
if {[info exists ::env(HOLD_LOG)]} {
  set stream [open $::env(HOLD_LOG) w]
  puts $stream "eco: psync_track hold -0.500 ns, $count delay cells"
  close $stream
}
