# deliberate test bug: one clk_core leaf buffer of the routed partition becomes a delay cell, so its eight
# sinks are clocked late; the netlist keeps every net, so the extracted parasitics still annotate it
set path build/signoff/psync_track/layout/final.v
set stream [open $path]
set text [read $stream]
close $stream
if {![regsub {sg13g2_buf_16 clkbuf_leaf_1_clk_core_regs } $text {sg13g2_dlygate4sd3_1 clkbuf_leaf_1_clk_core_regs } text]} {
  error "no leaf buffer clkbuf_leaf_1_clk_core_regs in $path"
}
set stream [open $path w]
puts -nonewline $stream $text
close $stream
