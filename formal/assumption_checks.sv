// Proof assumptions checked on the chip

// Lanes idle at every row request
module lanes_idle_check (
  input wire clock,
  input wire rst_n,
  input wire row_ready,
  input wire row_idle,
  input wire pending_valid
);

  initial $display("assumption checks: armed in %m");

  always @(posedge clock)
    if (rst_n && row_ready && !(row_idle && !pending_valid))
      $error("assumption checks: a row request at %0t found the lanes busy", $time);

endmodule

// Offset writes taken at once
module offset_write_check (
  input wire clock,
  input wire rst_n,
  input wire offset_write_valid,
  input wire offset_write_ready
);

  initial $display("assumption checks: armed in %m");

  always @(posedge clock)
    if (rst_n && offset_write_valid && !offset_write_ready)
      $error("assumption checks: an offset write waited at %0t", $time);

endmodule

// Receive entries in burst order
module stream_order_check (
  input wire        clock,
  input wire        rst_n,
  input wire        fifo_valid,
  input wire [27:0] fifo_data
);

  reg in_burst;

  initial $display("assumption checks: armed in %m");

  // Follow the bursts as the classifier takes them
  always @(posedge clock or negedge rst_n)
    if (!rst_n)
      in_burst <= 1'b0;
    else if (fifo_valid && fifo_data[26])
      in_burst <= !fifo_data[24];

  always @(posedge clock)
    if (rst_n && fifo_valid && fifo_data[26] && fifo_data[25] != !in_burst)
      $error("assumption checks: a word out of burst order at %0t", $time);

endmodule

// Datapath reset with the power-on reset
module reset_order_check (
  input wire clock,
  input wire por_rst_n,
  input wire datapath_rst_n
);

  initial $display("assumption checks: armed in %m");

  always @(posedge clock or negedge por_rst_n)
    if (!por_rst_n && datapath_rst_n)
      $error("assumption checks: the datapath left reset before the power-on reset at %0t", $time);

endmodule

// Functional and MBIST modes only
module test_mode_check (
  input wire clock,
  input wire test_mode
);

  initial $display("assumption checks: armed in %m");

  always @(posedge clock)
    if (test_mode)
      $error("assumption checks: TEST_MODE high at %0t", $time);

endmodule

// No power-on reset in the March
module march_reset_check (
  input wire       clock,
  input wire       rst_n,
  input wire [2:0] state
);

  localparam logic [2:0] MARCH = 3'd3;

  reg [2:0] last_state = 3'd0;

  initial $display("assumption checks: armed in %m");

  always @(posedge clock)
    last_state <= state;

  always @(negedge rst_n)
    if (last_state == MARCH)
      $error("assumption checks: a power-on reset in the March at %0t", $time);

endmodule

bind correction_lanes lanes_idle_check u_lanes_idle_check (
  .clock         (clock),
  .rst_n         (rst_n),
  .row_ready     (row_ready),
  .row_idle      (row_idle),
  .pending_valid (pending_valid)
);

bind config_unit offset_write_check u_offset_write_check (
  .clock              (clock),
  .rst_n              (rst_n),
  .offset_write_valid (offset_write_valid),
  .offset_write_ready (offset_write_ready)
);

bind stream_classifier stream_order_check u_stream_order_check (
  .clock      (clock),
  .rst_n      (rst_n),
  .fifo_valid (fifo_valid),
  .fifo_data  (fifo_data)
);

bind decoupage_core reset_order_check u_reset_order_check (
  .clock          (clk_core),
  .por_rst_n      (core_por_rst_n),
  .datapath_rst_n (core_dp_rst_n)
);

bind decoupage_core test_mode_check u_test_mode_check (
  .clock     (clk_core),
  .test_mode (test_mode)
);

bind mbist_controller march_reset_check u_march_reset_check (
  .clock (clock),
  .rst_n (rst_n),
  .state (state)
);
