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
  output reg  [63:0] window_data,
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

  // Drive the table ports
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      lut_enable <= 3'b000;
      lut_write <= 1'b0;
      lut_address_r <= 8'd0;
      lut_address_g <= 8'd0;
      lut_address_b <= 8'd0;
      lut_write_data_q <= 16'd0;
    end else if (word_valid) begin
      lut_enable <= 3'b111;
      lut_write <= 1'b0;
      lut_address_r <= word_data[23:16];
      lut_address_g <= word_data[15:8];
      lut_address_b <= word_data[7:0];
    end else if (lut_write_valid) begin
      lut_enable[0] <= (lut_write_select == 2'd0);
      lut_enable[1] <= (lut_write_select == 2'd1);
      lut_enable[2] <= (lut_write_select == 2'd2);
      lut_write <= 1'b1;
      lut_address_r <= lut_write_address;
      lut_address_g <= lut_write_address;
      lut_address_b <= lut_write_address;
      lut_write_data_q <= lut_write_data;
    end else begin
      lut_enable <= 3'b000;
      lut_write <= 1'b0;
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

  // Carry each word along with the table reads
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
      b_pixel <= 24'd0;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_row_end <= 1'b0;
      c_index <= 10'd0;
      c_pixel <= 24'd0;
      c_current_r <= 16'd0;
      c_current_g <= 16'd0;
      c_current_b <= 16'd0;
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_row_end <= 1'b0;
      d_index <= 10'd0;
      d_pixel <= 24'd0;
      d_estimate <= 8'd0;
      end_row_index <= 10'd0;
    end else begin
      a_valid <= word_valid;
      a_first <= word_first;
      a_row_end <= burst_end & (burst_class == CLASS_ROW);
      a_index <= word_index[9:0];
      b_valid <= a_valid;
      b_first <= a_first;
      b_row_end <= a_row_end;
      b_index <= a_index;
      b_pixel <= {lut_address_r, lut_address_g, lut_address_b};
      c_valid <= b_valid;
      c_first <= b_first;
      c_row_end <= b_row_end;
      c_index <= b_index;
      c_pixel <= b_pixel;
      c_current_r <= lut_read_r;
      c_current_g <= lut_read_g;
      c_current_b <= lut_read_b;
      d_valid <= c_valid;
      d_first <= c_first;
      d_row_end <= c_row_end;
      d_index <= c_index;
      d_pixel <= c_pixel;
      d_estimate <= estimate;

      if (burst_end)
        end_row_index <= row_index;
    end
  end

  // Accumulate the row total and the sum of its prefix sums. With 1,024
  // pixels the first moment is 1023*T minus the prefix sums before the last
  // pixel, so I_L = ceil(sum of all prefix sums / 1024) and needs no
  // multiplier. The accumulator starts at 1023 to round up.
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= 18'd0;
      prefix_total <= 27'd0;
    end else if (d_valid) begin
      running_sum <= running_next;
      prefix_total <= prefix_next;
    end
  end

  // Write the row window, two pixels a word
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      window_bank <= 1'b0;
      window_address <= 9'd0;
      window_data <= 64'd0;
    end else begin
      window_write <= d_valid & d_index[0];

      if (d_valid & ~d_index[0])
        window_data[31:0] <= {d_estimate, d_pixel};

      if (d_valid & d_index[0]) begin
        window_data[63:32] <= {d_estimate, d_pixel};
        window_address <= d_index[9:1];
        window_bank <= bank;
      end
    end
  end

  // Announce the row once its last pixel is summed. Each accepted row takes
  // the other window bank, so the bank is independent of frame boundaries.
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
      row_ready <= 1'b0;
      row_ready_index <= 10'd0;
      row_ready_bank <= 1'b0;
    end else begin
      row_ready <= d_valid & d_row_end;

      if (d_valid & d_row_end) begin
        row_ready_index <= end_row_index;
        row_ready_bank <= bank;
        bank <= ~bank;
      end
    end
  end

  assign row_feed_left = {1'b0, left_current};

  // Write the feeds one cycle after the row is announced
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      feed_write <= 1'b0;
      feed_row <= 10'd0;
      feed_left <= 16'd0;
      feed_right <= 16'd0;
    end else begin
      feed_write <= row_ready;

      if (row_ready) begin
        feed_row <= row_ready_index;
        feed_left <= left_current[16:1];
        feed_right <= right_current[16:1];
      end
    end
  end

endmodule
