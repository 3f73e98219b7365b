# swap every register under a clock root for its scan twin, with SCE on scan_en
source $::env(FLOW_DIR)/scripts/scan_cells.tcl

set block [ord::get_db_block]
set roots [clock_roots $block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::scan_twin $master]} {
    continue
  }

  # clock-source flops of the dividers hang on the raw clk_core and stay out of scan
  if {[clock_domain [[$inst findITerm CLK] getNet] $roots] eq ""} {
    lappend skipped [$inst getName]
    continue
  }

  set name [$inst getName]
  $inst rename ${name}_plain
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_twin $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped registers swapped, [llength $skipped] clock-source registers kept: $skipped"
