// Assumptions of the classifier proof at the receive block's ports
//
// The classifier miter assumes each ok_* output in every cycle, and classifier_assumption_check in
// formal/assumption_checks.sv checks the same outputs at every core clock edge of a bench run, so that the proof and
// the bench read one source.
//
// A0: the power-on reset holds the datapath reset. A1: an entry without a word is a VS marker alone. A2: it comes
// between bursts. A3: a burst starts with its first word and ends with its last. A4: a gap with a VS marker lasts at
// least GAP cycles from the last word to the next first word. A5: at most one VS marker per 2.95 cycles in a gap.
// A6: no reset and no MBIST in such a gap after a table packet before it has lasted GAP cycles. A7: MBIST only while
// the datapath is in reset and for four cycles after, an access only with MBIST and a compare only with an access,
// and scan is off. A8: a datapath reset cuts a burst only together with the power-on reset.

module classifier_assumptions #(
  parameter int GAP = 33
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  input  logic        scan_enable_internal,
  input  logic        mbist_enable,
  input  logic        mbist_access,
  input  logic        mbist_compare,
  // The classifier's words, which mark table packets
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [23:0] word_data,
  // What the miter's assertions read too
  output logic        entry_word,
  output logic        entry_first,
  output logic        entry_last,
  output logic        entry_vs_only,
  output logic        in_burst,
  output logic        in_burst_delayed,
  output logic [6:0]  since_end,
  output logic        gap_vs,
  output logic [5:0]  gap_vs_count,
  output logic        burst_open,
  output logic        packet_header,
  output logic [1:0]  packet_position,
  output logic        packet_table,
  output logic        table_recent,
  // One flag per assumption, high where it holds
  output logic        ok_reset_order,   // A0
  output logic        ok_vs_marker,     // A1
  output logic        ok_vs_between,    // A2
  output logic        ok_order,         // A3
  output logic        ok_gap,           // A4
  output logic        ok_density,       // A5
  output logic        ok_quiet,         // A6
  output logic        ok_mbist_reset,   // A7
  output logic        ok_mbist_access,  // A7
  output logic        ok_mbist_compare, // A7
  output logic        ok_scan,          // A7
  output logic        ok_cut            // A8
);

  // Decode the entries
  assign entry_word = fifo_valid & fifo_data[26];
  assign entry_first = entry_word & fifo_data[25];
  assign entry_last = entry_word & fifo_data[24];
  assign entry_vs_only = fifo_valid & ~fifo_data[26];

  // Follow the bursts at the FIFO
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      in_burst_delayed <= 1'b0;
    end else begin
      if (entry_first & ~entry_last)
        in_burst <= 1'b1;
      else if (entry_last)
        in_burst <= 1'b0;
      in_burst_delayed <= in_burst;
    end
  end

  // Time the gaps
  // These registers see a reset only at the clock edge, so that an assumption can still read the gap in the cycle
  // where a reset asserts.
  always_ff @(posedge clock) begin
    if (!por_rst_n) begin
      since_end <= 7'd127;
      gap_vs <= 1'b0;
      gap_vs_count <= 6'd0;
    end else begin
      if (entry_last)
        since_end <= 7'd1;
      else if (since_end != 7'd127)
        since_end <= since_end + 7'd1;

      if (entry_word) begin
        gap_vs <= 1'b0;
        gap_vs_count <= 6'd0;
      end else if (entry_vs_only & rst_n) begin
        gap_vs <= 1'b1;
        if (gap_vs_count != 6'd63)
          gap_vs_count <= gap_vs_count + 6'd1;
      end
    end
  end

  // Follow the bursts with a reset that acts only at the clock edge
  always_ff @(posedge clock) begin
    if (!rst_n)
      burst_open <= 1'b0;
    else if (entry_first & ~entry_last)
      burst_open <= 1'b1;
    else if (entry_last)
      burst_open <= 1'b0;
  end

  // Remember MBIST for four cycles
  logic [3:0] mbist_recent;

  always_ff @(posedge clock)
    mbist_recent <= {mbist_recent[2:0], mbist_enable};

  // Mark a table packet by its first two words as the classifier passes them on, until a burst starts at least GAP
  // cycles after the last one
  always_ff @(posedge clock) begin
    if (!por_rst_n) begin
      packet_header <= 1'b0;
      packet_position <= 2'd0;
      packet_table <= 1'b0;
      table_recent <= 1'b0;
    end else begin
      if (word_valid & word_first) begin
        packet_header <= word_data == 24'hD1C0DE;
        packet_position <= 2'd1;
        packet_table <= 1'b0;
      end else if (word_valid & (packet_position == 2'd1)) begin
        packet_position <= 2'd2;
        packet_table <= packet_header & ((word_data[23:16] == 8'h10) | (word_data[23:16] == 8'h11) |
                                         (word_data[23:16] == 8'h12));
      end
      if (word_valid & word_last & packet_table)
        table_recent <= 1'b1;
      else if (entry_first & (since_end >= 7'(GAP)))
        table_recent <= 1'b0;
    end
  end

  // The assumptions
  assign ok_reset_order = por_rst_n | ~rst_n;
  assign ok_scan = ~scan_enable_internal;
  assign ok_mbist_reset = ~(mbist_enable | (|mbist_recent)) | ~rst_n;
  assign ok_mbist_access = ~mbist_access | mbist_enable;
  assign ok_mbist_compare = ~mbist_compare | mbist_access;
  assign ok_vs_marker = ~rst_n | ~entry_vs_only | (fifo_data[27] & ~fifo_data[25] & ~fifo_data[24]);
  assign ok_vs_between = ~rst_n | ~entry_vs_only | ~in_burst;
  assign ok_order = ~rst_n | ~entry_word | (fifo_data[25] == ~in_burst);
  assign ok_gap = ~rst_n | ~(entry_first & gap_vs) | (since_end >= 7'(GAP));
  assign ok_density = ~rst_n | ~entry_vs_only | (since_end == 7'd127) |
                      (32'd2500 * 32'(gap_vs_count) <= 32'd848 * (32'(since_end) + 32'd2));
  assign ok_quiet = ~(~in_burst & table_recent & gap_vs & (since_end < 7'(GAP))) | (rst_n & por_rst_n & ~mbist_enable);
  assign ok_cut = ~(burst_open | (entry_first & ~entry_last)) | (rst_n | ~por_rst_n);

endmodule
