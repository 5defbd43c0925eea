// Correction lane

module correction_lane (
  input  wire         clock,
  input  wire         scan_enable_internal,
  input  wire         rst_n,
  // Valid bits of the slots entering stages a to e
  input  wire [4:0]   stage_valid,
  input  wire         start,
  input  wire [23:0]  pixel,
  // One cycle after pixel
  input  wire [27:0]  drop_sum,
  input  wire         correct,
  // With correction off a code of 0 leaves as 0 anyway, so the hold needs no term of correct
  input  wire         hold_black,
  // With start, one step before the first pixel
  input  wire [25:0]  level_start,
  input  wire [25:0]  level_step,
  input  wire [15:0]  rail_gain,
  input  wire [23:0]  offsets,
  input  wire [319:0] gain_red,
  input  wire [319:0] gain_green,
  input  wire [319:0] gain_blue,
  output wire [23:0]  corrected
);

  logic [319:0] gain_table [3];

  logic               stage_a_clock;
  logic               stage_b_clock;
  logic               stage_c_clock;
  logic               stage_d_clock;
  logic               stage_e_clock;

  logic [23:0]        pixel_a;
  logic [25:0]        level_a;

  logic [23:0]        pixel_b;
  logic [15:0]        level_b;
  logic signed [35:0] rail_low_b;
  logic signed [35:0] rail_high_b;

  logic signed [43:0] drop_total;
  logic signed [19:0] drop_top;
  logic [15:0]        drop_c;

  assign gain_table[2] = gain_red;
  assign gain_table[1] = gain_green;
  assign gain_table[0] = gain_blue;

  // Stage clocks
  // Each stage loads only behind a valid slot and keeps its old contents otherwise. No reader
  // sees them, because the pair leaves only with a valid slot.
  clock_gate u_stage_a_gate (
    .clock       (clock),
    .enable      (stage_valid[0] || start),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_a_clock)
  );

  clock_gate u_stage_b_gate (
    .clock       (clock),
    .enable      (stage_valid[1]),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_b_clock)
  );

  clock_gate u_stage_c_gate (
    .clock       (clock),
    .enable      (stage_valid[2]),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_c_clock)
  );

  clock_gate u_stage_d_gate (
    .clock       (clock),
    .enable      (stage_valid[3]),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_d_clock)
  );

  clock_gate u_stage_e_gate (
    .clock       (clock),
    .enable      (stage_valid[4]),
    .test_enable (scan_enable_internal),
    .gated_clock (stage_e_clock)
  );

  // Stage a: linear term, stepped from pixel to pixel
  // Step the sum V_L * 1024 + (V_R - V_L) * n rather than multiply. It stays within 0 to
  // 65,535 * 1,024, so 26 bits hold it and the carry out of bit 25 can be dropped.
  always_ff @(posedge stage_a_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a <= '0;
      level_a <= '0;
    end else begin
      pixel_a <= pixel;
      if (start)
        level_a <= level_start;
      else
        level_a <= level_a + level_step;
    end
  end

  // Stage b: rail product halves
  always_ff @(posedge stage_b_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_b <= '0;
      level_b <= '0;
      rail_low_b <= '0;
      rail_high_b <= '0;
    end else begin
      pixel_b <= pixel_a;
      level_b <= level_a[25:10];
      rail_low_b <= $signed(drop_sum) * $signed({1'b0, rail_gain[7:0]});
      rail_high_b <= $signed(drop_sum) * $signed({1'b0, rail_gain[15:8]});
    end
  end

  // Stage c: clamped drop, zero with correction off
  // Add the linear term above bit 24, where it cannot change the rounding of the rail term.
  assign drop_total = 44'(rail_low_b) + (44'(rail_high_b) <<< 8) + $signed({4'd0, level_b, 24'd0});
  assign drop_top = drop_total[43:24];

  always_ff @(posedge stage_c_clock or negedge rst_n) begin
    if (!rst_n)
      drop_c <= '0;
    else if (!correct || drop_top[19])
      drop_c <= '0;
    else if (drop_top[18:16] != 3'd0)
      drop_c <= 16'hFFFF;
    else
      drop_c <= drop_top[15:0];
  end

  // Per color
  for (genvar color = 0; color < 3; color++) begin : gen_color
    logic [3:0]         segment_index;
    logic [19:0]        segment;
    logic [11:0]        base_a;
    logic signed [7:0]  slope_a;
    logic signed [11:0] tilt;
    logic signed [13:0] gain_sum;
    logic [11:0]        gain_b;
    logic signed [7:0]  offset;
    logic               held;
    logic [11:0]        gain_c;
    logic signed [9:0]  code_c;
    logic [27:0]        product;
    logic [11:0]        correction_d;
    logic signed [9:0]  code_d;
    logic signed [13:0] code_total;
    logic [7:0]         code_e;

    assign segment_index = pixel[8*color+4 +: 4];
    assign segment = gain_table[color][20*segment_index +: 20];

    // Stage a: segment base and slope
    always_ff @(posedge stage_a_clock or negedge rst_n) begin
      if (!rst_n) begin
        base_a <= '0;
        slope_a <= '0;
      end else begin
        base_a <= segment[11:0];
        slope_a <= segment[19:12];
      end
    end

    // Stage b: gain, clamped to 12 bits
    assign tilt = slope_a * $signed({1'b0, pixel_a[8*color +: 4]});
    assign gain_sum = $signed({2'b00, base_a}) + (14'(tilt) >>> 4);

    always_ff @(posedge stage_b_clock or negedge rst_n) begin
      if (!rst_n)
        gain_b <= '0;
      else if (gain_sum[13])
        gain_b <= '0;
      else if (gain_sum[12])
        gain_b <= 12'hFFF;
      else
        gain_b <= gain_sum[11:0];
    end

    // Stage c: code plus row offset
    // A held subpixel, code 0 under black level hold, takes zero gain and zero code, which
    // stages d and e turn into 0.
    assign offset = correct ? $signed(offsets[8*color +: 8]) : 8'sd0;
    assign held = hold_black & (pixel_b[8*color +: 8] == 8'd0);

    always_ff @(posedge stage_c_clock or negedge rst_n) begin
      if (!rst_n) begin
        gain_c <= '0;
        code_c <= '0;
      end else if (held) begin
        gain_c <= '0;
        code_c <= '0;
      end else begin
        gain_c <= gain_b;
        code_c <= $signed({2'b00, pixel_b[8*color +: 8]}) + 10'(offset);
      end
    end

    // Stage d: gain times drop
    assign product = gain_c * drop_c;

    always_ff @(posedge stage_d_clock or negedge rst_n) begin
      if (!rst_n) begin
        correction_d <= '0;
        code_d <= '0;
      end else begin
        correction_d <= product[27:16];
        code_d <= code_c;
      end
    end

    // Stage e: corrected code, clamped to 8 bits
    assign code_total = 14'(code_d) + $signed({2'b00, correction_d});

    always_ff @(posedge stage_e_clock or negedge rst_n) begin
      if (!rst_n)
        code_e <= '0;
      else if (code_total[13])
        code_e <= '0;
      else if (code_total[12:8] != 5'd0)
        code_e <= 8'hFF;
      else
        code_e <= code_total[7:0];
    end

    assign corrected[8*color +: 8] = code_e;
  end

endmodule
