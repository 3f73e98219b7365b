# sign-off names its mode; the flow reads this file as func with scan_en left free, and writes views in func
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {flow func shift}} {
  error "psync.sdc: no mode $mode"
}
source /opt/signoff/sdc.tcl

# port budgets count from the mean register arrival of each clock (at_mean_arrival); a session that times the
# flattened design names the top sign-off's reference pins in PORT_REFERENCES ({clock pin ...}), because its mean
# would take in the partitions' registers, which the top's sign-off reads as macros and leaves out
proc port_reference {clock} {
  if {![info exists ::env(PORT_REFERENCES)]} {
    return [at_mean_arrival $clock]
  }
  if {![dict exists $::env(PORT_REFERENCES) $clock]} {
    error "psync.sdc: PORT_REFERENCES names no reference pin of $clock"
  }
  set pin [get_pins [dict get $::env(PORT_REFERENCES) $clock]]
  if {[llength $pin] != 1} {
    error "psync.sdc: reference pin [dict get $::env(PORT_REFERENCES) $clock] of $clock not found"
  }
  return [list -clock $clock -reference_pin $pin]
}

# divided clock roots: the muxes in psync_clkgen
set smp_root [get_pins -hierarchical */u_smp_mux/u_cell/X]
set loop_root [get_pins -hierarchical */u_loop_mux/u_cell/X]

# clocks
create_clock -name clk_core -period 7.5193 [get_ports clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
if {$mode eq "shift"} {
  # clk_core keeps the dividers running in shift; its way through the unselected mux input is cut,
  # which the timer would otherwise follow to every clk_core sink
  set_disable_timing -from A0 -to X [get_cells -hierarchical */u_core_mux/u_cell]
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 0.90 [get_clocks scan_clk]
  # clk_loop_out forwards the loop root, which carries scan_clk in shift
  create_generated_clock -name clk_loop_out -source $loop_root -master_clock scan_clk -divide_by 1 \
    [get_ports clk_loop_out]
  # the divider keeps running on clk_core while the chains shift on scan_clk; its phase reaches only the
  # functional inputs of scan registers, which shift does not select, so that crossing is bounded by one
  # clk_core period and has no hold check
  set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_core] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
} else {
  # divided clocks on the mux outputs after the divider register, where the tree builder accepts them
  create_generated_clock -name clk_smp -source [get_ports clk_core] -master_clock clk_core -divide_by 2 $smp_root
  create_generated_clock -name clk_loop -source [get_ports clk_core] -master_clock clk_core -divide_by 4 $loop_root
  # clk_loop forwarded to the control processor
  create_generated_clock -name clk_loop_out -source $loop_root -master_clock clk_loop -divide_by 1 \
    [get_ports clk_loop_out]
  set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]
  set_clock_uncertainty -setup 0.90 [get_clocks {clk_loop clk_loop_out}]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "shift"} {
  # shift: scan_clk on every root, registers in their chains
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional clocks on every root
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # scan muxes on their functional inputs; the flow leaves them free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {reg_ack reg_rdata*}]

# div_sync, launched by the control processor from clk_core; its budget counts from the mean clk_core
# register arrival, like every budget that the limits do not tie to the pin
set core_outside [port_reference clk_core]
set_input_delay {*}$core_outside -max 4.0 [get_ports div_sync]
set_input_delay {*}$core_outside -min 1.0 [get_ports div_sync]

# reset pins, asynchronous in assertion and released through the synchronizers
if {$mode eq "shift"} {
  # resets are held inactive while the chains shift
  set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_loop_n}]
} else {
  set_input_delay -clock clk_core 0.0 [get_ports {rst_core_n rst_smp_n rst_loop_n}]
  # the synchronizers take any release time, so only the wire from the pins to them is bounded
  set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_core_n rst_smp_n rst_loop_n}]
  # a reset pin has no clock to hold against
  set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_loop_n}]
}

