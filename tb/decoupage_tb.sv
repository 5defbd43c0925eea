// Decoupage-IRC top-level testbench

`timescale 1ns/1ps

module decoupage_tb;

  // Stimulus opcodes
  localparam logic [7:0] OP_BURST = 8'h01;
  localparam logic [7:0] OP_GAP = 8'h02;
  localparam logic [7:0] OP_VSYNC = 8'h03;
  localparam logic [7:0] OP_RESET_PIN = 8'h04;
  localparam logic [7:0] OP_RESET_PIN_CUT = 8'h05;
  localparam logic [7:0] OP_STOP_CLOCK = 8'h06;
  localparam logic [7:0] OP_EXPECT_IRQ = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
  localparam logic [7:0] OP_RESET_PIN_AT_LS = 8'h09;
  localparam logic [7:0] OP_END = 8'hFF;

  // Expectation opcodes
  localparam logic [7:0] ROW_REQUIRED = 8'h10;
  localparam logic [7:0] ROW_OPTIONAL = 8'h11;

  // Sizes
  localparam int STIM_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int ROW_PIXELS = 1024;
  localparam int MAX_ROWS = EXPECT_WORDS / (ROW_PIXELS + 1);
  localparam int FRAME_ROWS = 768;

  // Clocks and timing
  localparam real VIN_PERIOD_NS = 12.5;
  localparam real VIN_PHASE_NS = 3.1;
  localparam real EDGE_MARGIN_NS = 1.0;
  localparam real LAUNCH_WINDOW_NS = 0.001;
  localparam int START_RESET_CORE_CYCLES = 16;
  localparam int PULSE_CORE_CYCLES = 20;
  localparam int IDLE_CYCLES = 128;
  localparam int ROW_TIMEOUT_CYCLES = 4 * 1056;
  localparam int MBIST_LIMIT_CYCLES = 40000;
  localparam int MBIST_HOLD_CYCLES = 256;

  // Reporting
  localparam int MAX_REPORTED_ERRORS = 12;
  localparam int MAX_REPORTED_PIXELS = 4;
  localparam int MAX_ERRORS = 60;

  // Pins
  logic        CLK_CORE = 1'b0;
  logic        RESET_N = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN = 1'b0;
  wire         BIST_DONE;
  wire         BIST_FAIL;
  wire         IRQ;
  logic        VIN_CLK = 1'b0;
  logic [23:0] VIN_D = 24'd0;
  logic        VIN_DE = 1'b0;
  logic        VIN_HS = 1'b0;
  logic        VIN_VS = 1'b0;
  wire         VOUT_CLK;
  wire  [23:0] VOUT_D;
  wire         VOUT_DE;
  wire         VOUT_LS;
  wire         VOUT_FS;

  decoupage dut (
    .CLK_CORE  (CLK_CORE),
    .RESET_N   (RESET_N),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .BIST_DONE (BIST_DONE),
    .BIST_FAIL (BIST_FAIL),
    .IRQ       (IRQ),
    .VIN_CLK   (VIN_CLK),
    .VIN_D     (VIN_D),
    .VIN_DE    (VIN_DE),
    .VIN_HS    (VIN_HS),
    .VIN_VS    (VIN_VS),
    .VOUT_CLK  (VOUT_CLK),
    .VOUT_D    (VOUT_D),
    .VOUT_DE   (VOUT_DE),
    .VOUT_LS   (VOUT_LS),
    .VOUT_FS   (VOUT_FS)
  );

  // Run settings
  string test_name = "";
  string case_dir = "tests/cases";
  real   core_period_ns = 8.474;
  bit    clocks_ready = 1'b0;
  bit    is_workload = 1'b0;
  bit    is_mbist = 1'b0;
  string fault_name = "";
  logic [7:0] expected_flags = 8'd0;
  bit    mbist_view = 1'b0;

  // Run state
  int  error_count = 0;
  bit  checking = 1'b0;
  bit  vin_running = 1'b1;
  real vin_rise_ns = 0.0;
  real last_word_ns = 0.0;
  int  input_quiet_cycles = 0;
  int  output_quiet_cycles = 0;
  int  frames_sent = 0;
  int  rows_sent = 0;
  bit  cut_armed = 1'b0;
  int  cut_offset = 0;
  event cut_reset;

  // Files
  logic [31:0] stim [0:STIM_WORDS-1];
  logic [31:0] expect_words [0:EXPECT_WORDS-1];
  int  expected_rows = 0;
  int  expected_start [0:MAX_ROWS-1];
  bit  expected_optional [0:MAX_ROWS-1];
  bit  expected_fs [0:MAX_ROWS-1];
  int  expected_frame [0:MAX_ROWS-1];
  int  expected_frame_row [0:MAX_ROWS-1];

  // Output checker state
  int          out_pixels = 0;
  logic [23:0] out_row [0:ROW_PIXELS-1];
  bit          out_row_fs = 1'b0;
  real         out_row_launch_ns = 0.0;
  real         vout_rise_ns = 0.0;
  int          rows_seen = 0;
  int          rows_cut = 0;
  int          next_expected = 0;
  bit          overlong_reported = 1'b0;

  // Input rows awaiting output, for the latency figure
  real input_row_end_ns [$];
  bit  frame_open = 1'b0;
  int  frame_rows_sent = 0;

  // Figures
  real worst_latency_ns = 0.0;
  int  latency_rows = 0;
  bit  previous_row_complete = 1'b0;
  real previous_row_launch_ns = 0.0;
  real rate_span_ns = 0.0;
  int  rate_intervals = 0;
  real longest_interval_ns = 0.0;

  // Report errors
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS)
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, message);
    else if (error_count == MAX_REPORTED_ERRORS + 1)
      $display("[%0.3f us] further errors are counted, not printed", $realtime / 1000.0);
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    $display("[%0.3f us] %0d rows checked, %0d cut, %0d errors", $realtime / 1000.0, rows_seen, rows_cut, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Generate CLK_CORE
  initial begin
    wait (clocks_ready);
    forever begin
      #(core_period_ns / 2.0);
      CLK_CORE = ~CLK_CORE;
    end
  end

  // Generate VIN_CLK
  // The clock keeps its phase while stopped, so a restart lands on the same grid.
  initial begin
    wait (clocks_ready);
    #(VIN_PHASE_NS);
    forever begin
      if (vin_running) begin
        VIN_CLK = 1'b1;
        vin_rise_ns = $realtime;
      end
      #(VIN_PERIOD_NS / 2.0);
      VIN_CLK = 1'b0;
      #(VIN_PERIOD_NS / 2.0);
    end
  end

  // Tell whether a VIN_CLK rising edge is close
  function automatic bit vin_edge_near();
    real since;
    if (!vin_running)
      return 1'b0;
    since = $realtime - vin_rise_ns;
    return since < EDGE_MARGIN_NS || VIN_PERIOD_NS - since < EDGE_MARGIN_NS;
  endfunction

  // Release RESET_N on a falling CLK_CORE edge away from VIN_CLK edges
  // The pixel domain's synchronizer would otherwise see a release on its own edge, which either simulator may order differently.
  task automatic release_reset();
    do
      @(negedge CLK_CORE);
    while (vin_edge_near());
    RESET_N = 1'b1;
  endtask

  task automatic pulse_reset(int core_cycles);
    RESET_N = 1'b0;
    frame_open = 1'b0;
    input_row_end_ns.delete();
    repeat (core_cycles) @(posedge CLK_CORE);
    release_reset();
  endtask

  // Pulse the reset that a cut burst arms
  always begin
    @(cut_reset);
    pulse_reset(PULSE_CORE_CYCLES);
  end

  // Drive one VIN_CLK cycle
  // Inputs change on the falling edge and are sampled on the next rising edge.
  task automatic vin_cycle();
    @(posedge VIN_CLK);
    if (VIN_DE) begin
      last_word_ns = $realtime;
      input_quiet_cycles = 0;
    end else if (input_quiet_cycles < 1 << 30) begin
      input_quiet_cycles++;
    end
    @(negedge VIN_CLK);
  endtask

  // Drive blanking
  // VIN_D carries a filler in blanking and HS pulses early in each long gap, both of which the chip ignores.
  task automatic drive_blank(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      VIN_DE = 1'b0;
      VIN_D = {8'h5A, cycle[15:0]};
      VIN_HS = cycles >= 32 && cycle >= 4 && cycle < 12;
      vin_cycle();
    end
    VIN_HS = 1'b0;
    VIN_D = 24'd0;
  endtask

  // Drive a burst and arm the cut reset at its offset
  task automatic drive_burst(int position, int length);
    for (int word = 0; word < length; word++) begin
      VIN_DE = 1'b1;
      VIN_D = stim[position + word][23:0];
      vin_cycle();
      if (cut_armed && word + 1 == cut_offset) begin
        cut_armed = 1'b0;
        ->cut_reset;
      end
    end
    VIN_DE = 1'b0;
    VIN_D = 24'd0;

    // Note rows for the latency figure
    if (length == ROW_PIXELS && frame_open && frame_rows_sent < FRAME_ROWS) begin
      frame_rows_sent++;
      input_row_end_ns.push_back(last_word_ns);
    end
    if (length == ROW_PIXELS)
      rows_sent++;
  endtask

  // Drive a VIN_VS pulse in blanking
  task automatic drive_vsync(int cycles);
    frames_sent++;
    $display("[%0.3f us] frame %0d: %0d rows sent, %0d rows checked", $realtime / 1000.0, frames_sent, rows_sent, rows_seen);
    VIN_VS = 1'b1;
    drive_blank(cycles);
    VIN_VS = 1'b0;
    frame_open = 1'b1;
    frame_rows_sent = 0;
  endtask

  // Pull RESET_N low while VIN_CLK runs
  // The next item starts in the first VIN_CLK cycle whose rising edge follows the release.
  task automatic drive_reset_pin(int core_cycles);
    $display("[%0.3f us] RESET_N low for %0d core cycles", $realtime / 1000.0, core_cycles);
    pulse_reset(core_cycles);
    if (VIN_CLK)
      @(negedge VIN_CLK);
  endtask

  // Pull RESET_N low in the VOUT_CLK cycle that launches a line start
  // The pulse starts at a falling VIN_CLK edge, so VOUT_LS must fall before the next rising edge samples it.
  task automatic drive_reset_at_line_start(int core_cycles);
    int waited;
    waited = 0;
    while (VOUT_LS !== 1'b1) begin
      drive_blank(1);
      waited++;
      if (waited > ROW_TIMEOUT_CYCLES) begin
        report_error($sformatf("no VOUT_LS within %0d VIN_CLK cycles for RESET_PIN_AT_LS", waited));
        return;
      end
    end
    $display("[%0.3f us] RESET_N low for %0d core cycles with VOUT_LS %b VOUT_FS %b", $realtime / 1000.0,
             core_cycles, VOUT_LS, VOUT_FS);
    pulse_reset(core_cycles);
    if (VIN_CLK)
      @(negedge VIN_CLK);
  endtask

  // Stop VIN_CLK and pulse RESET_N in the middle of the stop
  task automatic drive_stop_clock(int cycles);
    real start_ns;
    real stop_ns;
    real pulse_ns;
    real lead_ns;
    real restart_ns;
    real slots;
    $display("[%0.3f us] VIN_CLK stopped for %0d periods", $realtime / 1000.0, cycles);
    start_ns = $realtime;
    stop_ns = cycles * VIN_PERIOD_NS;
    pulse_ns = (PULSE_CORE_CYCLES + 1) * core_period_ns;
    lead_ns = stop_ns > pulse_ns ? (stop_ns - pulse_ns) / 2.0 : 0.0;
    vin_running = 1'b0;
    #(lead_ns);
    pulse_reset(PULSE_CORE_CYCLES);

    // Restart on a falling-edge slot of the clock's grid
    restart_ns = start_ns + stop_ns > $realtime ? start_ns + stop_ns : $realtime;
    slots = $ceil((restart_ns - VIN_PHASE_NS - VIN_PERIOD_NS / 2.0) / VIN_PERIOD_NS - 1.0e-6);
    #(VIN_PHASE_NS + VIN_PERIOD_NS / 2.0 + slots * VIN_PERIOD_NS - $realtime);
    vin_running = 1'b1;
  endtask

  // Wait in blanking until VOUT has been idle for a while
  task automatic wait_output_idle(string reason);
    int waited;
    waited = 0;
    while (output_quiet_cycles < IDLE_CYCLES || input_quiet_cycles < IDLE_CYCLES) begin
      drive_blank(1);
      waited++;
      if (waited > ROW_TIMEOUT_CYCLES) begin
        report_error($sformatf("VOUT not idle %0d VIN_CLK cycles after %s", waited, reason));
        return;
      end
    end
  endtask

  // Wait until every required row has been seen, then check that no more arrive
  task automatic drive_end();
    int waited;
    int last_seen;
    waited = 0;
    last_seen = rows_seen;
    while (required_rows_left() > 0) begin
      drive_blank(1);
      waited = rows_seen == last_seen ? waited + 1 : 0;
      last_seen = rows_seen;
      if (waited > ROW_TIMEOUT_CYCLES) begin
        report_error($sformatf("timeout: %0d required rows never seen at VOUT (next is expected row %0d)",
                               required_rows_left(), next_expected));
        return;
      end
    end
    wait_output_idle("the end of the stimulus");

    // Check that the MBIST results stayed low
    if (!is_mbist && (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0))
      report_error($sformatf("without an MBIST request BIST_DONE is %b and BIST_FAIL %b", BIST_DONE, BIST_FAIL));
  endtask

  // Count the required rows not yet seen
  function automatic int required_rows_left();
    int count;
    count = 0;
    for (int row = next_expected; row < expected_rows; row++)
      if (!expected_optional[row])
        count++;
    return count;
  endfunction

  // Replay the stimulus
  task automatic replay();
    int position;
    logic [7:0] opcode;
    int argument;
    position = 0;
    forever begin
      if (position >= STIM_WORDS || $isunknown(stim[position])) begin
        report_error($sformatf("stimulus ends without END at word %0d", position));
        return;
      end
      opcode = stim[position][31:24];
      argument = int'(stim[position][23:0]);
      position++;
      case (opcode)
        OP_BURST: begin
          drive_burst(position, argument);
          position += argument;
        end
        OP_GAP: drive_blank(argument);
        OP_VSYNC: drive_vsync(argument);
        OP_RESET_PIN: drive_reset_pin(argument);
        OP_RESET_PIN_CUT: begin
          cut_armed = 1'b1;
          cut_offset = argument;
        end
        OP_STOP_CLOCK: drive_stop_clock(argument);
        OP_EXPECT_IRQ: begin
          if (IRQ !== argument[0])
            report_error($sformatf("IRQ is %b, expected %0d (stimulus word %0d)", IRQ, argument[0], position - 1));
        end
        OP_WAIT_IDLE: wait_output_idle($sformatf("WAIT_IDLE at stimulus word %0d", position - 1));
        OP_RESET_PIN_AT_LS: drive_reset_at_line_start(argument);
        OP_END: begin
          drive_end();
          return;
        end
        default: begin
          report_error($sformatf("unknown stimulus command %08h at word %0d", stim[position - 1], position - 1));
          return;
        end
      endcase
      if (error_count >= MAX_ERRORS)
        return;
    end
  endtask

  // Estimate the run's length for the watchdog
  function automatic real stimulus_ns();
    real total;
    int  position;
    logic [7:0] opcode;
    int argument;
    total = 0.0;
    position = 0;
    while (position < STIM_WORDS && !$isunknown(stim[position]) && stim[position][31:24] != OP_END) begin
      opcode = stim[position][31:24];
      argument = int'(stim[position][23:0]);
      position++;
      case (opcode)
        OP_BURST: begin
          total += argument * VIN_PERIOD_NS;
          position += argument;
        end
        OP_GAP, OP_VSYNC, OP_STOP_CLOCK: total += argument * VIN_PERIOD_NS;
        OP_RESET_PIN: total += argument * core_period_ns + VIN_PERIOD_NS;
        OP_RESET_PIN_AT_LS: total += argument * core_period_ns + 64 * VIN_PERIOD_NS;
        OP_WAIT_IDLE: total += (ROW_PIXELS + 2 * IDLE_CYCLES) * VIN_PERIOD_NS;
        default: total += VIN_PERIOD_NS;
      endcase
    end
    return total;
  endfunction

  // Index the expected rows
  task automatic index_expectations();
    int position;
    int frame;
    int frame_row;
    logic [7:0] opcode;
    position = 0;
    frame = 0;
    frame_row = 0;
    forever begin
      if (position >= EXPECT_WORDS || $isunknown(expect_words[position])) begin
        report_error($sformatf("expected rows end without END at word %0d", position));
        return;
      end
      opcode = expect_words[position][31:24];
      if (opcode == OP_END)
        return;
      if (opcode != ROW_REQUIRED && opcode != ROW_OPTIONAL) begin
        report_error($sformatf("bad row command %08h at expected word %0d", expect_words[position], position));
        return;
      end
      if (expected_rows >= MAX_ROWS) begin
        report_error("too many expected rows");
        return;
      end
      if (expect_words[position][0]) begin
        frame++;
        frame_row = 0;
      end
      expected_start[expected_rows] = position + 1;
      expected_optional[expected_rows] = opcode == ROW_OPTIONAL;
      expected_fs[expected_rows] = expect_words[position][0];
      expected_frame[expected_rows] = frame;
      expected_frame_row[expected_rows] = frame_row;
      expected_rows++;
      frame_row++;
      position += ROW_PIXELS + 1;
    end
  endtask

  // Compare a row seen at VOUT with an expected row
  function automatic bit row_matches(int row, int pixels);
    if (out_row_fs != expected_fs[row])
      return 1'b0;
    for (int pixel = 0; pixel < pixels; pixel++)
      if (out_row[pixel] !== expect_words[expected_start[row] + pixel][23:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // Print the first differing pixels of a row
  function automatic void report_mismatch(int row);
    int shown;
    int differing;
    string kind;
    kind = expected_optional[row] ? "optional" : "required";
    report_error($sformatf("VOUT row %0d differs from %s expected row %0d (frame %0d, row %0d of the frame)",
                           rows_seen - 1, kind, row, expected_frame[row], expected_frame_row[row]));
    if (error_count > MAX_REPORTED_ERRORS)
      return;
    if (out_row_fs != expected_fs[row])
      $display("    VOUT_FS is %0d with the first pixel, expected %0d", out_row_fs, expected_fs[row]);
    shown = 0;
    differing = 0;
    for (int pixel = 0; pixel < ROW_PIXELS; pixel++) begin
      if (out_row[pixel] !== expect_words[expected_start[row] + pixel][23:0]) begin
        differing++;
        if (shown < MAX_REPORTED_PIXELS) begin
          $display("    row %0d pixel %0d: VOUT_D %06h, expected %06h", expected_frame_row[row], pixel,
                   out_row[pixel], expect_words[expected_start[row] + pixel][23:0]);
          shown++;
        end
      end
    end
    $display("    %0d of %0d pixels differ", differing, ROW_PIXELS);
  endfunction

  // Match a complete row, skipping optional rows that it does not match
  function automatic void accept_complete_row();
    int row;
    row = next_expected;
    while (row < expected_rows && expected_optional[row] && !row_matches(row, ROW_PIXELS))
      row++;
    if (row >= expected_rows) begin
      report_error($sformatf("VOUT row %0d is extra: no expected row is left (FS %0d, first pixel %06h)",
                             rows_seen - 1, out_row_fs, out_row[0]));
      next_expected = expected_rows;
      return;
    end
    if (!row_matches(row, ROW_PIXELS))
      report_mismatch(row);
    next_expected = row + 1;
  endfunction

  // Match a cut row with an optional row
  function automatic void accept_cut_row();
    int row;
    row = next_expected;
    while (row < expected_rows && expected_optional[row] && !row_matches(row, out_pixels))
      row++;
    if (row < expected_rows && expected_optional[row]) begin
      $display("[%0.3f us] VOUT row cut after %0d pixels, taken as optional row %0d", $realtime / 1000.0,
               out_pixels, row);
      next_expected = row + 1;
      rows_cut++;
    end else if (next_expected >= expected_rows) begin
      report_error($sformatf("VOUT row cut after %0d pixels is extra: no expected row is left", out_pixels));
    end else if (row > next_expected) begin
      report_error($sformatf("VOUT row cut after %0d pixels matches none of the optional rows from expected row %0d",
                             out_pixels, next_expected));
      next_expected++;
    end else begin
      report_error($sformatf("VOUT row cut after %0d pixels where expected row %0d is required",
                             out_pixels, next_expected));

      // Take the required row as seen, so that the rows after it stay in step
      next_expected++;
    end
  endfunction

  // Record the figures of a complete row
  function automatic void measure_row();
    real latency_ns;
    real interval_ns;
    if (input_row_end_ns.size() > 0) begin
      latency_ns = out_row_launch_ns - input_row_end_ns.pop_front();
      latency_rows++;
      if (latency_ns > worst_latency_ns)
        worst_latency_ns = latency_ns;
    end
    if (previous_row_complete && !out_row_fs) begin
      interval_ns = out_row_launch_ns - previous_row_launch_ns;
      rate_span_ns += interval_ns;
      rate_intervals++;
      if (interval_ns > longest_interval_ns)
        longest_interval_ns = interval_ns;
    end
    previous_row_complete = 1'b1;
    previous_row_launch_ns = out_row_launch_ns;
  endfunction

  // Sample VOUT on the rising edge of VOUT_CLK
  // The clocking block takes the values from just before the edge, as the panel's setup window does.
  clocking panel @(posedge VOUT_CLK);
    default input #1step;
    input VOUT_D, VOUT_DE, VOUT_LS, VOUT_FS;
  endclocking

  always @(panel) begin
    if (checking) begin
      check_vout(panel.VOUT_D, panel.VOUT_DE, panel.VOUT_LS, panel.VOUT_FS);
    end
    vout_rise_ns = $realtime;
  end

  // Check the forwarded clock
  // VOUT_CLK is high and low with VIN_CLK.
  always @(posedge VIN_CLK) begin
    if (checking) begin
      #(VIN_PERIOD_NS / 4.0);
      if (VOUT_CLK !== 1'b1)
        report_error($sformatf("VOUT_CLK is %b a quarter period after VIN_CLK rose", VOUT_CLK));
      #(VIN_PERIOD_NS / 2.0);
      if (VOUT_CLK !== 1'b0)
        report_error($sformatf("VOUT_CLK is %b a quarter period after VIN_CLK fell", VOUT_CLK));
    end
  end

  // Check the launch edge of every change on VOUT
  // The models have no delays, so a launched change comes in the time step of the rising VOUT_CLK edge. Only RESET_N
  // asserts without a clock, so the outputs may fall between edges while it is low and at no other time. Each pad
  // settles on its own, so a reset is checked bit by bit as a fall rather than as one step to zero.
  real vout_edge_ns = -1.0;
  logic [26:0] vout_before = 27'd0;

  always @(posedge VOUT_CLK)
    vout_edge_ns = $realtime;

  always @(VOUT_D or VOUT_DE or VOUT_LS or VOUT_FS) begin
    if (checking) begin
      if (RESET_N !== 1'b1) begin
        if (({VOUT_D, VOUT_DE, VOUT_LS, VOUT_FS} & ~vout_before) !== 27'd0)
          report_error($sformatf("VOUT rose to D %06h DE %b LS %b FS %b while RESET_N was low", VOUT_D, VOUT_DE,
                                 VOUT_LS, VOUT_FS));
      end else if ($realtime - vout_edge_ns > LAUNCH_WINDOW_NS) begin
        report_error($sformatf("VOUT changed to D %06h DE %b LS %b FS %b %0.3f ns after the rising VOUT_CLK edge",
                               VOUT_D, VOUT_DE, VOUT_LS, VOUT_FS, $realtime - vout_edge_ns));
      end
    end
    vout_before = {VOUT_D, VOUT_DE, VOUT_LS, VOUT_FS};
  end

  // Check one VOUT_CLK cycle
  task automatic check_vout(logic [23:0] data, logic de, logic ls, logic fs);
    if ($isunknown({data, de, ls, fs})) begin
      report_error($sformatf("VOUT has unknown bits: D %06h DE %b LS %b FS %b", data, de, ls, fs));
      return;
    end

    // Check blanking, where MBIST mode shows the expected fail flags as they rise
    if (!de) begin
      if ((data & ~{16'd0, mbist_view ? expected_flags : 8'd0}) != 24'd0 || ls || fs)
        report_error($sformatf("VOUT not low outside a row: D %06h LS %b FS %b", data, ls, fs));
      if (out_pixels > 0 && out_pixels < ROW_PIXELS) begin
        accept_cut_row();
        previous_row_complete = 1'b0;
      end
      out_pixels = 0;
      overlong_reported = 1'b0;
      if (output_quiet_cycles < 1 << 30)
        output_quiet_cycles++;
      return;
    end
    output_quiet_cycles = 0;

    // Check a row's flags
    if (out_pixels == 0) begin
      if (!ls)
        report_error($sformatf("VOUT_DE rises without VOUT_LS (D %06h)", data));
      out_row_fs = fs;
      out_row_launch_ns = vout_rise_ns;
    end else if (out_pixels < ROW_PIXELS) begin
      if (ls || fs)
        report_error($sformatf("VOUT_LS %b VOUT_FS %b at pixel %0d of a row", ls, fs, out_pixels));
    end

    // Collect pixels
    if (out_pixels < ROW_PIXELS) begin
      out_row[out_pixels] = data;
      out_pixels++;
      if (out_pixels == ROW_PIXELS) begin
        rows_seen++;
        accept_complete_row();
        measure_row();
      end
    end else if (!overlong_reported) begin
      report_error("VOUT_DE high for more than 1,024 clocks");
      overlong_reported = 1'b1;
    end
  endtask

  // MBIST pass figures
  // The pass length is the design's own figure, pinned so that a change in the controller's sequencing shows. A
  // fail flag rises a fixed delay after the March operation that first reads its fault.
  localparam int MARCH_WORDS = 512;
  localparam int MARCH_OPERATIONS = 10 * MARCH_WORDS;
  localparam int MBIST_PASS_CYCLES = 5133;
  localparam int MBIST_FLAG_DELAY = 15;
  localparam int MBIST_FLAG_WINDOW = 2;
  localparam int MBIST_DROP_CYCLES = 1000;

  // RESET_N cuts, in core cycles after the request
  // Each lands in a different March element: 150 in w0 near address 140, 1,264 in up r0w1 near address 370, where
  // the 256-word tables sit idle, 3,400 in down r0w1 near address 96 and 4,790 in the closing r0 near address 173.
  localparam int CUT_POINTS = 4;
  localparam int CUT_CYCLES [CUT_POINTS] = '{150, 1264, 3400, 4790};

  // Pixels of a row already on VOUT when SCAN_EN rises
  localparam int ENTRY_PIXELS = 200;
  localparam int RESTART_ROWS = 5;

  // Fault cells of the SRAM models
  localparam int STUCK_WORD = 37;
  localparam int VICTIM_WORD = 90;

  // MBIST state
  int  fail_operation [8];
  bit  results_held = 1'b0;
  logic [31:0] restart_words [0:RESTART_ROWS*ROW_PIXELS-1];

  // Give the March operation that first reads a fault, elements 1 to 5 starting at 512, 1536, 2560, 3584 and 4608
  function automatic int march_read(int element, int word);
    int start;
    start = MARCH_WORDS * (2 * element - 1);
    if (element == 5)
      return start + word;
    if (element == 3 || element == 4)
      return start + 2 * (MARCH_WORDS - 1 - word);
    return start + 2 * word;
  endfunction

  // Run the MBIST request
  task automatic run_mbist();
    int cycles;
    int second_cycles;
    int third_cycles;
    cycles = 0;
    second_cycles = 0;
    third_cycles = 0;
    prepare_restart_rows();
    if (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0)
      report_error($sformatf("after RESET_N BIST_DONE is %b and BIST_FAIL %b", BIST_DONE, BIST_FAIL));

    // Request a pass and count core cycles
    mbist_pass(cycles, 0);
    $display("[%0.3f us] MBIST done after %0d core cycles, BIST_FAIL %b", $realtime / 1000.0, cycles, BIST_FAIL);
    $display("FIGURE mbist_cycles %0d", cycles);
    check_mbist_result("the first pass");

    // Lower SCAN_EN and check that the results hold
    lower_scan_enable();
    if (BIST_DONE !== 1'b1 || BIST_FAIL !== (expected_flags != 8'd0))
      report_error($sformatf("after SCAN_EN fell BIST_DONE is %b and BIST_FAIL %b", BIST_DONE, BIST_FAIL));

    // Send rows after the pass
    check_restart(0);

    // Clear the results with RESET_N and run a second pass
    results_held = 1'b0;
    pulse_reset(PULSE_CORE_CYCLES);
    drive_blank(4);
    if (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0)
      report_error($sformatf("after a second RESET_N BIST_DONE is %b and BIST_FAIL %b", BIST_DONE, BIST_FAIL));
    mbist_pass(second_cycles, 0);
    $display("[%0.3f us] second MBIST pass done after %0d core cycles", $realtime / 1000.0, second_cycles);
    check_mbist_result("the second pass");
    lower_scan_enable();

    // Run a third pass with SCAN_EN lowered early, which must still run to its end
    results_held = 1'b0;
    pulse_reset(PULSE_CORE_CYCLES);
    drive_blank(4);
    mbist_pass(third_cycles, MBIST_DROP_CYCLES);
    $display("[%0.3f us] third MBIST pass done after %0d core cycles, SCAN_EN low after %0d", $realtime / 1000.0,
             third_cycles, MBIST_DROP_CYCLES);
    if (BIST_FAIL !== (expected_flags != 8'd0))
      report_error($sformatf("BIST_FAIL is %b after the third pass", BIST_FAIL));
    drive_blank(MBIST_HOLD_CYCLES);
    check_restart(1);

    // Request a pass while a row is on VOUT
    results_held = 1'b0;
    pulse_reset(PULSE_CORE_CYCLES);
    drive_blank(4);
    enter_mbist_in_row(cycles);
    $display("[%0.3f us] pass requested in a row done after %0d core cycles", $realtime / 1000.0, cycles);
    check_mbist_result("the pass requested in a row");
    lower_scan_enable();

    // Cut passes with RESET_N at several points of the March, then run a whole pass
    results_held = 1'b0;
    pulse_reset(PULSE_CORE_CYCLES);
    drive_blank(4);
    foreach (CUT_CYCLES[cut])
      cut_pass(CUT_CYCLES[cut]);
    mbist_pass(cycles, 0);
    $display("[%0.3f us] pass after the cuts done after %0d core cycles", $realtime / 1000.0, cycles);
    check_mbist_result("the pass after the cuts");
    lower_scan_enable();

    // Load the tables again and check corrected rows
    // The fault runs leave this out, because their stuck and coupled cells would change the rows.
    if (expected_flags == 8'd0)
      replay_after_mbist();
  endtask

  // Request a pass and cut it with RESET_N, SCAN_EN falling with it
  task automatic cut_pass(int cut_cycle);
    @(negedge CLK_CORE);
    $display("[%0.3f us] MBIST requested, to be cut after %0d core cycles", $realtime / 1000.0, cut_cycle);
    SCAN_EN = 1'b1;
    mbist_view = 1'b1;
    repeat (cut_cycle) @(posedge CLK_CORE);
    @(negedge CLK_CORE);
    if (BIST_DONE !== 1'b0)
      report_error($sformatf("BIST_DONE is %b %0d core cycles into a pass", BIST_DONE, cut_cycle));
    SCAN_EN = 1'b0;
    pulse_reset(PULSE_CORE_CYCLES);
    mbist_view = 1'b0;
    if (VIN_CLK)
      @(negedge VIN_CLK);
    drive_blank(4);
    if (BIST_DONE !== 1'b0 || BIST_FAIL !== 1'b0)
      report_error($sformatf("after RESET_N cut a pass BIST_DONE is %b and BIST_FAIL %b", BIST_DONE, BIST_FAIL));
  endtask

  // Send a row after VIN_VS and raise SCAN_EN once part of it has left on VOUT
  task automatic enter_mbist_in_row(output int cycles);
    int waited;
    int cut_before;
    cycles = 0;
    $display("[%0.3f us] row for the MBIST request", $realtime / 1000.0);
    drive_blank(64);
    drive_vsync(8);
    drive_blank(32);
    drive_burst(4 * ROW_PIXELS, ROW_PIXELS);
    waited = 0;
    while (out_pixels < ENTRY_PIXELS && waited < ROW_TIMEOUT_CYCLES) begin
      drive_blank(1);
      waited++;
    end
    if (out_pixels < ENTRY_PIXELS) begin
      report_error($sformatf("the row for the MBIST request is not on VOUT %0d VIN_CLK cycles after it", waited));
      return;
    end
    $display("[%0.3f us] %0d pixels of the row on VOUT", $realtime / 1000.0, out_pixels);
    cut_before = rows_cut;
    mbist_pass(cycles, 0);
    if (rows_cut != cut_before + 1)
      report_error("the MBIST request did not cut the row on VOUT");
  endtask

  // Replay the run's own case, which loads the tables, threshold offsets and registers and checks corrected frames
  task automatic replay_after_mbist();
    bit loaded;
    $display("[%0.3f us] tables loaded again after MBIST", $realtime / 1000.0);
    load_cases(loaded);
    if (loaded)
      replay();
  endtask

  // Check BIST_FAIL and the fail flags on VOUT_D at the end of a pass
  task automatic check_mbist_result(string pass_name);
    drive_blank(MBIST_HOLD_CYCLES);
    if (BIST_FAIL !== (expected_flags != 8'd0))
      report_error($sformatf("BIST_FAIL is %b after %s", BIST_FAIL, pass_name));
    if (VOUT_D !== {16'd0, expected_flags} || VOUT_DE !== 1'b0 || VOUT_LS !== 1'b0 || VOUT_FS !== 1'b0)
      report_error($sformatf("after %s VOUT_D is %06h, expected %06h, with DE %b LS %b FS %b", pass_name, VOUT_D,
                             {16'd0, expected_flags}, VOUT_DE, VOUT_LS, VOUT_FS));
    else
      $display("[%0.3f us] fail flags %08b after %s", $realtime / 1000.0, VOUT_D[7:0], pass_name);
  endtask

  // Lower SCAN_EN, then expect VOUT_D low again
  task automatic lower_scan_enable();
    SCAN_EN = 1'b0;
    drive_blank(MBIST_HOLD_CYCLES);
    mbist_view = 1'b0;
    drive_blank(MBIST_HOLD_CYCLES);
  endtask

  // Raise SCAN_EN and count core cycles up to BIST_DONE
  // A drop cycle above zero lowers SCAN_EN that many cycles into the pass, and the flags are then watched only up to it.
  task automatic mbist_pass(output int cycles, input int drop_cycle);
    int rise [8];
    int earliest;
    bit early_fail;
    cycles = 0;
    early_fail = 1'b0;
    foreach (rise[flag])
      rise[flag] = -1;
    @(negedge CLK_CORE);
    $display("[%0.3f us] MBIST requested", $realtime / 1000.0);
    SCAN_EN = 1'b1;
    mbist_view = 1'b1;
    while (cycles < MBIST_LIMIT_CYCLES) begin
      @(posedge CLK_CORE);
      cycles++;
      @(negedge CLK_CORE);

      // Lower the request early
      if (cycles == drop_cycle)
        SCAN_EN = 1'b0;
      if (drop_cycle > 0 && cycles == drop_cycle + 2 * MBIST_HOLD_CYCLES)
        mbist_view = 1'b0;

      // Note when each flag rises, and check that it stays
      // A request in a row sees the row's pixels on VOUT_D until VOUT_DE falls, so only blanking shows a flag.
      if (drop_cycle == 0 || cycles < drop_cycle) begin
        foreach (rise[flag]) begin
          if (rise[flag] < 0 && VOUT_DE === 1'b0 && VOUT_D[flag] === 1'b1)
            rise[flag] = cycles;
          else if (rise[flag] >= 0 && VOUT_D[flag] !== 1'b1)
            report_error($sformatf("fail flag %0d fell on VOUT_D after rising in core cycle %0d", flag, rise[flag]));
        end
      end

      // Keep BIST_FAIL low until BIST_DONE
      if (BIST_DONE !== 1'b1 && BIST_FAIL !== 1'b0 && !early_fail) begin
        report_error($sformatf("BIST_FAIL is %b before BIST_DONE, %0d core cycles into the pass", BIST_FAIL, cycles));
        early_fail = 1'b1;
      end
      if (BIST_DONE === 1'b1)
        break;
    end
    if (BIST_DONE !== 1'b1)
      report_error($sformatf("BIST_DONE not high %0d core cycles after the request", cycles));
    results_held = 1'b1;

    // Check the pass length
    if (cycles < MARCH_OPERATIONS)
      report_error($sformatf("BIST_DONE came %0d core cycles after the request, before %0d March operations could end",
                             cycles, MARCH_OPERATIONS));
    else if (cycles != MBIST_PASS_CYCLES)
      report_error($sformatf("BIST_DONE came %0d core cycles after the request, expected %0d", cycles,
                             MBIST_PASS_CYCLES));

    // Check when each fail flag rose
    foreach (rise[flag]) begin
      if (!expected_flags[flag] || (drop_cycle > 0 && fail_operation[flag] + MBIST_FLAG_DELAY >= drop_cycle))
        continue;
      earliest = fail_operation[flag] + MBIST_FLAG_DELAY - MBIST_FLAG_WINDOW;
      if (rise[flag] < 0)
        report_error($sformatf("fail flag %0d never rose, expected in core cycle %0d to %0d (March operation %0d)", flag,
                               earliest, earliest + 2 * MBIST_FLAG_WINDOW, fail_operation[flag]));
      else if (rise[flag] < earliest || rise[flag] > earliest + 2 * MBIST_FLAG_WINDOW)
        report_error($sformatf("fail flag %0d rose in core cycle %0d, expected %0d to %0d (March operation %0d)", flag,
                               rise[flag], earliest, earliest + 2 * MBIST_FLAG_WINDOW, fail_operation[flag]));
      else
        $display("[%0.3f us] fail flag %0d rose in core cycle %0d, March operation %0d", $realtime / 1000.0, flag,
                 rise[flag], fail_operation[flag]);
    end
    if (VIN_CLK)
      @(negedge VIN_CLK);
  endtask

  // Check that the results hold until RESET_N
  always @(negedge CLK_CORE) begin
    if (results_held && RESET_N === 1'b1 && (BIST_DONE !== 1'b1 || BIST_FAIL !== (expected_flags != 8'd0))) begin
      report_error($sformatf("MBIST results changed without RESET_N: BIST_DONE %b BIST_FAIL %b", BIST_DONE, BIST_FAIL));
      results_held = 1'b0;
    end
  end

  // Find the fail flags of the SRAMs that the fault plusargs name
  function automatic bit select_fault();
    string kinds [3] = '{"stuck at 1", "stuck at 0", "coupled"};
    string list;
    bit found;
    expected_flags = 8'd0;
    foreach (fail_operation[flag])
      fail_operation[flag] = -1;
    for (int kind = 0; kind < 3; kind++) begin
      found = kind == 0 ? $value$plusargs("sram_fault=%s", list)
            : kind == 1 ? $value$plusargs("sram_fault_zero=%s", list) : $value$plusargs("sram_coupling=%s", list);
      if (found && !name_faults(list, kind, kinds[kind]))
        return 1'b0;
    end
    if (expected_flags != 8'd0)
      $display("[0.000 us] fail flags %08b expected", expected_flags);
    return 1'b1;
  endfunction

  // Mark each SRAM of a colon-separated list as faulty
  function automatic bit name_faults(string list, int kind, string kind_name);
    string names [8] = '{"u_lut_r", "u_lut_g", "u_lut_b", "u_win0", "u_win1", "u_tot0", "u_tot1", "u_ofs"};
    string name;
    int start;
    int flag;
    start = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position < list.len() && list.getc(position) != ":")
        continue;
      name = list.substr(start, position - 1);
      start = position + 1;
      flag = -1;
      foreach (names[index])
        if (name == names[index])
          flag = index;
      if (flag < 0) begin
        report_error({"a fault plusarg names no SRAM: ", name});
        return 1'b0;
      end
      if (expected_flags[flag]) begin
        report_error({"a fault plusarg names an SRAM twice: ", name});
        return 1'b0;
      end
      expected_flags[flag] = 1'b1;
      fail_operation[flag] = kind == 0 ? march_read(1, STUCK_WORD) : kind == 1 ? march_read(2, STUCK_WORD)
                           : march_read(3, VICTIM_WORD);
      $display("[0.000 us] SRAM %s %s, first read as failing in March operation %0d", name, kind_name,
               fail_operation[flag]);
    end
    return 1'b1;
  endfunction

  // Lay out two rows for each restart, the first sent before VIN_VS and the second after it, and the row that the
  // MBIST request cuts, which is optional
  task automatic prepare_restart_rows();
    int position;
    for (int pixel = 0; pixel < RESTART_ROWS * ROW_PIXELS; pixel++)
      restart_words[pixel] = {8'd0, 24'(pixel * 24'h0B0703 + 24'h3C5A96)};
    position = 0;
    for (int restart = 0; restart < 3; restart++) begin
      expect_words[position] = {restart < 2 ? ROW_REQUIRED : ROW_OPTIONAL, 24'd1};
      for (int pixel = 0; pixel < ROW_PIXELS; pixel++)
        expect_words[position + 1 + pixel] = restart_words[(restart < 2 ? 2 * restart + 1 : 4) * ROW_PIXELS + pixel];
      position += ROW_PIXELS + 1;
    end
    expect_words[position] = {OP_END, 24'd0};
    for (int word = 0; word < RESTART_ROWS * ROW_PIXELS; word++)
      stim[word] = restart_words[word];
    index_expectations();
  endtask

  // Send a row before VIN_VS, which the chip ignores, and one after it, which leaves unchanged with VOUT_FS
  task automatic check_restart(int restart);
    int waited;
    $display("[%0.3f us] rows after MBIST, restart %0d", $realtime / 1000.0, restart);
    drive_blank(64);
    drive_burst(2 * restart * ROW_PIXELS, ROW_PIXELS);
    drive_blank(64);
    drive_vsync(8);
    drive_blank(32);
    drive_burst((2 * restart + 1) * ROW_PIXELS, ROW_PIXELS);
    waited = 0;
    while (next_expected <= restart && waited < ROW_TIMEOUT_CYCLES) begin
      drive_blank(1);
      waited++;
    end
    if (next_expected <= restart)
      report_error($sformatf("no row at VOUT %0d VIN_CLK cycles after the row sent after MBIST", waited));
    wait_output_idle("the rows after MBIST");
  endtask

  // Load the case files
  task automatic load_cases(output bit loaded);
    string stim_file;
    string expect_file;
    int handle;
    int errors_before;
    loaded = 1'b0;
    errors_before = error_count;
    stim_file = {case_dir, "/", test_name, ".stim.hex"};
    expect_file = {case_dir, "/", test_name, ".expect.hex"};
    foreach (stim[word])
      stim[word] = 32'hxxxxxxxx;
    foreach (expect_words[word])
      expect_words[word] = 32'hxxxxxxxx;
    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      report_error({"cannot read ", stim_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      report_error({"cannot read ", expect_file});
      return;
    end
    $fclose(handle);
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_words);
    index_expectations();
    $display("[%0.3f us] %s: %0d expected rows", $realtime / 1000.0, test_name, expected_rows);
    loaded = error_count == errors_before;
  endtask

  // Watch the run's length
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    report_error($sformatf("watchdog: run still going after %0.1f us", limit_ns / 1000.0));
    finish_run();
  endtask

  // Sequence the run
  initial begin
    bit loaded;
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    is_workload = test_name == "workload";
    is_mbist = test_name == "mbist";
    $display("[0.000 us] run %s, CLK_CORE %0.3f ns, VIN_CLK %0.3f ns", test_name, core_period_ns, VIN_PERIOD_NS);
    if (test_name == "") begin
      report_error("no +test=NAME given");
      finish_run();
    end

    // Load the stimulus unless the run needs none
    loaded = 1'b1;
    if (is_mbist)
      loaded = select_fault();
    else
      load_cases(loaded);
    if (!loaded)
      finish_run();
    limit_ns = is_mbist ? 4.0 * MBIST_LIMIT_CYCLES * core_period_ns : 1.5 * stimulus_ns() + 200000.0;
    fork
      watchdog(limit_ns);
    join_none

    // Reset the chip with both clocks running
    clocks_ready = 1'b1;
    repeat (START_RESET_CORE_CYCLES) @(posedge CLK_CORE);
    release_reset();
    checking = 1'b1;
    @(negedge VIN_CLK);
    $display("[%0.3f us] RESET_N released", $realtime / 1000.0);

    if (is_mbist)
      run_mbist();
    else
      replay();

    // Print the figures
    if (is_workload) begin
      if (latency_rows > 0) begin
        $display("[%0.3f us] latency over %0d rows, limit %0.1f ns", $realtime / 1000.0, latency_rows,
                 20.0 * core_period_ns + 8.0 * VIN_PERIOD_NS);
        $display("FIGURE latency_ns %0.1f", worst_latency_ns);
        if (worst_latency_ns > 20.0 * core_period_ns + 8.0 * VIN_PERIOD_NS)
          report_error($sformatf("latency %0.1f ns exceeds 20 core cycles plus 8 pixel clocks", worst_latency_ns));
      end else begin
        report_error("no row to measure latency on");
      end
      if (rate_intervals > 0) begin
        $display("[%0.3f us] line rate over %0d row intervals, longest %0.1f ns", $realtime / 1000.0,
                 rate_intervals, longest_interval_ns);
        $display("FIGURE line_rate_khz %0.2f", rate_intervals * 1.0e6 / rate_span_ns);
      end else begin
        report_error("no consecutive rows to measure the line rate on");
      end
    end
    finish_run();
  end

endmodule
