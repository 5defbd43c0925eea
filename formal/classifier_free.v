// Free values and cell boxes for the classifier proof

module free_constant (
  output [63:0] value
);
  assign value = $anyconst;
endmodule

module free_value (
  output [63:0] value
);
  assign value = $anyseq;
endmodule
// Clock gate cell as a box

(* blackbox *)
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);
endmodule
