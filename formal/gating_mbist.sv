// MBIST controller gating checks

module mbist_gating_check (
  input wire       clock,
  input wire       rst_n,
  input wire       enable,
  input wire       test_enable,
  input wire       request,
  input wire [2:0] state,
  input wire [2:0] wait_count,
  input wire [2:0] element,
  input wire       phase,
  input wire [8:0] address,
  input wire       mbist_enable,
  input wire       mbist_access,
  input wire       mbist_write,
  input wire       mbist_pattern,
  input wire [8:0] mbist_address,
  input wire       mbist_compare
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] OPEN = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] CLOSE = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;

  wire [32:0] group = {state, wait_count, element, phase, address, mbist_enable, mbist_access, mbist_write,
                       mbist_pattern, mbist_address, mbist_compare};
  wire        closed = !enable && !test_enable;

  // Bus values that release 1.1 loaded in every cycle
  wire       next_enable = state == OPEN || state == MARCH || state == CLOSE;
  wire       next_access = state == MARCH;
  wire       next_write = element == 3'd0 || phase;
  wire       next_pattern = phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  wire       next_compare = state == MARCH && !next_write;

  // Loads of release 1.1 that change a value which is used
  // The sequencer moves on a request in IDLE and in every state of the pass. The bus control bits are always
  // read, the write bit, pattern and address only with an access.
  wire sequence_load = (state == IDLE && request) || state == HOLD || state == OPEN || state == MARCH ||
                       state == CLOSE || state == SETTLE;
  wire control_load = {next_enable, next_access, next_compare} != {mbist_enable, mbist_access, mbist_compare};
  wire access_load = next_access && {next_write, next_pattern, address} != {mbist_write, mbist_pattern, mbist_address};
  wire load = sequence_load || control_load || access_load;

  reg        armed;
  reg        was_closed;
  reg [32:0] last_group;
  integer    cycles = 0;
  integer    open_cycles = 0;
  integer    closed_holds = 0;

  initial $display("gating checks: armed in %m");

  // Compare each edge with the one before
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      if (armed && was_closed && group != last_group)
        $error("gating checks: MBIST March registers changed behind a closed gate at %0t (%h to %h)", $time,
               last_group, group);
      if (armed && was_closed)
        closed_holds <= closed_holds + 1;
      if (load && closed)
        $error("gating checks: an MBIST load in state %0d at %0t found the March gate closed", state, $time);
      armed <= 1'b1;
      was_closed <= closed;
      last_group <= group;
      cycles <= cycles + 1;
      if (!closed)
        open_cycles <= open_cycles + 1;
    end
  end

  // Print the open fraction on request, after the bench's verdict line
  final
    if ($test$plusargs("gating_records"))
      $display("gating records: %m March gate open in %0d of %0d cycles, held closed %0d times", open_cycles, cycles,
               closed_holds);

endmodule

bind mbist_controller mbist_gating_check u_gating_march (
  .clock         (clock),
  .rst_n         (rst_n),
  .enable        (u_march_gate.enable),
  .test_enable   (u_march_gate.test_enable),
  .request       (request),
  .state         (state),
  .wait_count    (wait_count),
  .element       (element),
  .phase         (phase),
  .address       (address),
  .mbist_enable  (mbist_enable),
  .mbist_access  (mbist_access),
  .mbist_write   (mbist_write),
  .mbist_pattern (mbist_pattern),
  .mbist_address (mbist_address),
  .mbist_compare (mbist_compare)
);
