// Clock gating checks for the current estimator

// Registers behind one gate
module estimator_gate_check #(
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

// Table addresses
// Release 1.1 loads the addresses for a word or a table write.
bind current_estimator estimator_gate_check #(.WIDTH(24)) u_gating_stage_a (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_stage_a_gate.enable),
  .test_enable (u_stage_a_gate.test_enable),
  .load        (word_valid | lut_write_valid),
  .group       ({lut_address_r, lut_address_g, lut_address_b})
);

// Table write data
bind current_estimator estimator_gate_check #(.WIDTH(16)) u_gating_table_data (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_table_data_gate.enable),
  .test_enable (u_table_data_gate.test_enable),
  .load        (!word_valid & lut_write_valid),
  .group       (lut_write_data_q)
);

// Pipeline data, each stage read only while its valid bit is set
bind current_estimator estimator_gate_check #(.WIDTH(24)) u_gating_stage_b (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_stage_b_gate.enable),
  .test_enable (u_stage_b_gate.test_enable),
  .load        (a_valid),
  .group       (b_pixel)
);

bind current_estimator estimator_gate_check #(.WIDTH(72)) u_gating_stage_c (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_stage_c_gate.enable),
  .test_enable (u_stage_c_gate.test_enable),
  .load        (b_valid),
  .group       ({c_pixel, c_current_r, c_current_g, c_current_b})
);

bind current_estimator estimator_gate_check #(.WIDTH(32)) u_gating_stage_d (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_stage_d_gate.enable),
  .test_enable (u_stage_d_gate.test_enable),
  .load        (c_valid),
  .group       ({d_pixel, d_estimate})
);

// Row sums, cleared by the row's first pixel
bind current_estimator estimator_gate_check #(.WIDTH(45)) u_gating_sum (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_sum_gate.enable),
  .test_enable (u_sum_gate.test_enable),
  .load        (d_valid),
  .group       ({running_sum, prefix_total})
);

// Row window write, even and odd pixels
bind current_estimator estimator_gate_check #(.WIDTH(32)) u_gating_window_low (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_window_low_gate.enable),
  .test_enable (u_window_low_gate.test_enable),
  .load        (d_valid & !d_index[0]),
  .group       (window_data[31:0])
);

bind current_estimator estimator_gate_check #(.WIDTH(42)) u_gating_window_high (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_window_high_gate.enable),
  .test_enable (u_window_high_gate.test_enable),
  .load        (d_valid & d_index[0]),
  .group       ({window_data[63:32], window_address, window_bank})
);

// Row announcement and the row totals for the trunk engine
bind current_estimator estimator_gate_check #(.WIDTH(54)) u_gating_row (
  .clock       (clock),
  .rst_n       (rst_n),
  .enable      (u_row_gate.enable),
  .test_enable (u_row_gate.test_enable),
  .load        ((d_valid & d_row_end) | row_ready),
  .group       ({bank, row_ready_index, row_ready_bank, feed_row, feed_left, feed_right})
);
