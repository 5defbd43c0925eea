// Clock gating checks for the trunk drop engine

// Registers behind one gate
module trunk_gate_check #(
  parameter int WIDTH = 1
) (
  input wire             clock,
  input wire             rst_n,
  input wire             enable,
  input wire             test_enable,
  input wire             load,
  input wire [WIDTH-1:0] group
);

  reg             closed;
  reg [WIDTH-1:0] held;

  initial $display("gating checks: armed in %m");

  // Note each edge that finds the gate closed
  always @(posedge clock or negedge rst_n)
    if (!rst_n)
      closed <= 1'b0;
    else
      closed <= !enable && !test_enable;

  always @(posedge clock)
    held <= group;

  // Check the group and the load at every edge out of reset
  always @(posedge clock) begin
    if (rst_n === 1'b1 && closed && group !== held)
      $error("gating checks: %m changed behind its closed gate at %0t", $time);
    if (rst_n === 1'b1 && load === 1'b1 && !(enable === 1'b1 || test_enable === 1'b1))
      $error("gating checks: %m found its gate closed for a load at %0t", $time);
  end

endmodule

// Row-total bank write port, loaded with each feed
bind trunk_engine trunk_gate_check #(.WIDTH(45)) u_gating_bank_port (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_bank_port_gate.enable),
  .test_enable (u_bank_port_gate.test_enable),
  .load        (feed_write),
  .group       ({total_write, total_address, total_write_data, total_mask_low, total_mask_high})
);

// Bank read capture
// Release 1.1 captures in every cycle, and the walk reads the capture in its two remainder steps, which follow
// op_total_right and op_remaining_left.
bind trunk_engine trunk_gate_check #(.WIDTH(128)) u_gating_read (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_read_gate.enable),
  .test_enable (u_read_gate.test_enable),
  .load        (op_total_right | op_remaining_left),
  .group       ({total_word_0, total_word_1})
);

// Walk steps, frame totals, remainder and distance
bind trunk_engine trunk_gate_check #(.WIDTH(205)) u_gating_walk (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_walk_gate.enable),
  .test_enable (u_walk_gate.test_enable),
  .load        (feed_write | (frame_wait == 5'd1)
                | op_total_left | op_total_right | op_remaining_left | op_remaining_right
                | op_distance_left | op_distance_right),
  .group       ({walk_half, walk_inside, op_total_left, op_total_right, op_remaining_left, op_remaining_right,
                 op_distance_left, op_distance_right, parity, rows_in_frame, previous_rows, frame_total_left,
                 frame_total_right, remaining_left, remaining_right, distance_left, distance_right})
);

// Multiplier and the trunk outputs
// A multiply step is a nonzero count in a cycle without a walk step, and the done flag clears in the cycle after
// it is set.
bind trunk_engine trunk_gate_check #(.WIDTH(92)) u_gating_multiply (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_multiply_gate.enable),
  .test_enable (u_multiply_gate.test_enable),
  .load        (restart | multiply_done | feed_write | (frame_wait == 5'd1)
                | ((multiply_count != 5'd0) & !(op_total_left | op_total_right | op_remaining_left
                                                | op_remaining_right | op_distance_left | op_distance_right))),
  .group       ({multiply_count, multiply_right, multiply_done, gain_shift, product, trunk_left, trunk_right,
                 trunk_ready})
);
