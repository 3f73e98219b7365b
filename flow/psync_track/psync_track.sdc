# sign-off names its mode; the flow reads this file as func with scan_en left free, and writes views in func
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {flow func shift}} {
  error "psync_track.sdc: no mode $mode"
}

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 50.0 [get_ports {clk_core clk_smp clk_loop}]
  set_clock_uncertainty -setup 0.90 [get_clocks scan_clk]
} else {
  # the divided clocks are exact multiples of clk_core, as the dividers make them; the rounded 15.0387 ns
  # and 30.0774 ns would set their edges 0.1 ps and 0.2 ps after clk_core's and time crossings in zero time
  set core_period 7.5193
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_smp -period [expr {2 * $core_period}] [get_ports clk_smp]
  create_clock -name clk_loop -period [expr {4 * $core_period}] [get_ports clk_loop]
  set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.45 [get_clocks clk_smp]
  set_clock_uncertainty -setup 0.90 [get_clocks clk_loop]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$mode eq "flow"} {
  # flow margin on crossings between the partition's clocks: in the flattened design each divided clock runs
  # about 1.25 ns from the top's divider apart from clk_core and both sides take the 5% derates, which costs
  # such a path about 0.13 ns that the partition alone does not see; setup keeps 0.2 ns for it. The top also
  # brings clk_smp to the partition pins after clk_core (0.355 ns at slow in the build of 8c241b7), so a path
  # from a clk_smp register into clk_core lost at least 0.60 ns against the partition alone there
  # (u_capture/toggle to the slaves' rate sums, -0.169 ns flat); that crossing keeps 0.45 ns. In shift the
  # divider is bypassed while the top's clk_core branch keeps its func balancing delay, so clk_core reaches the
  # partition pins after the divided clocks (0.245 ns at fast in the clean run of 2a66fcb, before the
  # partition's clock pins were given the top's driver); hold from the divided clocks into clk_core keeps 0.1 ns
  # for it
  foreach {launch capture setup} {clk_smp clk_core 0.68 clk_loop clk_core 0.43 clk_core clk_smp 0.65
                                  clk_loop clk_smp 0.65 clk_core clk_loop 1.10 clk_smp clk_loop 1.10} {
    set_clock_uncertainty -setup $setup -from [get_clocks $launch] -to [get_clocks $capture]
  }
  set_clock_uncertainty -hold 0.15 -from [get_clocks {clk_smp clk_loop}] -to [get_clocks clk_core]
}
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
  if {$mode eq "flow"} {
    # the flow gives the clock pins the top's driver, an sg13g2_buf_16 beside each pin; sign-off keeps the
    # specification's sg13g2_buf_4 on every input. On the heavy clk_core port net that cell put 0.28 ns on
    # clk_core's insertion at slow that the flattened design lacks, the divided trees were balanced to it,
    # and crossings from them into clk_core read 0.23 ns better in the flow than flat (flat timing of the clean
    # run of 2a66fcb)
    set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports {clk_core clk_smp clk_loop}]
  }
}
set_load 0.010 [all_outputs]

# resets, released by the synchronizers at the hub
if {$mode eq "shift"} {
  # resets are held inactive while the chains shift
  set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_loop_n}]
} else {
  set_input_delay -clock clk_core -max 4.0 [get_ports rst_core_n]
  set_input_delay -clock clk_core -min 1.0 [get_ports rst_core_n]
  set_input_delay -clock clk_smp -max 4.0 [get_ports rst_smp_n]
  set_input_delay -clock clk_smp -min 1.0 [get_ports rst_smp_n]
  set_input_delay -clock clk_loop -max 4.0 [get_ports rst_loop_n]
  set_input_delay -clock clk_loop -min 1.0 [get_ports rst_loop_n]
}

# residual bus from the hub's clk_smp registers, which are clocked about 1.2 ns after this pin
if {$mode ne "shift"} {
  set residual [get_ports {res_i* res_q* res_valid res_window* res_epoch res_mphase*}]
  set_input_delay -clock clk_smp -max 4.5 $residual
  set_input_delay -clock clk_smp -min 1.0 $residual
}

# configuration bus from the register port
if {$mode ne "shift"} {
  set_input_delay -clock clk_loop -max 8.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set_input_delay -clock clk_loop -min 1.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set_output_delay -clock clk_loop -max 8.0 [get_ports {cfg_ack cfg_rdata*}]
  set_output_delay -clock clk_loop -min 0.0 [get_ports {cfg_ack cfg_rdata*}]
}

# measurement stream to the combiner at the east end of the band
if {$mode ne "shift"} {
  set measurement [get_ports {meas_valid meas_slave* meas_code* meas_carrier* meas_freq* meas_mref*}]
  set_output_delay -clock clk_loop -max 10.0 $measurement
  set_output_delay -clock clk_loop -min 0.0 $measurement
  set_input_delay -clock clk_loop -max 8.0 [get_ports meas_ready]
  set_input_delay -clock clk_loop -min 1.0 [get_ports meas_ready]
}

# shift: every data port against scan_clk; the inputs from the top's registers keep their functional minimum,
# since those registers shift on the same tree
if {$mode eq "shift"} {
  set registered_inputs [get_ports {res_* cfg_req cfg_write cfg_addr* cfg_wdata* meas_ready}]
  set_input_delay -clock scan_clk -max 10.0 $registered_inputs
  set_input_delay -clock scan_clk -min 1.0 $registered_inputs
  set_input_delay -clock scan_clk -max 10.0 [get_ports scan_in*]
  set_input_delay -clock scan_clk -min 0.0 [get_ports scan_in*]
  set_output_delay -clock scan_clk -max 10.0 [all_outputs]
  set_output_delay -clock scan_clk -min 0.0 [all_outputs]
}

# scan ports outside shift
if {$mode ne "shift"} {
  set_input_delay -clock clk_core -max 2.0 [get_ports scan_in*]
  set_input_delay -clock clk_core -min 0.0 [get_ports scan_in*]
  set_output_delay -clock clk_core -max 2.0 [get_ports scan_out*]
  set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
}
if {$mode eq "flow"} {
  set_input_delay -clock clk_core -max 2.0 [get_ports scan_en]
  set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
}
