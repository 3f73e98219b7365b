# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 straps in the band and channel, and TopMetal2 straps for supply only
# two TopMetal1 straps of each net run down the channel, centred; with one of each, pdngen left rails
# at the channel's ends unconnected (PDN-0179)
set track_width [expr {[[[ord::get_db] findMaster psync_track] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod($track_width + $::env(TOP_CHANNEL) / 2.0 - 14.175, 18.9)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 18.9 -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins joined from the TopMetal2 straps above
define_pdn_grid -name track -macro -cells psync_track -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_connect -grid track -layers {TopMetal1 TopMetal2}

# band SRAMs: Metal5 across them to their Metal4 supply pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "psync_track" && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells [lsort $srams] \
  -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
