// Classifier and configuration unit

module config_path (
  input  logic         clock,
  input  logic         datapath_rst_n,
  input  logic         por_rst_n,
  input  logic         fifo_valid,
  input  logic [27:0]  fifo_data,
  input  logic         overflow_toggle,
  input  logic         scan_enable_internal,
  input  logic         lut_write_ready,
  input  logic         offset_write_ready,
  output logic         fifo_take,
  output logic         correct_enable,
  output logic [15:0]  rail_gain,
  output logic [15:0]  trunk_gain,
  output logic [319:0] gain_red,
  output logic [319:0] gain_green,
  output logic [319:0] gain_blue,
  output logic         lut_write_valid,
  output logic [1:0]   lut_write_select,
  output logic [7:0]   lut_write_address,
  output logic [15:0]  lut_write_data,
  output logic         offset_write_valid,
  output logic [9:0]   offset_write_row,
  output logic [23:0]  offset_write_data,
  output logic         datapath_reset,
  output logic         bank_invalidate,
  output logic         irq
);

  logic        word_valid;
  logic [23:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [10:0] word_index;
  logic        burst_end;
  logic [1:0]  burst_class;
  logic [9:0]  row_index;
  logic [9:0]  row_count;
  logic        format_error;
  logic        length_error;

  // Connect the two as the core does
  stream_classifier u_classifier (
    .clock        (clock),
    .rst_n        (datapath_rst_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_take    (fifo_take),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_index   (word_index),
    .burst_end    (burst_end),
    .burst_class  (burst_class),
    .row_index    (row_index),
    .frame_start  (),
    .row_count    (row_count),
    .frame_active (),
    .format_error (format_error),
    .length_error (length_error)
  );

  config_unit u_config (
    .clock                (clock),
    .rst_n                (por_rst_n),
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
    .datapath_reset       (datapath_reset),
    .bank_invalidate      (bank_invalidate),
    .irq                  (irq)
  );

endmodule
