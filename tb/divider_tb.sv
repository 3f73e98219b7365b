`timescale 1ns / 1ps

`ifdef DIVIDER_PROBES
`include "divider_probes.svh"
`endif
`ifndef DIVIDER_SMP
`define DIVIDER_SMP dut.u_clkgen.clock_smp
`endif
`ifndef DIVIDER_LOOP
`define DIVIDER_LOOP dut.u_clkgen.clock_loop
`endif
`ifndef DIVIDER_RESET_SMP
`define DIVIDER_RESET_SMP dut.reset_smp_n
`endif
`ifndef DIVIDER_RESET_LOOP
`define DIVIDER_RESET_LOOP dut.reset_loop_n
`endif

module divider_tb;

  localparam real PERIOD = 7.5193;
  localparam real SYNC_DELAY = 2.0;
  localparam int EDGES = 600;
  localparam int SCENARIOS = 10;
  localparam int REPORT_LIMIT = 20;
`ifdef NETLIST
  localparam string NAME = "divider-sim-netlist";
`else
  localparam string NAME = "divider-sim";
`endif

  // counter phase after E0 and pulse length in clk_core cycles, four bits each
  localparam logic [4*SCENARIOS-1:0] PHASES = 40'h0_3_1_3_0_2_3_2_1_0;
  localparam logic [4*SCENARIOS-1:0] WIDTHS = 40'h1_1_2_6_9_3_1_1_1_1;

  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_loop_n = 1'b0;
  wire corr_valid;
  wire [5:0] corr_slave;
  wire [23:0] corr_code;
  wire [15:0] corr_carrier;
  wire [23:0] corr_freq;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire clk_loop_out;
  wire [19:0] scan_out;

  psync dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_loop_n(rst_loop_n),
    .fe_i(12'd0),
    .fe_q(12'd0),
    .mod_chip(1'b0),
    .mod_epoch(1'b0),
    .mod_phase(3'd0),
    .corr_valid(corr_valid),
    .corr_ready(1'b1),
    .corr_slave(corr_slave),
    .corr_code(corr_code),
    .corr_carrier(corr_carrier),
    .corr_freq(corr_freq),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_loop_out(clk_loop_out),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  wire clock_smp = `DIVIDER_SMP;
  wire clock_loop = `DIVIDER_LOOP;
  wire reset_smp = `DIVIDER_RESET_SMP;
  wire reset_loop = `DIVIDER_RESET_LOOP;

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  // edge k is the k-th clk_core rising edge; the divided clocks are read half a period after it
  int edge_index = 0;
  logic sampled [EDGES + 1];
  logic smp_after [EDGES + 1];
  logic loop_after [EDGES + 1];
  logic out_after [EDGES + 1];
  logic reset_low [EDGES + 1];
  logic pins_high [EDGES + 1];
  int smp_rises = 0;
  int loop_rises = 0;
  int out_rises = 0;

  always @(posedge clock_smp) smp_rises++;
  always @(posedge clock_loop) loop_rises++;
  always @(posedge clk_loop_out) out_rises++;

  always @(posedge clk_core) begin
    edge_index++;
    if (edge_index <= EDGES) sampled[edge_index] = div_sync;
  end

  // checker state
  int errors = 0;
  int aligned_edge = 0;
  int last_smp_rise = 0;
  int last_loop_rise = 0;
  int smp_since_loop = 0;
  int smp_high_from = 0;
  int loop_high_from = 0;
  int loop_low_from = 0;
  int e0_edge = -100;
  int e0_phase = -1;
  int syncs = 0;
  int moves_seen = 0;
  int resyncs_checked = 0;
  int e0_count = -1;
  bit phase_covered [4];

  function automatic void fail(int k, string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%s: error at clk_core edge %0d: %s", NAME, k, message);
  endfunction

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // counter value after edge k, counted from the latest clk_loop rise, where it wrapped to 3
  function automatic int phase_after(int k);
    return 3 - ((k - last_loop_rise) % 4);
  endfunction

  task automatic check_edge(int k);
    bit smp_rise;
    bit loop_rise;
    bit smp_fall;
    bit loop_fall;
    bit at_e4;
    int distance;
    int expected;

    // E0: the first edge that samples div_sync high after it was sampled low
    if (k > 1 && sampled[k] === 1'b1 && sampled[k - 1] === 1'b0) begin
      e0_edge = k;
      e0_phase = aligned_edge > 0 ? phase_after(k) : -1;
      // the counter after E0 as the divided clocks show it (clk_loop is its bit 1, clk_smp its bit 0)
      e0_count = known(loop_after[k]) && known(smp_after[k]) ? 2 * int'(loop_after[k]) + int'(smp_after[k]) : -1;
      syncs++;
      if (e0_phase >= 0) phase_covered[e0_phase] = 1'b1;
    end
    at_e4 = k == e0_edge + 4;

    // the resynchronization reset: a div_sync that finds the counter away from 3 after E0 asserts the clk_smp
    // and clk_loop domain resets from E1 on, and one that finds it at 3 asserts neither; judged over E1 to E6
    // where the reset pins stayed released and the domain resets were off at E0
    if (k == e0_edge + 6 && e0_count >= 0 && !reset_low[e0_edge]) begin
      bit pins_released = 1'b1;
      bit asserted = 1'b0;
      for (int j = e0_edge; j <= k; j++) pins_released &= pins_high[j];
      for (int j = e0_edge + 1; j <= k; j++) asserted |= reset_low[j];
      if (pins_released) begin
        resyncs_checked++;
        if (asserted && e0_count == 3)
          fail(k, $sformatf("div_sync at edge %0d found the counter at 3 after E0, domain resets asserted", e0_edge));
        if (!asserted && e0_count != 3)
          fail(k, $sformatf("div_sync at edge %0d found the counter at %0d after E0, domain resets not asserted",
                            e0_edge, e0_count));
      end
    end

    if (out_after[k] !== loop_after[k])
      fail(k, $sformatf("clk_loop_out %b, clk_loop %b", out_after[k], loop_after[k]));

    if (aligned_edge == 0) begin
      // from the unknown start: the first div_sync sets the phase, and both clocks rise on its E4
      if (at_e4) begin
        if (smp_after[k] !== 1'b1 || loop_after[k] !== 1'b1 || smp_after[k - 1] !== 1'b0
            || loop_after[k - 1] !== 1'b0)
          fail(k, $sformatf("first E4: clk_smp %b->%b, clk_loop %b->%b", smp_after[k - 1], smp_after[k],
                            loop_after[k - 1], loop_after[k]));
        aligned_edge = k;
        last_smp_rise = k;
        last_loop_rise = k;
        smp_since_loop = 0;
        smp_high_from = k;
        loop_high_from = k;
      end
      smp_rises = 0;
      loop_rises = 0;
      out_rises = 0;
      return;
    end

    if (!known(smp_after[k]) || !known(loop_after[k]) || !known(out_after[k])) begin
      fail(k, $sformatf("divided clocks unknown: clk_smp %b clk_loop %b clk_loop_out %b", smp_after[k],
                        loop_after[k], out_after[k]));
      return;
    end
    smp_rise = smp_after[k] && !smp_after[k - 1];
    loop_rise = loop_after[k] && !loop_after[k - 1];
    smp_fall = !smp_after[k] && smp_after[k - 1];
    loop_fall = !loop_after[k] && loop_after[k - 1];

    // one rise at most per clk_core cycle, and only where the level changed
    if (smp_rises != int'(smp_rise)) fail(k, $sformatf("%0d clk_smp rises in one clk_core cycle", smp_rises));
    if (loop_rises != int'(loop_rise)) fail(k, $sformatf("%0d clk_loop rises in one clk_core cycle", loop_rises));
    if (out_rises != loop_rises) fail(k, $sformatf("%0d clk_loop_out rises, %0d clk_loop", out_rises, loop_rises));
    smp_rises = 0;
    loop_rises = 0;
    out_rises = 0;

    if (at_e4 && !(smp_rise && loop_rise))
      fail(k, $sformatf("E4 of the div_sync at edge %0d: clk_smp rise %b, clk_loop rise %b", e0_edge, smp_rise,
                        loop_rise));

    // rise to rise: exactly nominal, except at E4, where the period is stretched by the counter's distance from 3
    if (smp_rise) begin
      distance = k - last_smp_rise;
      expected = at_e4 && e0_phase >= 0 && e0_phase != 3 ? 5 - e0_phase : 2;
      if (distance != expected)
        fail(k, $sformatf("clk_smp period %0d clk_core cycles, expected %0d", distance, expected));
      if (distance < 2) fail(k, "clk_smp period shortened");
      last_smp_rise = k;
      smp_since_loop++;
      smp_high_from = k;
    end
    if (loop_rise) begin
      distance = k - last_loop_rise;
      expected = at_e4 && e0_phase >= 0 && e0_phase != 3 ? 7 - e0_phase : 4;
      if (distance != expected)
        fail(k, $sformatf("clk_loop period %0d clk_core cycles, expected %0d", distance, expected));
      if (distance < 4) fail(k, "clk_loop period shortened");
      if (!smp_rise) fail(k, "clk_loop rises without clk_smp");
      if (smp_since_loop != 2)
        fail(k, $sformatf("clk_loop rises on clk_smp rise %0d, not the second", smp_since_loop));
      if (at_e4 && e0_phase >= 0 && e0_phase != 3) moves_seen++;
      last_loop_rise = k;
      smp_since_loop = 0;
      loop_high_from = k;
    end

    // high phases are never cut, low phases only lengthened
    if (smp_fall) begin
      if (k - smp_high_from != 1) fail(k, $sformatf("clk_smp high for %0d clk_core cycles", k - smp_high_from));
    end
    if (loop_fall) begin
      if (k - loop_high_from != 2) fail(k, $sformatf("clk_loop high for %0d clk_core cycles", k - loop_high_from));
      loop_low_from = k;
    end
    if (loop_rise && loop_low_from > aligned_edge && k - loop_low_from < 2) fail(k, "clk_loop low phase shortened");
  endtask

  always @(negedge clk_core) begin
    if (edge_index >= 1 && edge_index <= EDGES) begin
      smp_after[edge_index] = clock_smp;
      loop_after[edge_index] = clock_loop;
      out_after[edge_index] = clk_loop_out;
      reset_low[edge_index] = reset_smp !== 1'b1 || reset_loop !== 1'b1;
      pins_high[edge_index] = rst_smp_n && rst_loop_n;
      if (edge_index >= 2) check_edge(edge_index);
    end
  end

  // raise div_sync so that the edge sampling it first finds the counter at the phase asked for
  task automatic pulse_at_phase(int phase, int width);
    int target;
    #(SYNC_DELAY);
    target = edge_index + 2;
    while (phase_after(target) != phase) target++;
    while (edge_index < target - 1) begin
      @(posedge clk_core);
      #(SYNC_DELAY);
    end
    div_sync = 1'b1;
    repeat (width) @(posedge clk_core);
    #(SYNC_DELAY) div_sync = 1'b0;
  endtask

  initial begin
    string verdict;
    string netlist;

    if (!$value$plusargs("netlist=%s", netlist)) netlist = "RTL";

`ifdef NETLIST
    // start-up: clocks running, div_sync pulsed, then the resets held 20 clk_core cycles and released
    repeat (6) @(posedge clk_core);
    #(SYNC_DELAY) div_sync = 1'b1;
    @(posedge clk_core);
    #(SYNC_DELAY) div_sync = 1'b0;
    repeat (20) @(posedge clk_core);
    #(SYNC_DELAY);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_loop_n = 1'b1;
    repeat (8) @(posedge clk_core);
