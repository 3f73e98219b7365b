set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)
set mode $::env(SIGNOFF_MODE)
set partitions [expr {$level eq "flat" ? $::env(TRACK_INSTANCES) : {}}]
set inputs {}
proc input {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  if {$path ni $::inputs} {
    lappend ::inputs $path
  }
  return $path
}

# kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "no corner $corner"
  }
}
read_liberty [input $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram $::env(CHECK_SRAMS) {
  read_liberty [input $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# netlists: the partition's module serves every copy at the top
read_verilog [input $::env(TRACK_NETLIST)]
if {$level eq "flat"} {
  read_verilog [input $::env(TOP_NETLIST)]
  link_design psync
  foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
      error "$instance is not linked to the partition netlist"
    }
  }
} else {
  link_design psync_track
}

# parasitics, the partition's once for each copy
# the top's are read first, because reading them later drops the copies' part of every net across a partition edge
proc read_parasitics {} {
  if {$::level eq "flat"} {
    read_spef [input $::env(TOP_SPEF)]
    foreach instance $::partitions {
      read_spef -path $instance [input $::env(TRACK_SPEF)]
    }
  } else {
    read_spef [input $::env(TRACK_SPEF)]
  }
}

# the partition alone finds its port budgets' reference pins by timing the design (at_mean_arrival), so its
# parasitics are read ahead of the SDC, and again after it, since the SDC's loads take effect only then; the
# flattened design names its reference pins and reads its parasitics once, after the SDC: read twice without a
# timing update between, they slowed the partitions' cells by about a tenth (func, fast)
if {$level ne "flat"} {
  read_parasitics
}

# constraints as sign-off reads them, with the tree built
set ::clock_tree_built 1

# port budgets of the flattened design count from the reference pins that the top's sign-off run chose in this
# mode and corner (its sta.tsv), since the mean arrival here would take in the partitions' registers
if {$level eq "flat"} {
  set table [input $::env(TOP_SIGNOFF)/timing/$mode/$cell_corner/sta.tsv]
  set stream [open $table]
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
      error "unparsed port delay in $table: $line"
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$table gives $clock two reference pins"
    }
    dict set references $clock $pin
  }
  close $stream
  if {![dict size $references]} {
    error "no port delay with a reference pin in $table"
  }
  set ::env(PORT_REFERENCES) $references
  puts "port references of the top's sign-off: $references"
}
read_sdc [input [expr {$level eq "flat" ? $::env(TOP_SDC) : $::env(TRACK_SDC)}]]

read_parasitics

# every driver with loads must be annotated
# unconnected macro outputs, dummy clock loads and unused ports have no loads and are left out
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
foreach line [split $text \n] {
  if {[string trim $line] eq "" || [llength $unannotated] >= 20} {
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$section eq "partial"} {
    # a driver, followed by its loads without parasitics
    if {![string match "  *" $line]} {
      lappend unannotated "$name (in part)"
    }
    continue
  }
  if {$section ne "whole"} {
    error "unparsed annotation line: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "unparsed annotation line: $line"
  }
  foreach load [get_fanout -from $pin -flat -pin_levels 1] {
    if {[get_full_name $load] ne $name && [get_property $load direction] eq "input"} {
      lappend unannotated $name
      break
    }
  }
}
if {[llength $unannotated]} {
  error "loaded drivers without parasitics: [join $unannotated {, }]"
}
if {$section ne "partial"} {
  error "parasitic annotation report not understood"
}
