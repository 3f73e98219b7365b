module psync_clkgen (
  input  logic clk_core,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_loop_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clock_core,
  output logic clock_smp,
  output logic clock_loop,
  output logic reset_core_n,
  output logic reset_smp_n,
  output logic reset_loop_n
);

  logic [1:0] phase;
  logic       sync_capture;
  logic       sync_previous;
  logic [1:0] window;
  logic [1:0] window_live;
  logic       sync_edge;
  logic [1:0] phase_copy;
  logic [1:0] count;
  logic       phase_move;
  logic       resync_clear_n;
  logic       resync_n;
  logic [3:0] resync_count;
  logic       smp_request_n;
  logic       loop_request_n;
  logic       core_delayed;

  // div_sync port register on the balanced clk_core tree, so that no clock-source flop sits on a port path
  // it has no reset, so that no domain reset can stop a clock
  always_ff @(posedge clock_core) begin
    sync_capture <= div_sync;
    sync_previous <= sync_capture;
  end

  // these two flops run on scan_clk in test mode, so their edge is held off the clk_core counter there
  assign sync_edge = sync_capture & ~sync_previous & ~test_mode;

  // window over E1 to E3 after a div_sync edge, on the balanced clk_core tree and without reset, so that
  // the divider counter is the only clock-source register (review finding R15); it runs on scan_clk in
  // test mode, where the counter does not read it
  always_ff @(posedge clock_core) begin
    if (sync_edge) begin
      window <= 2'd2;
    end else if (window != 2'd0) begin
      window <= window - 2'd1;
    end
  end

  assign window_live = window & {2{~test_mode}};

  // divider: the clock-source flops on the clk_core trunk, without reset; saturating on E1 and E2, loaded
  // with 0 on E3, so both clocks rise on E4. The next count is formed from phase_copy, the count on the
  // balanced tree, which the trunk edge reads before the balanced edge updates it (a balanced-to-early path,
  // like sync_edge and window), so phase equals phase_copy after every clk_core edge from the first on,
  // whatever either flop powered up with. In test mode phase_copy shifts scan data on scan_clk, so the
  // counter counts down from its own value there, like the window and edge that test_mode masks
  assign count = test_mode ? phase : phase_copy;

  always_ff @(posedge clk_core) begin
    if (sync_edge || window_live == 2'd2) begin
      if (count != 2'd0) begin
        phase <= count - 2'd1;
      end else begin
        phase <= 2'd0;
      end
    end else if (window_live == 2'd1) begin
      phase <= 2'd0;
    end else begin
      phase <= count - 2'd1;
    end
  end

  // the count on the balanced tree, read by the move detector and by the divider; reading phase itself would
  // be a hold path from the trunk end, and a zero-delay simulation would give the new count
  always_ff @(posedge clock_core) begin
    if (sync_edge || window_live == 2'd2) begin
      if (phase_copy != 2'd0) begin
        phase_copy <= phase_copy - 2'd1;
      end
    end else if (window_live == 2'd1) begin
      phase_copy <= 2'd0;
    end else begin
      phase_copy <= phase_copy - 2'd1;
    end
  end

  // resynchronization reset, 16 cycles from E1 when the phase moves
  assign phase_move = sync_edge & (phase_copy != 2'd3);

  // cleared only while both divided domains are held by their own pins, so that rst_core_n never blocks a
  // resynchronization
  psync_reset_sync u_resync_reset (
    .clock(clock_core),
    .reset_in_n(rst_smp_n | rst_loop_n),
    .test_mode(test_mode),
    .reset_out_n(resync_clear_n)
  );

  always_ff @(posedge clock_core or negedge resync_clear_n) begin
    if (!resync_clear_n) begin
      resync_n <= 1'b1;
      resync_count <= 4'd0;
    end else if (phase_move) begin
      resync_n <= 1'b0;
      resync_count <= 4'd15;
    end else if (resync_count != 4'd0) begin
      resync_count <= resync_count - 4'd1;
    end else begin
      resync_n <= 1'b1;
    end
  end

  // shifted scan data in the resynchronization flops must not reset the divided domains
  assign smp_request_n = rst_smp_n & (resync_n | test_mode);
  assign loop_request_n = rst_loop_n & (resync_n | test_mode);

  // clock roots
  sg13g2_dlygate4sd2_1 u_core_delay (
    .A(clk_core),
    .X(core_delayed)
  );

  psync_clock_mux u_core_mux (
    .clock_functional(core_delayed),
    .clock_test(scan_clk),
    .select(test_mode),
    .clock_out(clock_core)
  );

  psync_clock_mux u_smp_mux (
    .clock_functional(phase[0]),
    .clock_test(scan_clk),
    .select(test_mode),
    .clock_out(clock_smp)
  );

  psync_clock_mux u_loop_mux (
    .clock_functional(phase[1]),
    .clock_test(scan_clk),
    .select(test_mode),
    .clock_out(clock_loop)
  );

  // reset synchronizers
  psync_reset_sync u_core_reset (
    .clock(clock_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(reset_core_n)
  );

  psync_reset_sync u_smp_reset (
    .clock(clock_smp),
    .reset_in_n(smp_request_n),
    .test_mode(test_mode),
    .reset_out_n(reset_smp_n)
  );

  psync_reset_sync u_loop_reset (
    .clock(clock_loop),
    .reset_in_n(loop_request_n),
    .test_mode(test_mode),
    .reset_out_n(reset_loop_n)
  );

endmodule
