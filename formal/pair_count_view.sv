// Pair count as the transmitter reads it

module pair_count_view (
  input  wire [8:0] pair_count,
  input  wire       sending,
  input  wire       second_half,
  output wire [8:0] live_pair_count
);

  // Show the count only in the second half of a pair, where the row end and the increment read it
  assign live_pair_count = (sending & second_half) ? pair_count : 9'd0;

endmodule

bind panel_tx pair_count_view u_pair_count_view (
  .pair_count      (pair_count),
  .sending         (sending),
  .second_half     (second_half),
  .live_pair_count ()
);
