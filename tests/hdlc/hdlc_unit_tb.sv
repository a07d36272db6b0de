module hdlc_unit_tb;

  logic [7:0]      data;
  logic [7:0][3:0] head_count;
  logic [7:0][7:0] head_bits;
  logic [7:0]      marker;
  logic [7:0]      marker_abort;
  logic [7:0]      flag_seen;
  logic [7:0]      last_abort;
  logic [7:0][2:0] tail_count;
  logic [7:0][6:0] tail_bits;
  logic [7:0][2:0] ones_after;
  logic [7:0]      cert_any;
  logic [7:0][2:0] cert_count;
  logic [7:0]      cert_zero;
  logic [7:0]      sixth;
  logic [7:0]      zero_seen;
  logic [7:0]      zero_data;

  // one channel's context, kept as the engine keeps it
  logic [1:0]  state;
  logic        held;
  logic        run_zero;
  logic [7:0]  bits;
  logic [2:0]  ones;
  logic [13:0] length;
  logic [31:0] crc;
  logic        crc32;
  logic [13:0] max_len;
  logic [2:0]  count;

  logic [1:0]  state_out;
  logic        held_out;
  logic        zero_out;
  logic [6:0]  acc_out;
  logic [2:0]  count_out;
  logic [2:0]  ones_out;
  logic [13:0] length_out;
  logic [31:0] crc_out;
  logic        byte_valid;
  logic        byte_two;
  logic        byte_first;
  logic [1:0]  byte_pos;
  logic        write_valid;
  logic        write_two;
  logic [1:0]  write_pos;
  logic [7:0]  write_data;
  logic [7:0]  write_next;
  logic        end_valid;
  logic [2:0]  end_status;

  function automatic logic [2:0] bit_count(logic [7:0] field);
    bit_count = 3'd0;
    for (int i = 6; i >= 0; i--) begin
      if (field[i]) begin
        bit_count = 3'(7 - i);
      end
    end
  endfunction

  function automatic logic [7:0] bit_field(logic [6:0] acc, logic [2:0] bit_total);
    bit_field = ({acc, 1'b0} & ~(8'hFF >> bit_total)) | (8'h80 >> bit_total);
  endfunction

  assign count = bit_count(bits);

  hdlc_destuff u_destuff (
    .data(data),
    .head_count(head_count),
    .head_bits(head_bits),
    .marker(marker),
    .marker_abort(marker_abort),
    .flag_seen(flag_seen),
    .last_abort(last_abort),
    .tail_count(tail_count),
    .tail_bits(tail_bits),
    .ones_out(ones_after),
    .cert_any(cert_any),
    .cert_count(cert_count),
    .cert_zero(cert_zero),
    .sixth(sixth),
    .zero_seen(zero_seen),
    .zero_data(zero_data)
  );

  hdlc_update u_update (
    .head_count(head_count),
    .head_bits(head_bits),
    .marker(marker),
    .marker_abort(marker_abort),
    .flag_seen(flag_seen),
    .last_abort(last_abort),
    .tail_count(tail_count),
    .tail_bits(tail_bits),
    .ones_after(ones_after),
    .cert_any(cert_any),
    .cert_count(cert_count),
    .cert_zero(cert_zero),
    .sixth(sixth),
    .zero_seen(zero_seen),
    .zero_data(zero_data),
    .state_in(state),
    .held_in(held),
    .zero_in(run_zero),
    .acc_in(bits[7:1]),
    .count_in(count),
    .ones_in(ones),
    .length_in(length),
    .length_next(length + 14'd1),
    .length_after_two(length + 14'd2),
    .crc_in(crc),
    .crc32(crc32),
    .at_limit(length >= max_len),
    .at_limit_next(length + 14'd1 >= max_len),
    .state_out(state_out),
    .held_out(held_out),
    .zero_out(zero_out),
    .acc_out(acc_out),
    .count_out(count_out),
    .ones_out(ones_out),
    .length_out(length_out),
    .crc_out(crc_out),
    .byte_valid(byte_valid),
    .byte_two(byte_two),
    .byte_first(byte_first),
    .byte_pos(byte_pos),
    .write_valid(write_valid),
    .write_two(write_two),
    .write_pos(write_pos),
    .write_data(write_data),
    .write_next(write_next),
    .end_valid(end_valid),
    .end_status(end_status)
  );

  // a byte lane is taken only after it has been written, as in the packer's word
  logic [7:0] lanes [4];
  bit         written [4];
  int         file;
  int         max_value;
  int         crc_value;
  int         slots;
  logic [7:0] slot;
  string      path;

  task automatic take(logic [1:0] lane);
    if (!written[lane]) begin
      $display("ERROR slot %0d: byte lane %0d taken before it was written", slots, lane);
    end
    $display("B %02x", lanes[lane]);
    written[lane] = 0;
  endtask

  initial begin
    if (!$value$plusargs("slots=%s", path)) path = "slots.hex";
    if (!$value$plusargs("max_len=%d", max_value)) max_value = 1600;
    if (!$value$plusargs("crc32=%d", crc_value)) crc_value = 0;
    max_len = 14'(max_value);
    crc32 = crc_value[0];
    state = 2'd0;
    held = 1'b0;
    run_zero = 1'b0;
    bits = 8'h00;
    ones = 3'd0;
    length = 14'd0;
    crc = '0;
    slots = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      $finish;
    end

    while ($fscanf(file, "%h\n", slot) == 1) begin
      data = slot;
      #1;
      if (write_valid) begin
        lanes[write_pos] = write_data;
        written[write_pos] = 1;
        if (write_two) begin
          if (write_pos == 2'd3) begin
            $display("ERROR slot %0d: two bytes from lane 3", slots);
          end
          lanes[write_pos + 2'd1] = write_next;
          written[write_pos + 2'd1] = 1;
        end
      end
      if (byte_valid) begin
        take(byte_pos);
        if (byte_two) begin
          take(byte_pos + 2'd1);
        end
      end
      if (end_valid) begin
        $display("E %0d", end_status);
      end
      if (held_out && ones_out == 3'd7) begin
        $display("ERROR slot %0d: byte held in a run of seven ones", slots);
      end
      state = state_out;
      held = held_out;
      run_zero = zero_out;
      bits = bit_field(acc_out, count_out);
      ones = ones_out;
      length = length_out;
      crc = crc_out;
      slots++;
    end
    $display("DONE %0d slots", slots);
    $finish;
  end

endmodule
