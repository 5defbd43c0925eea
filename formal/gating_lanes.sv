// Clock gating checks of the correction lanes

// One gate and the registers behind it
module lanes_gate_group_check #(
  parameter int WIDTH = 1
) (
  input wire             clock,
  input wire             rst_n,
  input wire             enable,
  input wire             test_enable,
  input wire [WIDTH-1:0] group,
  input wire             load
);

  reg             closed = 1'b0;
  reg [WIDTH-1:0] held;

  initial $display("gating checks: armed in %m");

  // Compare the group with its value at the last edge, after which the gate was closed
  always @(posedge clock) begin
    if (rst_n && closed && group !== held)
      $error("gating checks: %m changed at %0t behind a closed gate", $time);
    if (rst_n && load && !enable && !test_enable)
      $error("gating checks: %m had a load at %0t with its gate closed", $time);
    closed <= rst_n && !enable && !test_enable;
    held <= group;
  end

endmodule

// Gates of the lanes' own registers
// The load conditions follow release 1.1, where these registers loaded in every cycle or on the conditions below.
module lanes_gating_check #(
  parameter int LANES = 2
) (
  input wire         clock,
  input wire         rst_n,
  input wire         row_ready,
  input wire         row_busy,
  input wire         pending_valid,
  input wire [8:1]   slot_valid,
  input wire         row_bank,
  input wire         window_write,
  input wire         offset_write_valid,
  input wire [3:0]   buffer_count,
  input wire [2:0]   buffer_write_pointer,
  input wire         fifo_full,
  input wire         fifo_reader_ready,

  input wire         request_enable,
  input wire         request_test,
  input wire [61:0]  request_group,
  input wire         row_enable,
  input wire         row_test,
  input wire [93:0]  row_group,
  input wire         recursion_enable,
  input wire         recursion_test,
  input wire [73:0]  recursion_group,
  input wire         window_data_enable,
  input wire         window_data_test,
  input wire [63:0]  window_data_group,
  input wire [1:0]   capture_enable,
  input wire [1:0]   capture_test,
  input wire [127:0] capture_group,
  input wire         offset_input_enable,
  input wire         offset_input_test,
  input wire [34:0]  offset_input_group,
  input wire         offset_word_enable,
  input wire         offset_word_test,
  input wire [47:0]  offset_word_group,
  input wire [7:0]   entry_enable,
  input wire [7:0]   entry_test,
  input wire [399:0] entry_group
);

  wire       row_idle;
  wire       row_start;
  wire       request_load;
  wire       pair_valid;
  wire       buffer_push;
  reg  [3:1] start_delay;

  initial begin
    $display("gating checks: armed in %m");
    if (LANES != 2)
      $error("gating checks: %m covers two lanes, not %0d", LANES);
  end

  // Derive the row start as release 1.1 does
  assign row_idle = !row_busy && slot_valid[5:1] == 5'd0;
  assign row_start = row_idle && (pending_valid || row_ready);
  assign request_load = (row_ready && (pending_valid || !row_idle)) || row_start;

  // Follow the row start to the offset macro's read data, three cycles on
  always @(posedge clock or negedge rst_n)
    if (!rst_n)
      start_delay <= 3'd0;
    else
      start_delay <= {start_delay[2:1], row_start};

  // Derive the push of a pair into the buffer
  assign pair_valid = slot_valid[8];
  assign buffer_push = pair_valid && !(buffer_count == 4'd0 && !fifo_full && fifo_reader_ready);

  lanes_gate_group_check #(.WIDTH(62)) u_request (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (request_enable),
    .test_enable (request_test),
    .group       (request_group),
    .load        (request_load)
  );

  lanes_gate_group_check #(.WIDTH(94)) u_row (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (row_enable),
    .test_enable (row_test),
    .group       (row_group),
    .load        (row_start)
  );

  lanes_gate_group_check #(.WIDTH(74)) u_recursion (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (recursion_enable),
    .test_enable (recursion_test),
    .group       (recursion_group),
    .load        (slot_valid[3] || row_start)
  );

  // The write data is used only by a write, one cycle after the estimator's request
  lanes_gate_group_check #(.WIDTH(64)) u_window_data (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (window_data_enable),
    .test_enable (window_data_test),
    .group       (window_data_group),
    .load        (window_write)
  );

  // A window word is used in the cycle after its capture, by the slot entering stage 3 from the row's bank
  for (genvar bank = 0; bank < 2; bank++) begin : gen_capture
    lanes_gate_group_check #(.WIDTH(64)) u_capture (
      .clock       (clock),
      .rst_n       (rst_n),
      .enable      (capture_enable[bank]),
      .test_enable (capture_test[bank]),
      .group       (capture_group[64*bank +: 64]),
      .load        (slot_valid[2] && row_bank == 1'(bank))
    );
  end

  // The offset macro's inputs are used for the row's read and for each configuration write
  lanes_gate_group_check #(.WIDTH(35)) u_offset_input (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (offset_input_enable),
    .test_enable (offset_input_test),
    .group       (offset_input_group),
    .load        (start_delay[1] || offset_write_valid)
  );

  lanes_gate_group_check #(.WIDTH(48)) u_offset_word (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (offset_word_enable),
    .test_enable (offset_word_test),
    .group       (offset_word_group),
    .load        (start_delay[3])
  );

  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    lanes_gate_group_check #(.WIDTH(50)) u_entry (
      .clock       (clock),
      .rst_n       (rst_n),
      .enable      (entry_enable[entry]),
      .test_enable (entry_test[entry]),
      .group       (entry_group[50*entry +: 50]),
      .load        (buffer_push && buffer_write_pointer == 3'(entry))
    );
  end

