`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD = 7.5193;
  localparam real INPUT_DELAY = 2.0;
  localparam int SYNC_EDGE = 4;
  localparam int RESET_EDGE = 12;
  localparam int RESET_CYCLES = 16;
  localparam int EPOCH_SAMPLE = 40;
  localparam int LAST_EDGE = 700;
  localparam int REPORT_LIMIT = 20;
  localparam int READS = 5;
  // the netlist reads no package, so the sizes come from CORRELATORS
`ifdef CORRELATORS
  localparam int CORRELATORS = `CORRELATORS;
`else
  localparam int CORRELATORS = 3;
`endif
  localparam int PARTITIONS = 4;
  localparam int WINDOW_BITS = PARTITIONS * 2 * CORRELATORS;
`ifdef NETLIST
  localparam string NAME = "reset-sim-netlist";
`else
  localparam string NAME = "reset-sim";
`endif

  // register reads after reset, with the reset values the interface gives (x: any known value)
  localparam logic [12*READS-1:0] READ_ADDRESSES = {12'h705, 12'h400, 12'h004, 12'h002, 12'h000};
  localparam logic [32*READS-1:0] READ_VALUES = {32'h27627627, 32'hxxxxxxxx, 32'h408, 32'd260,
                                                 8'h50, 8'h53, 8'(PARTITIONS), 8'(CORRELATORS)};

  logic clk_core = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_loop_n = 1'b1;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic mod_chip = 1'b0;
  logic mod_epoch = 1'b0;
  logic [2:0] mod_phase = '0;
  logic corr_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
    .fe_i(fe_i),
    .fe_q(fe_q),
    .mod_chip(mod_chip),
    .mod_epoch(mod_epoch),
    .mod_phase(mod_phase),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_slave(corr_slave),
    .corr_code(corr_code),
    .corr_carrier(corr_carrier),
    .corr_freq(corr_freq),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_loop_out(clk_loop_out),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // partition pins: handshakes, windows, clocks and resets
  wire [3:0] meas_valid = {dut.u_track3.meas_valid, dut.u_track2.meas_valid, dut.u_track1.meas_valid,
                           dut.u_track0.meas_valid};
  wire [3:0] meas_ready = {dut.u_track3.meas_ready, dut.u_track2.meas_ready, dut.u_track1.meas_ready,
                           dut.u_track0.meas_ready};
  wire [3:0] cfg_ack = {dut.u_track3.cfg_ack, dut.u_track2.cfg_ack, dut.u_track1.cfg_ack, dut.u_track0.cfg_ack};
  wire [3:0] cfg_req = {dut.u_track3.cfg_req, dut.u_track2.cfg_req, dut.u_track1.cfg_req, dut.u_track0.cfg_req};
  wire [3:0] res_valid = {dut.u_track3.res_valid, dut.u_track2.res_valid, dut.u_track1.res_valid,
                          dut.u_track0.res_valid};
  wire [WINDOW_BITS-1:0] res_window = {dut.u_track3.res_window, dut.u_track2.res_window,
                                       dut.u_track1.res_window, dut.u_track0.res_window};
  wire [3:0] res_epoch = {dut.u_track3.res_epoch, dut.u_track2.res_epoch, dut.u_track1.res_epoch,
                          dut.u_track0.res_epoch};
  wire [11:0] partition_clocks = {dut.u_track3.clk_core, dut.u_track3.clk_smp, dut.u_track3.clk_loop,
                                  dut.u_track2.clk_core, dut.u_track2.clk_smp, dut.u_track2.clk_loop,
                                  dut.u_track1.clk_core, dut.u_track1.clk_smp, dut.u_track1.clk_loop,
                                  dut.u_track0.clk_core, dut.u_track0.clk_smp, dut.u_track0.clk_loop};
  wire [11:0] partition_resets = {dut.u_track3.rst_core_n, dut.u_track3.rst_smp_n, dut.u_track3.rst_loop_n,
                                  dut.u_track2.rst_core_n, dut.u_track2.rst_smp_n, dut.u_track2.rst_loop_n,
                                  dut.u_track1.rst_core_n, dut.u_track1.rst_smp_n, dut.u_track1.rst_loop_n,
                                  dut.u_track0.rst_core_n, dut.u_track0.rst_smp_n, dut.u_track0.rst_loop_n};

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  int edge_index = 0;
  int errors = 0;
  int checks = 0;
  int reads_done = 0;
  int unknown_before = 0;

  always @(posedge clk_core) edge_index++;

  function automatic bit known(logic [63:0] value);
    return (^value) !== 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%s: error at clk_core edge %0d: %s", NAME, edge_index, message);
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width);
    string bits;
    checks++;
    if (!known(value)) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
      fail($sformatf("%s is %s", name, bits));
    end
  endfunction

  // every control signal is read in the middle of each clk_core cycle once the reset is asserted;
  // the clocks from E4 of the first div_sync
  always @(negedge clk_core) begin
    if (edge_index == RESET_EDGE - 1) begin
      unknown_before = !known(64'(corr_valid)) + !known(64'(reg_ack)) + !known(64'(meas_valid))
                       + !known(64'(cfg_ack));
    end
    if (edge_index >= SYNC_EDGE + 4) begin
      expect_known("clk_loop_out", 64'(clk_loop_out), 1);
      expect_known("partition clock pins", 64'(partition_clocks), 12);
    end
    if (edge_index >= RESET_EDGE + 1) begin
      expect_known("corr_valid", 64'(corr_valid), 1);
      expect_known("reg_ack", 64'(reg_ack), 1);
      expect_known("partition reset pins", 64'(partition_resets), 12);
      expect_known("meas_valid", 64'(meas_valid), 4);
      expect_known("meas_ready", 64'(meas_ready), 4);
      expect_known("cfg_ack", 64'(cfg_ack), 4);
      expect_known("cfg_req", 64'(cfg_req), 4);
      expect_known("res_valid", 64'(res_valid), 4);
      expect_known("res_epoch", 64'(res_epoch), 4);
      expect_known("res_window", 64'(res_window), WINDOW_BITS);
      if (corr_valid === 1'b1) begin
        expect_known("corr_slave with corr_valid", 64'(corr_slave), 6);
        expect_known("corr_code with corr_valid", 64'(corr_code), 24);
      end
      if (reg_ack === 1'b1) expect_known("reg_rdata with reg_ack", 64'(reg_rdata), 32);
    end
  end

  // samples: known data on every clk_core cycle, one master epoch at a clk_smp rise after reset
  always @(negedge clk_core) begin
    fe_i <= 12'($urandom);
    fe_q <= 12'($urandom);
    mod_chip <= 1'($urandom);
    mod_phase <= 3'($urandom);
  end

  initial begin
    int epoch_edge;
    epoch_edge = RESET_EDGE + RESET_CYCLES + 2 * EPOCH_SAMPLE;
    if ((epoch_edge - (SYNC_EDGE + 4)) % 2 != 0) epoch_edge++;
    wait (edge_index == epoch_edge);
    #(INPUT_DELAY) mod_epoch = 1'b1;
    repeat (2) @(posedge clk_core);
    #(INPUT_DELAY) mod_epoch = 1'b0;
  end

  // register reads on the four-phase handshake, timed against clk_loop_out
  task automatic register_read(logic [11:0] address, logic [31:0] value);
    int waited;
    @(posedge clk_loop_out);
    #(INPUT_DELAY);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_loop_out);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a read of 0x%03h", address));
    end else begin
      if (value !== 32'hxxxxxxxx && reg_rdata !== value)
        fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, reg_rdata, value));
      reads_done++;
    end
    #(INPUT_DELAY) reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_loop_out);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after a read of 0x%03h", address));
  endtask

  initial begin
    string verdict;
    string netlist;

    if (!$value$plusargs("netlist=%s", netlist)) netlist = "RTL";

    // all registers start unknown; clocks run and div_sync sets the divider
    wait (edge_index == SYNC_EDGE - 1);
    #(INPUT_DELAY) div_sync = 1'b1;
    @(posedge clk_core);
    #(INPUT_DELAY) div_sync = 1'b0;

    // the three resets together, for the minimum of 16 clk_core cycles
    wait (edge_index == RESET_EDGE);
    #(INPUT_DELAY);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_loop_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(INPUT_DELAY);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_loop_n = 1'b1;

    repeat (40) @(posedge clk_core);
    for (int i = 0; i < READS; i++) register_read(READ_ADDRESSES[12*i +: 12], READ_VALUES[32*i +: 32]);
    wait (edge_index == LAST_EDGE);
    #(PERIOD);

    // a start with every register known would make the test empty
    if (unknown_before == 0) fail("every handshake output was known before the reset");
    verdict = $sformatf("%0d checks over %0d clk_core cycles, %0d of %0d reads, %0d of 4 handshakes unknown %s, %s",
                        checks, edge_index, reads_done, READS, unknown_before, "before reset", netlist);
    if (errors == 0 && reads_done == READS) begin
      $display("%s: PASS %s", NAME, verdict);
      $finish(0);
    end
    $display("%s: FAIL %0d errors, %s", NAME, errors, verdict);
    $fatal(1);
  end

  initial begin
    #(PERIOD * (LAST_EDGE + 400));
    $display("%s: FAIL watchdog at clk_core edge %0d", NAME, edge_index);
    $fatal(1);
  end

endmodule
