// Receive stream classifier

module stream_classifier (
  input  wire        clock,
  input  wire        rst_n,
  input  wire        fifo_valid,
  input  wire [27:0] fifo_data,
  output wire        fifo_take,
  output reg         word_valid,
  output reg  [23:0] word_data,
  output reg         word_first,
  output reg         word_last,
  output reg  [10:0] word_index,
  output reg         burst_end,
  output reg  [1:0]  burst_class,
  output reg  [9:0]  row_index,
  output reg         frame_start,
  output reg  [9:0]  row_count,
  output reg         frame_active,
  output reg         format_error,
  output reg         length_error
);

  localparam logic [23:0] HEADER_CODE = 24'hD1C0DE;
  localparam logic [1:0]  CLASS_DROPPED = 2'd0;
  localparam logic [1:0]  CLASS_ROW = 2'd1;
  localparam logic [1:0]  CLASS_PACKET = 2'd2;

  wire        entry_vs = fifo_data[27];
  wire        entry_word = fifo_data[26];
  wire        entry_first = fifo_data[25];
  wire        entry_last = fifo_data[24];
  wire [23:0] entry_data = fifo_data[23:0];

  reg         header;
  reg  [10:0] index_next;
  reg         header_next;
  reg         is_row;
  reg         is_packet;
  reg         is_short_or_long;
  reg         take_word;
  reg         take_vs;

  // Take one entry per cycle
  assign fifo_take = fifo_valid;

  // Count the burst and remember its first word
  always @* begin
    take_word = fifo_valid & entry_word;
    take_vs = fifo_valid & entry_vs;

    if (entry_first)
      index_next = 11'd0;
    else if (word_index == 11'h7FF)
      index_next = word_index;
    else
      index_next = word_index + 11'd1;

    if (entry_first)
      header_next = (entry_data == HEADER_CODE);
    else
      header_next = header;

    is_row = (index_next == 11'd1023);
    is_packet = header_next & (index_next >= 11'd3) & (index_next <= 11'd18);
    is_short_or_long = header_next & (index_next <= 11'd1022);
  end

  // Pass the words on
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 24'd0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_index <= 11'd0;
      header <= 1'b0;
    end else begin
      word_valid <= take_word;
      word_first <= take_word & entry_first;
      word_last <= take_word & entry_last;

      if (take_word) begin
        word_data <= entry_data;
        word_index <= index_next;
        header <= header_next;
      end
    end
  end

  // Classify each burst with its last word, so that burst_end is high in the
  // same cycle as the last word's word_valid
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_end <= 1'b0;
      burst_class <= CLASS_DROPPED;
      row_index <= 10'd0;
      format_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      burst_end <= take_word & entry_last;
      format_error <= 1'b0;
      length_error <= 1'b0;

      if (take_word & entry_last) begin
        row_index <= row_count;

        if (is_row) begin
          if (frame_active & (row_count < 10'd768))
            burst_class <= CLASS_ROW;
          else
            burst_class <= CLASS_DROPPED;
          format_error <= frame_active & (row_count == 10'd768);
        end else if (is_packet) begin
          burst_class <= CLASS_PACKET;
        end else if (is_short_or_long) begin
          burst_class <= CLASS_DROPPED;
          length_error <= 1'b1;
        end else begin
          burst_class <= CLASS_DROPPED;
          format_error <= 1'b1;
        end
      end
    end
  end

  // Track the frame. A VS marker comes after its entry's word, so a row
  // that ends in the same entry still counts in the ended frame.
  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_active <= 1'b0;
      row_count <= 10'd0;
    end else begin
      frame_start <= take_vs;

      if (take_vs) begin
        frame_active <= 1'b1;
        row_count <= 10'd0;
      end else if (take_word & entry_last & is_row & frame_active & (row_count < 10'd768)) begin
        row_count <= row_count + 10'd1;
      end
    end
  end

endmodule
