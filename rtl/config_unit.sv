// Configuration unit

module config_unit (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [23:0]  word_data,
  input  logic         word_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         word_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         burst_end,
  input  logic [1:0]   burst_class,
  input  logic [9:0]   row_index,
  input  logic [9:0]   row_count,
  input  logic         format_error,
  input  logic         length_error,
  input  logic         overflow_toggle,
  input  logic         scan_enable_internal,
  output logic         correct_enable,
  output logic         black_hold,
  output logic [15:0]  rail_gain,
  output logic [15:0]  trunk_gain,
  output logic [319:0] gain_red,
  output logic [319:0] gain_green,
  output logic [319:0] gain_blue,
  output logic         lut_write_valid,
  output logic [1:0]   lut_write_select,
  output logic [7:0]   lut_write_address,
  output logic [15:0]  lut_write_data,
  input  logic         lut_write_ready,
  output logic         offset_write_valid,
  output logic [9:0]   offset_write_row,
  output logic [23:0]  offset_write_data,
  input  logic         offset_write_ready,
  output logic         datapath_reset,
  output logic         bank_invalidate,
  output logic         irq
);

  localparam logic [1:0]  CLASS_ROW = 2'd1;
  localparam logic [1:0]  CLASS_PACKET = 2'd2;
  localparam int          BUFFER_WORDS = 17;
  localparam logic [1:0]  TARGET_REGISTERS = 2'd0;
  localparam logic [1:0]  TARGET_TABLE = 2'd1;
  localparam logic [1:0]  TARGET_OFFSETS = 2'd2;

  // CRC-16/CCITT-FALSE over one word, [23:16] first
  function automatic logic [15:0] crc_step(input logic [15:0] crc_in, input logic [23:0] word);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Burst capture
  logic [4:0]  word_count;
  logic [4:0]  word_position;
  logic [15:0] crc_running;
  logic [15:0] crc_before_word;
  logic [15:0] latest_word;
  logic        burst_overrun;
  logic [23:0] buffer [BUFFER_WORDS];
  logic [23:0] payload_buffer [16];

  // Packet check
  logic        check_packet;
  logic        decide_packet;
  logic [4:0]  payload_count;
  logic [4:0]  decide_count;
  logic [16:0] decide_last_index;
  logic        decide_crc_match;
  logic [23:0] address_word;
  logic [7:0]  target_code;
  logic [16:0] first_index;
  logic [16:0] last_index;
  logic        crc_match;
  logic        registers_valid;
  logic        table_valid;
  logic        offsets_valid;
  logic        address_valid;
  logic        packet_accepted;

  // Payload writes
  logic        write_active;
  logic [1:0]  write_target;
  logic [1:0]  write_table;
  logic [3:0]  write_slot;
  logic [9:0]  write_index;
  logic [4:0]  write_remaining;
  logic        issue_free;
  logic        register_strobe;
  logic [23:0] payload_data;
  logic [9:0]  payload_index;
  logic        writes_pending;

  // Registers
  logic        action_write;
  logic        reset_request;
  logic [1:0]  reset_hold;
  logic        status_clear;
  logic [5:0]  irq_enable;
  logic [5:0]  status;
  logic [5:0]  status_events;
  logic        crc_error_event;
  logic        address_error_event;
  logic        overrun_event;
  logic        overflow_synced;
  logic        overflow_previous;
  logic        load_active;
  logic        active_clock;
  logic        control_clock;
  logic        rail_clock;
  logic        trunk_clock;
  logic        shadow_correct_enable;
  logic        shadow_black_hold;
  logic [15:0] shadow_rail_gain;
  logic [15:0] shadow_trunk_gain;
  logic [15:0] active_trunk_gain;
  logic [19:0] shadow_gain [48];
  logic [19:0] active_gain [48];

  // Track word positions
  assign word_position = word_first ? 5'd0 : word_count;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      crc_running <= 16'hFFFF;
      crc_before_word <= 16'hFFFF;
      latest_word <= '0;
    end else if (word_valid) begin
      if (word_position != 5'd31) begin
        word_count <= word_position + 5'd1;
      end
      crc_running <= crc_step(word_first ? 16'hFFFF : crc_running, word_data);
      crc_before_word <= word_first ? 16'hFFFF : crc_running;
      latest_word <= word_data[15:0];
    end
  end

  // Mark a burst that starts while writes are pending
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      burst_overrun <= 1'b0;
    end else if (word_valid & word_first) begin
      burst_overrun <= writes_pending;
    end
  end

  assign overrun_event = word_valid & word_first & writes_pending;

  // Buffer the address and payload words
  // Each slot has its own clock gate because it loads once per packet. A burst that starts while
  // writes are pending leaves the buffer alone, because those writes still read from it.
  genvar slot;
  generate
    for (slot = 0; slot < BUFFER_WORDS; slot = slot + 1) begin : gen_buffer
      logic        slot_clock;
      logic [23:0] slot_word;

      clock_gate u_slot_gate (
        .clock       (clock),
        .enable      (word_valid & ~burst_overrun & (word_position == 5'(slot + 1))),
        .test_enable (scan_enable_internal),
        .gated_clock (slot_clock)
      );

      always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
          slot_word <= '0;
        end else begin
          slot_word <= word_data;
        end
      end

      assign buffer[slot] = slot_word;
    end

    for (slot = 0; slot < 16; slot = slot + 1) begin : gen_payload
      assign payload_buffer[slot] = buffer[slot + 1];
    end
  endgenerate

  // Check a packet one cycle after its burst ends
  // The delay lets the last word settle whether the classifier ends the burst with it or one cycle later.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      check_packet <= 1'b0;
    end else begin
      check_packet <= burst_end & (burst_class == CLASS_PACKET) & ~burst_overrun;
    end
  end

  assign payload_count = word_count - 5'd3;
  assign address_word = buffer[0];
  assign target_code = address_word[23:16];
  assign first_index = {1'b0, address_word[15:0]};
  assign last_index = first_index + {12'd0, payload_count} - 17'd1;
  assign crc_match = (crc_before_word == latest_word);

  // Register the CRC result and the index range
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      decide_packet <= 1'b0;
      decide_count <= '0;
      decide_last_index <= '0;
      decide_crc_match <= 1'b0;
    end else begin
      decide_packet <= check_packet;
      if (check_packet) begin
        decide_count <= payload_count;
        decide_last_index <= last_index;
        decide_crc_match <= crc_match;
      end
    end
  end

  // Decide on the packet
  // BLACK_LEVEL at 0x06 stands alone: a packet that also covers 0x05 or 0x07 is rejected
  assign registers_valid = (target_code == 8'h00) &
                           ((decide_last_index <= 17'h04) |
                            ((first_index == 17'h06) & (decide_last_index == 17'h06)) |
                            ((first_index >= 17'h10) & (decide_last_index <= 17'h3F)));
  assign table_valid = (target_code == 8'h10 | target_code == 8'h11 | target_code == 8'h12) &
                       (decide_last_index <= 17'd255);
  assign offsets_valid = (target_code == 8'h20) & (decide_last_index <= 17'd767);
  assign address_valid = registers_valid | table_valid | offsets_valid;

  // A corrupt packet is reported as a CRC error alone, because its address can't be trusted
  assign crc_error_event = decide_packet & ~decide_crc_match;
  assign address_error_event = decide_packet & decide_crc_match & ~address_valid;
  assign packet_accepted = decide_packet & decide_crc_match & address_valid;

  // Step through the payload
  assign issue_free = ~(lut_write_valid & ~lut_write_ready) & ~(offset_write_valid & ~offset_write_ready);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_target <= TARGET_REGISTERS;
      write_table <= '0;
      write_slot <= '0;
      write_index <= '0;
      write_remaining <= '0;
    end else if (packet_accepted) begin
      write_active <= 1'b1;
      write_target <= registers_valid ? TARGET_REGISTERS : (table_valid ? TARGET_TABLE : TARGET_OFFSETS);
      write_table <= target_code[1:0];
      write_slot <= 4'd0;
      write_index <= address_word[9:0];
      write_remaining <= decide_count;
    end else if (write_active & issue_free) begin
      write_slot <= write_slot + 4'd1;
      write_index <= write_index + 10'd1;
      write_remaining <= write_remaining - 5'd1;
      if (write_remaining == 5'd1) begin
        write_active <= 1'b0;
      end
    end
  end

  // Issue one payload word
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      register_strobe <= 1'b0;
      lut_write_valid <= 1'b0;
      offset_write_valid <= 1'b0;
      payload_data <= '0;
      payload_index <= '0;
    end else if (issue_free) begin
      register_strobe <= write_active & (write_target == TARGET_REGISTERS);
      lut_write_valid <= write_active & (write_target == TARGET_TABLE);
      offset_write_valid <= write_active & (write_target == TARGET_OFFSETS);
      if (write_active) begin
        payload_data <= payload_buffer[write_slot];
        payload_index <= write_index;
      end
    end
  end

  assign lut_write_select = write_table;
  assign lut_write_address = payload_index[7:0];
  assign lut_write_data = payload_data[15:0];
  assign offset_write_row = payload_index;
  assign offset_write_data = payload_data;

  assign writes_pending = check_packet | decide_packet | write_active |
                          register_strobe | lut_write_valid | offset_write_valid;

  // Act on the action bits
  assign action_write = register_strobe & (payload_index[5:0] == 6'h01);
  assign reset_request = action_write & (payload_data[0] | payload_data[1]);
  assign status_clear = action_write & payload_data[2];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      datapath_reset <= 1'b0;
      reset_hold <= '0;
      bank_invalidate <= 1'b0;
    end else begin
      bank_invalidate <= action_write & payload_data[3];
      if (reset_request) begin
        datapath_reset <= 1'b1;
        reset_hold <= 2'd3;
      end else if (reset_hold != 2'd0) begin
        reset_hold <= reset_hold - 2'd1;
      end else begin
        datapath_reset <= 1'b0;
      end
    end
  end

  // Write the IRQ enables at once
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (register_strobe & (payload_index[5:0] == 6'h02)) begin
      irq_enable <= payload_data[5:0];
    end
  end

  // Detect receiver drops
  sync_cell u_overflow_sync (
    .clock (clock),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      overflow_previous <= 1'b0;
    end else begin
      overflow_previous <= overflow_synced;
    end
  end

  // Collect status flags
  assign status_events = {overrun_event,
                          overflow_synced ^ overflow_previous,
                          format_error,
                          address_error_event,
                          length_error,
                          crc_error_event};

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~{6{status_clear}}) | status_events;
      irq <= |(status & irq_enable);
    end
  end

  // Write the shadow registers
  clock_gate u_control_gate (
    .clock       (clock),
    .enable      (register_strobe & (payload_index[5:0] == 6'h00)),
    .test_enable (scan_enable_internal),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_correct_enable <= 1'b0;
    end else begin
      shadow_correct_enable <= payload_data[0];
    end
  end

  // BLACK_LEVEL's one bit takes an enable rather than a clock gate of its own
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_black_hold <= 1'b0;
    end else if (register_strobe & (payload_index[5:0] == 6'h06)) begin
      shadow_black_hold <= payload_data[0];
    end
  end

  clock_gate u_rail_gate (
    .clock       (clock),
    .enable      (register_strobe & (payload_index[5:0] == 6'h03)),
    .test_enable (scan_enable_internal),
    .gated_clock (rail_clock)
  );

  always_ff @(posedge rail_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_rail_gain <= '0;
    end else begin
      shadow_rail_gain <= payload_data[15:0];
    end
  end

  clock_gate u_trunk_gate (
    .clock       (clock),
    .enable      (register_strobe & (payload_index[5:0] == 6'h04)),
    .test_enable (scan_enable_internal),
    .gated_clock (trunk_clock)
  );

  always_ff @(posedge trunk_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_trunk_gain <= '0;
    end else begin
      shadow_trunk_gain <= payload_data[15:0];
    end
  end

  genvar gain_index;
  generate
    for (gain_index = 0; gain_index < 48; gain_index = gain_index + 1) begin : gen_gain
      logic        gain_clock;
      logic [19:0] gain_word;

      clock_gate u_gain_gate (
        .clock       (clock),
        .enable      (register_strobe & (payload_index[5:0] == 6'(gain_index + 16))),
        .test_enable (scan_enable_internal),
        .gated_clock (gain_clock)
      );

      always_ff @(posedge gain_clock or negedge rst_n) begin
        if (!rst_n) begin
          gain_word <= '0;
        end else begin
          gain_word <= payload_data[19:0];
        end
      end

      assign shadow_gain[gain_index] = gain_word;
    end
  endgenerate

  // Load the active copy once the frame's first row is accepted
  // The load waits for the row's end because the previous frame's last row may still be in
  // correction when a packet after VS writes the shadow copy. It tests the ended row's own number,
  // because a VS edge right after that row clears the frame's row count with the row's end.
  assign load_active = burst_end & (burst_class == CLASS_ROW) & (row_index == 10'd0);

  clock_gate u_active_gate (
    .clock       (clock),
    .enable      (load_active),
    .test_enable (scan_enable_internal),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      correct_enable <= 1'b0;
      black_hold <= 1'b0;
      rail_gain <= '0;
      active_trunk_gain <= '0;
      active_gain <= '{default: '0};
    end else begin
      correct_enable <= shadow_correct_enable;
      black_hold <= shadow_black_hold;
      rail_gain <= shadow_rail_gain;
      active_trunk_gain <= shadow_trunk_gain;
      active_gain <= shadow_gain;
    end
  end

  // Give the trunk engine the copy that the frame's first row will load
  // The engine multiplies at each burst's first word, before the row that loads the active copy
  // has ended. No packet can arrive inside that row, so the shadow copy is final by then.
  assign trunk_gain = (row_count == 10'd0) ? shadow_trunk_gain : active_trunk_gain;

  // Pack the gains by color
  genvar segment;
  generate
    for (segment = 0; segment < 16; segment = segment + 1) begin : gen_pack
      assign gain_red[20*segment +: 20] = active_gain[segment];
      assign gain_green[20*segment +: 20] = active_gain[segment + 16];
      assign gain_blue[20*segment +: 20] = active_gain[segment + 32];
    end
  endgenerate

endmodule
