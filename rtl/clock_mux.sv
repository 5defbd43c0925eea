// Test clock multiplexer

module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clock_0),
    .A1 (clock_1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