endmodule

// Gates of the stages of one lane
// In release 1.1 the lane took one valid bit, of the slot entering stage a, and every later stage loaded in every
// cycle. A stage's load is used only when the slot that it takes is valid, so the check follows that bit itself.
module lane_gating_check (
  input wire         clock,
  input wire         rst_n,
  input wire         valid,
  input wire         start,
  input wire [4:0]   stage_enable,
  input wire [4:0]   stage_test,
  input wire [109:0] stage_a_group,
  input wire [147:0] stage_b_group,
  input wire [81:0]  stage_c_group,
  input wire [65:0]  stage_d_group,
  input wire [23:0]  stage_e_group
);

  reg [4:1] slot;

  initial $display("gating checks: armed in %m");

  // Follow the valid slot from stage to stage
  always @(posedge clock or negedge rst_n)
    if (!rst_n)
      slot <= 4'd0;
    else
      slot <= {slot[3:1], valid};

  lanes_gate_group_check #(.WIDTH(110)) u_stage_a (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (stage_enable[0]),
    .test_enable (stage_test[0]),
    .group       (stage_a_group),
    .load        (valid || start)
  );

  lanes_gate_group_check #(.WIDTH(148)) u_stage_b (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (stage_enable[1]),
    .test_enable (stage_test[1]),
    .group       (stage_b_group),
    .load        (slot[1])
  );

  lanes_gate_group_check #(.WIDTH(82)) u_stage_c (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (stage_enable[2]),
    .test_enable (stage_test[2]),
    .group       (stage_c_group),
    .load        (slot[2])
  );

  lanes_gate_group_check #(.WIDTH(66)) u_stage_d (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (stage_enable[3]),
    .test_enable (stage_test[3]),
    .group       (stage_d_group),
    .load        (slot[3])
  );

  lanes_gate_group_check #(.WIDTH(24)) u_stage_e (
    .clock       (clock),
    .rst_n       (rst_n),
    .enable      (stage_enable[4]),
    .test_enable (stage_test[4]),
    .group       (stage_e_group),
    .load        (slot[4])
  );

endmodule

