// Survivor proof assumptions checked on the chip

// Receive FIFO never full
// The FIFO proof assumes that the write side never sees the FIFO full. The records give the most words that the write
// side has seen in the FIFO, each time that figure grows.
module rx_full_check (
  input wire       clock,
  input wire       rst_n,
  input wire       full,
  input wire [3:0] write_binary,
  input wire [3:0] read_gray_synced
);

  reg [3:0] read_binary;
  reg [3:0] held;
  reg [3:0] most = 4'd0;

  initial $display("assumption checks: armed in %m");

  // Decode the read pointer as the write side sees it
  always @* begin
    read_binary[3] = read_gray_synced[3];
    for (int index = 2; index >= 0; index--)
      read_binary[index] = read_binary[index + 1] ^ read_gray_synced[index];
    held = write_binary - read_binary;
  end

  always @(posedge clock) begin
    if (full === 1'b1)
      $error("assumption checks: the receive FIFO was full at %0t", $time);
    if (rst_n === 1'b1 && held > most) begin
      $display("assumption records: receive FIFO held %0d of 8 words at %0t", held, $time);
      most <= held;
    end
  end

endmodule

// SRAM read data held between reads
// The offset proof lets a macro's read data change only after a read on either port, as the kit's model of the macro
// gives it. A write, with A_REN low, and an idle cycle must leave it.
module sram_hold_check (
  input wire        clock,
  input wire        enable,
  input wire        write,
  input wire        bist_enable,
  input wire        bist_memory_enable,
  input wire        bist_read_enable,
  input wire [63:0] read_data
);

  reg        last_read = 1'b0;
  reg [63:0] last_data;
  reg        started = 1'b0;

  initial $display("assumption checks: armed in %m");

  always @(posedge clock) begin
    if (started && read_data !== last_data && !last_read)
      $error("assumption checks: the read data of %m changed without a read at %0t", $time);
    last_read <= bist_enable ? bist_memory_enable && bist_read_enable : enable && !write;
    last_data <= read_data;
    started <= 1'b1;
  end

endmodule

bind decoupage_core rx_full_check u_rx_full_check (
  .clock            (pix_clk),
  .rst_n            (pixel_dp_rst_n),
  .full             (rx_full),
  .write_binary     (u_rx_fifo.write_binary),
  .read_gray_synced (u_rx_fifo.read_gray_synced)
);

bind sram_512x64 sram_hold_check u_sram_hold_check (
  .clock              (clock),
  .enable             (enable),
  .write              (write),
  .bist_enable        (bist_enable),
  .bist_memory_enable (bist_memory_enable),
  .bist_read_enable   (bist_read_enable),
  .read_data          (read_data)
);
