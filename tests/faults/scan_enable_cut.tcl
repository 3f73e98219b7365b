# deliberate test bug: one scan register's enable is taken from res_valid, which is low in shift,
# so that register loads its functional input and the chain breaks there while its wiring still traces
set odb build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/3_3_place_gp.odb
read_db $odb
set block [ord::get_db_block]
set register [$block findInst {gen_correlator\[0\].u_correlator/accumulator\[100\]$_DFF_PN0_}]
set enable [$register findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm res_valid] getNet]
write_db $odb
