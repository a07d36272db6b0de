module rx_engine #(
  parameter int CHANNELS = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       fifo_valid,
  input  logic [1:0][19:0] fifo_entry,
  output logic [1:0]       fifo_pop,

  input  logic             cmd_valid,
  input  logic [10:0]      cmd_data,
  output logic             cmd_ready,
  output logic             engine_ready,
  input  logic [13:0]      max_len,

  output logic [1:0]       map_csb,
  output logic [8:0]       map_addr,
  input  logic [1:0][31:0] map_dout,

  output logic             ctx_read_csb,
  output logic [7:0]       ctx_read_addr,
  input  logic [31:0]      ctx_lo_dout,
  input  logic [31:0]      ctx_hi_dout,
  output logic             ctx_write_csb,
  output logic [7:0]       ctx_write_addr,
  output logic [31:0]      ctx_lo_din,
  output logic [31:0]      ctx_hi_din,

  output logic [1:0]       parity_error,
  output logic             map_error,

  output logic             pack_valid,
  output logic             pack_command,
  output logic [7:0]       pack_channel,
  output logic             pack_byte_valid,
  output logic             pack_byte_two,
  output logic             pack_first,
  output logic [1:0]       pack_pos,
  output logic             pack_write_valid,
  output logic             pack_write_two,
  output logic [1:0]       pack_write_pos,
  output logic [7:0]       pack_write_data,
  output logic [7:0]       pack_write_next,
  output logic             pack_end_valid,
  output logic [2:0]       pack_end_status,

  output logic             hint3_valid,
  output logic [7:0]       hint3_channel,
  output logic             hint4_valid,
  output logic [7:0]       hint4_channel
);

  typedef struct packed {
    logic [13:0] length;
    logic        lane;
    logic        crc32;
    logic        enable;
    logic [1:0]  state;
    logic [2:0]  ones;
    logic        held;
    logic        run_zero;
    logic [7:0]  bits;
    logic [31:0] crc;
  } context_t;

  localparam logic [1:0] HUNT = 2'd0;

  // S0 arbiter and context clear
  logic       clear_active;
  logic [7:0] clear_address;
  logic       last_lane;
  logic [3:0] cmd_wait;
  logic       cmd_starved;
  logic       lanes_busy;
  logic       take_cmd;
  logic       take_slot;
  logic       pick_lane;

  // pipeline registers
  logic        s1_valid;
  logic        s1_command;
  logic        s1_lane;
  logic [10:0] s1_index;
  logic [10:0] s1_extra;

  logic        s2_valid;
  logic        s2_command;
  logic        s2_lane;
  logic [1:0]  s2_select;
  logic [10:0] s2_extra;
  logic [7:0]  map_code;

  logic        s3_valid;
  logic        s3_command;
  logic        s3_lane;
  logic [7:0]  s3_data;
  logic [2:0]  s3_setting;
  logic [7:0]  s3_channel;
  logic        s3_code_ok;

  logic        s4_valid;
  logic        s4_command;
  logic        s4_lane;
  logic [7:0]  s4_data;
  logic [2:0]  s4_setting;
  logic [7:0]  s4_channel;
  logic        s4_code_ok;
  logic        s4_code_error;
  logic [7:0][3:0] s4_head_count;
  logic [7:0][7:0] s4_head_bits;
  logic [7:0]      s4_marker;
  logic [7:0]      s4_marker_abort;
  logic [7:0]      s4_flag_seen;
  logic [7:0]      s4_last_abort;
  logic [7:0][2:0] s4_tail_count;
  logic [7:0][6:0] s4_tail_bits;
  logic [7:0][2:0] s4_ones_after;
  logic [7:0]      s4_cert_any;
  logic [7:0][2:0] s4_cert_count;
  logic [7:0]      s4_cert_zero;
  logic [7:0]      s4_sixth;
  logic [7:0]      s4_zero_seen;
  logic [7:0]      s4_zero_data;

  logic        s5_valid;
  logic        s5_command;
  logic        s5_lane;
  logic [2:0]  s5_setting;
  logic [7:0]  s5_channel;
  logic        s5_code_ok;
  logic        s5_code_error;
  logic        s4_match_s6;
  logic        s4_match_wb1;
  logic        s4_match_wb2;
  logic        s5_take_s6;
  logic        s5_take_wb1;
  logic        s5_take_wb2;
  logic        s5_take_stored;
  logic        at_limit;
  logic        at_limit_next;
  logic [13:0] max_len_less;
  logic [13:0] length_next;
  logic [13:0] length_after_two;
  logic [2:0]  count_current;
  context_t    s5_stored;
  logic [7:0][3:0] s5_head_count;
  logic [7:0][7:0] s5_head_bits;
  logic [7:0]      s5_marker;
  logic [7:0]      s5_marker_abort;
  logic [7:0]      s5_flag_seen;
  logic [7:0]      s5_last_abort;
  logic [7:0][2:0] s5_tail_count;
  logic [7:0][6:0] s5_tail_bits;
  logic [7:0][2:0] s5_ones_after;
  logic [7:0]      s5_cert_any;
  logic [7:0][2:0] s5_cert_count;
  logic [7:0]      s5_cert_zero;
  logic [7:0]      s5_sixth;
  logic [7:0]      s5_zero_seen;
  logic [7:0]      s5_zero_data;

  logic        s6_write;
  logic [7:0]  s6_channel;
  context_t    s6_context;
  logic        wb1_write;
  logic [7:0]  wb1_channel;
  context_t    wb1_context;
  context_t    wb2_context;

  // S5 signals
  logic        s5_op;
  logic        s5_active;
  context_t    current;
  context_t    updated;
  logic [1:0]  hdlc_state;
  logic        hdlc_held;
  logic        hdlc_zero;
  logic [6:0]  hdlc_acc;
  logic [2:0]  hdlc_count;
  logic [2:0]  hdlc_ones;
  logic [13:0] hdlc_length;
  logic [31:0] hdlc_crc;
  logic        hdlc_byte_valid;
  logic        hdlc_byte_two;
  logic        hdlc_first;
  logic [1:0]  hdlc_pos;
  logic        hdlc_write_valid;
  logic        hdlc_write_two;
  logic [1:0]  hdlc_write_pos;
  logic [7:0]  hdlc_write_data;
  logic [7:0]  hdlc_write_next;
  logic        hdlc_end_valid;
  logic [2:0]  hdlc_end_status;

  // S0
  assign lanes_busy = |fifo_valid;
  assign cmd_starved = cmd_wait == 4'd15;
  assign cmd_ready = engine_ready && (!lanes_busy || cmd_starved);
  assign take_cmd = cmd_valid && cmd_ready;
  assign take_slot = lanes_busy && !take_cmd;
  assign pick_lane = (&fifo_valid) ? !last_lane : fifo_valid[1];
  assign fifo_pop[0] = take_slot && !pick_lane;
  assign fifo_pop[1] = take_slot && pick_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 1'b0;
      cmd_wait <= '0;
      parity_error <= '0;
    end else begin
      if (take_slot) begin
        last_lane <= pick_lane;
      end
      if (take_cmd || !cmd_valid) begin
        cmd_wait <= '0;
      end else if (engine_ready && !cmd_starved) begin
        cmd_wait <= cmd_wait + 4'd1;
      end
      parity_error[0] <= fifo_pop[0] && fifo_entry[0][19];
      parity_error[1] <= fifo_pop[1] && fifo_entry[1][19];
    end
  end

  // context clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      engine_ready <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
        engine_ready <= 1'b1;
      end
    end
  end

  // S1 slot-map address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_command <= 1'b0;
      s1_lane <= 1'b0;
      s1_index <= '0;
      s1_extra <= '0;
    end else begin
      s1_valid <= (take_slot && engine_ready) || take_cmd;
      s1_command <= take_cmd;
      s1_lane <= pick_lane;
      if (take_cmd) begin
        s1_extra <= cmd_data;
      end else if (take_slot) begin
        s1_index <= fifo_entry[pick_lane][18:8];
        s1_extra <= {3'd0, fifo_entry[pick_lane][7:0]};
      end
    end
  end

  assign map_addr = s1_index[10:2];
  assign map_csb[0] = !(s1_valid && !s1_command && !s1_lane);
  assign map_csb[1] = !(s1_valid && !s1_command && s1_lane);

  // S2 map data and byte select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_command <= 1'b0;
      s2_lane <= 1'b0;
      s2_select <= '0;
      s2_extra <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_command <= s1_command;
      s2_lane <= s1_lane;
      s2_select <= s1_index[1:0];
      s2_extra <= s1_extra;
    end
  end

  assign map_code = map_dout[s2_lane][8*s2_select +: 8];

  // S3 context read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_command <= 1'b0;
      s3_lane <= 1'b0;
      s3_data <= '0;
      s3_setting <= '0;
      s3_channel <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_command <= s2_command;
      s3_lane <= s2_lane;
      s3_data <= s2_extra[7:0];
      s3_setting <= s2_extra[10:8];
      s3_channel <= s2_command ? s2_extra[7:0] : map_code;
    end
  end

  assign s3_code_ok = {1'b0, s3_channel} < 9'(CHANNELS) && s3_channel != 8'd255;
  assign ctx_read_csb = !(s3_valid && !s3_command && s3_code_ok);
  assign ctx_read_addr = s3_channel;
  assign hint3_valid = s3_valid && !s3_command && s3_code_ok;
  assign hint3_channel = s3_channel;

  // S4 context data; bypass matches are made here so S5 starts at a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_command <= 1'b0;
      s4_lane <= 1'b0;
      s4_data <= '0;
      s4_setting <= '0;
      s4_channel <= '0;
      s4_code_ok <= 1'b0;
      s4_code_error <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_command <= s3_command;
      s4_lane <= s3_lane;
      s4_data <= s3_data;
      s4_setting <= s3_setting;
      s4_channel <= s3_channel;
      s4_code_ok <= s3_code_ok;
      s4_code_error <= !s3_code_ok && s3_channel != 8'd255;
    end
  end

  assign hint4_valid = s4_valid && !s4_command && s4_code_ok;
  assign hint4_channel = s4_channel;

  // destuffing of the lane byte for every run of ones the context can hold
  hdlc_destuff u_destuff (
    .data(s4_data),
    .head_count(s4_head_count),
    .head_bits(s4_head_bits),
    .marker(s4_marker),
    .marker_abort(s4_marker_abort),
    .flag_seen(s4_flag_seen),
    .last_abort(s4_last_abort),
    .tail_count(s4_tail_count),
    .tail_bits(s4_tail_bits),
    .ones_out(s4_ones_after),
    .cert_any(s4_cert_any),
    .cert_count(s4_cert_count),
    .cert_zero(s4_cert_zero),
    .sixth(s4_sixth),
    .zero_seen(s4_zero_seen),
    .zero_data(s4_zero_data)
  );

  always_ff @(posedge clk) begin
    s5_head_count <= s4_head_count;
    s5_head_bits <= s4_head_bits;
    s5_marker <= s4_marker;
    s5_marker_abort <= s4_marker_abort;
    s5_flag_seen <= s4_flag_seen;
    s5_last_abort <= s4_last_abort;
    s5_tail_count <= s4_tail_count;
    s5_tail_bits <= s4_tail_bits;
    s5_ones_after <= s4_ones_after;
    s5_cert_any <= s4_cert_any;
    s5_cert_count <= s4_cert_count;
    s5_cert_zero <= s4_cert_zero;
    s5_sixth <= s4_sixth;
    s5_zero_seen <= s4_zero_seen;
    s5_zero_data <= s4_zero_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_command <= 1'b0;
      s5_lane <= 1'b0;
      s5_setting <= '0;
      s5_channel <= '0;
      s5_code_ok <= 1'b0;
      s5_code_error <= 1'b0;
      s5_take_s6 <= 1'b0;
      s5_take_wb1 <= 1'b0;
      s5_take_wb2 <= 1'b0;
      s5_take_stored <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_command <= s4_command;
      s5_lane <= s4_lane;
      s5_setting <= s4_setting;
      s5_channel <= s4_channel;
      s5_code_ok <= s4_code_ok;
      s5_code_error <= s4_code_error;
      s5_take_s6 <= s4_match_s6;
      s5_take_wb1 <= s4_match_wb1 && !s4_match_s6;
      s5_take_wb2 <= s4_match_wb2 && !s4_match_wb1 && !s4_match_s6;
      s5_take_stored <= !s4_match_wb2 && !s4_match_wb1 && !s4_match_s6;
    end
  end

  // SRAM output, registered with no logic ahead
  always_ff @(posedge clk) begin
    s5_stored <= {ctx_hi_dout, ctx_lo_dout};
  end

  // S5 newest context, one-hot select
  assign s4_match_s6 = s4_channel == s5_channel && s5_op;
  assign s4_match_wb1 = s4_channel == s6_channel && s6_write;
  assign s4_match_wb2 = s4_channel == wb1_channel && wb1_write;

  assign current = ({$bits(context_t){s5_take_s6}} & s6_context)
                   | ({$bits(context_t){s5_take_wb1}} & wb1_context)
                   | ({$bits(context_t){s5_take_wb2}} & wb2_context)
                   | ({$bits(context_t){s5_take_stored}} & s5_stored);

  // length limit of each source, compared ahead of the select
  assign at_limit = (s5_take_s6 && s6_context.length >= max_len)
                    || (s5_take_wb1 && wb1_context.length >= max_len)
                    || (s5_take_wb2 && wb2_context.length >= max_len)
                    || (s5_take_stored && s5_stored.length >= max_len);

  // MAX_LEN less one is registered, so that the second byte of a slot meets a plain compare.
  // At MAX_LEN 0 the first byte is already long.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_len_less <= '0;
    end else begin
      max_len_less <= max_len - 14'd1;
    end
  end

  assign at_limit_next = (s5_take_s6 && s6_context.length >= max_len_less)
                         || (s5_take_wb1 && wb1_context.length >= max_len_less)
                         || (s5_take_wb2 && wb2_context.length >= max_len_less)
                         || (s5_take_stored && s5_stored.length >= max_len_less);

  // length + 1 and + 2 of each source, also ahead of the select
  assign length_next = ({14{s5_take_s6}} & (s6_context.length + 14'd1))
                       | ({14{s5_take_wb1}} & (wb1_context.length + 14'd1))
                       | ({14{s5_take_wb2}} & (wb2_context.length + 14'd1))
                       | ({14{s5_take_stored}} & (s5_stored.length + 14'd1));
  assign length_after_two = ({14{s5_take_s6}} & (s6_context.length + 14'd2))
                            | ({14{s5_take_wb1}} & (wb1_context.length + 14'd2))
                            | ({14{s5_take_wb2}} & (wb2_context.length + 14'd2))
                            | ({14{s5_take_stored}} & (s5_stored.length + 14'd2));

  // The context keeps acc and its bit count as one field, the bits above a marker 1, so that the
  // held and run_zero flags fit in the 64 bits. The count of each source is decoded ahead of
  // the select.
  function automatic logic [2:0] bit_count(logic [7:0] bits);
    bit_count = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        bit_count = 3'(7 - i);
      end
    end
  endfunction

  function automatic logic [7:0] bit_field(logic [6:0] acc, logic [2:0] count);
    bit_field = ({acc, 1'b0} & ~(8'hFF >> count)) | (8'h80 >> count);
  endfunction

  assign count_current = ({3{s5_take_s6}} & bit_count(s6_context.bits))
                         | ({3{s5_take_wb1}} & bit_count(wb1_context.bits))
                         | ({3{s5_take_wb2}} & bit_count(wb2_context.bits))
                         | ({3{s5_take_stored}} & bit_count(s5_stored.bits));

  assign s5_op = s5_valid && s5_code_ok;
  assign s5_active = s5_op && !s5_command && current.enable && current.lane == s5_lane;

  hdlc_update u_hdlc (
    .head_count(s5_head_count),
    .head_bits(s5_head_bits),
    .marker(s5_marker),
    .marker_abort(s5_marker_abort),
    .flag_seen(s5_flag_seen),
    .last_abort(s5_last_abort),
    .tail_count(s5_tail_count),
    .tail_bits(s5_tail_bits),
    .ones_after(s5_ones_after),
    .cert_any(s5_cert_any),
    .cert_count(s5_cert_count),
    .cert_zero(s5_cert_zero),
    .sixth(s5_sixth),
    .zero_seen(s5_zero_seen),
    .zero_data(s5_zero_data),
    .state_in(current.state),
    .held_in(current.held),
    .zero_in(current.run_zero),
    .acc_in(current.bits[7:1]),
    .count_in(count_current),
    .ones_in(current.ones),
    .length_in(current.length),
    .length_next(length_next),
    .length_after_two(length_after_two),
    .crc_in(current.crc),
    .crc32(current.crc32),
    .at_limit(at_limit),
    .at_limit_next(at_limit_next),
    .state_out(hdlc_state),
    .held_out(hdlc_held),
    .zero_out(hdlc_zero),
    .acc_out(hdlc_acc),
    .count_out(hdlc_count),
    .ones_out(hdlc_ones),
    .length_out(hdlc_length),
    .crc_out(hdlc_crc),
    .byte_valid(hdlc_byte_valid),
    .byte_two(hdlc_byte_two),
    .byte_first(hdlc_first),
    .byte_pos(hdlc_pos),
    .write_valid(hdlc_write_valid),
    .write_two(hdlc_write_two),
    .write_pos(hdlc_write_pos),
    .write_data(hdlc_write_data),
    .write_next(hdlc_write_next),
    .end_valid(hdlc_end_valid),
    .end_status(hdlc_end_status)
  );

  always_comb begin
    updated = current;
    if (s5_command) begin
      updated = '0;
      updated.enable = s5_setting[2];
      updated.crc32 = s5_setting[1];
      updated.lane = s5_setting[0];
      updated.state = HUNT;
    end else if (s5_active) begin
      updated.state = hdlc_state;
      updated.held = hdlc_held;
      updated.run_zero = hdlc_zero;
      updated.bits = bit_field(hdlc_acc, hdlc_count);
      updated.ones = hdlc_ones;
      updated.length = hdlc_length;
      updated.crc = hdlc_crc;
    end
  end

  // to the packer
  assign pack_valid = s5_op;
  assign pack_command = s5_command;
  assign pack_channel = s5_channel;
  assign pack_byte_valid = s5_active && hdlc_byte_valid;
  assign pack_byte_two = hdlc_byte_two;
  assign pack_first = hdlc_first;
  assign pack_pos = hdlc_pos;
  assign pack_write_valid = s5_active && hdlc_write_valid;
  assign pack_write_two = hdlc_write_two;
  assign pack_write_pos = hdlc_write_pos;
  assign pack_write_data = hdlc_write_data;
  assign pack_write_next = hdlc_write_next;
  assign pack_end_valid = s5_active && hdlc_end_valid;
  assign pack_end_status = hdlc_end_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_error <= 1'b0;
    end else begin
      map_error <= s5_valid && !s5_command && (s5_code_error || (s5_code_ok && current.enable && current.lane != s5_lane));
    end
  end

  // S6 context write and two write-back copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
      s6_channel <= '0;
      s6_context <= '0;
      wb1_write <= 1'b0;
      wb1_channel <= '0;
      wb1_context <= '0;
      wb2_context <= '0;
    end else begin
      s6_write <= s5_op || clear_active;
      s6_channel <= clear_active ? clear_address : s5_channel;
      s6_context <= clear_active ? '0 : updated;
      wb1_write <= s6_write;
      wb1_channel <= s6_channel;
      wb1_context <= s6_context;
      wb2_context <= wb1_context;
    end
  end

  assign ctx_write_csb = !s6_write;
  assign ctx_write_addr = s6_channel;
  assign ctx_lo_din = s6_context[31:0];
  assign ctx_hi_din = s6_context[63:32];

endmodule
