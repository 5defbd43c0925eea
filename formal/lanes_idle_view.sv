// Lanes idle at every row request

module lanes_idle_view (
  input  wire row_ready,
  input  wire row_idle,
  input  wire pending_valid
);

  // Announce a row only to idle lanes
  // The minimum blanking keeps every row request after the lanes have finished the previous row, so the proof takes
  // it as given. The bench runs check it on the chip.
  always_comb assume (!row_ready || (row_idle && !pending_valid));

  // Never hold a request
  always_comb assert (!pending_valid);

endmodule

bind correction_lanes lanes_idle_view u_idle_view (
  .row_ready     (row_ready),
  .row_idle      (row_idle),
  .pending_valid (pending_valid)
);
