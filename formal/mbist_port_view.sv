// Table MBIST port behind its power-on reset synchronizer

// Stand in for the kit's mux cell of the reset bypass
module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module mbist_port_reset_view (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        mbist_enable,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_pattern,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_compare,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write_enable,
  output logic        bist_read_enable,
  output logic [7:0]  bist_address,
  output logic [15:0] bist_data,
  output logic [15:0] bist_mask,
  input  logic [15:0] read_data,
  output logic        fail
);

  logic por_rst_n;

  // Functional and MBIST modes only, TEST_MODE low
  reset_sync u_por_reset (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_mode   (1'b0),
    .reset_out_n (por_rst_n)
  );

  mbist_port #(
    .DATA_BITS(16),
    .ADDRESS_BITS(8),
    .FULL_ADDRESS_BITS(9)
  ) u_port (
    .clock              (clock),
    .rst_n              (por_rst_n),
    .mbist_enable       (mbist_enable),
    .mbist_access       (mbist_access),
    .mbist_write        (mbist_write),
    .mbist_pattern      (mbist_pattern),
    .mbist_address      (mbist_address),
    .mbist_compare      (mbist_compare),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .read_data          (read_data),
    .fail               (fail)
  );

endmodule
