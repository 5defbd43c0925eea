// Bad inputs of the classifier proof's assumption flags
//
// One legal sequence must keep every flag of formal/classifier_assumptions.sv high, and each of twelve sequences that
// breaks one assumption must lower that assumption's flag. The run ends with CLASSIFIER ASSUMPTIONS PASS or FAIL.

`timescale 1ns / 1ps

module classifier_assumptions_tb;

  logic        clock = 1'b0;
  logic        rst_n;
  logic        por_rst_n;
  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        scan_enable_internal;
  logic        mbist_enable;
  logic        mbist_access;
  logic        mbist_compare;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [23:0] word_data;
  logic [11:0] holds;

  classifier_assumptions #(.GAP(33)) dut (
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
    .entry_first          (),
    .entry_last           (),
    .entry_vs_only        (),
    .in_burst             (),
    .in_burst_delayed     (),
    .since_end            (),
    .gap_vs               (),
    .gap_vs_count         (),
    .burst_open           (),
    .packet_header        (),
    .packet_position      (),
    .packet_table         (),
    .table_recent         (),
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

  always #4 clock = ~clock;

  // The classifier passes each word on one cycle after it takes the entry
  always_ff @(posedge clock) begin
    word_valid <= fifo_valid & fifo_data[26] & rst_n;
    word_first <= fifo_data[25];
    word_last <= fifo_data[24];
    word_data <= fifo_data[23:0];
  end

  // Flags seen low since the sequence started, sampled at each clock edge
  logic [11:0] seen_low;
  logic        watching = 1'b0;

  always @(posedge clock)
    if (watching)
      seen_low <= seen_low | ~holds;

  task automatic idle(input int cycles);
    fifo_valid = 1'b0;
    fifo_data = '0;
    repeat (cycles) @(negedge clock);
  endtask

  task automatic entry(input logic vs, input logic word, input logic first, input logic last, input logic [23:0] data);
    fifo_valid = 1'b1;
    fifo_data = {vs, word, first, last, data};
    @(negedge clock);
    fifo_valid = 1'b0;
    fifo_data = '0;
  endtask

  task automatic burst(input int words, input logic [23:0] header, input logic [23:0] address);
    for (int index = 0; index < words; index++)
      entry(1'b0, 1'b1, index == 0, index == words - 1, index == 0 ? header : index == 1 ? address : 24'(index));
  endtask

  task automatic marker();
    entry(1'b1, 1'b0, 1'b0, 1'b0, '0);
  endtask

  // Start from a power-on reset with the datapath reset, then release both
  task automatic start();
    watching = 1'b0;
    rst_n = 1'b0;
    por_rst_n = 1'b0;
    scan_enable_internal = 1'b0;
    mbist_enable = 1'b0;
    mbist_access = 1'b0;
    mbist_compare = 1'b0;
    idle(6);
    por_rst_n = 1'b1;
    idle(1);
    rst_n = 1'b1;
    idle(2);
    seen_low = '0;
    watching = 1'b1;
  endtask

  int failures = 0;

  task automatic finish(input int target, input string what);
    logic [11:0] expected;
    idle(2);
    watching = 1'b0;
    expected = target < 0 ? 12'd0 : 12'd1 << target;
    if (seen_low !== expected) begin
      failures++;
      $display("classifier assumptions: %s lowered flags %b, expected %b", what, seen_low, expected);
    end else
      $display("classifier assumptions: %s lowered %s as it must", what, target < 0 ? "no flag" : NAMES[target]);
  endtask

  initial begin
    fifo_valid = 1'b0;
    fifo_data = '0;

    // Legal: bursts with gaps, a VS marker gap of 40 cycles, a table packet with a quiet gap, an MBIST pass in reset,
    // and a burst cut by the power-on reset
    start();
    burst(6, 24'h000001, 24'h000002);
    idle(3);
    marker();
    idle(38);
    burst(6, 24'h000001, 24'h000002);
    idle(4);
    burst(4, 24'hD1C0DE, 24'h100000);
    idle(2);
    marker();
    idle(3);
    marker();
    idle(40);
    burst(4, 24'h000001, 24'h000002);
    idle(2);
    rst_n = 1'b0;
    idle(2);
    mbist_enable = 1'b1;
    idle(2);
    mbist_access = 1'b1;
    mbist_compare = 1'b1;
    idle(2);
    mbist_compare = 1'b0;
    mbist_access = 1'b0;
    mbist_enable = 1'b0;
    idle(5);
    rst_n = 1'b1;
    idle(2);
    entry(1'b0, 1'b1, 1'b1, 1'b0, 24'h000001);
    entry(1'b0, 1'b1, 1'b0, 1'b0, 24'h000002);
    por_rst_n = 1'b0;
    rst_n = 1'b0;
    idle(3);
    por_rst_n = 1'b1;
    idle(1);
    rst_n = 1'b1;
    idle(3);
    finish(-1, "the legal sequence");

    // A0: the datapath leaves reset while the power-on reset holds
    start();
    por_rst_n = 1'b0;
    idle(2);
    por_rst_n = 1'b1;
    finish(0, "a datapath out of reset under the power-on reset");

    // A1: a VS marker that carries a first flag
    start();
    entry(1'b1, 1'b0, 1'b1, 1'b0, '0);
    finish(1, "a VS marker with a first flag");

    // A2: a VS marker inside a burst
    start();
    entry(1'b0, 1'b1, 1'b1, 1'b0, 24'h000001);
    marker();
    entry(1'b0, 1'b1, 1'b0, 1'b1, 24'h000002);
    finish(2, "a VS marker inside a burst");

    // A3: a second first word inside a burst
    start();
    entry(1'b0, 1'b1, 1'b1, 1'b0, 24'h000001);
    entry(1'b0, 1'b1, 1'b1, 1'b1, 24'h000002);
    finish(3, "a first word inside a burst");

    // A4: a gap with a VS marker of 20 cycles
    start();
    burst(4, 24'h000001, 24'h000002);
    idle(2);
    marker();
    idle(16);
    burst(4, 24'h000001, 24'h000002);
    finish(4, "a gap of 20 cycles with a VS marker");

    // A5: four VS markers in the first four cycles of a gap
    start();
    burst(4, 24'h000001, 24'h000002);
    repeat (4)
      marker();
    idle(40);
    finish(5, "four VS markers in four cycles after a burst");

    // A6: a datapath reset in the gap after a table packet
    start();
    burst(4, 24'hD1C0DE, 24'h110000);
    idle(2);
    marker();
    idle(5);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(40);
    finish(6, "a datapath reset 8 cycles after a table packet");

    // A7: MBIST with the datapath out of reset
    start();
    mbist_enable = 1'b1;
    idle(1);
    mbist_enable = 1'b0;
    idle(6);
    finish(7, "MBIST out of reset");

    // A7: an MBIST access without MBIST
    start();
    mbist_access = 1'b1;
    idle(1);
    mbist_access = 1'b0;
    finish(8, "an MBIST access without MBIST");

    // A7: an MBIST compare without an access
    start();
    rst_n = 1'b0;
    mbist_enable = 1'b1;
    mbist_compare = 1'b1;
    idle(1);
    mbist_compare = 1'b0;
    mbist_enable = 1'b0;
    idle(5);
    rst_n = 1'b1;
    finish(9, "an MBIST compare without an access");

    // A7: scan on
    start();
    scan_enable_internal = 1'b1;
    idle(1);
    scan_enable_internal = 1'b0;
    finish(10, "scan on");

    // A8: a datapath reset alone that cuts a burst
    start();
    entry(1'b0, 1'b1, 1'b1, 1'b0, 24'h000001);
    entry(1'b0, 1'b1, 1'b0, 1'b0, 24'h000002);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(2);
    finish(11, "a datapath reset alone in a burst");

    if (failures == 0)
      $display("CLASSIFIER ASSUMPTIONS PASS");
    else
      $display("CLASSIFIER ASSUMPTIONS FAIL");
    $finish;
  end

endmodule
