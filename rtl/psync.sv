module psync
  import psync_pkg::*;
(
  input  logic        clk_core,
  input  logic        div_sync,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_loop_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        mod_chip,
  input  logic        mod_epoch,
  input  logic [2:0]  mod_phase,
  output logic        corr_valid,
  input  logic        corr_ready,
  output logic [5:0]  corr_slave,
  output logic [23:0] corr_code,
  output logic [15:0] corr_carrier,
  output logic [23:0] corr_freq,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        clk_loop_out,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan_in[3:0] feeds the top chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // clocks and resets
  logic clock_core;
  logic clock_smp;
  logic clock_loop;
  logic reset_core_n;
  logic reset_smp_n;
  logic reset_loop_n;

  psync_clkgen u_clkgen (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_loop_n(rst_loop_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clock_core(clock_core),
    .clock_smp(clock_smp),
    .clock_loop(clock_loop),
    .reset_core_n(reset_core_n),
    .reset_smp_n(reset_smp_n),
    .reset_loop_n(reset_loop_n)
  );

  assign clk_loop_out = clock_loop;

  // configuration and status
  logic        sched_enable;
  logic        cancel_enable;
  logic        cancel_adapt;
  logic [15:0] slot_length;
  logic [8:0]  slot_count;
  logic [3:0]  step;
  logic [3:0]  rq_shift;
  logic [19:0] w0_re;
  logic [19:0] w0_im;
  logic [19:0] w1_re;
  logic [19:0] w1_im;
  logic [31:0] corr_drops;

  // canceller and scheduler
  logic                      sample_epoch;
  logic [3:0]                residual_i;
  logic [3:0]                residual_q;
  logic                      residual_valid;
  logic                      residual_epoch;
  logic [2:0]                residual_mphase;
  logic [NETWORK_SLAVES-1:0] window;
  logic                      table_req;
  logic                      table_write;
  logic [7:0]                table_address;
  logic [31:0]               table_wdata;
  logic                      table_ack;
  logic [31:0]               table_rdata;

  psync_canceller u_canceller (
    .clock(clock_smp),
    .reset_n(reset_smp_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .mod_chip(mod_chip),
    .mod_epoch(mod_epoch),
    .mod_phase(mod_phase),
    .cancel_enable(cancel_enable),
    .cancel_adapt(cancel_adapt),
    .step(step),
    .rq_shift(rq_shift),
    .sample_epoch(sample_epoch),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .residual_valid(residual_valid),
    .residual_epoch(residual_epoch),
    .residual_mphase(residual_mphase),
    .w0_re(w0_re),
    .w0_im(w0_im),
    .w1_re(w1_re),
    .w1_im(w1_im)
  );

  psync_scheduler u_scheduler (
    .clock(clock_smp),
    .reset_n(reset_smp_n),
    .sample_epoch(sample_epoch),
    .sched_enable(sched_enable),
    .slot_length(slot_length),
    .slot_count(slot_count),
    .table_req(table_req),
    .table_write(table_write),
    .table_address(table_address),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .window(window)
  );

  // residual bus
  logic [3:0]                res_i;
  logic [3:0]                res_q;
  logic                      res_valid;
  logic                      res_epoch;
  logic [2:0]                res_mphase;
  logic [NETWORK_SLAVES-1:0] res_window;

  psync_broadcast u_broadcast (
    .clock(clock_smp),
    .reset_n(reset_smp_n),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .residual_valid(residual_valid),
    .residual_epoch(residual_epoch),
    .residual_mphase(residual_mphase),
    .window(window),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .res_window(res_window)
  );

  // measurements and corrections
  logic [PARTITIONS-1:0]       meas_valid;
  logic [PARTITIONS-1:0]       meas_ready;
  logic [PARTITIONS-1:0][3:0]  meas_slave;
  logic [PARTITIONS-1:0][23:0] meas_code;
  logic [PARTITIONS-1:0][15:0] meas_carrier;
  logic [PARTITIONS-1:0][23:0] meas_freq;
  logic [PARTITIONS-1:0][19:0] meas_mref;
  logic                        history_req;
  logic [COMBINER_ADDRESS_BITS-1:0] history_address;
  logic                        history_valid;
  logic [127:0]                history_data;
  logic [ID_BITS-1:0]          history_slave;
  logic [3:0]                  valid_epochs;
  logic [2:0]                  epoch_pointer;

  psync_combiner u_combiner (
    .clock(clock_loop),
    .reset_n(reset_loop_n),
    .meas_valid(meas_valid),
    .meas_ready(meas_ready),
    .meas_slave(meas_slave),
    .meas_code(meas_code),
    .meas_carrier(meas_carrier),
    .meas_freq(meas_freq),
    .meas_mref(meas_mref),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_slave(corr_slave),
    .corr_code(corr_code),
    .corr_carrier(corr_carrier),
    .corr_freq(corr_freq),
    .corr_drops(corr_drops),
    .history_req(history_req),
    .history_address(history_address),
    .history_valid(history_valid),
    .history_data(history_data),
    .history_slave(history_slave),
    .valid_epochs(valid_epochs),
    .epoch_pointer(epoch_pointer)
  );

  // register port
  logic [PARTITIONS-1:0]       cfg_req;
  logic                        cfg_write;
  logic [7:0]                  cfg_addr;
  logic [31:0]                 cfg_wdata;
  logic [PARTITIONS-1:0]       cfg_ack;
  logic [PARTITIONS-1:0][31:0] cfg_rdata;

  psync_regport u_regport (
    .clock(clock_loop),
    .reset_n(reset_loop_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .sched_enable(sched_enable),
    .cancel_enable(cancel_enable),
    .cancel_adapt(cancel_adapt),
    .slot_length(slot_length),
    .slot_count(slot_count),
    .step(step),
    .rq_shift(rq_shift),
    .w0_re(w0_re),
    .w0_im(w0_im),
    .w1_re(w1_re),
    .w1_im(w1_im),
    .corr_drops(corr_drops),
    .history_req(history_req),
    .history_address(history_address),
    .history_valid(history_valid),
    .history_data(history_data),
    .history_slave(history_slave),
    .valid_epochs(valid_epochs),
    .epoch_pointer(epoch_pointer),
    .table_req(table_req),
    .table_write(table_write),
    .table_address(table_address),
    .table_wdata(table_wdata),
    .table_ack(table_ack),
    .table_rdata(table_rdata),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // partitions
  psync_track u_track0 (
    .clk_core(clock_core),
    .clk_smp(clock_smp),
    .clk_loop(clock_loop),
    .rst_core_n(reset_core_n),
    .rst_smp_n(reset_smp_n),
    .rst_loop_n(reset_loop_n),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_window(res_window[0 * SLAVES +: SLAVES]),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .meas_valid(meas_valid[0]),
    .meas_ready(meas_ready[0]),
    .meas_slave(meas_slave[0]),
    .meas_code(meas_code[0]),
    .meas_carrier(meas_carrier[0]),
    .meas_freq(meas_freq[0]),
    .meas_mref(meas_mref[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  psync_track u_track1 (
    .clk_core(clock_core),
    .clk_smp(clock_smp),
    .clk_loop(clock_loop),
    .rst_core_n(reset_core_n),
    .rst_smp_n(reset_smp_n),
    .rst_loop_n(reset_loop_n),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_window(res_window[1 * SLAVES +: SLAVES]),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .meas_valid(meas_valid[1]),
    .meas_ready(meas_ready[1]),
    .meas_slave(meas_slave[1]),
    .meas_code(meas_code[1]),
    .meas_carrier(meas_carrier[1]),
    .meas_freq(meas_freq[1]),
    .meas_mref(meas_mref[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  psync_track u_track2 (
    .clk_core(clock_core),
    .clk_smp(clock_smp),
    .clk_loop(clock_loop),
    .rst_core_n(reset_core_n),
    .rst_smp_n(reset_smp_n),
    .rst_loop_n(reset_loop_n),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_window(res_window[2 * SLAVES +: SLAVES]),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .meas_valid(meas_valid[2]),
    .meas_ready(meas_ready[2]),
    .meas_slave(meas_slave[2]),
    .meas_code(meas_code[2]),
    .meas_carrier(meas_carrier[2]),
    .meas_freq(meas_freq[2]),
    .meas_mref(meas_mref[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  psync_track u_track3 (
    .clk_core(clock_core),
    .clk_smp(clock_smp),
    .clk_loop(clock_loop),
    .rst_core_n(reset_core_n),
    .rst_smp_n(reset_smp_n),
    .rst_loop_n(reset_loop_n),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_window(res_window[3 * SLAVES +: SLAVES]),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .meas_valid(meas_valid[3]),
    .meas_ready(meas_ready[3]),
    .meas_slave(meas_slave[3]),
    .meas_code(meas_code[3]),
    .meas_carrier(meas_carrier[3]),
    .meas_freq(meas_freq[3]),
    .meas_mref(meas_mref[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  assign scan_out[3:0] = 4'd0;

endmodule
