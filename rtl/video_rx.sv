// Video receiver

module video_rx (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic [23:0] vin_d,
  input  logic        vin_de,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        vin_hs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vin_vs,
  output logic        fifo_write,
  output logic [27:0] fifo_write_data,
  input  logic        fifo_full,
  input  logic        fifo_reader_ready,
  output logic        overflow_toggle
);

  logic [23:0] capture_d;
  logic        capture_de;
  logic        capture_vs;
  logic        capture_started;
  logic        vs_was_low;
  logic        vs_rise;
  logic [23:0] held_d;
  logic        held_de;
  logic        held_first;
  logic        burst_dropping;
  logic        word_kept;
  logic        entry_due;
  logic        entry_accepted;
  logic        entry_dropped;

  // Capture inputs
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_d <= '0;
      capture_de <= 1'b0;
      capture_vs <= 1'b0;
      capture_started <= 1'b0;
    end else begin
      capture_d <= vin_d;
      capture_de <= vin_de;
      capture_vs <= vin_vs;
      capture_started <= 1'b1;
    end
  end

  // Detect the VS rising edge
  // The first sample after reset can't be an edge, so a VS held high through a reset starts no frame.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      vs_was_low <= 1'b0;
    end else begin
      vs_was_low <= capture_started & ~capture_vs;
    end
  end

  assign vs_rise = capture_vs & vs_was_low;

  // Hold each word one cycle until the next sample tells whether it ends its burst
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      held_d <= '0;
      held_de <= 1'b0;
      held_first <= 1'b0;
    end else begin
      held_d <= capture_d;
      held_de <= capture_de;
      held_first <= capture_de & ~held_de;
    end
  end

  // Push the entry or drop it
  // Once a word of a burst is dropped the rest of that burst is dropped too, so that the core never
  // sees a burst without its first word. A VS edge is still passed on alone.
  assign word_kept = held_de & (held_first | ~burst_dropping);
  assign entry_due = word_kept | vs_rise;
  assign entry_accepted = fifo_reader_ready & ~fifo_full;
  assign entry_dropped = (held_de & ~word_kept) | (entry_due & ~entry_accepted);
  assign fifo_write = entry_due & entry_accepted;

  assign fifo_write_data[27] = vs_rise;
  assign fifo_write_data[26] = word_kept;
  assign fifo_write_data[25] = held_first;
  assign fifo_write_data[24] = held_de & ~capture_de;
  assign fifo_write_data[23:0] = held_d;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_dropping <= 1'b0;
    end else if (word_kept) begin
      burst_dropping <= ~entry_accepted;
    end else if (~held_de) begin
      burst_dropping <= 1'b0;
    end
  end

  // Count drops by toggling
  // The power-on reset clears this flop, because a datapath reset must not look like a drop to the core.
  always_ff @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (entry_dropped) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

endmodule
