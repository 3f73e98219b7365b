# top constraints of one mode, written out as sign-off reads them: the port budgets' reference pins are those
# that the top's sign-off run chose at the slow corner (its sta.tsv)
set mode $::env(SIGNOFF_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $::env(TRACK_VIEWS)/psync_track_slow.lib
read_verilog $::env(TOP_NETLIST)
link_design psync

# reference pins
set stream [open $::env(TOP_SIGNOFF)/timing/$mode/slow_1p08V_125C/sta.tsv]
set references {}
foreach line [split [read $stream] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
    continue
  }
  set at [lsearch $fields -reference_pin]
  if {$at < 0} {
    continue
  }
  set clock_at [lsearch $fields -clock]
  if {$clock_at < 0 || ![regexp {^clocks:(\S+)$} [lindex $fields $clock_at+1] -> clock]
      || ![regexp {^pins:(\S+)$} [lindex $fields $at+1] -> pin]} {
    error "handoff: unparsed port delay: $line"
  }
  dict set references $clock $pin
}
close $stream
if {![dict size $references]} {
  error "handoff: no port delay with a reference pin for $mode"
}
set ::env(PORT_REFERENCES) $references

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
