// FIFO storage gating checks

module fifo_gating_check #(
  parameter int WIDTH = 28,
  parameter int ADDRESS_BITS = 3
) (
  input wire                         clock,
  input wire                         rst_n,
  input wire                         write_valid,
  input wire                         write_full,
  input wire                         write_reader_ready,
  input wire [ADDRESS_BITS:0]        write_binary,
  input wire [WIDTH-1:0]             storage [2**ADDRESS_BITS]
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  // Take each entry's gate pins from the FIFO that holds this checker
  wire [DEPTH-1:0] gate_enable;
  wire [DEPTH-1:0] gate_test_enable;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_gate_pins
    assign gate_enable[index] = gen_entry[index].u_entry_gate.enable;
    assign gate_test_enable[index] = gen_entry[index].u_entry_gate.test_enable;
  end

  // Push of release 1.1 and the entry that it wrote
  wire                    push = write_valid && !write_full && write_reader_ready;
  wire [ADDRESS_BITS-1:0] target = write_binary[ADDRESS_BITS-1:0];

  reg                    armed;
  reg  [DEPTH-1:0]       was_closed;
  reg  [WIDTH-1:0]       last_storage [DEPTH];
  integer                cycles = 0;
  integer                open_cycles = 0;
  integer                closed_holds = 0;
  integer                holds;

  initial $display("gating checks: armed in %m");

  // Compare each entry with the edge before
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      holds = 0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (armed && was_closed[entry] && storage[entry] != last_storage[entry])
          $error("gating checks: entry %0d changed behind a closed gate at %0t", entry, $time);
        if (armed && was_closed[entry])
          holds = holds + 1;
        last_storage[entry] <= storage[entry];
        was_closed[entry] <= !gate_enable[entry] && !gate_test_enable[entry];
      end

      // Check the push against the gates
      // An entry loads in every cycle that its gate is open, so a gate open without a push to it
      // would overwrite a word that the reader has still to take.
      if (push && !gate_enable[target] && !gate_test_enable[target])
        $error("gating checks: a push to entry %0d at %0t found its gate closed", target, $time);
      if ((gate_enable & ~gate_test_enable & ~(push ? DEPTH'(1) << target : DEPTH'(0))) != '0)
        $error("gating checks: entry gates %b open without a push at %0t", gate_enable, $time);

      armed <= 1'b1;
      closed_holds <= closed_holds + holds;
      cycles <= cycles + DEPTH;
      open_cycles <= open_cycles + $countones(gate_enable | gate_test_enable);
    end
  end

  // Print the open fraction on request, after the bench's verdict line
  final
    if ($test$plusargs("gating_records"))
      $display("gating records: %m entry gates open in %0d of %0d entry cycles, held closed %0d times", open_cycles,
               cycles, closed_holds);

endmodule

bind async_fifo fifo_gating_check #(
  .WIDTH        (WIDTH),
  .ADDRESS_BITS (ADDRESS_BITS)
) u_gating_fifo (
  .clock              (write_clock),
  .rst_n              (write_rst_n),
  .write_valid        (write_valid),
  .write_full         (write_full),
  .write_reader_ready (write_reader_ready),
  .write_binary       (write_binary),
  .storage            (storage)
);
