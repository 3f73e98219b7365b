# deliberate test bug: a new output port on a correlator register has no output delay in the constraints
set odb build/flow/main/psync_track/results/ihp-sg13g2/psync_track/base/3_3_place_gp.odb
read_db $odb
set block [ord::get_db_block]
set register [$block findInst {gen_correlator\[0\].u_correlator/accumulator\[100\]$_DFF_PN0_}]
set port [odb::dbBTerm_create [[$register findITerm Q] getNet] debug_accumulator]
$port setIoType OUTPUT
write_db $odb
