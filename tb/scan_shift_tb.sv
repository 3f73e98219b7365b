`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
  localparam string NAME = "scan-sim-top";
`else
  localparam int CHAINS = 4;
  localparam string NAME = "scan-sim-track";
`endif
  localparam int DEPTH = 8192;
  localparam real PERIOD = 50.0;
  localparam int REPORT_LIMIT = 20;
  localparam int PATTERN = 128;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic clk_core = 1'b0;
  wire corr_valid;
  wire [5:0] corr_slave;
  wire [23:0] corr_code;
  wire [15:0] corr_carrier;
  wire [23:0] corr_freq;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire clk_loop_out;

  // clk_core keeps the dividers running while the roots carry scan_clk
  always #(7.5193 / 2.0) clk_core = ~clk_core;

  psync dut (
    .clk_core(clk_core),
    .div_sync(1'b0),
    .rst_core_n(1'b1),
    .rst_smp_n(1'b1),
    .rst_loop_n(1'b1),
    .fe_i(12'd0),
    .fe_q(12'd0),
    .mod_chip(1'b0),
    .mod_epoch(1'b0),
    .mod_phase(3'd0),
    .corr_valid(corr_valid),
    .corr_ready(1'b0),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire meas_valid;
  wire [3:0] meas_slave;
  wire [23:0] meas_code;
  wire [15:0] meas_carrier;
  wire [23:0] meas_freq;
  wire [19:0] meas_mref;

  // the partition has no clock mux: the top drives scan_clk into all three clock pins in shift
  psync_track dut (
    .clk_core(scan_clk),
    .clk_smp(scan_clk),
    .clk_loop(scan_clk),
    .rst_core_n(1'b1),
    .rst_smp_n(1'b1),
    .rst_loop_n(1'b1),
    .res_i(4'd0),
    .res_q(4'd0),
    .res_valid(1'b0),
    .res_window('0),
    .res_epoch(1'b0),
    .res_mphase(3'd0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .meas_valid(meas_valid),
    .meas_ready(1'b0),
    .meas_slave(meas_slave),
    .meas_code(meas_code),
    .meas_carrier(meas_carrier),
    .meas_freq(meas_freq),
    .meas_mref(meas_mref),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int inverted [CHAINS];
  bit listed [CHAINS];
  logic sent [CHAINS][DEPTH];
  int errors = 0;
  int early_known [CHAINS];
  int mismatches [CHAINS];

  // one bit of a pattern that differs between chains
  function automatic logic pattern_bit(int seed, int chain, int cycle);
    logic [31:0] x;
    x = 32'(seed) * 32'd2654435761 ^ 32'(chain) * 32'd40503 ^ 32'(cycle) * 32'd69069 ^ 32'h9e3779b9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x ^ (x >> 11);
    return x[7];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%s: error: %s", NAME, message);
  endfunction

  // chain list from the database: scan_out[k] scan_in[m] flops latches inverted
  task automatic read_chains(string path);
    int file;
    int count;
    int output_index;
    int input_index;
    int flops;
    int latches;
    int invert;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("%s: FAIL cannot open chain list '%s'", NAME, path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "scan_out[%d] scan_in[%d] %d %d %d\n", output_index, input_index, flops, latches,
                      invert);
      if (count != 5) begin
        $display("%s: FAIL unreadable line in chain list '%s'", NAME, path);
        $fatal(1);
      end
      if (output_index < 0 || output_index >= CHAINS || input_index < 0 || input_index >= CHAINS
          || listed[output_index] || flops < 1 || flops + PATTERN + 8 > DEPTH) begin
        $display("%s: FAIL bad entry scan_out[%0d] scan_in[%0d] %0d in '%s'", NAME, output_index, input_index,
                 flops, path);
        $fatal(1);
      end
      // scan_in[k] feeds the chain that leaves at scan_out[k]
      if (input_index != output_index) begin
        $display("%s: FAIL scan_out[%0d] is fed from scan_in[%0d] in '%s'", NAME, output_index, input_index, path);
        $fatal(1);
      end
      listed[output_index] = 1'b1;
      length[output_index] = flops;
      inverted[output_index] = invert;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("%s: FAIL scan_out[%0d] missing from '%s'", NAME, k, path);
        $fatal(1);
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    int seed;
    logic value;
    logic expected;
    string lengths;
    string netlist;

    if (!$value$plusargs("netlist=%s", netlist)) netlist = "netlist";
    if (!$value$plusargs("chains=%s", path)) begin
      $display("%s: FAIL no +chains=FILE", NAME);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest) longest = length[k];
      early_known[k] = 0;
      mismatches[k] = 0;
    end

    // a pseudo-random pattern, then zeros until the whole pattern has come out of the longest chain
    cycles = longest + PATTERN + 8;
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < cycles; n++) begin
        sent[k][n] = n < PATTERN ? pattern_bit(seed, k, n) : 1'b0;
      end
    end

    // scan_clk is still low here; inputs change after each falling edge, scan_out is read before each rising edge
    for (int n = 0; n < cycles; n++) begin
      for (int m = 0; m < CHAINS; m++) scan_in[m] = sent[m][n];
      #(PERIOD / 2.0 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        value = scan_out[k];
        if (n < length[k]) begin
          // the registers start unknown, so the chain shows X until the first bit arrives
          if (value !== 1'bx) early_known[k]++;
        end else begin
          expected = sent[k][n - length[k]] ^ 1'(inverted[k]);
          if (value !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              fail($sformatf("scan_out[%0d] cycle %0d: expected %b, read %b", k, n, expected, value));
          end
        end
      end
      #1.0 scan_clk = 1'b1;
      #(PERIOD / 2.0) scan_clk = 1'b0;
    end

    lengths = "";
    for (int k = 0; k < CHAINS; k++) begin
      lengths = {lengths, $sformatf(" %0d", length[k])};
      if (early_known[k] > 0)
        fail($sformatf("scan_out[%0d] known in %0d of its first %0d cycles, so the chain is shorter",
                       k, early_known[k], length[k]));
      if (mismatches[k] > 0)
        fail($sformatf("scan_out[%0d]: %0d of %0d bits wrong after %0d cycles", k, mismatches[k],
                       cycles - length[k], length[k]));
    end
    if (errors == 0) begin
      $display("%s: PASS %0d chains, %0d cycles, lengths%s, %s", NAME, CHAINS, cycles, lengths, netlist);
      $finish(0);
    end
    $display("%s: FAIL %0d errors over %0d chains, lengths%s, %s", NAME, errors, CHAINS, lengths, netlist);
    $fatal(1);
  end

endmodule
