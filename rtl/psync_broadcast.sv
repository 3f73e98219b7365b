module psync_broadcast
  import psync_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic [3:0]                residual_i,
  input  logic [3:0]                residual_q,
  input  logic                      residual_valid,
  input  logic                      residual_epoch,
  input  logic [2:0]                residual_mphase,
  input  logic [NETWORK_SLAVES-1:0] window,
  output logic [3:0]                res_i,
  output logic [3:0]                res_q,
  output logic                      res_valid,
  output logic                      res_epoch,
  output logic [2:0]                res_mphase,
  output logic [NETWORK_SLAVES-1:0] res_window
);

  // launch registers of the residual bus, buffered to every partition
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      res_i <= 4'd0;
      res_q <= 4'd0;
      res_valid <= 1'b0;
      res_epoch <= 1'b0;
      res_mphase <= 3'd0;
      res_window <= '0;
    end else begin
      res_i <= residual_i;
      res_q <= residual_q;
      res_valid <= residual_valid;
      res_epoch <= residual_epoch;
      res_mphase <= residual_mphase;
      res_window <= window;
    end
  end

endmodule
