# timing view of one corner, and at the slow corner the abstract; one corner a session, since with several
# loaded the fast view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# func constraints without input drivers, which the timing model would count into every arc
set ::env(SDC_MODE) func
set ::env(TIMING_VIEWS) 1
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)

# one view serves both of the top's modes, so the scan chains' ends and the scan inputs keep their arcs
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# parasitics of this corner from sign-off's extraction once routed, else estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name psync_track_$corner $::env(VIEW_DIR)/psync_track_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/psync_track.lef
}
