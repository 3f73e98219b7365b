# timing view of one corner, and at the slow corner the abstract, from a placed partition
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# func constraints without input drivers, which the timing model would count into every arc
set ::env(SDC_MODE) func
set ::env(TIMING_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name psync_track_$corner $::env(VIEW_DIR)/psync_track_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/psync_track.lef
}
