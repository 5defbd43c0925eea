// Pixel current estimator

module current_estimator (
  input  wire        clock,
  input  wire        scan_enable_internal,
  input  wire        rst_n,
  input  wire        por_rst_n,
  input  wire        word_valid,
  input  wire [23:0] word_data,
  input  wire        word_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        word_last,
  input  wire [10:0] word_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        burst_end,
  input  wire [1:0]  burst_class,
  input  wire [9:0]  row_index,
  input  wire        lut_write_valid,
  input  wire [1:0]  lut_write_select,
  input  wire [7:0]  lut_write_address,
  input  wire [15:0] lut_write_data,
  output wire        lut_write_ready,
  output reg         window_write,
  output reg         window_bank,
  output reg  [8:0]  window_address,
  output wire [63:0] window_data,
  output reg         row_ready,
  output reg  [9:0]  row_ready_index,
  output reg         row_ready_bank,
  output wire [17:0] row_feed_left,
  output reg         feed_write,
  output reg  [9:0]  feed_row,
  output reg  [15:0] feed_left,
  output reg  [15:0] feed_right,
  input  wire        mbist_enable,
  input  wire        mbist_access,
  input  wire        mbist_write,
  input  wire        mbist_pattern,
  input  wire [8:0]  mbist_address,
  input  wire        mbist_compare,
  output wire [2:0]  mbist_fail
);

  localparam logic [1:0] CLASS_ROW = 2'd1;

  // Table ports
  reg  [2:0]  lut_enable;
  reg         lut_write;
  reg  [7:0]  lut_address_r;
  reg  [7:0]  lut_address_g;
  reg  [7:0]  lut_address_b;
  reg  [15:0] lut_write_data_q;
  wire [15:0] lut_read_r;
  wire [15:0] lut_read_g;
  wire [15:0] lut_read_b;

  // Pipeline, stage a at the table inputs to stage d at the accumulators
  reg         a_valid;
  reg         a_first;
  reg         a_row_end;
  reg  [9:0]  a_index;
  reg         b_valid;
  reg         b_first;
  reg         b_row_end;
  reg  [9:0]  b_index;
  reg  [23:0] b_pixel;
  reg         c_valid;
  reg         c_first;
  reg         c_row_end;
  reg  [9:0]  c_index;
  reg  [23:0] c_pixel;
  reg  [15:0] c_current_r;
  reg  [15:0] c_current_g;
  reg  [15:0] c_current_b;
  reg         d_valid;
  reg         d_first;
  reg         d_row_end;
  reg  [9:0]  d_index;
  reg  [23:0] d_pixel;
  reg  [7:0]  d_estimate;
  reg  [9:0]  end_row_index;

  // Row sums
  reg  [17:0] running_sum;
  reg  [26:0] prefix_total;
  reg         bank;

  // Window word halves, even pixel low
  reg  [31:0] window_low;
  reg  [31:0] window_high;

  // Gated clocks
  wire        stage_a_clock;
  wire        table_data_clock;
  wire        stage_b_clock;
  wire        stage_c_clock;
  wire        stage_d_clock;
  wire        sum_clock;
  wire        window_low_clock;
  wire        window_high_clock;
  wire        row_clock;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] pixel_current = {2'b00, c_current_r} + {2'b00, c_current_g} + {2'b00, c_current_b};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  estimate = (pixel_current[17:16] != 2'b00) ? 8'd255 : pixel_current[15:8];
  wire [17:0] running_base = d_first ? 18'd0 : running_sum;
  wire [26:0] prefix_base = d_first ? 27'd1023 : prefix_total;
  wire [17:0] running_next = running_base + {10'd0, d_estimate};
  wire [26:0] prefix_next = prefix_base + {9'd0, running_base} + {19'd0, d_estimate};
  wire [16:0] left_current = prefix_total[26:10];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] right_current = running_sum - {1'b0, left_current};
  /* verilator lint_on UNUSEDSIGNAL */

  // Let a word's table reads win over a table write
  assign lut_write_ready = ~word_valid;

  // Drive the table enables
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      lut_enable <= 3'b000;
      lut_write <= 1'b0;
    end else if (word_valid) begin
      lut_enable <= 3'b111;
      lut_write <= 1'b0;
    end else if (lut_write_valid) begin
      lut_enable[0] <= (lut_write_select == 2'd0);
      lut_enable[1] <= (lut_write_select == 2'd1);
      lut_enable[2] <= (lut_write_select == 2'd2);
      lut_write <= 1'b1;
    end else begin
      lut_enable <= 3'b000;
      lut_write <= 1'b0;
    end
  end

  // Gate the table addresses
  // Table writes arrive only while no word is valid, so their event must open the gate as well.
  clock_gate u_stage_a_gate (
    .clock       (clock),
    .enable      (word_valid | lut_write_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_a_clock)
  );

  always @(posedge stage_a_clock or negedge rst_n) begin
    if (!rst_n) begin
      lut_address_r <= 8'd0;
      lut_address_g <= 8'd0;
      lut_address_b <= 8'd0;
    end else if (word_valid) begin
      lut_address_r <= word_data[23:16];
      lut_address_g <= word_data[15:8];
      lut_address_b <= word_data[7:0];
    end else begin
      lut_address_r <= lut_write_address;
      lut_address_g <= lut_write_address;
      lut_address_b <= lut_write_address;
    end
  end

  // Keep the burst's row index
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n)
      end_row_index <= 10'd0;
    else if (burst_end)
      end_row_index <= row_index;
  end

  // Gate the table write data
  clock_gate u_table_data_gate (
    .clock       (clock),
    .enable      (lut_write_valid & ~word_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (table_data_clock)
  );

  always @(posedge table_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      lut_write_data_q <= 16'd0;
    end else begin
      lut_write_data_q <= lut_write_data;
    end
  end

  // Code-to-current tables
  sram_256x16 u_lut_r (
    .clock(clock),
    .rst_n(por_rst_n),
    .enable(lut_enable[0]),
    .write(lut_write),
    .address(lut_address_r),
    .write_data(lut_write_data_q),
    .write_mask(16'hFFFF),
    .read_data(lut_read_r),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .mbist_fail(mbist_fail[0])
  );

  sram_256x16 u_lut_g (
    .clock(clock),
    .rst_n(por_rst_n),
    .enable(lut_enable[1]),
    .write(lut_write),
    .address(lut_address_g),
    .write_data(lut_write_data_q),
    .write_mask(16'hFFFF),
    .read_data(lut_read_g),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .mbist_fail(mbist_fail[1])
  );

  sram_256x16 u_lut_b (
    .clock(clock),
    .rst_n(por_rst_n),
    .enable(lut_enable[2]),
    .write(lut_write),
    .address(lut_address_b),
    .write_data(lut_write_data_q),
    .write_mask(16'hFFFF),
    .read_data(lut_read_b),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .mbist_fail(mbist_fail[2])
  );

  // Carry the valid bits, row markers and pixel indices on the free clock
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_row_end <= 1'b0;
      a_index <= 10'd0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_row_end <= 1'b0;
      b_index <= 10'd0;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_row_end <= 1'b0;
      c_index <= 10'd0;
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_row_end <= 1'b0;
      d_index <= 10'd0;
    end else begin
      a_valid <= word_valid;
      a_first <= word_first;
      a_row_end <= burst_end & (burst_class == CLASS_ROW);
      a_index <= word_index[9:0];
      b_valid <= a_valid;
      b_first <= a_first;
      b_row_end <= a_row_end;
      b_index <= a_index;
      c_valid <= b_valid;
      c_first <= b_first;
      c_row_end <= b_row_end;
      c_index <= b_index;
      d_valid <= c_valid;
      d_first <= c_first;
      d_row_end <= c_row_end;
      d_index <= c_index;
    end
  end

  // Carry each word along with the table reads
  // A stage loads only behind a valid one and keeps its old contents otherwise, which no
  // reader sees because every use of a stage is qualified by its valid bit.
  clock_gate u_stage_b_gate (
    .clock       (clock),
    .enable      (a_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_b_clock)
  );

  always @(posedge stage_b_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_pixel <= 24'd0;
    end else begin
      b_pixel <= {lut_address_r, lut_address_g, lut_address_b};
    end
  end

  clock_gate u_stage_c_gate (
    .clock       (clock),
    .enable      (b_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_c_clock)
  );

  always @(posedge stage_c_clock or negedge rst_n) begin
    if (!rst_n) begin
      c_pixel <= 24'd0;
      c_current_r <= 16'd0;
      c_current_g <= 16'd0;
      c_current_b <= 16'd0;
    end else begin
      c_pixel <= b_pixel;
      c_current_r <= lut_read_r;
      c_current_g <= lut_read_g;
      c_current_b <= lut_read_b;
    end
  end

  clock_gate u_stage_d_gate (
    .clock       (clock),
    .enable      (c_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_d_clock)
  );

  always @(posedge stage_d_clock or negedge rst_n) begin
    if (!rst_n) begin
      d_pixel <= 24'd0;
      d_estimate <= 8'd0;
    end else begin
      d_pixel <= c_pixel;
      d_estimate <= estimate;
    end
  end

  // Accumulate the row total and the sum of its prefix sums. With 1,024
  // pixels the first moment is 1023*T minus the prefix sums before the last
  // pixel, so I_L = ceil(sum of all prefix sums / 1024) and needs no
  // multiplier. The accumulator starts at 1023 to round up.
  // The row start clears the sums through d_first, which comes only with d_valid.
  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (d_valid),
    .test_enable (scan_enable_internal),
    .gated_clock (sum_clock)
  );

  always @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= 18'd0;
      prefix_total <= 27'd0;
    end else begin
      running_sum <= running_next;
      prefix_total <= prefix_next;
    end
  end

  // Write the row window, two pixels a word
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= d_valid & d_index[0];
    end
  end

  // Load the even pixel's half
  clock_gate u_window_low_gate (
    .clock       (clock),
    .enable      (d_valid & ~d_index[0]),
    .test_enable (scan_enable_internal),
    .gated_clock (window_low_clock)
  );

  always @(posedge window_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= 32'd0;
    end else begin
      window_low <= {d_estimate, d_pixel};
    end
  end

  // Load the odd pixel's half with the address
  clock_gate u_window_high_gate (
    .clock       (clock),
    .enable      (d_valid & d_index[0]),
    .test_enable (scan_enable_internal),
    .gated_clock (window_high_clock)
  );

  always @(posedge window_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_high <= 32'd0;
      window_address <= 9'd0;
      window_bank <= 1'b0;
    end else begin
      window_high <= {d_estimate, d_pixel};
      window_address <= d_index[9:1];
      window_bank <= bank;
    end
  end

  assign window_data = {window_high, window_low};

  // Strobe the row announcement and the feed write
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      feed_write <= 1'b0;
    end else begin
      row_ready <= d_valid & d_row_end;
      feed_write <= row_ready;
    end
  end

  // Announce the row once its last pixel is summed. Each accepted row takes
  // the other window bank, so the bank is independent of frame boundaries.
  // One gate serves the announcement and the feeds, which load in consecutive cycles.
  clock_gate u_row_gate (
    .clock       (clock),
    .enable      ((d_valid & d_row_end) | row_ready),
    .test_enable (scan_enable_internal),
    .gated_clock (row_clock)
  );

  always @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      row_ready_index <= 10'd0;
      row_ready_bank <= 1'b0;
    end else if (d_valid & d_row_end) begin
      row_ready_index <= end_row_index;
      row_ready_bank <= bank;
      bank <= ~bank;
    end
  end

  assign row_feed_left = {1'b0, left_current};

  // Write the feeds one cycle after the row is announced
  always @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      feed_row <= 10'd0;
      feed_left <= 16'd0;
      feed_right <= 16'd0;
    end else if (row_ready) begin
      feed_row <= row_ready_index;
      feed_left <= left_current[16:1];
      feed_right <= right_current[16:1];
    end
  end

endmodule
