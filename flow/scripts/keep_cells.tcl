# the clk_core delay cell is a buffer to the resizer, so buffer removal would take it out
# the clock muxes and clock gates stay free: marked, they block buffering of the nets into them
# (RSZ-3006 on scan_clk), and as clock cells they are not sized; check_stage.tcl holds them to their masters
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate4sd*_1 $master] && [string match *u_core_delay [$inst getName]]} {
    $inst setDoNotTouch 1
    puts "kept [$inst getName] ($master)"
  }
}
