// Configuration unit clock gates

// Each gated register of the configuration unit must hold the value that an ungated register with the gate's enable
// would hold. The copies below load on the free-running clock under the enables of release 1.1, with the active copy
// loaded at the end of the frame's first row by its own row number.
module gating_config_check (
  input logic         clock,
  input logic         rst_n,
  input logic         scan_enable_internal,
  input logic         word_valid,
  input logic         word_first,
  input logic [4:0]   word_count,
  input logic [23:0]  word_data,
  input logic         burst_overrun,
  input logic         burst_end,
  input logic [1:0]   burst_class,
  input logic [9:0]   row_index,
  input logic         register_strobe,
  input logic [9:0]   payload_index,
  input logic [23:0]  payload_data,
  input logic [23:0]  buffer [17],
  input logic         shadow_correct_enable,
  input logic         shadow_black_hold,
  input logic [15:0]  shadow_rail_gain,
  input logic [15:0]  shadow_trunk_gain,
  input logic [19:0]  shadow_gain [48],
  input logic         correct_enable,
  input logic         black_hold,
  input logic [15:0]  rail_gain,
  input logic [15:0]  active_trunk_gain,
  input logic [319:0] gain_red,
  input logic [319:0] gain_green,
  input logic [319:0] gain_blue
);

  logic [4:0]   position;
  logic         load_active;
  logic [23:0]  expected_buffer [17];
  logic         expected_correct_enable;
  logic [15:0]  expected_rail_gain;
  logic [15:0]  expected_trunk_gain;
  logic [19:0]  expected_shadow_gain [48];
  logic         expected_active_correct_enable;
  logic         expected_black_hold;
  logic [15:0]  expected_active_rail_gain;
  logic [15:0]  expected_active_trunk_gain;
  logic [959:0] expected_gains;

  initial $display("gating checks: armed in %m");

  assign position = word_first ? 5'd0 : word_count;
  assign load_active = burst_end & (burst_class == 2'd1) & (row_index == 10'd0);

  // Load the reference copies
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      expected_buffer <= '{default: '0};
      expected_correct_enable <= 1'b0;
      expected_rail_gain <= '0;
      expected_trunk_gain <= '0;
      expected_shadow_gain <= '{default: '0};
      expected_active_correct_enable <= 1'b0;
      expected_black_hold <= 1'b0;
      expected_active_rail_gain <= '0;
      expected_active_trunk_gain <= '0;
      expected_gains <= '0;
    end else begin
      for (int slot = 0; slot < 17; slot++)
        if ((word_valid & ~burst_overrun & (position == 5'(slot + 1))) | scan_enable_internal)
          expected_buffer[slot] <= word_data;
      if ((register_strobe & (payload_index[5:0] == 6'h00)) | scan_enable_internal)
        expected_correct_enable <= payload_data[0];
      if ((register_strobe & (payload_index[5:0] == 6'h03)) | scan_enable_internal)
        expected_rail_gain <= payload_data[15:0];
      if ((register_strobe & (payload_index[5:0] == 6'h04)) | scan_enable_internal)
        expected_trunk_gain <= payload_data[15:0];
      for (int index = 0; index < 48; index++)
        if ((register_strobe & (payload_index[5:0] == 6'(index + 16))) | scan_enable_internal)
          expected_shadow_gain[index] <= payload_data[19:0];
      if (load_active | scan_enable_internal) begin
        expected_active_correct_enable <= shadow_correct_enable;
        expected_black_hold <= shadow_black_hold;
        expected_active_rail_gain <= shadow_rail_gain;
        expected_active_trunk_gain <= shadow_trunk_gain;
        for (int index = 0; index < 48; index++)
          expected_gains[20*index +: 20] <= shadow_gain[index];
      end
    end
  end

  // Compare every gated register
  always @(posedge clock) begin
    if (rst_n) begin
      for (int slot = 0; slot < 17; slot++)
        if (buffer[slot] !== expected_buffer[slot])
          $error("gating checks: %m buffer slot %0d holds %h, not %h, at %0t", slot, buffer[slot],
                 expected_buffer[slot], $time);
      if (shadow_correct_enable !== expected_correct_enable)
        $error("gating checks: %m shadow correct enable is %b, not %b, at %0t", shadow_correct_enable,
               expected_correct_enable, $time);
      if (shadow_rail_gain !== expected_rail_gain)
        $error("gating checks: %m shadow rail gain is %h, not %h, at %0t", shadow_rail_gain, expected_rail_gain,
               $time);
      if (shadow_trunk_gain !== expected_trunk_gain)
        $error("gating checks: %m shadow trunk gain is %h, not %h, at %0t", shadow_trunk_gain, expected_trunk_gain,
               $time);
      for (int index = 0; index < 48; index++)
        if (shadow_gain[index] !== expected_shadow_gain[index])
          $error("gating checks: %m shadow gain %0d is %h, not %h, at %0t", index, shadow_gain[index],
                 expected_shadow_gain[index], $time);
      if ({correct_enable, black_hold, rail_gain, active_trunk_gain} !==
          {expected_active_correct_enable, expected_black_hold, expected_active_rail_gain, expected_active_trunk_gain})
        $error("gating checks: %m active control, rail and trunk gain are %b %b %h %h, not %b %b %h %h, at %0t",
               correct_enable, black_hold, rail_gain, active_trunk_gain, expected_active_correct_enable,
               expected_black_hold, expected_active_rail_gain, expected_active_trunk_gain, $time);
      if ({gain_blue, gain_green, gain_red} !== expected_gains)
        $error("gating checks: %m active gains differ from the shadow copy loaded at the last row load, at %0t", $time);
    end
  end

endmodule

bind config_unit gating_config_check u_gating_config_check (
  .clock                 (clock),
  .rst_n                 (rst_n),
  .scan_enable_internal  (scan_enable_internal),
  .word_valid            (word_valid),
  .word_first            (word_first),
  .word_count            (word_count),
  .word_data             (word_data),
  .burst_overrun         (burst_overrun),
  .burst_end             (burst_end),
  .burst_class           (burst_class),
  .row_index             (row_index),
  .register_strobe       (register_strobe),
  .payload_index         (payload_index),
  .payload_data          (payload_data),
  .buffer                (buffer),
  .shadow_correct_enable (shadow_correct_enable),
  .shadow_black_hold     (shadow_black_hold),
  .shadow_rail_gain      (shadow_rail_gain),
  .shadow_trunk_gain     (shadow_trunk_gain),
  .shadow_gain           (shadow_gain),
  .correct_enable        (correct_enable),
  .black_hold            (black_hold),
  .rail_gain             (rail_gain),
  .active_trunk_gain     (active_trunk_gain),
  .gain_red              (gain_red),
  .gain_green            (gain_green),
  .gain_blue             (gain_blue)
);
