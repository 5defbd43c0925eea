// Panel transmitter

module panel_tx (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic        fifo_valid,
  input  logic [49:0] fifo_data,
  output logic        fifo_take,
  input  logic        show_flags_raw,
  input  logic [7:0]  fail_flags_raw,
  output logic [23:0] vout_d,
  output logic        vout_de,
  output logic        vout_ls,
  output logic        vout_fs
);

  logic        sending;
  logic        second_half;
  logic [8:0]  pair_count;
  logic        row_start;
  logic        pair_due;
  logic        row_dry;
  logic        row_done;
  logic [23:0] pixel_d;
  logic        pixel_de;
  logic        pixel_ls;
  logic        pixel_fs;
  logic        show_flags;
  logic [7:0]  fail_flags;

  // Decide this clock's pixel
  // A pair is due at every even pixel of a row, and an empty FIFO then ends the row at once.
  assign row_start = ~sending & fifo_valid & fifo_data[48];
  assign pair_due = sending & ~second_half;
  assign row_dry = pair_due & ~fifo_valid;
  assign row_done = sending & second_half & (pair_count == 9'd511);

  // Take a pair after its second pixel, and discard pairs that arrive outside a row
  assign fifo_take = (sending & second_half) | (~sending & fifo_valid & ~fifo_data[48]);

  // Track the row
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      second_half <= 1'b0;
      pair_count <= '0;
    end else if (row_start) begin
      sending <= 1'b1;
      second_half <= 1'b1;
      pair_count <= '0;
    end else if (row_dry | row_done) begin
      sending <= 1'b0;
      second_half <= 1'b0;
    end else if (sending) begin
      second_half <= ~second_half;
      if (second_half) begin
        pair_count <= pair_count + 9'd1;
      end
    end
  end

  // Register the output pixel
  // Only RESET_N clears these registers at once. A datapath reset empties the FIFO's read side and ends
  // the row above, so these registers clear at the next rising edge of VOUT_CLK.
  always_ff @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n) begin
      pixel_d <= '0;
      pixel_de <= 1'b0;
      pixel_ls <= 1'b0;
      pixel_fs <= 1'b0;
    end else if (row_start) begin
      pixel_d <= fifo_data[23:0];
      pixel_de <= 1'b1;
      pixel_ls <= 1'b1;
      pixel_fs <= fifo_data[49];
    end else if (pair_due & fifo_valid) begin
      pixel_d <= fifo_data[23:0];
      pixel_de <= 1'b1;
      pixel_ls <= 1'b0;
      pixel_fs <= 1'b0;
    end else if (sending & second_half) begin
      pixel_d <= fifo_data[47:24];
      pixel_de <= 1'b1;
      pixel_ls <= 1'b0;
      pixel_fs <= 1'b0;
    end else begin
      pixel_d <= '0;
      pixel_de <= 1'b0;
      pixel_ls <= 1'b0;
      pixel_fs <= 1'b0;
    end
  end

  // Synchronize the MBIST display
  sync_cell u_show_sync (
    .clock (clock),
    .rst_n (por_rst_n),
    .d     (show_flags_raw),
    .q     (show_flags)
  );

  genvar flag_index;
  generate
    for (flag_index = 0; flag_index < 8; flag_index = flag_index + 1) begin : gen_flag_sync
      sync_cell u_flag_sync (
        .clock (clock),
        .rst_n (por_rst_n),
        .d     (fail_flags_raw[flag_index]),
        .q     (fail_flags[flag_index])
      );
    end
  endgenerate

  // Select the MBIST display
  // The datapath registers are held in reset during MBIST, so the display bypasses them from the synchronizers.
  assign vout_d = show_flags ? {16'd0, fail_flags} : pixel_d;
  assign vout_de = pixel_de & ~show_flags;
  assign vout_ls = pixel_ls & ~show_flags;
  assign vout_fs = pixel_fs & ~show_flags;

endmodule
