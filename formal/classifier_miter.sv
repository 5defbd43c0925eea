// Classifier mutant miter

`ifndef GAP
`define GAP 33
`endif

`define GOLD_CLASSIFIER gold.g_classifier.u_classifier
`define GATE_CLASSIFIER gate.g_classifier.u_classifier
`define GOLD_CONFIG gold.u_config
`define GATE_CONFIG gate.u_config
`define GOLD_ESTIMATOR gold.u_estimator
`define GATE_ESTIMATOR gate.u_estimator

module classifier_miter (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic        fifo_valid,
  input  logic [27:0] fifo_data,
  input  logic        overflow_toggle,
  input  logic        scan_enable_internal,
  input  logic        offset_write_ready,
  input  logic        mbist_enable,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_pattern,
  input  logic [8:0]  mbist_address,
  input  logic        mbist_compare
);

  localparam logic [1:0] TARGET_TABLE = 2'd1;

  // Both copies of the block, with the same inputs
  classifier_block #(.MUTANT(1'b0)) gold (
    .clock(clock), .rst_n(rst_n), .por_rst_n(por_rst_n), .fifo_valid(fifo_valid), .fifo_data(fifo_data),
    .overflow_toggle(overflow_toggle), .scan_enable_internal(scan_enable_internal),
    .offset_write_ready(offset_write_ready), .mbist_enable(mbist_enable), .mbist_access(mbist_access),
    .mbist_write(mbist_write), .mbist_pattern(mbist_pattern), .mbist_address(mbist_address),
    .mbist_compare(mbist_compare)
  );

  classifier_block #(.MUTANT(1'b1)) gate (
    .clock(clock), .rst_n(rst_n), .por_rst_n(por_rst_n), .fifo_valid(fifo_valid), .fifo_data(fifo_data),
    .overflow_toggle(overflow_toggle), .scan_enable_internal(scan_enable_internal),
    .offset_write_ready(offset_write_ready), .mbist_enable(mbist_enable), .mbist_access(mbist_access),
    .mbist_write(mbist_write), .mbist_pattern(mbist_pattern), .mbist_address(mbist_address),
    .mbist_compare(mbist_compare)
  );

  // The assumptions and the signals that follow the stream for them, as the bench checks them
  logic       entry_word;
  logic       entry_first;
  logic       entry_last;
  logic       entry_vs_only;
  logic       in_burst;
  logic       in_burst_delayed;
  logic [6:0] since_end;
  logic       gap_vs;
  logic [5:0] gap_vs_count;
  logic       burst_open;
  logic       packet_header;
  logic [1:0] packet_position;
  logic       packet_table;
  logic       table_recent;
  logic       ok_reset_order;
  logic       ok_vs_marker;
  logic       ok_vs_between;
  logic       ok_order;
  logic       ok_gap;
  logic       ok_density;
  logic       ok_quiet;
  logic       ok_mbist_reset;
  logic       ok_mbist_access;
  logic       ok_mbist_compare;
  logic       ok_scan;
  logic       ok_cut;

  classifier_assumptions #(.GAP(`GAP)) u_assumptions (
    .clock                (clock),
    .rst_n                (rst_n),
    .por_rst_n            (por_rst_n),
    .fifo_valid           (fifo_valid),
    .fifo_data            (fifo_data),
    .scan_enable_internal (scan_enable_internal),
    .mbist_enable         (mbist_enable),
    .mbist_access         (mbist_access),
    .mbist_compare        (mbist_compare),
    .word_valid           (gold.word_valid),
    .word_first           (gold.word_first),
    .word_last            (gold.word_last),
    .word_data            (gold.word_data),
    .entry_word           (entry_word),
    .entry_first          (entry_first),
    .entry_last           (entry_last),
    .entry_vs_only        (entry_vs_only),
    .in_burst             (in_burst),
    .in_burst_delayed     (in_burst_delayed),
    .since_end            (since_end),
    .gap_vs               (gap_vs),
    .gap_vs_count         (gap_vs_count),
    .burst_open           (burst_open),
    .packet_header        (packet_header),
    .packet_position      (packet_position),
    .packet_table         (packet_table),
    .table_recent         (table_recent),
    .ok_reset_order       (ok_reset_order),
    .ok_vs_marker         (ok_vs_marker),
    .ok_vs_between        (ok_vs_between),
    .ok_order             (ok_order),
    .ok_gap               (ok_gap),
    .ok_density           (ok_density),
    .ok_quiet             (ok_quiet),
    .ok_mbist_reset       (ok_mbist_reset),
    .ok_mbist_access      (ok_mbist_access),
    .ok_mbist_compare     (ok_mbist_compare),
    .ok_scan              (ok_scan),
    .ok_cut               (ok_cut)
  );

  // Input assumptions A0 to A8, as formal/classifier_assumptions.sv states them
  always @* begin
    assume (ok_reset_order);
    assume (ok_scan);
    assume (ok_mbist_reset);
    assume (ok_mbist_access);
    assume (ok_mbist_compare);
