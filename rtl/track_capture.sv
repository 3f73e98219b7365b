module track_capture
  import psync_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  rst_smp_n,
  input  logic                  clk_core,
  input  logic [3:0]            res_i,
  input  logic [3:0]            res_q,
  input  logic                  res_valid,
  input  logic [SLAVES-1:0]     res_window,
  input  logic                  res_epoch,
  input  logic [2:0]            res_mphase,
  output logic [3:0]            sample_i,
  output logic [3:0]            sample_q,
  output logic                  sample_valid,
  output logic [SLAVES-1:0]     sample_window,
  output logic                  sample_epoch,
  output logic [2:0]            sample_mphase,
  output logic [STAMP_BITS-1:0] msample,
  output logic [STAMP_BITS-1:0] stamp,
  output logic [STAMP_BITS-1:0] reference,
  output logic                  first_cycle,
  output logic                  after_first,
  output logic                  sample_live
);

  localparam logic [STAMP_BITS-1:0] MSAMPLE_LAST = '1;

  logic [STAMP_BITS-1:0] stamp_next;
  logic                  toggle;
  logic                  toggle_core;

  // residual at the pins
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_valid <= 1'b0;
      sample_window <= '0;
      sample_epoch <= 1'b0;
      sample_mphase <= '0;
    end else begin
      sample_i <= res_i;
      sample_q <= res_q;
      sample_valid <= res_valid;
      sample_window <= res_window;
      sample_epoch <= res_epoch;
      sample_mphase <= res_mphase;
    end
  end

  // sample counters
  assign stamp_next = stamp + 1'b1;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      msample <= MSAMPLE_LAST;
      stamp <= '0;
      reference <= '0;
    end else begin
      stamp <= stamp_next;
      if (res_epoch) begin
        msample <= '0;
        reference <= stamp_next;
      end else if (msample != MSAMPLE_LAST) begin
        msample <= msample + 1'b1;
      end
    end
  end

  // first clk_core cycle of a sample
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // cleared with toggle, so that a release of rst_core_n alone serves the right half of the slaves
  always_ff @(posedge clk_core or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      toggle_core <= 1'b0;
    end else begin
      toggle_core <= toggle;
    end
  end

  assign first_cycle = toggle != toggle_core;

  // first_cycle of the cycle before, for the rate sums of the slave pairs: in func mode clk_smp edges are at least
  // two clk_core cycles apart, so it is the inverse of first_cycle whenever a sample is valid, and it leaves a
  // clk_core register where first_cycle comes from a clk_smp one through a gate. In test mode every cycle is a first
  // cycle, and the start-up sequence after it resets the rates.
  always_ff @(posedge clk_core or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      after_first <= 1'b0;
    end else begin
      after_first <= first_cycle;
    end
  end

  // low from rst_smp_n to the first clk_core edge after it, so that the slaves return to idle and restart after
  // the next master epoch instead of running on behind the samples that the reset lost
  always_ff @(posedge clk_core or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_live <= 1'b0;
    end else begin
      sample_live <= 1'b1;
    end
  end

endmodule
