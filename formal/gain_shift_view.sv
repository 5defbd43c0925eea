// Gain shift as the multiplier reads it

module gain_shift_view (
  input  wire [15:0] gain_shift,
  input  wire [4:0]  multiply_count,
  input  wire        multiply_done,
  output wire [15:0] live_gain_shift
);

  // Show the gain only while a multiply runs or hands over to the right side
  assign live_gain_shift = (multiply_count != 5'd0 || multiply_done) ? gain_shift : 16'd0;

endmodule

bind trunk_engine gain_shift_view u_gain_shift_view (
  .gain_shift      (gain_shift),
  .multiply_count  (multiply_count),
  .multiply_done   (multiply_done),
  .live_gain_shift ()
);
