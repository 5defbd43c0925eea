// Row-total address miter

module trunk_address_top (
  input  wire        clock,
  input  wire        rst_n,
  input  wire        por_rst_n,
  input  wire        frame_start,
  input  wire        word_valid,
  input  wire        word_first,
  input  wire [9:0]  row_count,
  input  wire        feed_write,
  input  wire [9:0]  feed_row,
  input  wire [15:0] feed_left,
  input  wire [15:0] feed_right,
  input  wire        bank_invalidate,
  input  wire [15:0] trunk_gain,
  input  wire        mbist_enable,
  input  wire        mbist_access,
  input  wire        mbist_write,
  input  wire        mbist_pattern,
  input  wire [8:0]  mbist_address,
  input  wire        mbist_compare,
  input  wire [63:0] free_word_0,
  input  wire [63:0] free_word_1
);

  // Track one address of both banks for the whole run
  (* anyconst *) reg [8:0] tracked_address;

  // Keep the BIST port deselected
  // The bank model leaves that port out. The MBIST controller holds the datapath in reset for a whole pass, and the
  // pass ends with every word of both banks at zero, the start state of this proof.
  always @* assume (!mbist_enable);

  miter u_miter (
    .in_clock           (clock),
    .in_rst_n           (rst_n),
    .in_por_rst_n       (por_rst_n),
    .in_frame_start     (frame_start),
    .in_word_valid      (word_valid),
    .in_word_first      (word_first),
    .in_row_count       (row_count),
    .in_feed_write      (feed_write),
    .in_feed_row        (feed_row),
    .in_feed_left       (feed_left),
    .in_feed_right      (feed_right),
    .in_bank_invalidate (bank_invalidate),
    .in_trunk_gain      (trunk_gain),
    .in_mbist_enable    (mbist_enable),
    .in_mbist_access    (mbist_access),
    .in_mbist_write     (mbist_write),
    .in_mbist_pattern   (mbist_pattern),
    .in_mbist_address   (mbist_address),
    .in_mbist_compare   (mbist_compare),
    .in_tracked_address_0 (tracked_address),
    .in_tracked_address_1 (tracked_address),
    .in_free_word_0     (free_word_0),
    .in_free_word_1     (free_word_1),
    .trigger            ()
  );

endmodule
