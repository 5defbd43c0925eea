// Correction lanes

module correction_lanes #(
  parameter int LANES = 2
) (
  input  wire          clock,
  input  wire          scan_enable_internal,
  input  wire          rst_n,
  input  wire          por_rst_n,

  // Row requests
  input  wire          row_ready,
  input  wire [9:0]    row_ready_index,
  input  wire          row_ready_bank,
  input  wire [17:0]   row_feed_left,
  input  wire [15:0]   trunk_left,
  input  wire [15:0]   trunk_right,
  input  wire          trunk_ready,

  // Active registers
  input  wire          correct_enable,
  input  wire          black_hold,
  input  wire [15:0]   rail_gain,
  input  wire [319:0]  gain_red,
  input  wire [319:0]  gain_green,
  input  wire [319:0]  gain_blue,

  // Window writes
  input  wire          window_write,
  input  wire          window_bank,
  input  wire [8:0]    window_address,
  input  wire [63:0]   window_data,

  // Offset writes
  input  wire          offset_write_valid,
  input  wire [9:0]    offset_write_row,
  input  wire [23:0]   offset_write_data,
  output wire          offset_write_ready,

  // Send FIFO
  output wire          fifo_write,
  output wire [49:0]   fifo_write_data,
  input  wire          fifo_full,
  input  wire          fifo_reader_ready,

  // MBIST
  input  wire          mbist_enable,
  input  wire          mbist_access,
  input  wire          mbist_write,
  input  wire          mbist_pattern,
  input  wire [8:0]    mbist_address,
  input  wire          mbist_compare,
  output wire [2:0]    mbist_fail
);

  localparam int BUFFER_DEPTH = 8;

  // Row requests
  logic        pending_valid;
  logic [9:0]  pending_index;
  logic        pending_bank;
  logic [17:0] pending_feed;
  logic [15:0] pending_left;
  logic [15:0] pending_right;
  logic        row_idle;
  logic        row_start;
  logic [9:0]  start_index;
  logic        start_bank;
  logic [17:0] start_feed;
  logic [15:0] start_left;
  logic [15:0] start_right;
  logic [16:0] start_slope;
  logic        request_clock;

  // Row constants
  logic [9:0]  row_index;
  logic        row_bank;
  logic        row_correct;
  logic        row_hold_black;
  logic [18:0] row_feed_once;
  logic [25:0] row_level_step;
  logic [15:0] row_rail_gain;
  logic        row_clock;

  // Issue
  logic        row_busy;
  logic [8:0]  word;
  logic        pixel_odd;
  logic        word_issue;
  logic        slot_issue;
  logic        row_end;
  logic        window_conflict;
  logic        issue_bank;
  logic        issue_first_row;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_after;
  logic        credit_free;

  // Slots, by stage
  logic [8:1]  slot_valid;
  logic [8:1]  slot_line;
  logic [8:1]  slot_frame;

  // Window macros
  logic [1:0]  window_enable_q;
  logic [1:0]  window_write_q;
  logic [8:0]  window_address_q [2];
  logic [63:0] window_data_q;
  logic        window_data_clock;
  logic [1:0]  window_capture;
  logic [63:0] window_read_data [2];
  logic [63:0] window_word_q [2];
  logic [63:0] window_word;

  // Offset macro
  logic        offset_read;
  logic        offset_enable_q;
  logic        offset_write_q;
  logic [8:0]  offset_address_q;
  logic [23:0] offset_data_q;
  logic        offset_odd_q;
  logic        offset_even_q;
  logic        offset_input_clock;
  logic        offset_capture;
  logic        offset_word_clock;
  logic [63:0] offset_read_data;
  logic [23:0] offset_even_word_q;
  logic [23:0] offset_odd_word_q;
  logic [23:0] row_offsets;

  // Rail recursion
  logic [17:0] current_state;
  logic [27:0] drop_state;
  logic [27:0] drop_lane [LANES];
  logic        recursion_clock;

  // Lanes
  logic [23:0] lane_pixel [LANES];
  logic [23:0] lane_corrected [LANES];

  // Pairs
  logic        pair_valid;
  logic [49:0] pair_data;
  logic [49:0] buffer [BUFFER_DEPTH];
  logic [2:0]  buffer_write_pointer;
  logic [2:0]  buffer_read_pointer;
  logic [3:0]  buffer_count;
  logic        buffer_empty;
  logic        buffer_push;
  logic        buffer_pop;
  logic        fifo_room;

  // Start a row once the stages that read row constants are empty
  assign row_idle = !row_busy && slot_valid[5:1] == 5'd0;
  assign row_start = row_idle && (pending_valid || row_ready);

  assign start_index = pending_valid ? pending_index : row_ready_index;
  assign start_bank = pending_valid ? pending_bank : row_ready_bank;
  assign start_feed = pending_valid ? pending_feed : row_feed_left;
  assign start_left = pending_valid ? pending_left : trunk_left;
  assign start_right = pending_valid ? pending_right : trunk_right;
  assign start_slope = {1'b0, start_right} - {1'b0, start_left};

  // Hold a request that arrives during a row
  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (row_ready || row_start),
    .test_enable (scan_enable_internal),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_index <= '0;
      pending_bank <= 1'b0;
      pending_feed <= '0;
      pending_left <= '0;
      pending_right <= '0;
    end else if (row_ready && (pending_valid || !row_idle)) begin
      pending_valid <= 1'b1;
      pending_index <= row_ready_index;
      pending_bank <= row_ready_bank;
      pending_feed <= row_feed_left;
      pending_left <= trunk_left;
      pending_right <= trunk_right;
    end else begin
      pending_valid <= 1'b0;
    end
  end

  // Latch the row constants
  clock_gate u_row_gate (
    .clock       (clock),
    .enable      (row_start),
    .test_enable (scan_enable_internal),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      row_bank <= 1'b0;
      row_correct <= 1'b0;
      row_hold_black <= 1'b0;
      row_feed_once <= '0;
      row_level_step <= '0;
      row_rail_gain <= '0;
    end else begin
      row_index <= start_index;
      row_bank <= start_bank;
      row_correct <= correct_enable;
      row_hold_black <= black_hold;
      // Add the one that completes the negation of S in the recursion
      row_feed_once <= {1'b0, start_feed} + 19'd1;
      row_level_step <= 26'($signed(start_slope)) << (LANES - 1);
      row_rail_gain <= rail_gain;
    end
  end

  // Issue one window word a cycle while the pair buffer has room for every word in flight
  assign fifo_room = !fifo_full && fifo_reader_ready;
  assign outstanding_after = outstanding - {3'd0, fifo_write};
  assign credit_free = outstanding_after < 4'(BUFFER_DEPTH);

  // Issue the first word in the start cycle itself
  assign issue_bank = row_busy ? row_bank : start_bank;
  assign issue_first_row = (row_busy ? row_index : start_index) == 10'd0;

  // Let a window write go first, because the estimator cannot wait
  assign window_conflict = window_write && window_bank == issue_bank;

  assign word_issue = (row_busy || row_start) && !pixel_odd && credit_free && !window_conflict;
  assign slot_issue = word_issue || pixel_odd;
  assign row_end = slot_issue && word == 9'd511 && (LANES == 2 || pixel_odd);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= 1'b0;
      word <= '0;
      outstanding <= '0;
    end else begin
      if (row_start)
        row_busy <= 1'b1;
      else if (row_end)
        row_busy <= 1'b0;

      // Count words, back to zero at the end of each row
      if (slot_issue && (LANES == 2 || pixel_odd))
        word <= word + 9'd1;

      outstanding <= outstanding_after + {3'd0, word_issue};
    end
  end

  // Track the slots through the stages
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_line <= '0;
      slot_frame <= '0;
    end else begin
      slot_valid <= {slot_valid[7:1], slot_issue};
      slot_line <= {slot_line[7:1], slot_issue && word == 9'd0};
      slot_frame <= {slot_frame[7:1], slot_issue && word == 9'd0 && issue_first_row};
    end
  end

  // Register the window macro inputs
  for (genvar bank = 0; bank < 2; bank++) begin : gen_window_input
    logic bank_write;
    logic bank_read;

    assign bank_write = window_write && window_bank == 1'(bank);
    assign bank_read = word_issue && issue_bank == 1'(bank);

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        window_enable_q[bank] <= 1'b0;
        window_write_q[bank] <= 1'b0;
        window_address_q[bank] <= '0;
      end else begin
        window_enable_q[bank] <= bank_write || bank_read;
        window_write_q[bank] <= bank_write;
        window_address_q[bank] <= bank_write ? window_address : word;
      end
    end
  end

  // Load the write data only with a window write
  clock_gate u_window_data_gate (
    .clock       (clock),
    .enable      (window_write),
    .test_enable (scan_enable_internal),
    .gated_clock (window_data_clock)
  );

  always_ff @(posedge window_data_clock or negedge rst_n) begin
    if (!rst_n)
      window_data_q <= '0;
    else
      window_data_q <= window_data;
  end

  // Window macros
  sram_512x64 u_win0 (
    .clock         (clock),
    .rst_n         (por_rst_n),
    .enable        (window_enable_q[0]),
    .write         (window_write_q[0]),
    .address       (window_address_q[0]),
    .write_data    (window_data_q),
    .write_mask    ({64{1'b1}}),
    .read_data     (window_read_data[0]),
    .mbist_enable  (mbist_enable),
    .mbist_access  (mbist_access),
    .mbist_write   (mbist_write),
    .mbist_pattern (mbist_pattern),
    .mbist_address (mbist_address),
    .mbist_compare (mbist_compare),
    .mbist_fail    (mbist_fail[0])
  );

  sram_512x64 u_win1 (
    .clock         (clock),
    .rst_n         (por_rst_n),
    .enable        (window_enable_q[1]),
    .write         (window_write_q[1]),
    .address       (window_address_q[1]),
    .write_data    (window_data_q),
    .write_mask    ({64{1'b1}}),
    .read_data     (window_read_data[1]),
    .mbist_enable  (mbist_enable),
    .mbist_access  (mbist_access),
    .mbist_write   (mbist_write),
    .mbist_pattern (mbist_pattern),
    .mbist_address (mbist_address),
    .mbist_compare (mbist_compare),
    .mbist_fail    (mbist_fail[1])
  );

  // Capture the window words
  // The read path leaves no room for a multiplexer in front of these flops, so each bank is
  // clocked only in the cycle after its macro has read. The enable comes straight from a flop,
  // well ahead of the gate's latch, and the macro holds its read data until its next read,
  // which never comes before the word's last slot has used it.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_window_capture
    logic        capture_clock;
    logic [63:0] bank_word;

    // Note a read of the bank, whose data the macro gives in the next cycle
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n)
        window_capture[bank] <= 1'b0;
      else
        window_capture[bank] <= window_enable_q[bank] && !window_write_q[bank];
    end

    clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (window_capture[bank]),
      .test_enable (scan_enable_internal),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n)
        bank_word <= '0;
      else
        bank_word <= window_read_data[bank];
    end

    assign window_word_q[bank] = bank_word;
  end

  assign window_word = row_bank ? window_word_q[1] : window_word_q[0];

  // Read the row offsets in the cycle after the start
  assign offset_write_ready = !offset_read;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_read <= 1'b0;
      offset_enable_q <= 1'b0;
      offset_write_q <= 1'b0;
      offset_capture <= 1'b0;
    end else begin
      offset_read <= row_start;
      offset_enable_q <= offset_read || offset_write_valid;
      offset_write_q <= !offset_read && offset_write_valid;
      offset_capture <= offset_enable_q && !offset_write_q;
    end
  end

  // Load the address, data and mask only for an access
  clock_gate u_offset_input_gate (
    .clock       (clock),
    .enable      (offset_read || offset_write_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (offset_input_clock)
  );

  always_ff @(posedge offset_input_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_address_q <= '0;
      offset_data_q <= '0;
      offset_odd_q <= 1'b0;
      offset_even_q <= 1'b0;
    end else begin
      offset_address_q <= offset_read ? row_index[9:1] : offset_write_row[9:1];
      offset_data_q <= offset_write_data;
      offset_odd_q <= offset_write_row[0];
      offset_even_q <= !offset_write_row[0];
    end
  end

  // Offset macro, two rows a word
  sram_512x64 u_ofs (
    .clock         (clock),
    .rst_n         (por_rst_n),
    .enable        (offset_enable_q),
    .write         (offset_write_q),
    .address       (offset_address_q),
    .write_data    ({8'd0, offset_data_q, 8'd0, offset_data_q}),
    .write_mask    ({8'd0, {24{offset_odd_q}}, 8'd0, {24{offset_even_q}}}),
    .read_data     (offset_read_data),
    .mbist_enable  (mbist_enable),
    .mbist_access  (mbist_access),
    .mbist_write   (mbist_write),
    .mbist_pattern (mbist_pattern),
    .mbist_address (mbist_address),
    .mbist_compare (mbist_compare),
    .mbist_fail    (mbist_fail[2])
  );

  // Capture the offsets
  // The word is valid from the fourth cycle of the row until the next row's read, and
  // the stage that adds it runs from the fifth. As for the window words, the gate opens
  // only in the cycle after a read, from a flop.
  clock_gate u_offset_word_gate (
    .clock       (clock),
    .enable      (offset_capture),
    .test_enable (scan_enable_internal),
    .gated_clock (offset_word_clock)
  );

  always_ff @(posedge offset_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset_even_word_q <= '0;
      offset_odd_word_q <= '0;
    end else begin
      offset_even_word_q <= offset_read_data[23:0];
      offset_odd_word_q <= offset_read_data[55:32];
    end
  end

  assign row_offsets = row_index[0] ? offset_odd_word_q : offset_even_word_q;

  // Rail recursion, closed in one cycle
  if (LANES == 2) begin : gen_pair_recursion
    logic [7:0]  estimate_a;
    logic [7:0]  estimate_b;
    logic [27:0] drop_a;
    logic [27:0] drop_a_q;
    logic [27:0] feed_term;
    logic [27:0] current_term;
    logic [27:0] estimate_term;
    logic [27:0] drop_sum_1;
    logic [27:0] drop_carry_1;
    logic [27:0] drop_sum_2;
    logic [27:0] drop_carry_2;
    logic [27:0] drop_b;
    logic [17:0] current_sum;
    logic [17:0] current_carry;
    logic [17:0] current_next;
    logic [19:0] row_feed_twice;

    assign pixel_odd = 1'b0;

    // Latch twice the left feed, plus the two ones that complete both negations
    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n)
        row_feed_twice <= '0;
      else
        row_feed_twice <= {1'b0, start_feed, 1'b0} + 20'd2;
    end

    assign estimate_a = window_word[31:24];
    assign estimate_b = window_word[63:56];

    // Drop at the even pixel, D + I_L - S
    assign drop_a = drop_state + {9'd0, row_feed_once} + ~{10'd0, current_state};

    // Drop at the odd pixel, D + 2*I_L - 2*S - e_a, as two carry-save levels and one adder
    assign feed_term = {8'd0, row_feed_twice};
    assign current_term = ~{9'd0, current_state, 1'b0};
    assign estimate_term = ~{20'd0, estimate_a};

    assign drop_sum_1 = drop_state ^ feed_term ^ current_term;
    assign drop_carry_1 = {(drop_state[26:0] & feed_term[26:0])
                         | (drop_state[26:0] & current_term[26:0])
                         | (feed_term[26:0] & current_term[26:0]), 1'b0};
    assign drop_sum_2 = drop_sum_1 ^ drop_carry_1 ^ estimate_term;
    assign drop_carry_2 = {(drop_sum_1[26:0] & drop_carry_1[26:0])
                         | (drop_sum_1[26:0] & estimate_term[26:0])
                         | (drop_carry_1[26:0] & estimate_term[26:0]), 1'b0};
    assign drop_b = drop_sum_2 + drop_carry_2;

    // Current after the pair, S + e_a + e_b, as one carry-save level and one adder
    assign current_sum = current_state ^ {10'd0, estimate_a} ^ {10'd0, estimate_b};
    assign current_carry = {current_state[16:0] & {9'd0, estimate_a}
                          | current_state[16:0] & {9'd0, estimate_b}
                          | {9'd0, estimate_a & estimate_b}, 1'b0};
    assign current_next = current_sum + current_carry;

    // Start the row from the left feed, D = -I_L and S = 0
    // The even lane's drop loads only with a valid slot, because stage b reads it only then.
    clock_gate u_recursion_gate (
      .clock       (clock),
      .enable      (slot_valid[3] || row_start),
      .test_enable (scan_enable_internal),
      .gated_clock (recursion_clock)
    );

    always_ff @(posedge recursion_clock or negedge rst_n) begin
      if (!rst_n) begin
        drop_state <= '0;
        current_state <= '0;
        drop_a_q <= '0;
      end else begin
        if (row_start) begin
          drop_state <= -{10'd0, start_feed};
          current_state <= '0;
        end else begin
          drop_state <= drop_b;
          current_state <= current_next;
        end
        drop_a_q <= drop_a;
      end
    end

    assign lane_pixel[0] = window_word[23:0];
    assign lane_pixel[1] = window_word[55:32];
    assign drop_lane[0] = drop_a_q;
    assign drop_lane[1] = drop_state;

    // Pair of both lanes
    assign pair_valid = slot_valid[8];
    assign pair_data = {slot_frame[8], slot_line[8], lane_corrected[1], lane_corrected[0]};
  end else begin : gen_single_recursion
    logic [8:1]  slot_odd;
    logic [7:0]  estimate;
    logic [23:0] first_half;

    // Take the odd pixel of each word in the cycle after the even one
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        pixel_odd <= 1'b0;
        slot_odd <= '0;
      end else begin
        pixel_odd <= word_issue;
        slot_odd <= {slot_odd[7:1], pixel_odd};
      end
    end

    assign estimate = slot_odd[3] ? window_word[63:56] : window_word[31:24];

    // Start the row from the left feed, then step D + I_L - S and S + e at each pixel
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        drop_state <= '0;
        current_state <= '0;
      end else if (row_start) begin
        drop_state <= -{10'd0, start_feed};
        current_state <= '0;
      end else if (slot_valid[3]) begin
        drop_state <= drop_state + {9'd0, row_feed_once} + ~{10'd0, current_state};
        current_state <= current_state + {10'd0, estimate};
      end
    end

    assign lane_pixel[0] = slot_odd[3] ? window_word[55:32] : window_word[23:0];
    assign drop_lane[0] = drop_state;

    // Pair of two successive pixels
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n)
        first_half <= '0;
      else if (slot_valid[8] && !slot_odd[8])
        first_half <= lane_corrected[0];
    end

    assign pair_valid = slot_valid[8] && slot_odd[8];
    assign pair_data = {slot_frame[8], slot_line[8], lane_corrected[0], first_half};
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [25:0] level_start;

    // Start the linear term one step before the lane's first pixel
    assign level_start = {start_left, 10'd0} - (26'($signed(start_slope)) << (LANES - 1 - lane));

    correction_lane u_lane (
      .clock       (clock),
      .scan_enable_internal (scan_enable_internal),
      .rst_n       (rst_n),
      .stage_valid (slot_valid[7:3]),
      .start       (row_start),
      .pixel       (lane_pixel[lane]),
      .drop_sum    (drop_lane[lane]),
      .correct     (row_correct),
      .hold_black  (row_hold_black),
      .level_start (level_start),
      .level_step  (row_level_step),
      .rail_gain   (row_rail_gain),
      .offsets     (row_offsets),
      .gain_red    (gain_red),
      .gain_green  (gain_green),
      .gain_blue   (gain_blue),
      .corrected   (lane_corrected[lane])
    );
  end

  // Hold pairs that the send FIFO cannot take yet
  // The lane pipeline never stalls. The issue credit keeps every word in flight within the
  // buffer, so it never overflows.
  assign buffer_empty = buffer_count == 4'd0;
  assign buffer_pop = fifo_room && !buffer_empty;
  assign buffer_push = pair_valid && !(buffer_empty && fifo_room);

  assign fifo_write = fifo_room && (pair_valid || !buffer_empty);
  assign fifo_write_data = buffer_empty ? pair_data : buffer[buffer_read_pointer];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push)
        buffer_write_pointer <= buffer_write_pointer + 3'd1;
      if (buffer_pop)
        buffer_read_pointer <= buffer_read_pointer + 3'd1;
      buffer_count <= buffer_count + {3'd0, buffer_push} - {3'd0, buffer_pop};
    end
  end

  // Clock each entry only for the push that writes it
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : gen_buffer
    logic        entry_clock;
    logic [49:0] entry_data;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (buffer_push && buffer_write_pointer == 3'(entry)),
      .test_enable (scan_enable_internal),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n)
        entry_data <= '0;
      else
        entry_data <= pair_data;
    end

    assign buffer[entry] = entry_data;
  end

endmodule