bind correction_lanes lanes_gating_check #(
  .LANES (LANES)
) u_gating_lanes (
  .clock                (clock),
  .rst_n                (rst_n),
  .row_ready            (row_ready),
  .row_busy             (row_busy),
  .pending_valid        (pending_valid),
  .slot_valid           (slot_valid),
  .row_bank             (row_bank),
  .window_write         (window_write),
  .offset_write_valid   (offset_write_valid),
  .buffer_count         (buffer_count),
  .buffer_write_pointer (buffer_write_pointer),
  .fifo_full            (fifo_full),
  .fifo_reader_ready    (fifo_reader_ready),
  .request_enable       (u_request_gate.enable),
  .request_test         (u_request_gate.test_enable),
  .request_group        ({pending_valid, pending_index, pending_bank, pending_feed, pending_left, pending_right}),
  .row_enable           (u_row_gate.enable),
  .row_test             (u_row_gate.test_enable),
  .row_group            ({row_index, row_bank, row_correct, row_hold_black, row_feed_once, row_level_step,
                          row_rail_gain, gen_pair_recursion.row_feed_twice}),
  .recursion_enable     (gen_pair_recursion.u_recursion_gate.enable),
  .recursion_test       (gen_pair_recursion.u_recursion_gate.test_enable),
  .recursion_group      ({drop_state, current_state, gen_pair_recursion.drop_a_q}),
  .window_data_enable   (u_window_data_gate.enable),
  .window_data_test     (u_window_data_gate.test_enable),
  .window_data_group    (window_data_q),
  .capture_enable       ({gen_window_capture[1].u_capture_gate.enable, gen_window_capture[0].u_capture_gate.enable}),
  .capture_test         ({gen_window_capture[1].u_capture_gate.test_enable,
                          gen_window_capture[0].u_capture_gate.test_enable}),
  .capture_group        ({gen_window_capture[1].bank_word, gen_window_capture[0].bank_word}),
  .offset_input_enable  (u_offset_input_gate.enable),
  .offset_input_test    (u_offset_input_gate.test_enable),
  .offset_input_group   ({offset_address_q, offset_data_q, offset_odd_q, offset_even_q}),
  .offset_word_enable   (u_offset_word_gate.enable),
  .offset_word_test     (u_offset_word_gate.test_enable),
  .offset_word_group    ({offset_even_word_q, offset_odd_word_q}),
  .entry_enable         ({gen_buffer[7].u_entry_gate.enable, gen_buffer[6].u_entry_gate.enable,
                          gen_buffer[5].u_entry_gate.enable, gen_buffer[4].u_entry_gate.enable,
                          gen_buffer[3].u_entry_gate.enable, gen_buffer[2].u_entry_gate.enable,
                          gen_buffer[1].u_entry_gate.enable, gen_buffer[0].u_entry_gate.enable}),
  .entry_test           ({gen_buffer[7].u_entry_gate.test_enable, gen_buffer[6].u_entry_gate.test_enable,
                          gen_buffer[5].u_entry_gate.test_enable, gen_buffer[4].u_entry_gate.test_enable,
                          gen_buffer[3].u_entry_gate.test_enable, gen_buffer[2].u_entry_gate.test_enable,
                          gen_buffer[1].u_entry_gate.test_enable, gen_buffer[0].u_entry_gate.test_enable}),
  .entry_group          ({gen_buffer[7].entry_data, gen_buffer[6].entry_data, gen_buffer[5].entry_data,
                          gen_buffer[4].entry_data, gen_buffer[3].entry_data, gen_buffer[2].entry_data,
                          gen_buffer[1].entry_data, gen_buffer[0].entry_data})
);

bind correction_lane lane_gating_check u_gating_lane (
  .clock         (clock),
  .rst_n         (rst_n),
  .valid         (stage_valid[0]),
  .start         (start),
  .stage_enable  ({u_stage_e_gate.enable, u_stage_d_gate.enable, u_stage_c_gate.enable, u_stage_b_gate.enable,
                   u_stage_a_gate.enable}),
  .stage_test    ({u_stage_e_gate.test_enable, u_stage_d_gate.test_enable, u_stage_c_gate.test_enable,
                   u_stage_b_gate.test_enable, u_stage_a_gate.test_enable}),
  .stage_a_group ({pixel_a, level_a, gen_color[2].base_a, gen_color[2].slope_a, gen_color[1].base_a,
                   gen_color[1].slope_a, gen_color[0].base_a, gen_color[0].slope_a}),
  .stage_b_group ({pixel_b, level_b, rail_low_b, rail_high_b, gen_color[2].gain_b, gen_color[1].gain_b,
                   gen_color[0].gain_b}),
  .stage_c_group ({drop_c, gen_color[2].gain_c, gen_color[2].code_c, gen_color[1].gain_c, gen_color[1].code_c,
                   gen_color[0].gain_c, gen_color[0].code_c}),
  .stage_d_group ({gen_color[2].correction_d, gen_color[2].code_d, gen_color[1].correction_d, gen_color[1].code_d,
                   gen_color[0].correction_d, gen_color[0].code_d}),
  .stage_e_group ({gen_color[2].code_e, gen_color[1].code_e, gen_color[0].code_e})
);
