source $::env(FLOW_DIR)/scripts/keep_cells.tcl
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

# area after buffer removal, with every register at its scan twin's size
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $::scan_twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $::scan_twin [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr cells
  }
}

# core fixed at RTL freeze (TRACK_CORE), square at 53% of the cells measured then and the two macros, a whole
# number of row pairs high; a later RTL change fills it a little more or less instead of moving the outline,
# which the top's floorplan is built around
set utilization $::env(TRACK_UTILIZATION)
lassign $::env(TRACK_CORE) core_width core_height
puts [format "outline: %d cells of %.0f um2 and macros of %.0f um2 need %.0f um2 at %.2f utilization" \
  $cells $logic_area $macro_area [expr {($logic_area + $macro_area) / $utilization}] $utilization]
puts [format "outline: core %.2f x %.2f um (%d row pairs), %.2f%% utilization" \
  $core_width $core_height [expr {round($core_height / 7.56)}] \
  [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

# margins of two rows and sixteen sites
set margin_x 7.68
set margin_y 7.56
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

odb::dbDoubleProperty_create $block start_utilization $utilization
odb::dbDoubleProperty_create $block start_cell_area [expr {$logic_area + $macro_area}]