# front end and modulator replica, west and east, counted from the mean clk_smp arrival
if {$mode ne "shift"} {
  set smp_outside [port_reference clk_smp]
  set_input_delay {*}$smp_outside -max 6.0 [get_ports {fe_i* fe_q*}]
  set_input_delay {*}$smp_outside -min 0.8 [get_ports {fe_i* fe_q*}]
  set_input_delay {*}$smp_outside -max 6.8 [get_ports mod_*]
  set_input_delay {*}$smp_outside -min 0.0 [get_ports mod_*]
}

# correction words, east, counted from the mean clk_loop arrival
if {$mode ne "shift"} {
  set loop_outside [port_reference clk_loop]
  set corrections [get_ports {corr_valid corr_slave* corr_code* corr_carrier* corr_freq*}]
  set_output_delay {*}$loop_outside -max 13.5 $corrections
  set_output_delay {*}$loop_outside -min 0.0 $corrections
  set_input_delay {*}$loop_outside -max 13.5 [get_ports corr_ready]
  set_input_delay {*}$loop_outside -min 0.0 [get_ports corr_ready]
}

# forwarded clock: timed as a clock, and given an output delay only so that the port counts as constrained
set forwarded [expr {$mode eq "shift" ? "scan_clk" : "clk_loop"}]
set_output_delay -clock $forwarded 0.0 [get_ports clk_loop_out]

# register port, north, counted from the forwarded clock at the clk_loop_out pin
set requests [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set replies [get_ports {reg_ack reg_rdata*}]
if {$mode ne "shift"} {
  set_input_delay -clock clk_loop_out -max 16.5 $requests
  set_input_delay -clock clk_loop_out -min 0.0 $requests
  set_output_delay -clock clk_loop_out -max 16.5 $replies
  set_output_delay -clock clk_loop_out -min 0.0 $replies
}

# shift: every data port against the mean scan_clk register arrival; the tester changes its inputs 5 to
# 10 ns after that edge
if {$mode eq "shift"} {
  set scan_outside [port_reference scan_clk]
  set shifted_inputs [get_ports {fe_i* fe_q* mod_* corr_ready reg_req reg_write reg_addr* reg_wdata* scan_in*}]
  set_input_delay {*}$scan_outside -max 10.0 $shifted_inputs
  set_input_delay {*}$scan_outside -min 5.0 $shifted_inputs
  set shifted_outputs [get_ports {corr_valid corr_slave* corr_code* corr_carrier* corr_freq* reg_ack reg_rdata* scan_out*}]
  set_output_delay {*}$scan_outside -max 10.0 $shifted_outputs
  set_output_delay {*}$scan_outside -min 0.0 $shifted_outputs
}

# scan ports outside shift, against the mean clk_core register arrival; scan_clk then reaches only the
# unselected mux inputs
if {$mode ne "shift"} {
  set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_clk scan_in*}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_clk scan_in*}]
  set_output_delay {*}$core_outside -max 2.0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
}
if {$mode eq "flow"} {
  # the partitions' timing views tabulate input slews up to 0.6 ns; a 0.89 pF scan_in net reached a far
  # partition pin at 1.85 ns, where the view's extrapolated setup read 0.8 ns less than the partition's own
  # cells took (flat setup -0.212 ns at slow, own check of the clean run of 00d421d), so the flow's repair keeps
  # every top net within the tables
  set_max_transition 0.6 [current_design]
  # the partitions' timing views give each input's setup as one figure, taken at an ideal input slew; on the
  # scan_in paths, which pass three delay cells inside the partition, it read 0.396 ns less than the flattened
  # design took (top +0.358 ns, flat -0.038 ns at slow, u_track0/scan_in[1], build of b615106), so the flow
  # times those inputs 0.6 ns tighter than their budget
  set_input_delay {*}$core_outside -max 2.6 [get_ports scan_in*]
  set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  # scan_en changes only between shift bursts and no sign-off mode times it, so repair leaves its hold alone;
  # at the partitions' scan_en pins that hold had stalled repair at global route
  set_false_path -hold -from [get_ports scan_en]
}
