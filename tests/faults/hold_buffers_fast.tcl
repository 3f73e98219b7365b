# deliberate test bug: every hold buffer of the routed partition's sign-off netlist becomes a plain buffer,
# which undoes the hold repair while every net, and so the extracted parasitics, stay as they were
set path build/signoff/psync_track/layout/final.v
set stream [open $path]
set text [read $stream]
close $stream
set count [regsub -all -line {^(\s*)sg13g2_dlygate4sd3_1 (\S*hold\d+ )} $text {\1sg13g2_buf_1 \2} text]
if {!$count} {
  error "no hold buffers in $path"
}
set stream [open $path w]
puts -nonewline $stream $text
close $stream
puts "hold_buffers_fast: $count hold buffers made plain buffers in $path"
