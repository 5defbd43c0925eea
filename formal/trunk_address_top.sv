// Row-total address miter with the MBIST controller

module trunk_address_top (
  input  wire        clock,
  input  wire        scan_enable_internal,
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
  input  wire        mbist_request,
  input  wire [7:0]  fail_flags,
  input  wire [63:0] free_word_0,
  input  wire [63:0] free_word_1
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] OPEN = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  // Track one address and its partner in both banks for the whole run
  (* anyconst *) reg [8:0] tracked_address;
  wire [8:0] partner_address = tracked_address ^ 9'd2;

  wire       mbist_enable;
  wire       mbist_access;
  wire       mbist_write;
  wire       mbist_pattern;
  wire [8:0] mbist_address;
  wire       mbist_compare;
  wire       datapath_hold;
  wire [2:0] state;
  wire [2:0] element;
  wire       phase;
  wire [8:0] address;
  wire [2:0] wait_count;

  // Run MBIST as the core does
  mbist_controller u_mbist (
    .clock                (clock),
    .scan_enable_internal (scan_enable_internal),
    .rst_n                (por_rst_n),
    .request_raw          (mbist_request),
    .mbist_enable         (mbist_enable),
    .mbist_access         (mbist_access),
    .mbist_write          (mbist_write),
    .mbist_pattern        (mbist_pattern),
    .mbist_address        (mbist_address),
    .mbist_compare        (mbist_compare),
    .fail_flags           (fail_flags),
    .datapath_hold        (datapath_hold),
    .show_flags           (),
    .bist_done            (),
    .bist_fail            (),
    .state                (state),
    .element              (element),
    .phase                (phase),
    .address              (address),
    .wait_count           (wait_count)
  );

  // Follow each March operation to the banks
  // An operation reaches the bus register, then the port register, and has changed the bank three cycles after the
  // controller issued it. A power-on reset drops the operations on their way, as it clears both registers.
  reg  [15:0] issued_1;
  reg  [15:0] issued_2;
  reg  [15:0] landed;

  always @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n) begin
      issued_1 <= 16'd0;
      issued_2 <= 16'd0;
      landed <= 16'd0;
    end else begin
      issued_1 <= {state, element, phase, address};
      issued_2 <= issued_1;
      landed <= issued_2;
    end
  end

  wire [2:0] landed_state = landed[15:13];
  wire [2:0] landed_element = landed[12:10];
  wire       landed_phase = landed[9];
  wire [8:0] landed_address = landed[8:0];

  // Keep RESET_N high through the March
  // A reset there leaves March patterns in the banks, which the datapath reads only in a frame that skips rows.
  reg  [2:0] last_state;

  always @(posedge clock)
    last_state <= state;

  always @* assume (por_rst_n || last_state != MARCH);

  // Choose the checks of the tracked pair
  // Element 0 writes both words alike in both copies, and from then on MBIST keeps them alike place by place.
  // Element 4 writes zeros, which are alike in either order, so the datapath can take the banks back after the pass.
  wire       landed_march = landed_state == MARCH;
  wire       landed_clear = (landed_march && landed_element == 3'd5) || landed_state == CLOSE || landed_state == SETTLE;
  wire       check_order = landed_state == IDLE || landed_state == HOLD || landed_state == OPEN
                           || landed_state == DONE || landed_clear;
  wire       check_place = landed_march || landed_clear;
  wire [1:0] check_known;
  wire [1:0] check_zero;

  assign check_known[0] = !(landed_march && landed_element == 3'd0) || landed_address >= tracked_address;
  assign check_known[1] = !(landed_march && landed_element == 3'd0) || landed_address >= partner_address;
  assign check_zero[0] = landed_clear || (landed_march && landed_element == 3'd4
                                          && (tracked_address > landed_address
                                              || (tracked_address == landed_address && landed_phase)));
  assign check_zero[1] = landed_clear || (landed_march && landed_element == 3'd4
                                          && (partner_address > landed_address
                                              || (partner_address == landed_address && landed_phase)));

  // Hold the datapath in reset for the pass
  // The core's reset synchronizer asserts the datapath reset in the same cycle as the hold.
  miter u_miter (
    .in_clock                (clock),
    .in_scan_enable_internal (scan_enable_internal),
    .in_rst_n                (rst_n && !datapath_hold),
    .in_por_rst_n            (por_rst_n),
    .in_frame_start          (frame_start),
    .in_word_valid           (word_valid),
    .in_word_first           (word_first),
    .in_row_count            (row_count),
    .in_feed_write           (feed_write),
    .in_feed_row             (feed_row),
    .in_feed_left            (feed_left),
    .in_feed_right           (feed_right),
    .in_bank_invalidate      (bank_invalidate),
    .in_trunk_gain           (trunk_gain),
    .in_mbist_enable         (mbist_enable),
    .in_mbist_access         (mbist_access),
    .in_mbist_write          (mbist_write),
    .in_mbist_pattern        (mbist_pattern),
    .in_mbist_address        (mbist_address),
    .in_mbist_compare        (mbist_compare),
    .in_tracked_address_0    (tracked_address),
    .in_tracked_address_1    (tracked_address),
    .in_free_word_0          (free_word_0),
    .in_free_word_1          (free_word_1),
    .in_check_order_0        (check_order),
    .in_check_order_1        (check_order),
    .in_check_place_0        (check_place),
    .in_check_place_1        (check_place),
    .in_check_known_0        (check_known),
    .in_check_known_1        (check_known),
    .in_check_zero_0         (check_zero),
    .in_check_zero_1         (check_zero),
    .trigger                 ()
  );

  // Check the controller's reachable states, which the induction needs
  always @(posedge clock) begin
    assert (state <= DONE);
    assert (element <= 3'd5);
    if (state == IDLE || state == HOLD || state == OPEN)
      assert (element == 3'd0 && !phase && address == 9'd0);
    if (state == CLOSE || state == SETTLE || state == DONE)
      assert (element == 3'd5 && !phase && address == 9'd511);
    if (element == 3'd0 || element == 3'd5)
      assert (!phase);
    if (state == HOLD || state == OPEN || state == CLOSE)
      assert (wait_count <= 3'd1);
    if (state == IDLE || state == MARCH || state == DONE)
      assert (wait_count == 3'd0);
    if (state == SETTLE)
      assert (wait_count <= 3'd3);
  end

endmodule