`else
    // start-up from unequal counters: the divider counter and its copy on the balanced tree power up apart
    // (Icarus would start both at x), the resets are released after 3 clk_core cycles and the first div_sync
    // comes after them, so its move decision is judged against the clocks; the counters stand 2 apart, so a
    // detector that read a copy that had not followed the counter would find 1 and reset the domains
    dut.u_clkgen.phase = 2'd2;
    dut.u_clkgen.phase_copy = 2'd0;
    repeat (3) @(posedge clk_core);
    #(SYNC_DELAY);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_loop_n = 1'b1;
    repeat (12) @(posedge clk_core);
    // raised where the clocks show the counter at 0, so that E0 finds it at 3: no move, and with the copy
    // apart no reset either
    @(negedge clk_core);
    while ({clock_loop, clock_smp} !== 2'd0) @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    #(SYNC_DELAY) div_sync = 1'b0;
    repeat (24) @(posedge clk_core);
`endif
    if (aligned_edge == 0) begin
      $display("%s: FAIL the divided clocks did not start after the first div_sync", NAME);
      $fatal(1);
    end

    for (int i = 0; i < SCENARIOS; i++) begin
      pulse_at_phase(int'(PHASES[4*i +: 4]), int'(WIDTHS[4*i +: 4]));
      // a resynchronization holds clk_loop's domain until about 25 clk_core edges after E0
      repeat (30) @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);
    #(PERIOD);

    for (int p = 0; p < 4; p++) begin
      if (!phase_covered[p]) fail(edge_index, $sformatf("no div_sync found the counter at %0d", p));
    end
    if (edge_index > EDGES) fail(edge_index, "ran past the recorded edges");
    if (resyncs_checked < SCENARIOS) fail(edge_index, $sformatf("domain resets judged at %0d div_sync edges only",
                                                               resyncs_checked));
    verdict = $sformatf("%0d div_sync edges, %0d phase moves, %0d resynchronizations judged, %0d clk_core edges, %s",
                        syncs, moves_seen, resyncs_checked, edge_index, netlist);
    if (errors == 0) begin
      $display("%s: PASS %s", NAME, verdict);
      $finish(0);
    end
    $display("%s: FAIL %0d errors, %s", NAME, errors, verdict);
    $fatal(1);
  end

endmodule

`ifdef DIVIDER_TRACK_STUB
// the partitions play no part in the clocks; their outputs float
// a netlist bench reads no package, so the window width comes from CORRELATORS, two slaves a correlator
module psync_track #(
`ifdef CORRELATORS
  parameter int SLAVES = 2 * `CORRELATORS
`else
  parameter int SLAVES = 6
`endif
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_loop,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_loop_n,
  input  logic [3:0]  res_i,
  input  logic [3:0]  res_q,
  input  logic        res_valid,
  input  logic [SLAVES-1:0] res_window,
  input  logic        res_epoch,
  input  logic [2:0]  res_mphase,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        meas_valid,
  input  logic        meas_ready,
  output logic [3:0]  meas_slave,
  output logic [23:0] meas_code,
  output logic [15:0] meas_carrier,
  output logic [23:0] meas_freq,
  output logic [19:0] meas_mref,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
endmodule
`endif
