// 256 x 16 SRAM

module sram_256x16 (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,
  output logic [15:0] read_data,
  input  logic        mbist_enable,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_pattern,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_compare,
  output logic        mbist_fail
);

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [15:0] bist_data;
  logic [15:0] bist_mask;

  // Macro
  // Clock both ports from one net, because the Liberty times A_DOUT from A_CLK alone.
  // Tie A_DLY high, the setting that the kit recommends for its internal timing.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(write_mask),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write_enable),
    .A_BIST_REN(bist_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // MBIST interface stage
  mbist_port #(
    .DATA_BITS(16),
    .ADDRESS_BITS(8),
    .FULL_ADDRESS_BITS(9)
  ) u_mbist_port (
    .clock(clock),
    .rst_n(rst_n),
    .mbist_enable(mbist_enable),
    .mbist_access(mbist_access),
    .mbist_write(mbist_write),
    .mbist_pattern(mbist_pattern),
    .mbist_address(mbist_address),
    .mbist_compare(mbist_compare),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mask(bist_mask),
    .read_data(read_data),
    .fail(mbist_fail)
  );

endmodule
