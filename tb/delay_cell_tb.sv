`timescale 1ns / 1ps

// the project's model of the clk_core root's delay cell, in the two-state simulation that sign-off's gate-level
// runs use (Verilator, random initial values): a constant input reaches the output, and a register on the
// cell's output takes the value that a register on a divided clock, launched from the cell's input, held before
// their common edge, as in psync_clkgen
module delay_cell_tb;

  localparam int TIES = 8;
  localparam logic [TIES-1:0] TIED = 8'b1011_0010;

  logic clock = 1'b0;
  wire [TIES-1:0] tied = TIED;
  wire [TIES-1:0] tied_out;
  wire clock_out;

  for (genvar i = 0; i < TIES; i++) begin : gen_tied
    sg13g2_dlygate4sd2_1 u_cell (.A(tied[i]), .X(tied_out[i]));
  end

  sg13g2_dlygate4sd2_1 u_clock (.A(clock), .X(clock_out));

  // a divided clock from a register on the cell's input, and a count on the cell's output
  logic divided = 1'b0;
  int core_count = 0;
  int sampled = 0;
  int errors = 0;
  int edges = 0;

  always @(posedge clock) divided <= ~divided;
  always @(posedge clock_out) core_count <= core_count + 1;
  always @(posedge divided) begin
    sampled <= core_count;
  end

  always #5 clock = ~clock;

  initial begin
    #1;
    if (tied_out !== TIED) begin
      errors++;
      $display("delay-cell-sim: tied inputs %b give %b", TIED, tied_out);
    end
    repeat (20) begin
      @(posedge divided);
      #1;
      edges++;
      // the divided register took the count from before the common edge, which has advanced by one since
      if (sampled != core_count - 1) begin
        errors++;
        $display("delay-cell-sim: divided edge %0d took count %0d with the count at %0d after the edge", edges,
                 sampled, core_count);
      end
    end
    if (errors == 0) $display("delay-cell-sim: PASS %0d tied cells, %0d divided edges", TIES, edges);
    else $display("delay-cell-sim: FAIL %0d errors", errors);
    $finish;
  end

endmodule
