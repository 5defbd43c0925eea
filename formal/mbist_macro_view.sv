// Offsets MBIST port with its macro's read register

module mbist_port_macro_view (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        mbist_enable,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_pattern,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_compare,
  input  logic        function_enable,
  input  logic        function_write,
  input  logic        function_read,
  input  logic [63:0] function_data,
  input  logic [63:0] function_mask,
  input  logic [63:0] stored_word,
  output logic [63:0] live_read_data,
  output logic        fail
);

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [8:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic [63:0] bist_read_register;
  logic        written_last;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [63:0] data;
  logic [63:0] mask;

  // Drive the bus as the controller does, with an access only while the BIST port is selected and a compare only with
  // an access
  mbist_port #(
    .DATA_BITS(64),
    .ADDRESS_BITS(9),
    .FULL_ADDRESS_BITS(9)
  ) u_port (
    .clock              (clock),
    .rst_n              (rst_n),
    .mbist_enable       (mbist_enable),
    .mbist_access       (mbist_access & mbist_enable),
    .mbist_write        (mbist_write),
    .mbist_pattern      (mbist_pattern),
    .mbist_address      (mbist_address),
    .mbist_compare      (mbist_compare & mbist_access & mbist_enable),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .read_data          (bist_read_register),
    .fail               (fail)
  );

  // Select the port as the macro does
  assign memory_enable = bist_enable ? bist_memory_enable : function_enable;
  assign write_enable = bist_enable ? bist_write_enable : function_write;
  assign read_enable = bist_enable ? bist_read_enable : function_read;
  assign data = bist_enable ? bist_data : function_data;
  assign mask = bist_enable ? bist_mask : function_mask;

  // Model the read register, with any stored word that both copies share
  always_ff @(posedge clock) begin
    if (memory_enable && write_enable) begin
      if (read_enable)
        bist_read_register <= (stored_word & ~mask) | (data & mask);
    end else if (memory_enable && read_enable) begin
      bist_read_register <= stored_word;
    end
  end

  // Note whether the last access was a write
  always_ff @(posedge clock) begin
    if (memory_enable && write_enable)
      written_last <= 1'b1;
    else if (memory_enable && read_enable)
      written_last <= 1'b0;
  end

  // Show the read data only after a read, as the datapath and the port use it
  assign live_read_data = written_last ? 64'd0 : bist_read_register;

endmodule
