// MBIST interface stage

module mbist_port #(
  parameter int DATA_BITS = 64,
  parameter int ADDRESS_BITS = 9,
  parameter int FULL_ADDRESS_BITS = 9
) (
  input  logic                         clock,
  input  logic                         rst_n,
  input  logic                         mbist_enable,
  input  logic                         mbist_access,
  input  logic                         mbist_write,
  input  logic                         mbist_pattern,
  input  logic [FULL_ADDRESS_BITS-1:0] mbist_address,
  input  logic                         mbist_compare,
  output logic                         bist_enable,
  output logic                         bist_memory_enable,
  output logic                         bist_write_enable,
  output logic                         bist_read_enable,
  output logic [ADDRESS_BITS-1:0]      bist_address,
  output logic [DATA_BITS-1:0]         bist_data,
  output logic [DATA_BITS-1:0]         bist_mask,
  input  logic [DATA_BITS-1:0]         read_data,
  output logic                         fail
);

  logic                 in_range;
  logic                 access;
  logic                 pattern;
  logic                 compare;
  logic                 read_issued;
  logic                 expected_issued;
  logic                 capture_valid;
  logic                 expected_captured;
  logic [DATA_BITS-1:0] data_captured;
  logic                 mismatch;

  // Decode this macro's share of the addresses
  generate
    if (FULL_ADDRESS_BITS > ADDRESS_BITS) begin : gen_partial
      assign in_range = ~|mbist_address[FULL_ADDRESS_BITS-1:ADDRESS_BITS];
    end else begin : gen_full
      assign in_range = 1'b1;
    end
  endgenerate

  assign access = mbist_access & in_range;

  // Lower A_BIST_EN at the clock edge after a reset
  // The access enables clear at once, so the macro sees an idle edge before A_BIST_EN changes, as
  // its datasheet asks. The controller's enable is itself cleared by the reset.
  always_ff @(posedge clock) begin
    bist_enable <= mbist_enable;
  end

  // Register the bus beside the macro
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_memory_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= '0;
      pattern <= 1'b0;
      compare <= 1'b0;
    end else begin
      bist_memory_enable <= access;
      bist_write_enable <= access & mbist_write;
      bist_read_enable <= access & ~mbist_write;
      bist_address <= mbist_address[ADDRESS_BITS-1:0];
      pattern <= mbist_pattern;
      compare <= access & ~mbist_write & mbist_compare;
    end
  end

  // Drive the data and mask pins
  assign bist_data = {DATA_BITS{pattern}};
  assign bist_mask = {DATA_BITS{1'b1}};

  // Follow the read through the macro
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      expected_issued <= 1'b0;
      capture_valid <= 1'b0;
      expected_captured <= 1'b0;
    end else begin
      read_issued <= compare;
      expected_issued <= pattern;
      capture_valid <= read_issued;
      expected_captured <= expected_issued;
    end
  end

  // Capture the read data
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      data_captured <= '0;
    end else if (read_issued) begin
      data_captured <= read_data;
    end
  end

  // Compare with the pattern
  assign mismatch = |(data_captured ^ {DATA_BITS{expected_captured}});

  // Hold a fault until power-on reset
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (capture_valid & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
