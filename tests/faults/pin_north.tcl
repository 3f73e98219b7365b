# deliberate test bug: cfg_ack is moved straight across the placed partition, from the south edge to the north edge
set odb build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/3_3_place_gp.odb
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm cfg_ack] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name cfg_ack -layer Metal4 -location [list $x $y] -pin_size {0.3 0.8}
write_db $odb
