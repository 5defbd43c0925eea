// Row-total bank with a tracked pair of words

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // The driver exposes these as inputs that the two copies share
  wire [8:0]  tracked_address;
  wire [63:0] free_word;
  wire        check_order;
  wire        check_place;
  wire [1:0]  check_known;
  wire [1:0]  check_zero;

  reg  [63:0] word_0;
  reg  [63:0] word_1;
  reg  [63:0] read_register;

  // Select the port as the macro does
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_enable = A_BIST_EN ? A_BIST_REN : A_REN;

  // Keep the words at the tracked address and at its partner with bit 1 inverted, and take any other word from the
  // shared input
  wire        hit_0 = address == tracked_address;
  wire        hit_1 = address == (tracked_address ^ 9'd2);
  wire [63:0] word = hit_0 ? word_0 : hit_1 ? word_1 : free_word;
  wire [63:0] merged = (word & ~mask) | (data & mask);

  always @(posedge A_CLK) begin
    if (memory_enable && write_enable) begin
      if (hit_0)
        word_0 <= merged;
      if (hit_1)
        word_1 <= merged;
      if (read_enable)
        read_register <= merged;
    end else if (memory_enable && read_enable) begin
      read_register <= word;
    end
  end

  assign A_DOUT = read_register;

  // Compare each functional access in the RTL's own address order
  wire [8:0]   row_address = A_ADDR ^ `ADDRESS_FLIP;
  wire [139:0] access_view = (A_MEN && !A_BIST_EN)
                             ? {1'b1, A_WEN, A_REN, row_address, A_WEN ? {A_DIN & A_BM, A_BM} : 128'd0} : 140'd0;

  // Compare the pair in the RTL's address order while the datapath owns the bank, and place by place while MBIST
  // has written it
  wire [127:0] order_view = !check_order ? 128'd0 : (`ADDRESS_FLIP == 9'd0) ? {word_1, word_0} : {word_0, word_1};
  wire [127:0] place_view = check_place ? {check_known[1] ? word_1 : 64'd0, check_known[0] ? word_0 : 64'd0} : 128'd0;

  // Check the words that the last March elements leave at zero
  always @(posedge A_CLK) begin
    if (check_zero[0])
      assert (word_0 == 64'd0);
    if (check_zero[1])
      assert (word_1 == 64'd0);
  end

endmodule
