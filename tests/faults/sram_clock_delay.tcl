# deliberate test bug: every buffer that feeds only the A_CLK pin of the upper history SRAM in the routed
# partition's sign-off netlist becomes a delay cell, so that pin is clocked late and no register moves; the netlist
# keeps every net, so the extracted parasitics still annotate it
set path build/signoff/psync_track/layout/final.v
set sram u_history/u_memory_high/u_sram
set port A_CLK
set stream [open $path]
set text [read $stream]
close $stream

# instance statements and the pins on each net
set statements [split $text ";"]
set cells {}
set pins {}
set users {}
set sram_index -1
set index 0
foreach statement $statements {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell instance connections]
      && $cell ni {module input output inout wire assign}} {
    set connections [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections]
    dict set cells $index $cell
    foreach {- pin net} $connections {
      dict set pins $index $pin $net
      dict lappend users $net $index
    }
    if {[string trimleft $instance \\] eq $sram} {
      set sram_index $index
    }
  }
  incr index
}
if {$sram_index < 0 || ![dict exists $pins $sram_index $port]} {
  error "no $sram with a $port pin in $path"
}

# back from the pin while a buffer drives nothing else
set net [dict get $pins $sram_index $port]
set load $sram_index
set swapped {}
while {[llength [dict get $users $net]] == 2} {
  set driver [lsearch -inline -not [dict get $users $net] $load]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [dict get $cells $driver]]
      || ![dict exists $pins $driver X] || [dict get $pins $driver X] ne $net} {
    break
  }
  regexp {^\s*\S+\s+(\S+)} [lindex $statements $driver] -> instance
  puts "sram_clock_delay: $instance ([dict get $cells $driver]) before $sram/$port made sg13g2_dlygate4sd3_1"
  lset statements $driver [regsub {^(\s*)\S+} [lindex $statements $driver] {\1sg13g2_dlygate4sd3_1}]
  lappend swapped $driver
  set load $driver
  set net [dict get $pins $driver A]
}
if {![llength $swapped]} {
  error "no buffer drives $sram/$port alone in $path"
}

set stream [open $path w]
puts -nonewline $stream [join $statements ";"]
close $stream
