// Multiply state since the last restart

module survivor_multiply_view (
  input  wire clock,
  input  wire rst_n,
  input  wire restart,
  output reg  armed
);

  // Mark the first restart after a reset
  always @(posedge clock or negedge rst_n)
    if (!rst_n)
      armed <= 1'b0;
    else if (restart)
      armed <= 1'b1;

endmodule

bind trunk_engine survivor_multiply_view u_multiply_view (
  .clock   (clock),
  .rst_n   (rst_n),
  .restart (restart),
  .armed   ()
);