`ifndef DROP_FRAMING
    assume (ok_vs_marker);
    assume (ok_vs_between);
    assume (ok_order);
`endif
`ifndef DROP_GAP
    assume (ok_gap);
`endif
`ifndef DROP_DENSITY
    assume (ok_density);
`endif
`ifndef DROP_QUIET
    assume (ok_quiet);
`endif
`ifndef DROP_CUT
    assume (ok_cut);
`endif
  end

  // Stream
  logic vs_taken;
  logic word_dirty;
  logic word_in_burst;
  wire  gold_word = gold.word_valid;
  wire  extra_word = gate.word_valid & ~gold.word_valid;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      vs_taken <= 1'b0;
      word_dirty <= 1'b0;
      word_in_burst <= 1'b0;
    end else begin
      vs_taken <= entry_vs_only;
      if (entry_word)
        word_dirty <= 1'b0;
      else if (entry_vs_only)
        word_dirty <= 1'b1;
      if (gold_word & gold.word_first & ~gold.word_last)
        word_in_burst <= 1'b1;
      else if (gold_word & gold.word_last)
        word_in_burst <= 1'b0;
    end
  end

  // The next genuine word behind each stage, if any, starts a burst
  wire first_after_word = gold_word ? gold.word_first : ~word_in_burst;
  wire first_after_a = `GOLD_ESTIMATOR.a_valid ? `GOLD_ESTIMATOR.a_first : first_after_word;
  wire first_after_b = `GOLD_ESTIMATOR.b_valid ? `GOLD_ESTIMATOR.b_first : first_after_a;
  wire first_after_c = `GOLD_ESTIMATOR.c_valid ? `GOLD_ESTIMATOR.c_first : first_after_b;
  wire first_after_d = `GOLD_ESTIMATOR.d_valid ? `GOLD_ESTIMATOR.d_first : first_after_c;

  always @* begin
    `STREAM(gate.fifo_take == gold.fifo_take);
    `STREAM(gate.word_valid == (gold.word_valid | vs_taken));
    `STREAM(~(gold.word_valid & vs_taken));
    `STREAM(gate.word_first == gold.word_first);
    `STREAM(gate.word_last == gold.word_last);
    `STREAM(gate.burst_end == gold.burst_end);
    `STREAM(gate.burst_class == gold.burst_class);
    `STREAM(gate.row_index == gold.row_index);
    `STREAM(gate.frame_start == gold.frame_start);
    `STREAM(gate.row_count == gold.row_count);
    `STREAM(gate.frame_active == gold.frame_active);
    `STREAM(gate.format_error == gold.format_error);
    `STREAM(gate.length_error == gold.length_error);
    `STREAM(`GATE_CLASSIFIER.header == `GOLD_CLASSIFIER.header);
    `STREAM(word_dirty | (gate.word_index == gold.word_index));
    `STREAM(word_dirty | (gate.word_data == gold.word_data));
    `STREAM(~word_dirty | ~in_burst);
    `STREAM(word_in_burst == in_burst_delayed);
    `STREAM(~in_burst | ~gap_vs);
    `STREAM(~rst_n | (burst_open == in_burst));
    `STREAM(~(gold_word & gold.word_first) | (gold.word_index == 11'd0));
    `STREAM(~(gold_word & ~gold.word_first) | word_in_burst);
    `STREAM(~(gold_word & gold.word_first) | ~word_in_burst);
    `STREAM(~extra_word | ~word_in_burst);
    `STREAM((gate.word_valid & gate.word_first) == (gold.word_valid & gold.word_first));
  end

  // Configuration unit
  logic        count_dirty;
  logic [16:0] slot_dirty;
  wire  [16:0] gold_slot_load;
  wire  [16:0] gate_slot_load;
  wire  [23:0] gold_payload [16];
  wire  [23:0] gate_payload [16];

  for (genvar slot = 0; slot < 17; slot++) begin : g_slot
    assign gold_slot_load[slot] = `GOLD_CONFIG.word_valid & ~`GOLD_CONFIG.burst_overrun &
                                  (`GOLD_CONFIG.word_position == 5'(slot + 1));
    assign gate_slot_load[slot] = `GATE_CONFIG.word_valid & ~`GATE_CONFIG.burst_overrun &
                                  (`GATE_CONFIG.word_position == 5'(slot + 1));
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_payload
    assign gold_payload[slot] = `GOLD_CONFIG.gen_buffer[slot + 1].slot_word;
    assign gate_payload[slot] = `GATE_CONFIG.gen_buffer[slot + 1].slot_word;
  end

  logic        packet_seen;

  always_ff @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n) begin
      count_dirty <= 1'b0;
      slot_dirty <= '0;
      packet_seen <= 1'b0;
    end else begin
      if (`GOLD_CONFIG.packet_accepted)
        packet_seen <= 1'b1;
      if (gold_word & gold.word_first)
        count_dirty <= 1'b0;
      else if (extra_word)
        count_dirty <= 1'b1;
      slot_dirty <= (slot_dirty | gate_slot_load) & ~gold_slot_load;
    end
  end

  // Write progress of each copy: issued, committed, left to do
  wire [9:0] gold_committed = `GOLD_CONFIG.write_index - 10'(`GOLD_CONFIG.lut_write_valid);
  wire [9:0] gate_committed = `GATE_CONFIG.write_index - 10'(`GATE_CONFIG.lut_write_valid);
  wire [9:0] lag = gold_committed - gate_committed;
  wire       gold_issued = `GOLD_CONFIG.lut_write_valid | `GOLD_CONFIG.register_strobe |
                           `GOLD_CONFIG.offset_write_valid;
  wire       gate_issued = `GATE_CONFIG.lut_write_valid | `GATE_CONFIG.register_strobe |
                           `GATE_CONFIG.offset_write_valid;
  wire [5:0] gold_work = 6'(`GOLD_CONFIG.write_remaining) + 6'(gold_issued) +
                         6'(`GOLD_CONFIG.write_active & ~gold_issued);
  wire [5:0] gate_work = 6'(`GATE_CONFIG.write_remaining) + 6'(gate_issued) +
                         6'(`GATE_CONFIG.write_active & ~gate_issued);
  wire [9:0] gold_start = `GOLD_CONFIG.write_index + 10'(`GOLD_CONFIG.write_remaining) -
                          10'(`GOLD_CONFIG.decide_count);
  wire [9:0] gate_start = `GATE_CONFIG.write_index + 10'(`GATE_CONFIG.write_remaining) -
                          10'(`GATE_CONFIG.decide_count);
  wire       in_gap = ~in_burst & (since_end >= 7'd2);
  wire       table_writes = `GOLD_CONFIG.write_target == TARGET_TABLE;

  always @* begin
    `CONFIG(count_dirty | (gate.u_config.word_count == gold.u_config.word_count));
    `CONFIG(count_dirty | (`GATE_CONFIG.crc_running == `GOLD_CONFIG.crc_running));
    `CONFIG(count_dirty | (`GATE_CONFIG.crc_before_word == `GOLD_CONFIG.crc_before_word));
    `CONFIG(count_dirty | (`GATE_CONFIG.latest_word == `GOLD_CONFIG.latest_word));
    `CONFIG(~count_dirty | ~word_in_burst);
    `CONFIG(~count_dirty | ~(gold_word & ~gold.word_first));
    `CONFIG(~count_dirty | (`GATE_CONFIG.word_count >= `GOLD_CONFIG.word_count));
    `CONFIG((gold_slot_load & ~gate_slot_load) == 17'd0);
    `CONFIG(`GATE_CONFIG.burst_overrun == `GOLD_CONFIG.burst_overrun);
    `CONFIG(`GATE_CONFIG.check_packet == `GOLD_CONFIG.check_packet);
    `CONFIG(`GATE_CONFIG.decide_packet == `GOLD_CONFIG.decide_packet);
    `CONFIG(`GATE_CONFIG.decide_count == `GOLD_CONFIG.decide_count);
    `CONFIG(`GATE_CONFIG.decide_last_index == `GOLD_CONFIG.decide_last_index);
    `CONFIG(`GATE_CONFIG.decide_crc_match == `GOLD_CONFIG.decide_crc_match);
    `CONFIG(~`GOLD_CONFIG.check_packet | ~count_dirty);
    `CONFIG(~(`GOLD_CONFIG.check_packet | `GOLD_CONFIG.decide_packet) | ~slot_dirty[0]);
    `CONFIG(`GATE_CONFIG.write_target == `GOLD_CONFIG.write_target);
    `CONFIG(`GATE_CONFIG.write_table == `GOLD_CONFIG.write_table);
    `CONFIG(`GATE_CONFIG.register_strobe == `GOLD_CONFIG.register_strobe);
    `CONFIG(`GATE_CONFIG.offset_write_valid == `GOLD_CONFIG.offset_write_valid);
    `CONFIG(~gold.offset_write_valid | (gate.offset_write_row == gold.offset_write_row));
    `CONFIG(~gold.offset_write_valid | (gate.offset_write_data == gold.offset_write_data));
    `CONFIG(`GATE_CONFIG.datapath_reset == `GOLD_CONFIG.datapath_reset);
    `CONFIG(`GATE_CONFIG.reset_hold == `GOLD_CONFIG.reset_hold);
    `CONFIG(`GATE_CONFIG.bank_invalidate == `GOLD_CONFIG.bank_invalidate);
    `CONFIG(`GATE_CONFIG.irq_enable == `GOLD_CONFIG.irq_enable);
    `CONFIG(`GATE_CONFIG.u_overflow_sync.stage1 == `GOLD_CONFIG.u_overflow_sync.stage1);
    `CONFIG(`GATE_CONFIG.u_overflow_sync.stage2 == `GOLD_CONFIG.u_overflow_sync.stage2);
    `CONFIG(`GATE_CONFIG.overflow_previous == `GOLD_CONFIG.overflow_previous);
    `CONFIG(`GATE_CONFIG.status == `GOLD_CONFIG.status);
    `CONFIG(`GATE_CONFIG.irq == `GOLD_CONFIG.irq);
    `CONFIG(`GATE_CONFIG.shadow_correct_enable == `GOLD_CONFIG.shadow_correct_enable);
    `CONFIG(`GATE_CONFIG.shadow_rail_gain == `GOLD_CONFIG.shadow_rail_gain);
    `CONFIG(`GATE_CONFIG.shadow_trunk_gain == `GOLD_CONFIG.shadow_trunk_gain);
    `CONFIG(`GATE_CONFIG.correct_enable == `GOLD_CONFIG.correct_enable);
    `CONFIG(`GATE_CONFIG.rail_gain == `GOLD_CONFIG.rail_gain);
    `CONFIG(`GATE_CONFIG.active_trunk_gain == `GOLD_CONFIG.active_trunk_gain);
    `CONFIG(gate.gain_red == gold.gain_red);
    `CONFIG(gate.gain_green == gold.gain_green);
    `CONFIG(gate.gain_blue == gold.gain_blue);
    `CONFIG(gate.trunk_gain == gold.trunk_gain);

    // Each copy's write engine
    `CONFIG(`GOLD_CONFIG.write_active == (`GOLD_CONFIG.write_remaining != 5'd0));
    `CONFIG(`GATE_CONFIG.write_active == (`GATE_CONFIG.write_remaining != 5'd0));
    `CONFIG(`GOLD_CONFIG.write_remaining <= 5'd16);
    `CONFIG(`GOLD_CONFIG.decide_count <= 5'd16);
    `CONFIG(~`GOLD_CONFIG.check_packet | ((`GOLD_CONFIG.word_count >= 5'd4) & (`GOLD_CONFIG.word_count <= 5'd19)));
    `CONFIG(~(gold.burst_end & (gold.burst_class == 2'd2)) | ((gold.word_index >= 11'd3) & (gold.word_index <= 11'd18)));
    if (gold_word & ~gold.word_first)
      `CONFIG(`GOLD_CONFIG.word_count == ((gold.word_index >= 11'd31) ? 5'd31 : 5'(gold.word_index)));
    else if (word_in_burst)
      `CONFIG(`GOLD_CONFIG.word_count == ((gold.word_index >= 11'd30) ? 5'd31 : 5'(gold.word_index + 11'd1)));
    `CONFIG(`GATE_CONFIG.write_remaining <= 5'd16);
    `CONFIG(~`GOLD_CONFIG.write_active | (`GOLD_CONFIG.write_remaining <= `GOLD_CONFIG.decide_count));
    `CONFIG(~`GOLD_CONFIG.write_active | (5'(`GOLD_CONFIG.write_slot) + `GOLD_CONFIG.write_remaining == `GOLD_CONFIG.decide_count));
    `CONFIG(~`GATE_CONFIG.write_active | (5'(`GATE_CONFIG.write_slot) + `GATE_CONFIG.write_remaining == `GATE_CONFIG.decide_count));
    `CONFIG(~`GOLD_CONFIG.lut_write_valid | (`GOLD_CONFIG.write_target == TARGET_TABLE));
    `CONFIG(~`GOLD_CONFIG.offset_write_valid | (`GOLD_CONFIG.write_target == 2'd2));
    `CONFIG(~`GOLD_CONFIG.register_strobe | (`GOLD_CONFIG.write_target == 2'd0));
    `CONFIG(`GOLD_CONFIG.write_target != 2'd3);
    `CONFIG(~(`GOLD_CONFIG.check_packet | `GOLD_CONFIG.decide_packet) | ~(`GOLD_CONFIG.write_active | gold_issued));
    `CONFIG(~(`GATE_CONFIG.check_packet | `GATE_CONFIG.decide_packet) | ~(`GATE_CONFIG.write_active | gate_issued));
    `CONFIG(~`GATE_CONFIG.lut_write_valid | (`GATE_CONFIG.write_target == TARGET_TABLE));
    `CONFIG(~(`GOLD_CONFIG.write_active & (`GOLD_CONFIG.write_slot == 4'd0)) | ~gold_issued);
    `CONFIG(~(`GATE_CONFIG.write_active & (`GATE_CONFIG.write_slot == 4'd0)) | ~gate_issued);
    `CONFIG(~gold_issued | packet_seen);
    `CONFIG(~gate_issued | packet_seen);
    `CONFIG(~`GOLD_CONFIG.write_active | packet_seen);
    `CONFIG(~`GATE_CONFIG.write_active | packet_seen);
    if (packet_seen & (gold_issued | `GOLD_CONFIG.write_active | (lag != 10'd0)) &
        ~(`GOLD_CONFIG.write_active & (`GOLD_CONFIG.write_slot == 4'd0))) begin
      `CONFIG(`GOLD_CONFIG.payload_index == `GOLD_CONFIG.write_index - 10'd1);
      `CONFIG(`GOLD_CONFIG.payload_data == gold_payload[4'(`GOLD_CONFIG.write_index - 10'd1 - gold_start)]);
    end
    if (packet_seen & (gate_issued | `GATE_CONFIG.write_active | (lag != 10'd0)) &
        ~(`GATE_CONFIG.write_active & (`GATE_CONFIG.write_slot == 4'd0))) begin
      `CONFIG(`GATE_CONFIG.payload_index == `GATE_CONFIG.write_index - 10'd1);
      `CONFIG(`GATE_CONFIG.payload_data == gate_payload[4'(`GATE_CONFIG.write_index - 10'd1 - gate_start)]);
    end

    // Table indices stay below 256
    if (table_writes & (`GOLD_CONFIG.write_active | gold_issued | (lag != 10'd0) | `GOLD_ESTIMATOR.lut_write)) begin
      `CONFIG(`GOLD_CONFIG.write_index <= 10'd256);
      `CONFIG(gold_start + 10'(`GOLD_CONFIG.decide_count) <= 10'd256);
      `CONFIG(gold_start <= `GOLD_CONFIG.write_index);
      `CONFIG(`GOLD_CONFIG.write_slot == 4'(`GOLD_CONFIG.write_index - gold_start));
    end
    if (table_writes & (`GATE_CONFIG.write_active | gate_issued | (lag != 10'd0) | `GATE_ESTIMATOR.lut_write)) begin
      `CONFIG(`GATE_CONFIG.write_index <= 10'd256);
      `CONFIG(gate_start + 10'(`GATE_CONFIG.decide_count) <= 10'd256);
      `CONFIG(gate_start <= `GATE_CONFIG.write_index);
      `CONFIG(`GATE_CONFIG.write_slot == 4'(`GATE_CONFIG.write_index - gate_start));
    end

    `CONFIG(~(`GOLD_CONFIG.write_active | gold_issued | (lag != 10'd0)) | (`GOLD_CONFIG.decide_count != 5'd0));

    // Table writes follow a table packet
    `CONFIG(~word_in_burst | (`GOLD_CLASSIFIER.header == packet_header));
    if (word_in_burst & ~`GOLD_CONFIG.burst_overrun & (`GOLD_CONFIG.word_count >= 5'd2))
      `CONFIG(packet_table == (packet_header & ((`GOLD_CONFIG.address_word[23:16] == 8'h10) |
                                                (`GOLD_CONFIG.address_word[23:16] == 8'h11) |
                                                (`GOLD_CONFIG.address_word[23:16] == 8'h12))));
    `CONFIG(~word_in_burst | (packet_position == ((`GOLD_CONFIG.word_count >= 5'd2) ? 2'd2 : 2'(`GOLD_CONFIG.word_count))));
    `CONFIG(~((`GOLD_CONFIG.check_packet | `GOLD_CONFIG.decide_packet) & `GOLD_CONFIG.table_valid) | table_recent);
    `CONFIG(~((`GOLD_CONFIG.check_packet | `GOLD_CONFIG.decide_packet) & ((`GOLD_CONFIG.address_word[23:16] == 8'h10) |
              (`GOLD_CONFIG.address_word[23:16] == 8'h11) | (`GOLD_CONFIG.address_word[23:16] == 8'h12))) | table_recent);
    `CONFIG(~(table_writes & (`GOLD_CONFIG.write_active | gold_issued)) | table_recent);

    // A burst during writes is an overrun
    `CONFIG(~((`GOLD_CONFIG.write_active | gold_issued) & word_in_burst) | `GOLD_CONFIG.burst_overrun);

    // A packet's length stays in the word count while its writes last, unless a burst overran them
    if ((`GOLD_CONFIG.write_active | gold_issued | (lag != 10'd0)) & ~`GOLD_CONFIG.burst_overrun)
      `CONFIG(`GOLD_CONFIG.word_count == `GOLD_CONFIG.decide_count + 5'd3);

    // The mutant's writes trail the RTL's only in a table packet's gap with a VS marker
    `CONFIG(lag <= 10'd16);
    `CONFIG(lag + 10'(vs_taken) <= 10'(gap_vs_count));
    `CONFIG(~vs_taken | gap_vs);
    if (lag == 10'd0) begin
      `CONFIG(`GATE_CONFIG.write_active == `GOLD_CONFIG.write_active);
      `CONFIG(`GATE_CONFIG.write_slot == `GOLD_CONFIG.write_slot);
      `CONFIG(`GATE_CONFIG.write_index == `GOLD_CONFIG.write_index);
      `CONFIG(`GATE_CONFIG.write_remaining == `GOLD_CONFIG.write_remaining);
      `CONFIG(`GATE_CONFIG.lut_write_valid == `GOLD_CONFIG.lut_write_valid);
      `CONFIG(`GATE_CONFIG.payload_data == `GOLD_CONFIG.payload_data);
      `CONFIG(`GATE_CONFIG.payload_index == `GOLD_CONFIG.payload_index);
    end else begin
      `CONFIG(table_writes & gap_vs & in_gap & table_recent);
      `CONFIG(`GATE_CONFIG.write_remaining - `GOLD_CONFIG.write_remaining ==
              5'(`GOLD_CONFIG.write_index - `GATE_CONFIG.write_index));
      `CONFIG(gate_start == gold_start);
      `CONFIG(`GOLD_CONFIG.write_slot - `GATE_CONFIG.write_slot == 4'(`GOLD_CONFIG.write_index - `GATE_CONFIG.write_index));
      `CONFIG(`GATE_CONFIG.write_index <= `GOLD_CONFIG.write_index);
    end
    if (table_writes & in_gap) begin
      `CONFIG((gold_work == 6'd0) | (9'(gold_work) + 9'(since_end) <= 9'd21));
      `CONFIG((gate_work == 6'd0) | (9'(gate_work) + 9'(since_end) + 9'(vs_taken) <= 9'd21 + 9'(gap_vs_count)));
    end
    `CONFIG((gap_vs_count == 6'd0) | (since_end == 7'd127) | (32'd2500 * (32'(gap_vs_count) - 32'd1) <= 32'd848 * (32'(since_end) + 32'd1)));
    `CONFIG(gap_vs == (gap_vs_count != 6'd0));
    `CONFIG(~`GOLD_CONFIG.check_packet | (since_end <= 7'd2));
    `CONFIG(~`GOLD_CONFIG.decide_packet | (since_end <= 7'd3));
    `CONFIG(~gold.burst_end | (since_end <= 7'd1));
  end

  // Shadow gains
  for (genvar segment = 0; segment < 48; segment++) begin : g_gain_check
    always @*
      `CONFIG(`GATE_CONFIG.gen_gain[segment].gain_word == `GOLD_CONFIG.gen_gain[segment].gain_word);
  end

  // Buffer slots that differ are never read
  for (genvar slot = 0; slot < 17; slot++) begin : g_slot_check
    always @* begin
      `CONFIG(slot_dirty[slot] | (`GATE_CONFIG.gen_buffer[slot].slot_word == `GOLD_CONFIG.gen_buffer[slot].slot_word));
      `CONFIG(~slot_dirty[slot] | `GOLD_CONFIG.burst_overrun | (5'(slot + 1) >= `GOLD_CONFIG.word_count));
      if (slot > 0)
        `CONFIG(~slot_dirty[slot] | (5'(slot) > `GOLD_CONFIG.decide_count) |
                ~(`GOLD_CONFIG.write_active | gold_issued | `GATE_CONFIG.write_active | gate_issued));
    end
  end

  // Extra words through the estimator's stages
  logic extra_a;
  logic extra_b;
  logic extra_c;
  logic extra_d;
  logic extra_write;
  logic sum_dirty;
  logic low_dirty;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      extra_a <= 1'b0;
      extra_b <= 1'b0;
      extra_c <= 1'b0;
      extra_d <= 1'b0;
      extra_write <= 1'b0;
      sum_dirty <= 1'b0;
      low_dirty <= 1'b0;
    end else begin
      extra_a <= extra_word;
      extra_b <= extra_a;
      extra_c <= extra_b;
      extra_d <= extra_c;
      extra_write <= extra_d & `GATE_ESTIMATOR.d_index[0];
      if (`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_first)
        sum_dirty <= 1'b0;
      else if (extra_d)
        sum_dirty <= 1'b1;
      if (`GOLD_ESTIMATOR.d_valid & ~`GOLD_ESTIMATOR.d_index[0])
        low_dirty <= 1'b0;
      else if (extra_d & ~`GATE_ESTIMATOR.d_index[0])
        low_dirty <= 1'b1;
    end
  end

  // Code-to-current tables
  wire [9:0] gold_written = gold_committed - 10'(`GOLD_ESTIMATOR.lut_write);
  wire [9:0] gate_written = gate_committed - 10'(`GATE_ESTIMATOR.lut_write);

  classifier_table_check #(.TABLE(2'd0)) u_lut_r_check (
    .gold_tracked_address (gold.u_estimator.u_lut_r.u_macro.tracked_address),
    .gate_tracked_address (gate.u_estimator.u_lut_r.u_macro.tracked_address),
    .gold_initial_word    (gold.u_estimator.u_lut_r.u_macro.initial_word),
    .gate_initial_word    (gate.u_estimator.u_lut_r.u_macro.initial_word),
    .gold_other_word      (gold.u_estimator.u_lut_r.u_macro.other_word),
    .gate_other_word      (gate.u_estimator.u_lut_r.u_macro.other_word),
    .gold_read            (gold.u_estimator.u_lut_r.u_macro.read_now),
    .gate_read            (gate.u_estimator.u_lut_r.u_macro.read_now),
    .gold_write           (gold.u_estimator.u_lut_r.u_macro.write_now),
    .gate_write           (gate.u_estimator.u_lut_r.u_macro.write_now),
    .gold_address         (gold.u_estimator.u_lut_r.u_macro.address),
    .gate_address         (gate.u_estimator.u_lut_r.u_macro.address),
    .gold_data            (gold.u_estimator.u_lut_r.u_macro.data),
    .gate_data            (gate.u_estimator.u_lut_r.u_macro.data),
    .gold_mask            (gold.u_estimator.u_lut_r.u_macro.mask),
    .gate_mask            (gate.u_estimator.u_lut_r.u_macro.mask),
    .gold_tracked_word    (gold.u_estimator.u_lut_r.u_macro.tracked_word),
    .gate_tracked_word    (gate.u_estimator.u_lut_r.u_macro.tracked_word),
    .gold_read_register   (gold.u_estimator.u_lut_r.u_macro.read_register),
    .gate_read_register   (gate.u_estimator.u_lut_r.u_macro.read_register),
    .gold_b_valid         (`GOLD_ESTIMATOR.b_valid),
    .table_select         (`GOLD_CONFIG.write_table),
    .table_writes         (table_writes),
    .gold_written         (gold_written),
    .gate_written         (gate_written),
    .gold_start           (gold_start),
    .gold_payload         (gold_payload)
  );

  classifier_table_check #(.TABLE(2'd1)) u_lut_g_check (
    .gold_tracked_address (gold.u_estimator.u_lut_g.u_macro.tracked_address),
    .gate_tracked_address (gate.u_estimator.u_lut_g.u_macro.tracked_address),
    .gold_initial_word    (gold.u_estimator.u_lut_g.u_macro.initial_word),
    .gate_initial_word    (gate.u_estimator.u_lut_g.u_macro.initial_word),
    .gold_other_word      (gold.u_estimator.u_lut_g.u_macro.other_word),
    .gate_other_word      (gate.u_estimator.u_lut_g.u_macro.other_word),
    .gold_read            (gold.u_estimator.u_lut_g.u_macro.read_now),
    .gate_read            (gate.u_estimator.u_lut_g.u_macro.read_now),
    .gold_write           (gold.u_estimator.u_lut_g.u_macro.write_now),
    .gate_write           (gate.u_estimator.u_lut_g.u_macro.write_now),
    .gold_address         (gold.u_estimator.u_lut_g.u_macro.address),
    .gate_address         (gate.u_estimator.u_lut_g.u_macro.address),
    .gold_data            (gold.u_estimator.u_lut_g.u_macro.data),
    .gate_data            (gate.u_estimator.u_lut_g.u_macro.data),
    .gold_mask            (gold.u_estimator.u_lut_g.u_macro.mask),
    .gate_mask            (gate.u_estimator.u_lut_g.u_macro.mask),
    .gold_tracked_word    (gold.u_estimator.u_lut_g.u_macro.tracked_word),
    .gate_tracked_word    (gate.u_estimator.u_lut_g.u_macro.tracked_word),
    .gold_read_register   (gold.u_estimator.u_lut_g.u_macro.read_register),
    .gate_read_register   (gate.u_estimator.u_lut_g.u_macro.read_register),
    .gold_b_valid         (`GOLD_ESTIMATOR.b_valid),
    .table_select         (`GOLD_CONFIG.write_table),
    .table_writes         (table_writes),
    .gold_written         (gold_written),
    .gate_written         (gate_written),
    .gold_start           (gold_start),
    .gold_payload         (gold_payload)
  );

  classifier_table_check #(.TABLE(2'd2)) u_lut_b_check (
    .gold_tracked_address (gold.u_estimator.u_lut_b.u_macro.tracked_address),
    .gate_tracked_address (gate.u_estimator.u_lut_b.u_macro.tracked_address),
    .gold_initial_word    (gold.u_estimator.u_lut_b.u_macro.initial_word),
    .gate_initial_word    (gate.u_estimator.u_lut_b.u_macro.initial_word),
    .gold_other_word      (gold.u_estimator.u_lut_b.u_macro.other_word),
    .gate_other_word      (gate.u_estimator.u_lut_b.u_macro.other_word),
    .gold_read            (gold.u_estimator.u_lut_b.u_macro.read_now),
    .gate_read            (gate.u_estimator.u_lut_b.u_macro.read_now),
    .gold_write           (gold.u_estimator.u_lut_b.u_macro.write_now),
    .gate_write           (gate.u_estimator.u_lut_b.u_macro.write_now),
    .gold_address         (gold.u_estimator.u_lut_b.u_macro.address),
    .gate_address         (gate.u_estimator.u_lut_b.u_macro.address),
    .gold_data            (gold.u_estimator.u_lut_b.u_macro.data),
    .gate_data            (gate.u_estimator.u_lut_b.u_macro.data),
    .gold_mask            (gold.u_estimator.u_lut_b.u_macro.mask),
    .gate_mask            (gate.u_estimator.u_lut_b.u_macro.mask),
    .gold_tracked_word    (gold.u_estimator.u_lut_b.u_macro.tracked_word),
    .gate_tracked_word    (gate.u_estimator.u_lut_b.u_macro.tracked_word),
    .gold_read_register   (gold.u_estimator.u_lut_b.u_macro.read_register),
    .gate_read_register   (gate.u_estimator.u_lut_b.u_macro.read_register),
    .gold_b_valid         (`GOLD_ESTIMATOR.b_valid),
    .table_select         (`GOLD_CONFIG.write_table),
    .table_writes         (table_writes),
    .gold_written         (gold_written),
    .gate_written         (gate_written),
    .gold_start           (gold_start),
    .gold_payload         (gold_payload)
  );


  always @* begin
    `TABLES(gold_written <= gold_committed);
    `TABLES(~`GOLD_ESTIMATOR.lut_write | (`GOLD_ESTIMATOR.lut_address_r == 8'(gold_committed - 10'd1)));
    `TABLES(~`GATE_ESTIMATOR.lut_write | (`GATE_ESTIMATOR.lut_address_r == 8'(gate_committed - 10'd1)));
    `TABLES(~`GOLD_ESTIMATOR.lut_write | (`GOLD_ESTIMATOR.lut_write_data_q ==
                                          gold_payload[4'(gold_committed - 10'd1 - gold_start)][15:0]));
    `TABLES(~`GATE_ESTIMATOR.lut_write | (`GATE_ESTIMATOR.lut_write_data_q ==
                                          gate_payload[4'(gate_committed - 10'd1 - gate_start)][15:0]));
    `TABLES(~`GOLD_ESTIMATOR.lut_write |
            (`GOLD_ESTIMATOR.lut_enable == (3'd1 << `GOLD_CONFIG.write_table)));
    `TABLES(~`GATE_ESTIMATOR.lut_write |
            (`GATE_ESTIMATOR.lut_enable == (3'd1 << `GATE_CONFIG.write_table)));
    `TABLES(~`GOLD_ESTIMATOR.lut_write | table_writes);
    `TABLES(~`GATE_ESTIMATOR.lut_write | table_writes);
    `TABLES(`GOLD_ESTIMATOR.lut_address_r == `GOLD_ESTIMATOR.lut_address_g | ~`GOLD_ESTIMATOR.lut_write);
    `TABLES(`GOLD_ESTIMATOR.lut_address_r == `GOLD_ESTIMATOR.lut_address_b | ~`GOLD_ESTIMATOR.lut_write);
    `TABLES(`GATE_ESTIMATOR.lut_address_r == `GATE_ESTIMATOR.lut_address_g | ~`GATE_ESTIMATOR.lut_write);
    `TABLES(`GATE_ESTIMATOR.lut_address_r == `GATE_ESTIMATOR.lut_address_b | ~`GATE_ESTIMATOR.lut_write);
    if (lag == 10'd0)
      `TABLES(gate_written <= gold_written);
`ifdef BAD_TABLE_PINS
    `TABLES((`GATE_ESTIMATOR.lut_write == `GOLD_ESTIMATOR.lut_write) &
            (`GATE_ESTIMATOR.lut_address_r == `GOLD_ESTIMATOR.lut_address_r));
`endif

    // Words and their table reads
    `TABLES(gate.u_estimator.a_valid == (`GOLD_ESTIMATOR.a_valid | extra_a));
    `TABLES(gate.u_estimator.b_valid == (`GOLD_ESTIMATOR.b_valid | extra_b));
    `TABLES(~(`GOLD_ESTIMATOR.a_valid & extra_a));
    `TABLES(~(`GOLD_ESTIMATOR.b_valid & extra_b));
    `TABLES(`GATE_ESTIMATOR.a_first == `GOLD_ESTIMATOR.a_first);
    `TABLES(~extra_a | ~`GOLD_ESTIMATOR.a_first);
    if (`GOLD_ESTIMATOR.a_valid) begin
      `TABLES(`GATE_ESTIMATOR.lut_enable == `GOLD_ESTIMATOR.lut_enable);
      `TABLES(`GATE_ESTIMATOR.lut_write == `GOLD_ESTIMATOR.lut_write);
      `TABLES(`GATE_ESTIMATOR.lut_address_r == `GOLD_ESTIMATOR.lut_address_r);
      `TABLES(`GATE_ESTIMATOR.lut_address_g == `GOLD_ESTIMATOR.lut_address_g);
      `TABLES(`GATE_ESTIMATOR.lut_address_b == `GOLD_ESTIMATOR.lut_address_b);
    end
  end

  // Current estimator
  always @* begin
    `ESTIMATOR(gate.u_estimator.c_valid == (`GOLD_ESTIMATOR.c_valid | extra_c));
    `ESTIMATOR(gate.u_estimator.d_valid == (`GOLD_ESTIMATOR.d_valid | extra_d));
    `ESTIMATOR(~(`GOLD_ESTIMATOR.c_valid & extra_c));
    `ESTIMATOR(~(`GOLD_ESTIMATOR.d_valid & extra_d));
    `ESTIMATOR(`GATE_ESTIMATOR.b_first == `GOLD_ESTIMATOR.b_first);
    `ESTIMATOR(`GATE_ESTIMATOR.c_first == `GOLD_ESTIMATOR.c_first);
    `ESTIMATOR(`GATE_ESTIMATOR.d_first == `GOLD_ESTIMATOR.d_first);
    `ESTIMATOR(`GATE_ESTIMATOR.a_row_end == `GOLD_ESTIMATOR.a_row_end);
    `ESTIMATOR(`GATE_ESTIMATOR.b_row_end == `GOLD_ESTIMATOR.b_row_end);
    `ESTIMATOR(`GATE_ESTIMATOR.c_row_end == `GOLD_ESTIMATOR.c_row_end);
    `ESTIMATOR(`GATE_ESTIMATOR.d_row_end == `GOLD_ESTIMATOR.d_row_end);
    `ESTIMATOR(~extra_b | ~`GOLD_ESTIMATOR.b_first);
    `ESTIMATOR(~extra_c | ~`GOLD_ESTIMATOR.c_first);
    `ESTIMATOR(~extra_d | ~`GOLD_ESTIMATOR.d_first);
    `ESTIMATOR(~extra_a | ~`GOLD_ESTIMATOR.a_row_end);
    `ESTIMATOR(~extra_b | ~`GOLD_ESTIMATOR.b_row_end);
    `ESTIMATOR(~extra_c | ~`GOLD_ESTIMATOR.c_row_end);
    `ESTIMATOR(~extra_d | ~`GOLD_ESTIMATOR.d_row_end);
    if (`GOLD_ESTIMATOR.a_valid) begin
      `ESTIMATOR(`GATE_ESTIMATOR.a_index == `GOLD_ESTIMATOR.a_index);
      `ESTIMATOR(~`GOLD_ESTIMATOR.a_first | (`GOLD_ESTIMATOR.a_index == 10'd0));
    end
    if (`GOLD_ESTIMATOR.b_valid) begin
      `ESTIMATOR(`GATE_ESTIMATOR.b_index == `GOLD_ESTIMATOR.b_index);
      `ESTIMATOR(`GATE_ESTIMATOR.b_pixel == `GOLD_ESTIMATOR.b_pixel);
      `ESTIMATOR(~`GOLD_ESTIMATOR.b_first | (`GOLD_ESTIMATOR.b_index == 10'd0));
    end
    if (`GOLD_ESTIMATOR.c_valid) begin
      `ESTIMATOR(`GATE_ESTIMATOR.c_index == `GOLD_ESTIMATOR.c_index);
      `ESTIMATOR(`GATE_ESTIMATOR.c_pixel == `GOLD_ESTIMATOR.c_pixel);
      `ESTIMATOR(`GATE_ESTIMATOR.c_current_r == `GOLD_ESTIMATOR.c_current_r);
      `ESTIMATOR(`GATE_ESTIMATOR.c_current_g == `GOLD_ESTIMATOR.c_current_g);
      `ESTIMATOR(`GATE_ESTIMATOR.c_current_b == `GOLD_ESTIMATOR.c_current_b);
      `ESTIMATOR(~`GOLD_ESTIMATOR.c_first | (`GOLD_ESTIMATOR.c_index == 10'd0));
    end
    if (`GOLD_ESTIMATOR.d_valid) begin
      `ESTIMATOR(`GATE_ESTIMATOR.d_index == `GOLD_ESTIMATOR.d_index);
      `ESTIMATOR(`GATE_ESTIMATOR.d_pixel == `GOLD_ESTIMATOR.d_pixel);
      `ESTIMATOR(`GATE_ESTIMATOR.d_estimate == `GOLD_ESTIMATOR.d_estimate);
      `ESTIMATOR(~`GOLD_ESTIMATOR.d_first | (`GOLD_ESTIMATOR.d_index == 10'd0));
    end
    `ESTIMATOR(`GATE_ESTIMATOR.end_row_index == `GOLD_ESTIMATOR.end_row_index);
    `ESTIMATOR(sum_dirty | (`GATE_ESTIMATOR.running_sum == `GOLD_ESTIMATOR.running_sum));
    `ESTIMATOR(sum_dirty | (`GATE_ESTIMATOR.prefix_total == `GOLD_ESTIMATOR.prefix_total));
    `ESTIMATOR(~sum_dirty | first_after_d);
    `ESTIMATOR(~sum_dirty | ~(`GOLD_ESTIMATOR.d_valid & ~`GOLD_ESTIMATOR.d_first));
    `ESTIMATOR(low_dirty | (`GATE_ESTIMATOR.window_data[31:0] == `GOLD_ESTIMATOR.window_data[31:0]));
    `ESTIMATOR(~low_dirty | first_after_d);
    `ESTIMATOR(~low_dirty | ~(`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_index[0]));
    `ESTIMATOR(~extra_a | first_after_word);
    `ESTIMATOR(~extra_b | first_after_a);
    `ESTIMATOR(~extra_c | first_after_b);
    `ESTIMATOR(~extra_d | first_after_c);
    `ESTIMATOR(gate.window_write == (gold.window_write | extra_write));
    `ESTIMATOR(~(gold.window_write & extra_write));
    if (gold.window_write) begin
      `ESTIMATOR(gate.window_bank == gold.window_bank);
      `ESTIMATOR(gate.window_address == gold.window_address);
      `ESTIMATOR(gate.window_data == gold.window_data);
    end
    `ESTIMATOR(`GATE_ESTIMATOR.bank == `GOLD_ESTIMATOR.bank);
    `ESTIMATOR(gate.row_ready == gold.row_ready);
    `ESTIMATOR(gate.row_ready_index == gold.row_ready_index);
    `ESTIMATOR(gate.row_ready_bank == gold.row_ready_bank);
    `ESTIMATOR(~gold.row_ready | (gate.row_feed_left == gold.row_feed_left));
`ifdef BAD_FEED
    `ESTIMATOR(gate.row_feed_left == gold.row_feed_left);
`endif
    `ESTIMATOR(gate.feed_write == gold.feed_write);
    `ESTIMATOR(gate.feed_row == gold.feed_row);
    `ESTIMATOR(gate.feed_left == gold.feed_left);
    `ESTIMATOR(gate.feed_right == gold.feed_right);
    `ESTIMATOR(gate.mbist_fail == gold.mbist_fail);
  end

  // Row window, as the lanes store it
  // The lanes read a bank only between the row_ready that names it and the next row_ready, so a window write is
  // compared as it is only for the bank last named. A word of the other bank is compared when its bank is named,
  // through one tracked word of free bank and address in each copy.
  logic [63:0] window_constant;
  logic [63:0] window_free;
  logic [63:0] window_initial;

  free_constant u_window_constant (.value(window_constant));
  free_constant u_window_initial (.value(window_initial));
  free_value u_window_free (.value(window_free));

  wire       tracked_bank = window_constant[9];
  wire [8:0] tracked_address = window_constant[8:0];
  wire       bist_overwrite = window_constant[10] ? window_free[63] : window_free[62];

  logic        announced;
  logic        bist_selected;
  logic        gold_write_q;
  logic        gate_write_q;
  logic [8:0]  gold_address_q;
  logic [8:0]  gate_address_q;
  logic [63:0] gold_data_q;
  logic [63:0] gate_data_q;
  logic        gold_stored_valid;
  logic        gate_stored_valid;
  logic [63:0] gold_stored;
  logic [63:0] gate_stored;

  // Copy the lanes' write registers and their BIST port select
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      announced <= 1'b0;
      gold_write_q <= 1'b0;
      gate_write_q <= 1'b0;
      gold_address_q <= '0;
      gate_address_q <= '0;
      gold_data_q <= '0;
      gate_data_q <= '0;
    end else begin
      if (gold.row_ready)
        announced <= 1'b1;
      gold_write_q <= gold.window_write & (gold.window_bank == tracked_bank);
      gate_write_q <= gate.window_write & (gate.window_bank == tracked_bank);
      gold_address_q <= gold.window_address;
      gate_address_q <= gate.window_address;
      gold_data_q <= gold.window_data;
      gate_data_q <= gate.window_data;
    end
  end

  always_ff @(posedge clock or negedge por_rst_n) begin
    if (!por_rst_n)
      bist_selected <= 1'b0;
    else
      bist_selected <= mbist_enable;
  end

  // Store the tracked word, with any BIST write alike in both copies
  always_ff @(posedge clock) begin
    if (bist_selected) begin
      if (bist_overwrite) begin
        gold_stored_valid <= 1'b1;
        gate_stored_valid <= 1'b1;
        gold_stored <= window_free[63:0];
        gate_stored <= window_free[63:0];
      end
    end else begin
      if (gold_write_q & (gold_address_q == tracked_address)) begin
        gold_stored_valid <= 1'b1;
        gold_stored <= gold_data_q;
      end
      if (gate_write_q & (gate_address_q == tracked_address)) begin
        gate_stored_valid <= 1'b1;
        gate_stored <= gate_data_q;
      end
    end
  end

  // The word with the writes in flight
  wire [63:0] gold_word_stored = gold_stored_valid ? gold_stored : window_initial;
  wire [63:0] gate_word_stored = gate_stored_valid ? gate_stored : window_initial;
  wire [63:0] gold_word_queued = (gold_write_q & (gold_address_q == tracked_address) & ~bist_selected) ?
                                 gold_data_q : gold_word_stored;
  wire [63:0] gate_word_queued = (gate_write_q & (gate_address_q == tracked_address) & ~bist_selected) ?
                                 gate_data_q : gate_word_stored;
  wire [63:0] gold_word_next = (gold.window_write & (gold.window_bank == tracked_bank) &
                                (gold.window_address == tracked_address)) ? gold.window_data : gold_word_queued;
  wire [63:0] gate_word_next = (gate.window_write & (gate.window_bank == tracked_bank) &
                                (gate.window_address == tracked_address)) ? gate.window_data : gate_word_queued;
  wire        window_differs = gold_word_next != gate_word_next;

  // Follow the genuine words' indices through the stages, 11 bits wide as the classifier counts
  logic [10:0] index_a;
  logic [10:0] index_b;
  logic [10:0] index_c;
  logic [10:0] index_d;
  logic [10:0] reach;
  logic        tracked_open;
  logic        window_fresh;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      index_a <= '0;
      index_b <= '0;
      index_c <= '0;
      index_d <= '0;
      reach <= '0;
      tracked_open <= 1'b0;
      window_fresh <= 1'b1;
    end else begin
      index_a <= gold.word_index;
      index_b <= index_a;
      index_c <= index_b;
      index_d <= index_c;
      if (`GOLD_ESTIMATOR.d_valid)
        reach <= index_d;
      if (`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_row_end & (`GOLD_ESTIMATOR.bank == tracked_bank))
        tracked_open <= 1'b0;
      else if (`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_first)
        tracked_open <= `GOLD_ESTIMATOR.bank == tracked_bank;
      if (`GOLD_ESTIMATOR.d_valid)
        window_fresh <= 1'b0;
      else if (extra_d)
        window_fresh <= 1'b1;
    end
  end

  function automatic logic [10:0] step(input logic [10:0] index);
    return (index == 11'h7FF) ? index : index + 11'd1;
  endfunction

  wire [10:0] older_c = `GOLD_ESTIMATOR.d_valid ? index_d : reach;
  wire [10:0] older_b = `GOLD_ESTIMATOR.c_valid ? index_c : older_c;
  wire [10:0] older_a = `GOLD_ESTIMATOR.b_valid ? index_b : older_b;
  wire [10:0] older_word = `GOLD_ESTIMATOR.a_valid ? index_a : older_a;

  always @* begin
    `WINDOW(`GOLD_ESTIMATOR.d_index == index_d[9:0]);
    `WINDOW(~(`GOLD_ESTIMATOR.d_valid & ~`GOLD_ESTIMATOR.d_first) | (index_d == step(reach)));
    `WINDOW(~(`GOLD_ESTIMATOR.c_valid & ~`GOLD_ESTIMATOR.c_first) | (index_c == step(older_c)));
    `WINDOW(~(`GOLD_ESTIMATOR.b_valid & ~`GOLD_ESTIMATOR.b_first) | (index_b == step(older_b)));
    `WINDOW(~(`GOLD_ESTIMATOR.a_valid & ~`GOLD_ESTIMATOR.a_first) | (index_a == step(older_a)));
    `WINDOW(~(gold_word & ~gold.word_first) | (gold.word_index == step(older_word)));
    `WINDOW(gold_word | (gold.word_index == older_word));
    `WINDOW(~gold.word_first | gold_word);
    `WINDOW(~`GOLD_ESTIMATOR.a_first | `GOLD_ESTIMATOR.a_valid);
    `WINDOW(~`GOLD_ESTIMATOR.b_first | `GOLD_ESTIMATOR.b_valid);
    `WINDOW(~`GOLD_ESTIMATOR.c_first | `GOLD_ESTIMATOR.c_valid);
    `WINDOW(~`GOLD_ESTIMATOR.d_first | `GOLD_ESTIMATOR.d_valid);
    `WINDOW(~(`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_first) | (index_d == 11'd0));
    `WINDOW(~(`GOLD_ESTIMATOR.c_valid & `GOLD_ESTIMATOR.c_first) | (index_c == 11'd0));
    `WINDOW(~(`GOLD_ESTIMATOR.b_valid & `GOLD_ESTIMATOR.b_first) | (index_b == 11'd0));
    `WINDOW(~(`GOLD_ESTIMATOR.a_valid & `GOLD_ESTIMATOR.a_first) | (index_a == 11'd0));
    `WINDOW(~(gold.burst_end & (gold.burst_class == 2'd1)) | (gold.word_index == 11'd1023));
    `WINDOW(~(gold.burst_end & (gold.burst_class == 2'd1)) | gold_word);
    `WINDOW(~`GOLD_ESTIMATOR.a_row_end | (`GOLD_ESTIMATOR.a_valid & (index_a == 11'd1023)));
    `WINDOW(~`GOLD_ESTIMATOR.b_row_end | (`GOLD_ESTIMATOR.b_valid & (index_b == 11'd1023)));
    `WINDOW(~`GOLD_ESTIMATOR.c_row_end | (`GOLD_ESTIMATOR.c_valid & (index_c == 11'd1023)));
    `WINDOW(~`GOLD_ESTIMATOR.d_row_end | (`GOLD_ESTIMATOR.d_valid & (index_d == 11'd1023)));
    `WINDOW(~window_fresh | first_after_d);
    `WINDOW(~(`GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_row_end) | first_after_c);
    `WINDOW(~(`GOLD_ESTIMATOR.c_valid & `GOLD_ESTIMATOR.c_row_end) | first_after_b);
    `WINDOW(~(`GOLD_ESTIMATOR.b_valid & `GOLD_ESTIMATOR.b_row_end) | first_after_a);
    `WINDOW(~(`GOLD_ESTIMATOR.a_valid & `GOLD_ESTIMATOR.a_row_end) | first_after_word);
    `WINDOW(~gold.burst_end | gold.word_last);
    `WINDOW(~tracked_open | (`GOLD_ESTIMATOR.bank == tracked_bank));

    // Writes to the bank last named go to the lanes as they are
    `WINDOW(~announced | (`GOLD_ESTIMATOR.bank != gold.row_ready_bank));
    `WINDOW(~extra_write | (gate.window_bank == `GOLD_ESTIMATOR.bank));
    `WINDOW(~(announced & extra_write) | (gate.window_bank != gold.row_ready_bank));
    `WINDOW(~gold_write_q | (gate_write_q & (gate_address_q == gold_address_q) & (gate_data_q == gold_data_q)));

`ifdef BAD_WINDOW_PINS
    `WINDOW(gate.window_write == gold.window_write);
`endif

    // The tracked word differs only in the bank being filled, and never reaches the lanes
    `WINDOW(~(announced & (gold.row_ready_bank == tracked_bank)) | ~window_differs);
    if (window_differs) begin
      `WINDOW(~(`GOLD_ESTIMATOR.bank == tracked_bank) | ~tracked_open | window_fresh |
              (reach < {1'b0, tracked_address, 1'b1}));
      `WINDOW(~(`GOLD_ESTIMATOR.bank == tracked_bank) | tracked_open | first_after_d);
    end
  end

  // Events that the assumptions must leave reachable
`ifdef COVER
  logic lag_seen;

  always_ff @(posedge clock) begin
    if (!por_rst_n | entry_word)
      lag_seen <= 1'b0;
    else if (lag != 10'd0)
      lag_seen <= 1'b1;
  end

  always @* begin
    cover (lag == 10'd2);
    cover (extra_write);
    cover (sum_dirty & `GOLD_ESTIMATOR.d_valid & `GOLD_ESTIMATOR.d_first);
    cover (entry_first & lag_seen);
  end
`endif

endmodule

// Tracked word of one table in both copies

module classifier_table_check #(
  parameter logic [1:0] TABLE = 2'd0
) (
  input  logic [7:0]  gold_tracked_address,
  input  logic [7:0]  gate_tracked_address,
  input  logic [15:0] gold_initial_word,
  input  logic [15:0] gate_initial_word,
  input  logic [15:0] gold_other_word,
  input  logic [15:0] gate_other_word,
  input  logic        gold_read,
  input  logic        gate_read,
  input  logic        gold_write,
  input  logic        gate_write,
  input  logic [7:0]  gold_address,
  input  logic [7:0]  gate_address,
  input  logic [15:0] gold_data,
  input  logic [15:0] gate_data,
  input  logic [15:0] gold_mask,
  input  logic [15:0] gate_mask,
  input  logic [15:0] gold_tracked_word,
  input  logic [15:0] gate_tracked_word,
  input  logic [15:0] gold_read_register,
  input  logic [15:0] gate_read_register,
  input  logic        gold_b_valid,
  input  logic [1:0]  table_select,
  input  logic        table_writes,
  input  logic [9:0]  gold_written,
  input  logic [9:0]  gate_written,
  input  logic [9:0]  gold_start,
  input  logic [23:0] gold_payload [16]
);

  // A read of one address with the same port values in both copies
  wire joint_read = gold_read & gate_read & (gold_address == gate_address) & (gold_write == gate_write) &
                    (~gold_write | ((gold_data == gate_data) & (gold_mask == gate_mask)));
  wire tracked_read = gold_address == gold_tracked_address;

  // Written by the RTL's copy and not yet by the mutant's
  wire in_flight = table_writes & (table_select == TABLE) & (10'(gold_tracked_address) >= gate_written) &
                   (10'(gold_tracked_address) < gold_written);

  always @* begin
    assume (gate_tracked_address == gold_tracked_address);
    assume (gate_initial_word == gold_initial_word);
    if (joint_read & ~tracked_read)
      assume (gate_other_word == gold_other_word);
    `TABLES(~(joint_read & tracked_read) | (gold_tracked_word == gate_tracked_word));
    `TABLES((gold_tracked_word == gate_tracked_word) | in_flight);
    `TABLES(~in_flight | (gold_tracked_word == gold_payload[4'(10'(gold_tracked_address) - gold_start)][15:0]));
    `TABLES(~gold_b_valid | (gold_read_register == gate_read_register));
  end

endmodule
