// Receive path for the FIFO survivor

module survivor_rx_path (
  input  wire        vin_clock,
  input  wire        core_clock,
  input  wire        datapath_reset_n,
  input  wire        write_valid,
  input  wire [27:0] write_data,
  output wire        write_full,
  output wire        write_reader_ready,
  output wire        word_valid,
  output wire [23:0] word_data,
  output wire        word_first,
  output wire        word_last,
  output wire [10:0] word_index,
  output wire        burst_end,
  output wire [1:0]  burst_class,
  output wire [9:0]  row_index,
  output wire        frame_start,
  output wire [9:0]  row_count,
  output wire        frame_active,
  output wire        format_error,
  output wire        length_error
);

  wire pixel_dp_rst_n;
  wire core_dp_rst_n;
  wire rx_valid;
  wire [27:0] rx_data;
  wire rx_take;

  // Reset both sides from one request, as the core does with TEST_MODE low
  reset_sync u_pixel_dp_reset (
    .clock       (vin_clock),
    .reset_n     (datapath_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (pixel_dp_rst_n)
  );

  reset_sync u_core_dp_reset (
    .clock       (core_clock),
    .reset_n     (datapath_reset_n),
    .test_mode   (1'b0),
    .reset_out_n (core_dp_rst_n)
  );

  async_fifo #(
    .WIDTH        (28),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .write_clock          (vin_clock),
    .scan_enable_internal (1'b0),
    .write_rst_n          (pixel_dp_rst_n),
    .write_valid          (write_valid),
    .write_data           (write_data),
    .write_full           (write_full),
    .write_reader_ready   (write_reader_ready),
    .read_clock           (core_clock),
    .read_rst_n           (core_dp_rst_n),
    .read_valid           (rx_valid),
    .read_data            (rx_data),
    .read_take            (rx_take)
  );

  stream_classifier u_classifier (
    .clock        (core_clock),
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

endmodule
