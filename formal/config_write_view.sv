// Configuration writes as the chip drives them

module config_write_view (
  input  logic        clock,
  input  logic        datapath_rst_n,
  input  logic        por_rst_n,
  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  input  logic        scan_enable_internal,
  input  logic        offset_write_valid,
  input  logic        offset_write_ready,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [10:0] word_index,
  input  logic        burst_end,
  input  logic [1:0]  burst_class,
  input  logic [4:0]  word_count,
  input  logic        write_active,
  input  logic [1:0]  write_target,
  input  logic [9:0]  write_index,
  input  logic [4:0]  write_remaining,
  input  logic        burst_overrun,
  input  logic        writes_pending,
  input  logic        register_strobe,
  input  logic        lut_write_valid,
  input  logic        check_packet,
  input  logic        decide_packet,
  input  logic [4:0]  decide_count,
  input  logic [16:0] decide_last_index,
  input  logic [16:0] first_index,
  output logic [9:0]  live_write_index
);

  logic in_burst;
  logic delivered;
  logic quiet;
  logic writes_clear;

  // Note whether the last entry taken left a burst open
  always_ff @(posedge clock or negedge datapath_rst_n) begin
    if (!datapath_rst_n)
      in_burst <= 1'b0;
    else if (fifo_valid && fifo_data[26])
      in_burst <= !fifo_data[24];
  end

  // Start a burst exactly after the previous one ended
  // The receiver marks a burst's first and last words from the DE samples around them and drops no entry, so the
  // proof takes the order as given. The bench runs check it on the chip.
  always_comb assume (!(fifo_valid && fifo_data[26]) || (fifo_data[25] == !in_burst));

  // Take every offset write at once
  // The lanes read the offsets only when a row starts, and no row starts while a packet's writes are issued, so the
  // proof takes it as given. The bench runs check it on the chip.
  always_comb assume (!(offset_write_valid && !offset_write_ready));

  // Keep the clock gates' test enable low, as every mode but scan test does
  always_comb assume (!scan_enable_internal);

  // Reset the datapath with the power-on reset
  always_comb assume (por_rst_n || !datapath_rst_n);

  // Note a word handed over since the classifier's reset
  always_ff @(posedge clock or negedge datapath_rst_n) begin
    if (!datapath_rst_n)
      delivered <= 1'b0;
    else if (word_valid)
      delivered <= 1'b1;
  end

  // Count the burst's words alike in both units
  always_comb assert (!in_burst || delivered || word_valid);
  always_comb assert (burst_end == (word_valid && word_last));
  always_comb assert (!(burst_end && burst_class == 2'd2) || (word_index >= 11'd3 && word_index <= 11'd18));
  always_comb assert (!(word_valid && !word_first) || word_count == (word_index >= 11'd31 ? 5'd31 : word_index[4:0]));
  always_comb assert (!(delivered && !word_valid)
                      || word_count == (word_index >= 11'd30 ? 5'd31 : word_index[4:0] + 5'd1));

  // Note a burst that started with no writes pending and has not been decided on
  always_ff @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n)
      quiet <= 1'b0;
    else if (word_valid && word_first)
      quiet <= !writes_pending;
    else if (decide_packet)
      quiet <= 1'b0;
  end

  // Accept a packet only with no writes pending
  assign writes_clear = !write_active && !register_strobe && !lut_write_valid && !offset_write_valid;
  always_comb assert (!quiet || writes_clear);
  always_comb assert (!((in_burst || word_valid) && !(word_valid && word_first) && !burst_overrun) || quiet);
  always_comb assert (!check_packet || quiet);
  always_comb assert (!decide_packet || writes_clear);
  always_comb assert (!(write_active && write_target != 2'd1) || !lut_write_valid);

  // Check and decide on a whole packet
  always_comb assert (!check_packet || (word_count >= 5'd4 && word_count <= 5'd19));
  always_comb assert (!(check_packet && decide_packet));
  always_comb assert (!decide_packet || (decide_count >= 5'd1 && decide_count <= 5'd16));
  always_comb assert (!decide_packet || (decide_last_index == first_index + {12'd0, decide_count} - 17'd1));

  // Keep a table packet's writes inside the table
  always_comb assert (!(write_active && write_target == 2'd1)
                      || ({1'b0, write_index} + {6'd0, write_remaining} <= 11'd256));
  always_comb assert (!write_active || write_remaining != 5'd0);

  // Show the write index only while it is issued
  assign live_write_index = write_active ? write_index : 10'd0;

endmodule

bind config_path config_write_view u_write_view (
  .clock              (clock),
  .datapath_rst_n     (datapath_rst_n),
  .por_rst_n          (por_rst_n),
  .fifo_valid         (fifo_valid),
  .fifo_data          (fifo_data),
  .scan_enable_internal (scan_enable_internal),
  .offset_write_valid (offset_write_valid),
  .offset_write_ready (offset_write_ready),
  .word_valid         (word_valid),
  .word_first         (word_first),
  .word_last          (word_last),
  .word_index         (word_index),
  .burst_end          (burst_end),
  .burst_class        (burst_class),
  .word_count         (u_config.word_count),
  .write_active       (u_config.write_active),
  .write_target       (u_config.write_target),
  .write_index        (u_config.write_index),
  .write_remaining    (u_config.write_remaining),
  .burst_overrun      (u_config.burst_overrun),
  .writes_pending     (u_config.writes_pending),
  .register_strobe    (u_config.register_strobe),
  .lut_write_valid    (lut_write_valid),
  .check_packet       (u_config.check_packet),
  .decide_packet      (u_config.decide_packet),
  .decide_count       (u_config.decide_count),
  .decide_last_index  (u_config.decide_last_index),
  .first_index        (u_config.first_index),
  .live_write_index   ()
);
