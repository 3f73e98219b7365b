// the clk_core root's delay cell in zero-delay simulation: the output follows one scheduling step after the
// input, as the divider flops' outputs follow their clock, so the three clock roots rise in the same step and a
// divided-clock register takes the value that a clk_core register held before their common edge
module sg13g2_dlygate4sd2_1 (
  input  wire A,
  output reg  X
);

  always @(posedge A or negedge A) begin
    X <= A;
  end

endmodule
