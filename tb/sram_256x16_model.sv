// SRAM macro model 256x16 with fault injection

// The model behaves as the kit's functional model. The plusargs +sram_fault=NAMES
// (a cell bit stuck at 1), +sram_fault_zero=NAMES (the same bit stuck at 0) and
// +sram_coupling=NAMES (a coupling fault) arm a fault in each instance whose path
// contains one of the names, which are separated by colons. Reads of a stuck cell
// return the stuck value, while a write-through read returns the written word as
// the macro does. Unlike the kit's model, it stops the run on an access that the
// datasheet forbids next to a change of A_BIST_EN.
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
  localparam int AGGRESSOR_ADDRESS = 201;
  localparam int VICTIM_ADDRESS = 90;
  localparam int COUPLING_BIT = 9;

  reg [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS)-1];
  reg [DATA_BITS-1:0] read_register;
  bit                 stuck_one = 1'b0;
  bit                 stuck_zero = 1'b0;
  bit                 coupled = 1'b0;
  string              path;
  string              list;

  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0]    data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [DATA_BITS-1:0]    mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Tell whether a colon-separated list names this instance
  function automatic bit named(string names);
    string name;
    int start;
    start = 0;
    for (int position = 0; position <= names.len(); position++) begin
      if (position == names.len() || names.getc(position) == ":") begin
        name = names.substr(start, position - 1);
        start = position + 1;
        if (name.len() > 0)
          for (int offset = 0; offset + name.len() <= path.len(); offset++)
            if (path.substr(offset, offset + name.len() - 1) == name)
              return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Arm the faults that name this instance
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", list))
      stuck_one = named(list);
    if ($value$plusargs("sram_fault_zero=%s", list))
      stuck_zero = named(list);
    if ($value$plusargs("sram_coupling=%s", list))
      coupled = named(list);
    if (stuck_one)
      $display("[0.000 us] %s: cell %0d bit %0d stuck at 1", path, FAULT_ADDRESS, FAULT_BIT);
    if (stuck_zero)
      $display("[0.000 us] %s: cell %0d bit %0d stuck at 0", path, FAULT_ADDRESS, FAULT_BIT);
    if (coupled)
      $display("[0.000 us] %s: bit %0d of cell %0d rising sets it in cell %0d", path, COUPLING_BIT, AGGRESSOR_ADDRESS,
               VICTIM_ADDRESS);
  end

  // Read a word through the stuck cell
  function automatic logic [DATA_BITS-1:0] stored(logic [ADDRESS_BITS-1:0] index);
    logic [DATA_BITS-1:0] word;
    word = memory[index];
    if (index == ADDRESS_BITS'(FAULT_ADDRESS)) begin
      if (stuck_one)
        word[FAULT_BIT] = 1'b1;
      if (stuck_zero)
        word[FAULT_BIT] = 1'b0;
    end
    return word;
  endfunction

  // Access the array
  // A write that takes the aggressor bit from 0 to 1 also sets the victim bit, which only a descending March element
  // reads before it is written again.
  always @(posedge clock) begin
    if (memory_enable && write_enable) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (coupled && address == ADDRESS_BITS'(AGGRESSOR_ADDRESS) && memory[address][COUPLING_BIT] === 1'b0 &&
          mask[COUPLING_BIT] === 1'b1 && data[COUPLING_BIT] === 1'b1)
        memory[VICTIM_ADDRESS][COUPLING_BIT] <= 1'b1;
      if (read_enable)
        read_register <= (memory[address] & ~mask) | (data & mask);
    end else if (memory_enable && read_enable) begin
      read_register <= stored(address);
    end
  end

  assign A_DOUT = read_register;

  // Stop on an access next to a change of A_BIST_EN
  // The datasheet allows no read, write or write-through one cycle before and after A_BIST_EN changes, with A_MEN
  // and A_BIST_MEN both low, and the kit's functional model does not check it. The check starts at the first edge
  // with A_BIST_EN low and no access, because registers that start at ones reach the pins before the reset acts.
  bit   armed = 1'b0;
  logic last_bist_enable;
  bit   last_access;
  bit   last_change;
  bit   access_now;
  bit   change_now;

  always @(posedge A_CLK) begin
    access_now = (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) ||
                 (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1));
    change_now = armed && A_BIST_EN !== last_bist_enable;
    if (armed && ((change_now && (access_now || last_access)) || (last_change && access_now)))
      $fatal(1, "%s: access within one cycle of A_BIST_EN changing to %b", path,
             change_now ? A_BIST_EN : last_bist_enable);
    if (!armed)
      armed = A_BIST_EN === 1'b0 && !access_now;
    last_bist_enable = A_BIST_EN;
    last_access = access_now;
    last_change = change_now;
  end

endmodule
