// Proof assumptions checked on the chip

// Lanes idle at every row request
module lanes_idle_check (
  input wire clock,
  input wire rst_n,
  input wire row_ready,
  input wire row_idle,
  input wire pending_valid
);

  // Count the cycles that the lanes have been idle, for the margin that each row request finds
  integer idle_cycles = 0;

  initial $display("assumption checks: armed in %m");

  always @(posedge clock) begin
    if (rst_n && row_ready && !(row_idle && !pending_valid))
      $error("assumption checks: a row request at %0t found the lanes busy", $time);
    if (rst_n && row_ready && idle_cycles < 100000)
      $display("assumption records: lanes idle for %0d cycles before a row request", idle_cycles);
    if (!rst_n || !row_idle || pending_valid || row_ready)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
  end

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

// The classifier proof's assumptions A0 to A8, from the same source as the proof
module classifier_assumption_check (
  input wire        clock,
  input wire        rst_n,
  input wire        por_rst_n,
  input wire        fifo_valid,
  input wire [27:0] fifo_data,
  input wire        scan_enable_internal,
  input wire        mbist_enable,
  input wire        mbist_access,
  input wire        mbist_compare,
  input wire        word_valid,
  input wire        word_first,
  input wire        word_last,
  input wire [23:0] word_data
);

  wire [11:0] holds;
  wire        entry_first;
  wire        entry_vs_only;
  wire [6:0]  since_end;
  wire        gap_vs;
  wire        burst_open;
  wire        table_recent;

  classifier_assumptions #(.GAP(33)) u_assumptions (
    .clock                (clock),
    .rst_n                (rst_n),
    .por_rst_n            (por_rst_n),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .scan_enable_internal (scan_enable_internal),
    .mbist_enable         (mbist_enable),
    .mbist_access         (mbist_access),
    .mbist_compare        (mbist_compare),
    .word_valid           (word_valid),
    .word_first           (word_first),
    .word_last            (word_last),
    .word_data            (word_data),
    .entry_word           (),
    .entry_first          (entry_first),
    .entry_last           (),
    .entry_vs_only        (entry_vs_only),
    .in_burst             (),
    .in_burst_delayed     (),
    .since_end            (since_end),
    .gap_vs               (gap_vs),
    .gap_vs_count         (),
    .burst_open           (burst_open),
    .packet_header        (),
    .packet_position      (),
    .packet_table         (),
    .table_recent         (table_recent),
    .ok_reset_order       (holds[0]),
    .ok_vs_marker         (holds[1]),
    .ok_vs_between        (holds[2]),
    .ok_order             (holds[3]),
    .ok_gap               (holds[4]),
    .ok_density           (holds[5]),
    .ok_quiet             (holds[6]),
    .ok_mbist_reset       (holds[7]),
    .ok_mbist_access      (holds[8]),
    .ok_mbist_compare     (holds[9]),
    .ok_scan              (holds[10]),
    .ok_cut               (holds[11])
  );

  localparam string NAMES [12] = '{"A0 reset order", "A1 VS marker", "A2 VS marker between bursts",
                                   "A3 burst order", "A4 gap after a VS marker", "A5 VS marker density",
                                   "A6 quiet gap after a table packet", "A7 MBIST in reset",
                                   "A7 MBIST access", "A7 MBIST compare", "A7 scan off",
                                   "A8 reset cutting a burst"};

  // The registers behind the flags start unknown, as in the proof, until the power-on reset has set them
  reg started = 1'b0;

  initial $display("assumption checks: armed in %m");

  // What the run gave the assumptions to check, a line for each gap with a VS marker, each burst that a reset cuts
  // and each MBIST pass
  reg last_mbist = 1'b0;

  always @(posedge clock) begin
    if (!por_rst_n)
      started <= 1'b1;
    last_mbist <= mbist_enable;
    if (started) begin
      for (int index = 0; index < 12; index++)
        if (holds[index] !== 1'b1)
          $error("assumption checks: classifier assumption %s broken at %0t", NAMES[index], $time);
      if (rst_n & entry_first & gap_vs)
        $display("assumption records: classifier gap of %0d cycles with a VS marker%s", since_end,
                 table_recent ? ", after a table packet" : "");
      if (burst_open & !rst_n)
        $display("assumption records: classifier burst cut by a reset at %0t", $time);
      if (mbist_enable & !last_mbist)
        $display("assumption records: classifier MBIST pass starts at %0t", $time);
    end
  end

endmodule

// MBIST accesses only while the datapath is in reset
// The lanes' gating proof lets the offset macro's read data change only after a read on either port, and takes the
// MBIST port's reads to come while the lanes are held in reset.
module mbist_access_reset_check (
  input wire clock,
  input wire datapath_rst_n,
  input wire mbist_access
);

  initial $display("assumption checks: armed in %m");

  always @(posedge clock)
    if (mbist_access === 1'b1 && datapath_rst_n !== 1'b0)
      $error("assumption checks: an MBIST access at %0t found the datapath out of reset", $time);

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

bind decoupage_core classifier_assumption_check u_classifier_assumption_check (
  .clock                (clk_core),
  .rst_n                (core_dp_rst_n),
  .por_rst_n            (core_por_rst_n),
  .fifo_valid           (rx_valid),
  .fifo_data            (rx_data),
  .scan_enable_internal (scan_enable_internal),
  .mbist_enable         (mbist_enable),
  .mbist_access         (mbist_access),
  .mbist_compare        (mbist_compare),
  .word_valid           (word_valid),
  .word_first           (word_first),
  .word_last            (word_last),
  .word_data            (word_data)
);

bind correction_lanes mbist_access_reset_check u_mbist_access_reset_check (
  .clock          (clock),
  .datapath_rst_n (rst_n),
  .mbist_access   (mbist_access)
);
