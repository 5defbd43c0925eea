// Decoupage-IRC core

module decoupage_core (
  input  logic        clk_core,
  input  logic        vin_clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] vin_d,
  input  logic        vin_de,
  input  logic        vin_hs,
  input  logic        vin_vs,
  output logic        vout_clk,
  output logic [23:0] vout_d,
  output logic        vout_de,
  output logic        vout_ls,
  output logic        vout_fs,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        irq
);

  // Clocks and resets
  logic         pix_clk;
  logic         scan_enable_internal;
  logic         mbist_request;
  logic         datapath_reset_n;
  logic         config_datapath_reset;
  logic         mbist_datapath_hold;
  logic         core_por_rst_n;
  logic         pixel_por_rst_n;
  logic         core_dp_rst_n;
  logic         pixel_dp_rst_n;

  // Receive path
  logic         rx_write;
  logic [27:0]  rx_write_data;
  logic         rx_full;
  logic         rx_reader_ready;
  logic         rx_valid;
  logic [27:0]  rx_data;
  logic         rx_take;
  logic         overflow_toggle;

  // Word stream
  logic         word_valid;
  logic [23:0]  word_data;
  logic         word_first;
  logic         word_last;
  logic [10:0]  word_index;
  logic         burst_end;
  logic [1:0]   burst_class;
  logic [9:0]   row_index;
  logic         frame_start;
  logic [9:0]   row_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         frame_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         format_error;
  logic         length_error;

  // Active registers and configuration writes
  logic         correct_enable;
  logic         black_hold;
  logic [15:0]  rail_gain;
  logic [15:0]  trunk_gain;
  logic [319:0] gain_red;
  logic [319:0] gain_green;
  logic [319:0] gain_blue;
  logic         lut_write_valid;
  logic [1:0]   lut_write_select;
  logic [7:0]   lut_write_address;
  logic [15:0]  lut_write_data;
  logic         lut_write_ready;
  logic         offset_write_valid;
  logic [9:0]   offset_write_row;
  logic [23:0]  offset_write_data;
  logic         offset_write_ready;
  logic         bank_invalidate;

  // Row window and feeds
  logic         window_write;
  logic         window_bank;
  logic [8:0]   window_address;
  logic [63:0]  window_data;
  logic         row_ready;
  logic [9:0]   row_ready_index;
  logic         row_ready_bank;
  logic [17:0]  row_feed_left;
  logic         feed_write;
  logic [9:0]   feed_row;
  logic [15:0]  feed_left;
  logic [15:0]  feed_right;
  logic [15:0]  trunk_left;
  logic [15:0]  trunk_right;
  logic         trunk_ready;

  // Send path
  logic         tx_write;
  logic [49:0]  tx_write_data;
  logic         tx_full;
  logic         tx_reader_ready;
  logic         tx_valid;
  logic [49:0]  tx_data;
  logic         tx_take;
  logic [23:0]  panel_d;

  // MBIST bus
  logic         mbist_enable;
  logic         mbist_access;
  logic         mbist_write;
  logic         mbist_pattern;
  logic [8:0]   mbist_address;
  logic         mbist_compare;
  logic [2:0]   estimator_fail;
  logic [1:0]   trunk_fail;
  logic [2:0]   lanes_fail;
  logic [7:0]   fail_flags;
  logic         show_flags;

  // Scan chain ends, connected by the scan insertion step
  wire  [3:0]   scan_out = 4'b0;

  // Select the pixel clock
  clock_mux u_pixel_clock_mux (
    .clock_0   (vin_clk),
    .clock_1   (clk_core),
    .select    (test_mode),
    .clock_out (pix_clk)
  );

  assign vout_clk = pix_clk;

  // Decode the test pins
  assign scan_enable_internal = scan_en & test_mode;
  assign mbist_request = scan_en & ~test_mode;

  // Synchronize the resets
  // Test mode masks the two internal reset requests, because they come from flops on the scan
  // chains and would otherwise reset the datapath while the chains shift.
  assign datapath_reset_n = reset_n & (test_mode | ~(config_datapath_reset | mbist_datapath_hold));

  reset_sync u_core_por_reset (
    .clock       (clk_core),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_por_rst_n)
  );

  reset_sync u_pixel_por_reset (
    .clock       (pix_clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .reset_out_n (pixel_por_rst_n)
  );

  reset_sync u_core_dp_reset (
    .clock       (clk_core),
    .reset_n     (datapath_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_dp_rst_n)
  );

  reset_sync u_pixel_dp_reset (
    .clock       (pix_clk),
    .reset_n     (datapath_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (pixel_dp_rst_n)
  );

  // Receive video
  video_rx u_video_rx (
    .clock             (pix_clk),
    .rst_n             (pixel_dp_rst_n),
    .por_rst_n         (pixel_por_rst_n),
    .vin_d             (vin_d),
    .vin_de            (vin_de),
    .vin_hs            (vin_hs),
    .vin_vs            (vin_vs),
    .fifo_write        (rx_write),
    .fifo_write_data   (rx_write_data),
    .fifo_full         (rx_full),
    .fifo_reader_ready (rx_reader_ready),
    .overflow_toggle   (overflow_toggle)
  );

  async_fifo #(
    .WIDTH        (28),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .write_clock        (pix_clk),
    .scan_enable_internal (scan_enable_internal),
    .write_rst_n        (pixel_dp_rst_n),
    .write_valid        (rx_write),
    .write_data         (rx_write_data),
    .write_full         (rx_full),
    .write_reader_ready (rx_reader_ready),
    .read_clock         (clk_core),
    .read_rst_n         (core_dp_rst_n),
    .read_valid         (rx_valid),
    .read_data          (rx_data),
    .read_take          (rx_take)
  );

  // Classify bursts
  stream_classifier u_classifier (
    .clock        (clk_core),
    .rst_n        (core_dp_rst_n),
    .fifo_valid   (rx_valid),
    .fifo_data    (rx_data),
    .fifo_take    (rx_take),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_index   (word_index),
    .burst_end    (burst_end),
    .burst_class  (burst_class),
    .row_index    (row_index),
    .frame_start  (frame_start),
    .row_count    (row_count),
    .frame_active (frame_active),
    .format_error (format_error),
    .length_error (length_error)
  );

  // Configure
  config_unit u_config (
    .clock                (clk_core),
    .rst_n                (core_por_rst_n),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_first           (word_first),
    .word_last            (word_last),
    .burst_end            (burst_end),
    .burst_class          (burst_class),
    .row_index            (row_index),
    .row_count            (row_count),
    .format_error         (format_error),
    .length_error         (length_error),
    .overflow_toggle      (overflow_toggle),
    .scan_enable_internal (scan_enable_internal),
    .correct_enable       (correct_enable),
    .black_hold           (black_hold),
    .rail_gain            (rail_gain),
    .trunk_gain           (trunk_gain),
    .gain_red             (gain_red),
    .gain_green           (gain_green),
    .gain_blue            (gain_blue),
    .lut_write_valid      (lut_write_valid),
    .lut_write_select     (lut_write_select),
    .lut_write_address    (lut_write_address),
    .lut_write_data       (lut_write_data),
    .lut_write_ready      (lut_write_ready),
    .offset_write_valid   (offset_write_valid),
    .offset_write_row     (offset_write_row),
    .offset_write_data    (offset_write_data),
    .offset_write_ready   (offset_write_ready),
    .datapath_reset       (config_datapath_reset),
    .bank_invalidate      (bank_invalidate),
    .irq                  (irq)
  );

  // Estimate currents
  current_estimator u_estimator (
    .clock             (clk_core),
    .scan_enable_internal (scan_enable_internal),
    .rst_n             (core_dp_rst_n),
    .por_rst_n         (core_por_rst_n),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_index        (word_index),
    .burst_end         (burst_end),
    .burst_class       (burst_class),
    .row_index         (row_index),
    .lut_write_valid   (lut_write_valid),
    .lut_write_select  (lut_write_select),
    .lut_write_address (lut_write_address),
    .lut_write_data    (lut_write_data),
    .lut_write_ready   (lut_write_ready),
    .window_write      (window_write),
    .window_bank       (window_bank),
    .window_address    (window_address),
    .window_data       (window_data),
    .row_ready         (row_ready),
    .row_ready_index   (row_ready_index),
    .row_ready_bank    (row_ready_bank),
    .row_feed_left     (row_feed_left),
    .feed_write        (feed_write),
    .feed_row          (feed_row),
    .feed_left         (feed_left),
    .feed_right        (feed_right),
    .mbist_enable      (mbist_enable),
    .mbist_access      (mbist_access),
    .mbist_write       (mbist_write),
    .mbist_pattern     (mbist_pattern),
    .mbist_address     (mbist_address),
    .mbist_compare     (mbist_compare),
    .mbist_fail        (estimator_fail)
  );

  // Walk the trunk drop
  trunk_engine u_trunk (
    .clock           (clk_core),
    .scan_enable_internal (scan_enable_internal),
    .rst_n           (core_dp_rst_n),
    .por_rst_n       (core_por_rst_n),
    .frame_start     (frame_start),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .row_count       (row_count),
    .feed_write      (feed_write),
    .feed_row        (feed_row),
    .feed_left       (feed_left),
    .feed_right      (feed_right),
    .bank_invalidate (bank_invalidate),
    .trunk_gain      (trunk_gain),
    .trunk_left      (trunk_left),
    .trunk_right     (trunk_right),
    .trunk_ready     (trunk_ready),
    .mbist_enable    (mbist_enable),
    .mbist_access    (mbist_access),
    .mbist_write     (mbist_write),
    .mbist_pattern   (mbist_pattern),
    .mbist_address   (mbist_address),
    .mbist_compare   (mbist_compare),
    .mbist_fail      (trunk_fail)
  );

  // Correct the rows
  correction_lanes #(
    .LANES (2)
  ) u_lanes (
    .clock              (clk_core),
    .scan_enable_internal (scan_enable_internal),
    .rst_n              (core_dp_rst_n),
    .por_rst_n          (core_por_rst_n),
    .row_ready          (row_ready),
    .row_ready_index    (row_ready_index),
    .row_ready_bank     (row_ready_bank),
    .row_feed_left      (row_feed_left),
    .trunk_left         (trunk_left),
    .trunk_right        (trunk_right),
    .trunk_ready        (trunk_ready),
    .correct_enable     (correct_enable),
    .black_hold         (black_hold),
    .rail_gain          (rail_gain),
    .gain_red           (gain_red),
    .gain_green         (gain_green),
    .gain_blue          (gain_blue),
    .window_write       (window_write),
    .window_bank        (window_bank),
    .window_address     (window_address),
    .window_data        (window_data),
    .offset_write_valid (offset_write_valid),
    .offset_write_row   (offset_write_row),
    .offset_write_data  (offset_write_data),
    .offset_write_ready (offset_write_ready),
    .fifo_write         (tx_write),
    .fifo_write_data    (tx_write_data),
    .fifo_full          (tx_full),
    .fifo_reader_ready  (tx_reader_ready),
    .mbist_enable       (mbist_enable),
    .mbist_access       (mbist_access),
    .mbist_write        (mbist_write),
    .mbist_pattern      (mbist_pattern),
    .mbist_address      (mbist_address),
    .mbist_compare      (mbist_compare),
    .mbist_fail         (lanes_fail)
  );

  // Send rows back to the pixel domain
  async_fifo #(
    .WIDTH        (50),
    .ADDRESS_BITS (4)
  ) u_tx_fifo (
    .write_clock        (clk_core),
    .scan_enable_internal (scan_enable_internal),
    .write_rst_n        (core_dp_rst_n),
    .write_valid        (tx_write),
    .write_data         (tx_write_data),
    .write_full         (tx_full),
    .write_reader_ready (tx_reader_ready),
    .read_clock         (pix_clk),
    .read_rst_n         (pixel_dp_rst_n),
    .read_valid         (tx_valid),
    .read_data          (tx_data),
    .read_take          (tx_take)
  );

  panel_tx u_panel_tx (
    .clock          (pix_clk),
    .rst_n          (pixel_dp_rst_n),
    .por_rst_n      (pixel_por_rst_n),
    .fifo_valid     (tx_valid),
    .fifo_data      (tx_data),
    .fifo_take      (tx_take),
    .show_flags_raw (show_flags),
    .fail_flags_raw (fail_flags),
    .vout_d         (panel_d),
    .vout_de        (vout_de),
    .vout_ls        (vout_ls),
    .vout_fs        (vout_fs)
  );

  // Run MBIST
  assign fail_flags = {lanes_fail[2], trunk_fail, lanes_fail[1:0], estimator_fail};

  mbist_controller u_mbist (
    .clock          (clk_core),
    .scan_enable_internal (scan_enable_internal),
    .rst_n          (core_por_rst_n),
    .request_raw    (mbist_request),
    .mbist_enable   (mbist_enable),
    .mbist_access   (mbist_access),
    .mbist_write    (mbist_write),
    .mbist_pattern  (mbist_pattern),
    .mbist_address  (mbist_address),
    .mbist_compare  (mbist_compare),
    .fail_flags     (fail_flags),
    .datapath_hold  (mbist_datapath_hold),
    .show_flags     (show_flags),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Put the scan outputs on the low panel bits in test mode
  assign vout_d[23:4] = panel_d[23:4];
  assign vout_d[3:0] = test_mode ? scan_out : panel_d[3:0];

endmodule
