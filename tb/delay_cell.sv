// the clk_core root's delay cell in zero-delay simulation: the output follows one scheduling step after the
// input, as the divider flops' outputs follow their clock, so the three clock roots rise in the same step and a
// divided-clock register takes the value that a clk_core register held before their common edge. Synthesis also
// uses the cell as a plain buffer, where its input may never change after power-up: a pulse at the start of
// simulation, after the variables' initial values are set, gives the output the input's settled value there,
// which a two-state simulator would otherwise leave at the output's own initial value
module sg13g2_dlygate4sd2_1 (
  input  wire A,
  output reg  X
);

  bit start = 1'b0;

  initial start = 1'b1;

  always @(A or posedge start) begin
    X <= A;
  end

endmodule
