// SRAM macro model 256x16 with fault injection

// The model behaves as the kit's functional model. A plusarg +sram_fault=NAME
// sticks one cell bit of each instance whose path contains NAME. Reads of that
// cell return the stuck value, while a write-through read returns the written
// word as the macro does.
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

  localparam int DATA_BITS = 16;
  localparam int ADDRESS_BITS = 8;
  localparam int FAULT_ADDRESS = 37;
  localparam int FAULT_BIT = 5;
  localparam logic FAULT_VALUE = 1'b1;

  reg [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS)-1];
  reg [DATA_BITS-1:0] read_register;
  bit                 faulty = 1'b0;
  string              fault_name;
  string              path;

  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Arm the fault if this instance is named
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_name) && fault_name.len() > 0) begin
      for (int position = 0; position + fault_name.len() <= path.len(); position++) begin
        if (path.substr(position, position + fault_name.len() - 1) == fault_name)
          faulty = 1'b1;
      end
    end
    if (faulty)
      $display("[0.000 us] %s: cell %0d bit %0d stuck at %0d", path, FAULT_ADDRESS, FAULT_BIT, FAULT_VALUE);
  end

  // Read a word through the fault
  function automatic logic [DATA_BITS-1:0] stored(logic [ADDRESS_BITS-1:0] index);
    logic [DATA_BITS-1:0] word;
    word = memory[index];
    if (faulty && index == ADDRESS_BITS'(FAULT_ADDRESS))
      word[FAULT_BIT] = FAULT_VALUE;
    return word;
  endfunction

  // Access the array
  always @(posedge clock) begin
    if (memory_enable && write_enable) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read_enable)
        read_register <= (memory[address] & ~mask) | (data & mask);
    end else if (memory_enable && read_enable) begin
      read_register <= stored(address);
    end
  end

  assign A_DOUT = read_register;

endmodule
