module track_slave
  import psync_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     served,
  input  logic                     sample_valid,
  input  logic                     sample_live,
  input  logic                     window,
  input  logic                     sample_epoch,
  input  logic [2:0]               sample_mphase,
  input  logic [STAMP_BITS-1:0]    msample,
  input  logic [STAMP_BITS-1:0]    stamp,
  input  logic [STAMP_BITS-1:0]    reference,
  input  logic                     enable,
  input  logic [STAMP_BITS-1:0]    start_sample,
  input  logic [CODE_STAGES-1:0]   seed,
  input  logic [31:0]              code_sum,
  input  logic [31:0]              carrier_sum,
  output logic                     early,
  output logic                     prompt,
  output logic                     late,
  output logic [2:0]               carrier,
  output logic                     tracking,
  output logic                     restart,
  output logic                     dump,
  output logic                     active,
  output logic [SNAPSHOT_BITS-1:0] snapshot
);

  logic                   armed;
  logic                   wrapped;
  logic                   advance;
  logic                   advance_open;
  logic                   previous;
  logic [13:0]            chip_index;
  logic [CODE_STAGES-1:0] g1;
  logic [CODE_STAGES-1:0] g2;
  logic [CODE_STAGES-1:0] chip_g1;
  logic [CODE_STAGES-1:0] chip_g2;
  logic                   chip_previous;
  logic [CODE_STAGES-1:0] start_state;
  logic [31:0]            code_phase;
  logic [31:0]            carrier_phase;
  logic [31:0]            code_rate;
  logic [31:0]            carrier_rate;
  logic                   update;
  logic                   starting;
  logic                   start;
  logic                   last_chip;
  logic                   next;
  logic                   code_carry;
  logic [31:0]            code_phase_next;
  logic [31:0]            carrier_phase_next;
  logic [11:0]            wipe_target;
  logic [9:0]             wipe_step;
  logic [9:0]             wipe_subtrahend;

  assign update = served && sample_valid;
  assign starting = enable && !active && (armed || sample_epoch) && msample == start_sample;
  assign start = update && starting;
  assign dump = active && wrapped;
  assign tracking = active || starting;
  assign restart = dump || starting;

  // chips of the sample
  // an idle slave shows its start state, because its registers take it only on the first edge after a
  // reset, which may already serve the start sample
  assign chip_g1 = active ? g1 : G1_START;
  assign chip_g2 = active ? g2 : seed;
  assign chip_previous = active ? previous : !(^(seed & LAST_CHIP_SEED_MASK));
  assign last_chip = chip_index == LAST_CHIP;
  assign prompt = chip_g1[13] ^ chip_g2[13];
  assign next = last_chip ? !start_state[13] : chip_g1[12] ^ chip_g2[12];
  assign early = code_phase[31] ? next : prompt;
  assign late = code_phase[31] ? prompt : chip_previous;
  assign carrier = wipe_target[11:9];

  // arming and start
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
      active <= 1'b0;
    end else if (!enable || !sample_live) begin
      armed <= 1'b0;
      active <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
      active <= 1'b1;
    end else if (update && sample_epoch && !active) begin
      armed <= 1'b1;
    end
  end

  // rates at start and dump
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      code_rate <= '0;
      carrier_rate <= '0;
    end else if (start || update && dump) begin
      code_rate <= code_sum;
      carrier_rate <= carrier_sum;
    end
  end

  // the nco step of a sample follows one clk_core cycle after it is served
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      advance <= 1'b0;
      advance_open <= 1'b0;
    end else begin
      advance <= start || update && active;
      advance_open <= window;
    end
  end

  assign {code_carry, code_phase_next} = {1'b0, code_phase} + {1'b0, code_rate};
  assign carrier_phase_next = carrier_phase + carrier_rate;

  // wipe-off entry by error feedback: the target is the nco phase less the residue of the accumulated entries since
  // the last restart, and the entry is the target's 45 degree step. After a sample with its window open the next
  // target is the next phase less the offset of the entry's table angle (302 or 210 into the step) from this
  // target. After a closed one the accumulators skip the sample, so the next target keeps this target's offset
  // from the phase. Both offsets lie within -302 to 301, so one 10-bit subtraction serves them, with 722 (512 + 210)
  // in place of 210 because it takes bit 9 of the target.
  assign wipe_subtrahend = advance_open ? (wipe_target[9] ? 10'd722 : 10'd302) : carrier_phase[29:20];
  assign wipe_step = wipe_target[9:0] - wipe_subtrahend;

  // ncos and code generators
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_state <= '0;
      previous <= 1'b0;
      chip_index <= '0;
      g1 <= '0;
      g2 <= '0;
      code_phase <= '0;
      carrier_phase <= '0;
      wipe_target <= '0;
    end else if (!active) begin
      start_state <= seed;
      previous <= !(^(seed & LAST_CHIP_SEED_MASK));
      chip_index <= '0;
      g1 <= G1_START;
      g2 <= seed;
      code_phase <= '0;
      carrier_phase <= '0;
      wipe_target <= '0;
    end else if (advance) begin
      code_phase <= code_phase_next;
      carrier_phase <= carrier_phase_next;
      if (code_carry && last_chip) begin
        wipe_target <= carrier_phase_next[31:20];
      end else begin
        wipe_target <= carrier_phase_next[31:20] + 12'(signed'(wipe_step));
      end
      if (code_carry) begin
        previous <= prompt;
        if (last_chip) begin
          chip_index <= '0;
          g1 <= G1_START;
          g2 <= start_state;
        end else begin
          chip_index <= chip_index + 1'b1;
          g1 <= {g1[12:0], g1[13] ^ g1[12] ^ g1[11] ^ g1[1]};
          g2 <= {g2[12:0], g2[13] ^ g2[4] ^ g2[2] ^ g2[0]};
        end
      end
    end
  end

  // dump strobe on the sample after the wrap
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wrapped <= 1'b0;
    end else if (!active) begin
      wrapped <= 1'b0;
    end else if (advance && code_carry && last_chip) begin
      wrapped <= 1'b1;
    end else if (update) begin
      wrapped <= 1'b0;
    end
  end

  // snapshot of the dump sample
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot <= '0;
    end else if (update && dump) begin
      snapshot <= {stamp, code_phase[31:25], sample_mphase, reference, carrier_phase[31:16]};
    end
  end

endmodule
