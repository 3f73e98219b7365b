module psync_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  sg13g2_mux2_2 u_cell (
    .A0(clock_functional),
    .A1(clock_test),
    .S(select),
    .X(clock_out)
  );

endmodule
