module track_correlator
  import psync_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   scan_en,
  input  logic                   first_cycle,
  input  logic                   sample_valid,
  input  logic [3:0]             sample_i,
  input  logic [3:0]             sample_q,
  input  logic [1:0]             window,
  input  logic [1:0]             early,
  input  logic [1:0]             prompt,
  input  logic [1:0]             late,
  input  logic [1:0][2:0]        carrier,
  input  logic [1:0]             tracking,
  input  logic [1:0]             restart,
  input  logic [1:0]             dump,
  output logic [1:0]             dumping,
  output logic [RECORD_BITS-1:0] record,
  output logic                   record_valid,
  output logic                   record_slot
);

  localparam int VALUES = 6;
  localparam int WIPE_BITS = 6;
  localparam int SPREAD_BITS = ACCUMULATOR_BITS - MANTISSA_BITS;

  logic                                             slot;
  logic signed [WIPE_BITS-1:0]                      sample_i1;
  logic signed [WIPE_BITS-1:0]                      sample_q1;
  logic signed [WIPE_BITS-1:0]                      sample_i2;
  logic signed [WIPE_BITS-1:0]                      sample_q2;
  logic signed [WIPE_BITS-1:0]                      wipe_i;
  logic signed [WIPE_BITS-1:0]                      wipe_q;
  logic [VALUES-1:0]                                chip;
  logic [VALUES-1:0][WIPE_BITS-1:0]                 term;
  logic [VALUES-1:0][WIPE_BITS-1:0]                 term_held;
  logic                                             slot_held;
  logic                                             restart_held;
  logic                                             dump_held;
  logic [1:0]                                       gate_enable;
  logic [1:0]                                       gated_clock;
  logic [1:0][VALUES-1:0][ACCUMULATOR_BITS-1:0]     accumulator;
  logic [VALUES-1:0][ACCUMULATOR_BITS-1:0]          current;
  logic [VALUES-1:0][ACCUMULATOR_BITS-1:0]          sum;
  logic [SPREAD_BITS-1:0]                           spread;
  logic [EXPONENT_BITS-1:0]                         exponent;
  logic [VALUES-1:0][ACCUMULATOR_BITS-1:0]          raw;
  logic [EXPONENT_BITS-1:0]                         raw_exponent;
  logic [VALUES-1:0][MANTISSA_BITS-1:0]             mantissa;

  // slave 2k in the first cycle of a sample, 2k+1 in the second
  assign slot = !first_cycle;

  // carrier wipe-off
  assign sample_i1 = WIPE_BITS'(signed'(sample_i));
  assign sample_q1 = WIPE_BITS'(signed'(sample_q));
  assign sample_i2 = sample_i1 <<< 1;
  assign sample_q2 = sample_q1 <<< 1;

  always_comb begin
    case (carrier[slot])
      3'd0: begin
        wipe_i = sample_i2 + sample_q1;
        wipe_q = sample_q2 - sample_i1;
      end
      3'd1: begin
        wipe_i = sample_i1 + sample_q2;
        wipe_q = sample_q1 - sample_i2;
      end
      3'd2: begin
        wipe_i = sample_q2 - sample_i1;
        wipe_q = -sample_q1 - sample_i2;
      end
      3'd3: begin
        wipe_i = sample_q1 - sample_i2;
        wipe_q = -sample_q2 - sample_i1;
      end
      3'd4: begin
        wipe_i = -sample_i2 - sample_q1;
        wipe_q = sample_i1 - sample_q2;
      end
      3'd5: begin
        wipe_i = -sample_i1 - sample_q2;
        wipe_q = sample_i2 - sample_q1;
      end
      3'd6: begin
        wipe_i = sample_i1 - sample_q2;
        wipe_q = sample_q1 + sample_i2;
      end
      default: begin
        wipe_i = sample_i2 - sample_q1;
        wipe_q = sample_q2 + sample_i1;
      end
    endcase
  end

  // early, prompt and late terms, i before q
  assign chip = {early[slot], early[slot], prompt[slot], prompt[slot], late[slot], late[slot]};

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      if (!window[slot]) begin
        term[v] = '0;
      end else if (v % 2 == 1) begin
        term[v] = chip[v] ? -wipe_i : wipe_i;
      end else begin
        term[v] = chip[v] ? -wipe_q : wipe_q;
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : gen_dumping
    assign dumping[j] = slot == 1'(j) && sample_valid && dump[j];
  end

  // terms are held one cycle, so the accumulators add them on the edge after the sample is taken
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      term_held <= '0;
      slot_held <= 1'b0;
      restart_held <= 1'b0;
      dump_held <= 1'b0;
      gate_enable <= '0;
    end else begin
      term_held <= term;
      slot_held <= slot;
      restart_held <= restart[slot];
      dump_held <= dumping[slot];
      for (int j = 0; j < 2; j++) begin
        gate_enable[j] <= slot == 1'(j) && sample_valid && tracking[j] && (window[j] || restart[j]);
      end
    end
  end

  assign current = accumulator[slot_held];

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      sum[v] = (restart_held ? '0 : current[v]) + ACCUMULATOR_BITS'(signed'(term_held[v]));
    end
  end

  // accumulators, clocked only for the slave served with its window open or at its restart
  for (genvar j = 0; j < 2; j++) begin : gen_slot
    logic [VALUES-1:0][ACCUMULATOR_BITS-1:0] stored;

    psync_clock_gate u_gate (
      .clock(clk_core),
      .enable(gate_enable[j]),
      .test_enable(scan_en),
      .gated_clock(gated_clock[j])
    );

    always_ff @(posedge gated_clock[j] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stored <= '0;
      end else begin
        stored <= sum;
      end
    end

    assign accumulator[j] = stored;
  end

  // shared exponent of the values before the dump sample
  always_comb begin
    spread = '0;
    for (int v = 0; v < VALUES; v++) begin
      spread = spread | (current[v][ACCUMULATOR_BITS-2:MANTISSA_BITS-1] ^ {SPREAD_BITS{current[v][ACCUMULATOR_BITS-1]}});
    end
    exponent = '0;
    for (int b = 0; b < SPREAD_BITS; b++) begin
      if (spread[b]) begin
        exponent = EXPONENT_BITS'(b + 1);
      end
    end
  end

  // raw dump
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      raw <= '0;
      raw_exponent <= '0;
      record_valid <= 1'b0;
      record_slot <= 1'b0;
    end else begin
      record_valid <= dump_held;
      if (dump_held) begin
        raw <= current;
        raw_exponent <= exponent;
        record_slot <= slot_held;
      end
    end
  end

  // mantissas
  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      mantissa[v] = MANTISSA_BITS'(signed'(raw[v]) >>> raw_exponent);
    end
  end

  assign record = {raw_exponent, mantissa};

endmodule
