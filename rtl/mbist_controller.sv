// MBIST controller

module mbist_controller (
  input  logic       clock,
  input  logic       scan_enable_internal,
  input  logic       rst_n,
  input  logic       request_raw,
  output logic       mbist_enable,
  output logic       mbist_access,
  output logic       mbist_write,
  output logic       mbist_pattern,
  output logic [8:0] mbist_address,
  output logic       mbist_compare,
  input  logic [7:0] fail_flags,
  output logic       datapath_hold,
  output logic       show_flags,
  output logic       bist_done,
  output logic       bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    OPEN,
    MARCH,
    CLOSE,
    SETTLE,
    DONE
  } state_t;

  // Wait lengths, last count of each state
  // CLOSE and SETTLE together last six cycles, the delay from the bus register through a port's read
  // pipeline to fail_captured, so that BIST_FAIL includes the last compare. A shorter SETTLE loses it.
  localparam logic [2:0] GUARD_LAST = 3'd1;
  localparam logic [2:0] SETTLE_LAST = 3'd3;

  logic       request;
  state_t     state;
  logic [2:0] wait_count;
  logic       wait_done;
  logic [2:0] element;
  logic       phase;
  logic [8:0] address;
  logic       single;
  logic       down;
  logic       word_done;
  logic       element_done;
  logic       pass_done;
  logic       operation_write;
  logic       operation_pattern;
  logic [8:0] next_start;
  logic       busy;
  logic [7:0] fail_captured;
  logic       march_clock;

  // Synchronize the request
  sync_cell u_request_sync (
    .clock(clock),
    .rst_n(rst_n),
    .d(request_raw),
    .q(request)
  );

  // Decode the March C- element
  // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0.
  assign single = (element == 3'd0) | (element == 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | phase;
  assign operation_pattern = phase ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));

  // Find the last word and the next element's first word
  // An up element ends at 511 and a down element at 0. Elements 3 and 4 start at 511, the others at 0.
  assign word_done = single | phase;
  assign element_done = word_done & (address == {9{~down}});
  assign pass_done = element_done & (element == 3'd5);
  assign next_start = {9{(element == 3'd2) | (element == 3'd3)}};

  // End the waits
  assign wait_done = (state == SETTLE) ? (wait_count == SETTLE_LAST) : (wait_count == GUARD_LAST);
  assign busy = (state != IDLE) & (state != DONE);

  // Gate the March state, counters and bus
  // Keep the request synchronizer, the hold, the flags and the status registers on the free clock.
  // Behind this gate the request would never be sampled, and the status registers take an early clock.
  clock_gate u_march_gate (
    .clock       (clock),
    .enable      (request | busy),
    .test_enable (scan_enable_internal),
    .gated_clock (march_clock)
  );

  // Sequence the pass
  // HOLD lets the datapath reset idle the functional ports first, because a macro needs an idle cycle
  // before and after A_BIST_EN changes.
  always_ff @(posedge march_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          state <= HOLD;
        end
        HOLD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_done) begin
            state <= OPEN;
            wait_count <= 3'd0;
          end
        end
        OPEN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_done) begin
            state <= MARCH;
            wait_count <= 3'd0;
          end
        end
        MARCH: begin
          if (pass_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_done) begin
            state <= SETTLE;
            wait_count <= 3'd0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_done) begin
            state <= DONE;
            wait_count <= 3'd0;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // Step through elements, words and operations
  always_ff @(posedge march_clock or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase <= 1'b0;
      address <= 9'd0;
    end else if ((state == MARCH) & ~pass_done) begin
      phase <= ~single & ~phase;
      if (element_done) begin
        element <= element + 3'd1;
        address <= next_start;
      end else if (word_done) begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // Register the broadcast bus
  // mbist_write stays low from reset to the first request, because the gate opens only then. No port
  // reads it without mbist_access.
  always_ff @(posedge march_clock or negedge rst_n) begin
    if (!rst_n) begin
      mbist_enable <= 1'b0;
      mbist_access <= 1'b0;
      mbist_write <= 1'b0;
      mbist_pattern <= 1'b0;
      mbist_address <= 9'd0;
      mbist_compare <= 1'b0;
    end else begin
      mbist_enable <= (state == OPEN) | (state == MARCH) | (state == CLOSE);
      mbist_access <= state == MARCH;
      mbist_write <= operation_write;
      mbist_pattern <= operation_pattern;
      mbist_address <= address;
      mbist_compare <= (state == MARCH) & ~operation_write;
    end
  end

  // Register the fail flags from across the core
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      fail_captured <= 8'd0;
    end else begin
      fail_captured <= fail_flags;
    end
  end

  // Hold the datapath and show the flags
  // Keep the hold to the end of a pass even if the request falls early, so that the datapath never
  // reaches a macro while its BIST port is selected.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      datapath_hold <= 1'b0;
      show_flags <= 1'b0;
    end else begin
      datapath_hold <= request | busy;
      show_flags <= request;
    end
  end

  // Report the result once, after the last compare
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if ((state == SETTLE) & wait_done) begin
      bist_done <= 1'b1;
      bist_fail <= |fail_captured;
    end
  end

endmodule
