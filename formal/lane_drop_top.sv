// Lane drop sum against its bit 21 mutant

module lane_drop_top (
  input  logic signed [35:0] rail_low_b,
  input  logic signed [35:0] rail_high_b,
  input  logic [15:0]        level_b,
  output logic [19:0]        top_gold,
  output logic [19:0]        top_gate
);

  logic signed [43:0] drop_total;
  logic signed [43:0] total_gate;

  // Take line 122 of correction_lane.sv word for word, and the same sum with bit 21 of the rail part forced high
  // make mutant-proofs checks that the line below still reads as the RTL's line.
  assign drop_total = 44'(rail_low_b) + (44'(rail_high_b) <<< 8) + $signed({4'd0, level_b, 24'd0});
  assign total_gate = ((44'(rail_low_b) + (44'(rail_high_b) <<< 8)) | 44'h200000)
                      + $signed({4'd0, level_b, 24'd0});

  // Keep only the bits that the lane reads
  assign top_gold = drop_total[43:24];
  assign top_gate = total_gate[43:24];

endmodule
