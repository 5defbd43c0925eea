// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 28,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clock,
  input  logic             scan_enable_internal,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_reader_ready,
  input  logic             read_clock,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  both_rst_n;
  logic                  push;
  logic                  pop;

  // Combine both resets for the reader-ready flag
  // Both sides' resets come from one request, so they assert together and each side clears its own
  // pointers. Only the reader-ready flag sees the other side's reset, through its own two stages.
  assign both_rst_n = write_rst_n & read_rst_n;

  // Reader ready
  // It returns two write clocks after both sides are out of reset, and the writer pushes nothing before.
  sync_cell u_reader_ready (
    .clock (write_clock),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (write_reader_ready)
  );

  // Write side
  assign push = write_valid & ~write_full & write_reader_ready;
  assign write_binary_next = write_binary + (ADDRESS_BITS + 1)'(push);

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Write each entry behind its own clock gate
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
      logic entry_clock;

      clock_gate u_entry_gate (
        .clock       (write_clock),
        .enable      (push & (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),
        .test_enable (scan_enable_internal),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge write_rst_n) begin
        if (!write_rst_n) begin
          storage[entry] <= '0;
        end else begin
          storage[entry] <= write_data;
        end
      end
    end
  endgenerate

  assign write_full = (write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                      read_gray_synced[ADDRESS_BITS-2:0]});

  // Read side
  assign pop = read_take & read_valid;
  assign read_binary_next = read_binary + (ADDRESS_BITS + 1)'(pop);

  always_ff @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  // Pointer synchronizers
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index <= ADDRESS_BITS; bit_index = bit_index + 1) begin : gen_pointer_sync
      sync_cell u_read_to_write (
        .clock (write_clock),
        .rst_n (write_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_synced[bit_index])
      );

      sync_cell u_write_to_read (
        .clock (read_clock),
        .rst_n (read_rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_synced[bit_index])
      );
    end
  endgenerate

endmodule
