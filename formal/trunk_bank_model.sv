// Row-total bank with one tracked word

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

  // The driver exposes both as inputs that the two copies share
  wire [8:0]  tracked_address;
  wire [63:0] free_word;

  reg  [63:0] tracked_word;
  reg  [63:0] read_register;
  wire [8:0]  address = A_ADDR ^ `ADDRESS_FLIP;
  wire [63:0] word = (address == tracked_address) ? tracked_word : free_word;
  wire [63:0] merged = (word & ~A_BM) | (A_DIN & A_BM);
  wire [139:0] access_view;

  // Compare each access in the RTL's own address order
  assign access_view = A_MEN ? {1'b1, A_WEN, A_REN, address, A_WEN ? {A_DIN & A_BM, A_BM} : 128'd0} : 140'd0;

  // Keep the word at the tracked address, and take any other word from the shared input
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (address == tracked_address)
        tracked_word <= merged;
      if (A_REN)
        read_register <= merged;
    end else if (A_MEN && A_REN) begin
      read_register <= word;
    end
  end

  assign A_DOUT = read_register;

  // Stop at any use of the BIST port, which this model leaves out
  always @(posedge A_CLK)
    assert (!A_BIST_EN);

endmodule
