module psync_track
  import psync_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_smp,
  input  logic              clk_loop,
  input  logic              rst_core_n,
  input  logic              rst_smp_n,
  input  logic              rst_loop_n,
  input  logic [3:0]        res_i,
  input  logic [3:0]        res_q,
  input  logic              res_valid,
  input  logic [SLAVES-1:0] res_window,
  input  logic              res_epoch,
  input  logic [2:0]        res_mphase,
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  output logic              meas_valid,
  input  logic              meas_ready,
  output logic [3:0]        meas_slave,
  output logic [23:0]       meas_code,
  output logic [15:0]       meas_carrier,
  output logic [23:0]       meas_freq,
  output logic [19:0]       meas_mref,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched by the flow, and test_mode only switches clocks above the partition
  input  logic              test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]        scan_out
);

  logic [3:0]                                 sample_i;
  logic [3:0]                                 sample_q;
  logic                                       sample_valid;
  logic [SLAVES-1:0]                          sample_window;
  logic                                       sample_epoch;
  logic [2:0]                                 sample_mphase;
  logic [STAMP_BITS-1:0]                      msample;
  logic [STAMP_BITS-1:0]                      stamp;
  logic [STAMP_BITS-1:0]                      reference;
  logic                                       first_cycle;
  logic                                       sample_live;
  logic [SLAVES-1:0]                          early;
  logic [SLAVES-1:0]                          prompt;
  logic [SLAVES-1:0]                          late;
  logic [SLAVES-1:0][2:0]                     carrier;
  logic [SLAVES-1:0]                          tracking;
  logic [SLAVES-1:0]                          restart;
  logic [SLAVES-1:0]                          dump;
  logic [SLAVES-1:0]                          active;
  logic [SLAVES-1:0][SNAPSHOT_BITS-1:0]       snapshot;
  logic [SLAVES-1:0]                          dumping;
  logic [CORRELATORS-1:0][RECORD_BITS-1:0]    record;
  logic [CORRELATORS-1:0]                     record_valid;
  logic [CORRELATORS-1:0]                     record_slot;
  logic [SLAVES-1:0]                          ready;
  logic [SLAVES-1:0]                          ready_taken;
  logic [SLAVES-1:0]                          recording;
  logic [SLAVES-1:0][DUMP_BITS-1:0]           pointer;
  logic                                       loop_read;
  logic [HISTORY_ADDRESS_BITS-1:0]            loop_address;
  logic                                       register_read;
  logic [HISTORY_ADDRESS_BITS-1:0]            register_address;
  logic                                       register_grant;
  logic [RECORD_BITS-1:0]                     read_data;
  logic                                       measurement_drop;
  logic [SLAVES-1:0][31:0]                    code_offset;
  logic [SLAVES-1:0][31:0]                    carrier_offset;
  logic [15:0]                                loop_gains;
  logic [31:0]                                code_base;
  logic [31:0]                                carrier_base;
  logic                                       after_first;
  logic [CORRELATORS-1:0][31:0]               code_sum;
  logic [CORRELATORS-1:0][31:0]               carrier_sum;
  logic [SLAVES-1:0]                          enable;
  logic [SLAVES-1:0]                          loop_enable;
  logic [SLAVES-1:0][STAMP_BITS-1:0]          start_sample;
  logic [SLAVES-1:0][CODE_STAGES-1:0]         seed;

  assign scan_out = '0;

  track_capture u_capture (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .clk_core(clk_core),
    .res_i(res_i),
    .res_q(res_q),
    .res_valid(res_valid),
    .res_window(res_window),
    .res_epoch(res_epoch),
    .res_mphase(res_mphase),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_valid(sample_valid),
    .sample_window(sample_window),
    .sample_epoch(sample_epoch),
    .sample_mphase(sample_mphase),
    .msample(msample),
    .stamp(stamp),
    .reference(reference),
    .first_cycle(first_cycle),
    .after_first(after_first),
    .sample_live(sample_live)
  );

  // rates that a slave loads, one sum per slave pair: a slave loads only in the clk_core cycle that serves it with a
  // valid sample, and the two slaves of a correlator are served in different cycles; in func mode after_first
  // selects the odd slave in exactly those cycles
  for (genvar k = 0; k < CORRELATORS; k++) begin : gen_rate
    assign code_sum[k] = code_base + (after_first ? code_offset[2*k+1] : code_offset[2*k]);
    assign carrier_sum[k] = carrier_base + (after_first ? carrier_offset[2*k+1] : carrier_offset[2*k]);
  end

  for (genvar s = 0; s < SLAVES; s++) begin : gen_slave
    track_slave u_slave (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .served(first_cycle == (s % 2 == 0)),
      .sample_valid(sample_valid),
      .sample_live(sample_live),
      .window(sample_window[s]),
      .sample_epoch(sample_epoch),
      .sample_mphase(sample_mphase),
      .msample(msample),
      .stamp(stamp),
      .reference(reference),
      .enable(enable[s]),
      .start_sample(start_sample[s]),
      .seed(seed[s]),
      .code_sum(code_sum[s / 2]),
      .carrier_sum(carrier_sum[s / 2]),
      .early(early[s]),
      .prompt(prompt[s]),
      .late(late[s]),
      .carrier(carrier[s]),
      .tracking(tracking[s]),
      .restart(restart[s]),
      .dump(dump[s]),
      .active(active[s]),
      .snapshot(snapshot[s])
    );
  end

  for (genvar k = 0; k < CORRELATORS; k++) begin : gen_correlator
    track_correlator u_correlator (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .first_cycle(first_cycle),
      .sample_valid(sample_valid),
      .sample_i(sample_i),
      .sample_q(sample_q),
      .window(sample_window[2*k+1:2*k]),
      .early(early[2*k+1:2*k]),
      .prompt(prompt[2*k+1:2*k]),
      .late(late[2*k+1:2*k]),
      .carrier(carrier[2*k+1:2*k]),
      .tracking(tracking[2*k+1:2*k]),
      .restart(restart[2*k+1:2*k]),
      .dump(dump[2*k+1:2*k]),
      .dumping(dumping[2*k+1:2*k]),
      .record(record[k]),
      .record_valid(record_valid[k]),
      .record_slot(record_slot[k])
    );
  end

  track_history u_history (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_loop(clk_loop),
    .dumping(dumping),
    .record(record),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .ready_taken(ready_taken),
    .loop_read(loop_read),
    .loop_address(loop_address),
    .register_read(register_read),
    .register_address(register_address),
    .ready(ready),
    .recording(recording),
    .pointer(pointer),
    .register_grant(register_grant),
    .read_data(read_data)
  );

  track_loop u_loop (
    .clk_loop(clk_loop),
    .rst_loop_n(rst_loop_n),
    .ready(ready),
    .recording(recording),
    .pointer(pointer),
    .snapshot(snapshot),
    .read_data(read_data[RECORD_BITS-EXPONENT_BITS-1:0]),
    .loop_gains(loop_gains),
    .loop_enable(loop_enable),
    .carrier_base(carrier_base),
    .meas_ready(meas_ready),
    .ready_taken(ready_taken),
    .history_read(loop_read),
    .history_address(loop_address),
    .code_offset(code_offset),
    .carrier_offset(carrier_offset),
    .measurement_drop(measurement_drop),
    .meas_valid(meas_valid),
    .meas_slave(meas_slave),
    .meas_code(meas_code),
    .meas_carrier(meas_carrier),
    .meas_freq(meas_freq),
    .meas_mref(meas_mref)
  );

  track_cfg u_cfg (
    .clk_loop(clk_loop),
    .rst_loop_n(rst_loop_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .sample_valid(sample_valid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .history_request(register_read),
    .history_address(register_address),
    .history_grant(register_grant),
    .read_data(read_data),
    .measurement_drop(measurement_drop),
    .pointer(pointer),
    .active(active),
    .code_offset(code_offset),
    .carrier_offset(carrier_offset),
    .loop_gains(loop_gains),
    .code_base(code_base),
    .carrier_base(carrier_base),
    .enable(enable),
    .loop_enable(loop_enable),
    .start_sample(start_sample),
    .seed(seed)
  );

endmodule
