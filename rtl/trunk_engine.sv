// Trunk drop engine

module trunk_engine (
  input  wire        clock,
  input  wire        scan_enable_internal,
  input  wire        rst_n,
  input  wire        por_rst_n,
  input  wire        frame_start,
  input  wire        word_valid,
  input  wire        word_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]  row_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        feed_write,
  input  wire [9:0]  feed_row,
  input  wire [15:0] feed_left,
  input  wire [15:0] feed_right,
  input  wire        bank_invalidate,
  input  wire [15:0] trunk_gain,
  output reg  [15:0] trunk_left,
  output reg  [15:0] trunk_right,
  output reg         trunk_ready,
  input  wire        mbist_enable,
  input  wire        mbist_access,
  input  wire        mbist_write,
  input  wire        mbist_pattern,
  input  wire [8:0]  mbist_address,
  input  wire        mbist_compare,
  output wire [1:0]  mbist_fail
);

  // Hold the frame start back until the feed of a row that ended with VS is
  // stored and walked. The walk ends 12 cycles after that row's burst end.
  localparam logic [4:0] FRAME_DELAY = 5'd20;

  // Frame state
  reg  [4:0]  frame_wait;
  reg         invalidate_pending;
  reg         frame_invalid;
  reg         parity;
  reg  [9:0]  rows_in_frame;
  reg  [9:0]  previous_rows;
  reg  [25:0] frame_total_left;
  reg  [25:0] frame_total_right;

  // Row-total bank ports
  reg  [1:0]  total_enable;
  reg  [1:0]  total_write;
  reg  [8:0]  total_address;
  reg  [31:0] total_write_data;
  reg         total_mask_low;
  reg         total_mask_high;
  wire [63:0] total_read_0;
  wire [63:0] total_read_1;
  reg  [63:0] total_word_0;
  reg  [63:0] total_word_1;

  // Walk, one operation a cycle on the shared adder
  reg         walk_half;
  reg         walk_inside;
  reg         op_total_left;
  reg         op_total_right;
  reg         op_remaining_left;
  reg         op_remaining_right;
  reg         op_distance_left;
  reg         op_distance_right;
  reg  [25:0] remaining_left;
  reg  [25:0] remaining_right;
  reg  [35:0] distance_left;
  reg  [35:0] distance_right;

  // Multiplier
  reg  [1:0]  gain_wait;
  reg         restart;
  reg  [4:0]  multiply_count;
  reg         multiply_right;
  reg         multiply_done;
  reg  [15:0] gain_shift;
  reg  [35:0] product;

  wire [36:0] operand_a;
  wire [36:0] operand_b;

  // Gated clocks
  wire        bank_port_clock;
  wire        read_clock;
  wire        walk_clock;
  wire        multiply_clock;

  wire        frame_switch = (frame_wait == 5'd1);
  wire        walk_busy = op_total_left | op_total_right | op_remaining_left | op_remaining_right
                          | op_distance_left | op_distance_right;
  wire        multiply_step = (multiply_count != 5'd0) & ~walk_busy;
  wire [63:0] previous_word = parity ? total_word_0 : total_word_1;
  wire [15:0] previous_left = walk_half ? previous_word[47:32] : previous_word[15:0];
  wire [15:0] previous_right = walk_half ? previous_word[63:48] : previous_word[31:16];
  wire [15:0] walk_left = walk_inside ? previous_left : 16'd0;
  wire [15:0] walk_right = walk_inside ? previous_right : 16'd0;
  wire [35:0] multiplicand = multiply_right ? distance_right : distance_left;
  wire [36:0] adder_sum = operand_a + operand_b + {36'd0, op_remaining_left | op_remaining_right};
  wire [15:0] product_limited = (product[35:32] != 4'd0) ? 16'hFFFF : product[31:16];

  // Select the adder's operands, one-hot. A subtraction adds the complement
  // and a carry.
  assign operand_a = ({37{~walk_busy}} & {1'b0, product})
                   | ({37{op_total_left}} & {11'd0, frame_total_left})
                   | ({37{op_total_right}} & {11'd0, frame_total_right})
                   | ({37{op_remaining_left}} & {11'd0, remaining_left})
                   | ({37{op_remaining_right}} & {11'd0, remaining_right})
                   | ({37{op_distance_left}} & {1'b0, distance_left})
                   | ({37{op_distance_right}} & {1'b0, distance_right});

  assign operand_b = ({37{~walk_busy & gain_shift[0]}} & {1'b0, multiplicand})
                   | ({37{op_total_left}} & {21'd0, total_write_data[15:0]})
                   | ({37{op_total_right}} & {21'd0, total_write_data[31:16]})
                   | ({37{op_remaining_left}} & ~{21'd0, walk_left})
                   | ({37{op_remaining_right}} & ~{21'd0, walk_right})
                   | ({37{op_distance_left}} & {11'd0, remaining_left})
                   | ({37{op_distance_right}} & {11'd0, remaining_right});

  // Switch frames after the delay. Mark a start inside the wait invalid, because the one switch left ends a frame without rows.
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_wait <= 5'd0;
      invalidate_pending <= 1'b0;
      frame_invalid <= 1'b0;
    end else begin
      if (frame_start)
        frame_wait <= FRAME_DELAY;
      else if (frame_wait != 5'd0)
        frame_wait <= frame_wait - 5'd1;

      if (frame_start) begin
        frame_invalid <= invalidate_pending | bank_invalidate | (frame_wait != 5'd0);
        invalidate_pending <= 1'b0;
      end else if (bank_invalidate) begin
        invalidate_pending <= 1'b1;
      end
    end
  end

  // Store the feeds in the current bank and read the previous frame's
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      total_enable <= 2'b00;
    end else begin
      total_enable <= {2{feed_write}};
    end
  end

  // Gate the bank's write port on each feed
  clock_gate u_bank_port_gate (
    .clock       (clock),
    .enable      (feed_write),
    .test_enable (scan_enable_internal),
    .gated_clock (bank_port_clock)
  );

  always @(posedge bank_port_clock or negedge rst_n) begin
    if (!rst_n) begin
      total_write <= 2'b00;
      total_address <= 9'd0;
      total_write_data <= 32'd0;
      total_mask_low <= 1'b0;
      total_mask_high <= 1'b0;
    end else begin
      total_write <= {parity, ~parity};
      total_address <= feed_row[9:1];
      total_write_data <= {feed_right, feed_left};
      total_mask_low <= ~feed_row[0];
      total_mask_high <= feed_row[0];
    end
  end

  sram_512x64 u_tot0 (
    .clock(clock),
    .rst_n(por_rst_n),
    .enable(total_enable[0]),
    .write(total_write[0]),
    .address(total_address),
    .write_data({total_write_data, total_write_data}),
    .write_mask({{32{total_mask_high}}, {32{total_mask_low}}}),
    .read_data(total_read_0),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .mbist_fail(mbist_fail[0])
  );

  sram_512x64 u_tot1 (
    .clock(clock),
    .rst_n(por_rst_n),
    .enable(total_enable[1]),
    .write(total_write[1]),
    .address(total_address),
    .write_data({total_write_data, total_write_data}),
    .write_mask({{32{total_mask_high}}, {32{total_mask_low}}}),
    .read_data(total_read_1),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .mbist_fail(mbist_fail[1])
  );

  // Capture both banks' read data
  // The capture loads only for the two remainder steps that read it, and holds otherwise.
  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (op_total_right | op_remaining_left),
    .test_enable (scan_enable_internal),
    .gated_clock (read_clock)
  );

  always @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      total_word_0 <= 64'd0;
      total_word_1 <= 64'd0;
    end else begin
      total_word_0 <= total_read_0;
      total_word_1 <= total_read_1;
    end
  end

  // Sequence the walk after each stored feed: add the feed to the frame
  // totals, take the previous frame's feed of that row off the remainder,
  // then add the remainder to the distance. Rows at or beyond the previous
  // frame's count read as zero. The bank read data is captured by then.
  // The walk's gate also carries the frame switch, which loads the frame state below.
  clock_gate u_walk_gate (
    .clock       (clock),
    .enable      (feed_write | walk_busy | frame_switch),
    .test_enable (scan_enable_internal),
    .gated_clock (walk_clock)
  );

  always @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_half <= 1'b0;
      walk_inside <= 1'b0;
      op_total_left <= 1'b0;
      op_total_right <= 1'b0;
      op_remaining_left <= 1'b0;
      op_remaining_right <= 1'b0;
      op_distance_left <= 1'b0;
      op_distance_right <= 1'b0;
    end else begin
      if (feed_write) begin
        walk_half <= feed_row[0];
        walk_inside <= feed_row < previous_rows;
      end

      op_total_left <= feed_write;
      op_total_right <= op_total_left;
      op_remaining_left <= op_total_right;
      op_remaining_right <= op_remaining_left;
      op_distance_left <= op_remaining_right;
      op_distance_right <= op_distance_left;
    end
  end

  // Keep the frame totals and the previous frame's row count
  always @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      rows_in_frame <= 10'd0;
      previous_rows <= 10'd0;
      frame_total_left <= 26'd0;
      frame_total_right <= 26'd0;
    end else if (frame_switch) begin
      parity <= ~parity;
      rows_in_frame <= 10'd0;
      previous_rows <= frame_invalid ? 10'd0 : rows_in_frame;
      frame_total_left <= 26'd0;
      frame_total_right <= 26'd0;
    end else begin
      if (feed_write)
        rows_in_frame <= feed_row + 10'd1;

      if (op_total_left)
        frame_total_left <= adder_sum[25:0];

      if (op_total_right)
        frame_total_right <= adder_sum[25:0];
    end
  end

  // Walk the remainder and the distance
  always @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining_left <= 26'd0;
      remaining_right <= 26'd0;
      distance_left <= 36'd0;
      distance_right <= 36'd0;
    end else if (frame_switch) begin
      remaining_left <= frame_invalid ? 26'd0 : frame_total_left;
      remaining_right <= frame_invalid ? 26'd0 : frame_total_right;
      distance_left <= frame_invalid ? 36'd0 : {10'd0, frame_total_left};
      distance_right <= frame_invalid ? 36'd0 : {10'd0, frame_total_right};
    end else begin
      if (op_remaining_left)
        remaining_left <= adder_sum[25:0];

      if (op_remaining_right)
        remaining_right <= adder_sum[25:0];

      if (op_distance_left)
        distance_left <= adder_sum[35:0];

      if (op_distance_right)
        distance_right <= adder_sum[35:0];
    end
  end

  // Restart the multiply after a burst's first word, when the active gain
  // may have reloaded, and after every change of the walk
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_wait <= 2'b00;
      restart <= 1'b0;
    end else begin
      gain_wait <= {gain_wait[0], word_valid & word_first};
      restart <= gain_wait[1] | op_distance_right | frame_switch;
    end
  end

  // Multiply by shift and add, sixteen steps for the left side, then sixteen
  // for the right. The gain rotates, so it is whole again for the right side.
  // A walk operation holds the multiply for its cycle.
  // The gate stays open in the cycle after the last step, so that multiply_done clears.
  clock_gate u_multiply_gate (
    .clock       (clock),
    .enable      (restart | (multiply_count != 5'd0) | multiply_done | feed_write | frame_switch),
    .test_enable (scan_enable_internal),
    .gated_clock (multiply_clock)
  );

  always @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= 5'd0;
      multiply_right <= 1'b0;
      multiply_done <= 1'b0;
      gain_shift <= 16'd0;
      product <= 36'd0;
      trunk_left <= 16'd0;
      trunk_right <= 16'd0;
      trunk_ready <= 1'b0;
    end else if (restart) begin
      multiply_count <= 5'd16;
      multiply_right <= 1'b0;
      multiply_done <= 1'b0;
      gain_shift <= trunk_gain;
      product <= 36'd0;
      trunk_ready <= 1'b0;
    end else begin
      if (feed_write | frame_switch)
        trunk_ready <= 1'b0;

      if (multiply_step) begin
        gain_shift <= {gain_shift[0], gain_shift[15:1]};
        product <= adder_sum[36:1];
        multiply_count <= multiply_count - 5'd1;
      end

      // Limit the finished product
      multiply_done <= multiply_step & (multiply_count == 5'd1);
      if (multiply_done) begin
        if (multiply_right) begin
          trunk_right <= product_limited;
          trunk_ready <= 1'b1;
        end else begin
          trunk_left <= product_limited;
          multiply_right <= 1'b1;
          multiply_count <= 5'd16;
          product <= 36'd0;
        end
      end
    end
  end

endmodule
