// Table macro with one tracked word

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  // The miter ties the tracked address and the first word to one value in both copies, and the other word to one
  // value whenever both copies read the same other address alike.
  logic [63:0] constant_bits;
  logic [63:0] free_bits;
  logic [7:0]  tracked_address;
  logic [15:0] initial_word;
  logic [15:0] other_word;

  free_constant u_constant (.value(constant_bits));
  free_value u_free (.value(free_bits));

  assign tracked_address = constant_bits[7:0];
  assign initial_word = constant_bits[23:8];
  assign other_word = free_bits[15:0];

  logic        written;
  logic [15:0] stored_word;
  logic [15:0] read_register;

  // Select the port as the macro does
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_enable = A_BIST_EN ? A_BIST_REN : A_REN;

  wire        write_now = memory_enable & write_enable;
  wire        read_now = memory_enable & read_enable;
  wire        tracked_now = address == tracked_address;
  wire [15:0] tracked_word = written ? stored_word : initial_word;
  wire [15:0] merged_word = (tracked_word & ~mask) | (data & mask);

  // Write the tracked word and load the read register
  always @(posedge A_CLK) begin
    if (write_now & tracked_now) begin
      written <= 1'b1;
      stored_word <= merged_word;
    end
    if (read_now)
      read_register <= tracked_now ? (write_now ? merged_word : tracked_word) : other_word;
  end

  assign A_DOUT = read_register;

endmodule
