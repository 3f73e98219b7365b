# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
source $::env(FLOW_DIR)/scripts/connect_supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, horizontal Metal5 straps and the vertical TopMetal1 straps that are the partition's supply pins
# each Metal5 strap is centred between two rails: 0.89 um off that centre, the via stacks of the nearer rail
# left a 0.19 um notch on Metal5 (M5.b, partition run r6), and straps of 1.2 um or wider there cost those
# stacks (PDN-0178, then PDN-0179 in channel repair)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 1.78 -pitch 75.6 -offset 17.01 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 across the history SRAMs to their Metal4 VDD!, VDDARRAY! and VSS!
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells [lsort $srams] -voltage_domains CORE \
  -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
