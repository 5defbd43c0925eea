// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the reset pin straight through in scan test so that the tester controls every register
  // The bypass is a kit cell, so that synthesis cannot merge the raw reset into the released one.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (reset_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
