module hunt_proof #(
  parameter bit HUNT_ONLY = 1,
  parameter logic [2:0] INVERTED = 3'b010
) (
  input  logic [7:0]      data,
  input  logic [1:0]      state_in,
  input  logic            held_in,
  input  logic            zero_in,
  input  logic [6:0]      acc_in,
  input  logic [2:0]      count_in,
  input  logic [2:0]      ones_in,
  input  logic [13:0]     length_in,
  input  logic [13:0]     length_next,
  input  logic [13:0]     length_after_two,
  input  logic [31:0]     crc_in,
  input  logic            crc32,
  input  logic            at_limit,
  input  logic            at_limit_next
);

  localparam logic [1:0] HUNT = 2'd0;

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

  // The mutant: the abort test on the last bit of variant 7 sees the run of
  // ones with bit 1 inverted, so it fires after four ones instead of six.
  // INVERTED = 0 gives variant 7 as written, and the proof must then hold for
  // every context.
  logic [7:0][3:0] changed_head_count;
  logic [7:0][7:0] changed_head_bits;
  logic [7:0]      changed_cert_any;
  logic [7:0][2:0] changed_cert_count;
  logic [7:0]      changed_cert_zero;
  logic [7:0]      changed_sixth;
  logic [7:0]      changed_marker;
  logic [7:0]      changed_marker_abort;
  logic [7:0]      changed_last_abort;
  logic [7:0][2:0] changed_tail_count;
  logic [7:0][6:0] changed_tail_bits;
  logic [2:0]      ones;
  logic [2:0]      ones_seen;
  logic            bit_value;
  logic            data_bit;
  logic            flag;
  logic            abort;

  always_comb begin
    changed_marker = marker;
    changed_marker_abort = marker_abort;
    changed_last_abort = last_abort;
    changed_tail_count = tail_count;
    changed_tail_bits = tail_bits;
    changed_head_count = head_count;
    changed_head_bits = head_bits;
    changed_cert_any = cert_any;
    changed_cert_count = cert_count;
    changed_cert_zero = cert_zero;
    changed_sixth = sixth;
    changed_head_count[7] = 4'd0;
    changed_head_bits[7] = 8'd0;
    changed_cert_any[7] = 1'b0;
    changed_cert_count[7] = 3'd0;
    changed_cert_zero[7] = 1'b0;
    changed_sixth[7] = 1'b0;
    changed_marker[7] = 1'b0;
    changed_marker_abort[7] = 1'b0;
    changed_last_abort[7] = 1'b0;
    changed_tail_count[7] = 3'd0;
    changed_tail_bits[7] = 7'd0;
    ones = 3'd7;
    for (int i = 0; i < 8; i++) begin
      bit_value = data[7-i];
      ones_seen = i == 7 ? ones ^ INVERTED : ones;
      flag = !bit_value && ones == 3'd6;
      abort = bit_value && ones_seen == 3'd6;
      data_bit = bit_value ? ones < 3'd5 : ones != 3'd5 && ones != 3'd6;
      if (!bit_value && ones <= 3'd5 && !changed_sixth[7] && !changed_marker[7]) begin
        changed_cert_any[7] = 1'b1;
        changed_cert_count[7] = changed_head_count[7][2:0];
        changed_cert_zero[7] = ones != 3'd5;
      end
      if (bit_value && ones == 3'd5 && !changed_marker[7]) begin
        changed_sixth[7] = 1'b1;
      end
      ones = bit_value ? (ones == 3'd7 ? 3'd7 : ones + 3'd1) : 3'd0;
      if (!changed_marker[7] && data_bit) begin
        changed_head_bits[7][changed_head_count[7][2:0]] = bit_value;
        changed_head_count[7] = changed_head_count[7] + 4'd1;
      end
      if (changed_marker[7] && !changed_last_abort[7] && data_bit) begin
        changed_tail_bits[7] = {bit_value, changed_tail_bits[7][6:1]};
        changed_tail_count[7] = changed_tail_count[7] + 3'd1;
      end
      if (flag || abort) begin
        if (!changed_marker[7]) begin
          changed_marker_abort[7] = abort;
        end
        changed_marker[7] = 1'b1;
        changed_last_abort[7] = abort;
        changed_tail_count[7] = 3'd0;
        changed_tail_bits[7] = 7'd0;
      end
    end
  end

  logic [1:0]  state_out [2];
  logic        held_out [2];
  logic        zero_out [2];
  logic [6:0]  acc_out [2];
  logic [2:0]  count_out [2];
  logic [2:0]  ones_out [2];
  logic [13:0] length_out [2];
  logic [31:0] crc_out [2];
  logic        byte_valid [2];
  logic        byte_two [2];
  logic        byte_first [2];
  logic [1:0]  byte_pos [2];
  logic        write_valid [2];
  logic        write_two [2];
  logic [1:0]  write_pos [2];
  logic [7:0]  write_data [2];
  logic [7:0]  write_next [2];
  logic        end_valid [2];
  logic [2:0]  end_status [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    hdlc_update u_update (
      .head_count(copy == 0 ? head_count : changed_head_count),
      .head_bits(copy == 0 ? head_bits : changed_head_bits),
      .marker(copy == 0 ? marker : changed_marker),
      .marker_abort(copy == 0 ? marker_abort : changed_marker_abort),
      .flag_seen(flag_seen),
      .last_abort(copy == 0 ? last_abort : changed_last_abort),
      .tail_count(copy == 0 ? tail_count : changed_tail_count),
      .tail_bits(copy == 0 ? tail_bits : changed_tail_bits),
      .ones_after(ones_after),
      .cert_any(copy == 0 ? cert_any : changed_cert_any),
      .cert_count(copy == 0 ? cert_count : changed_cert_count),
      .cert_zero(copy == 0 ? cert_zero : changed_cert_zero),
      .sixth(copy == 0 ? sixth : changed_sixth),
      .zero_seen(zero_seen),
      .zero_data(zero_data),
      .state_in(state_in),
      .held_in(held_in),
      .zero_in(zero_in),
      .acc_in(acc_in),
      .count_in(count_in),
      .ones_in(ones_in),
      .length_in(length_in),
      .length_next(length_next),
      .length_after_two(length_after_two),
      .crc_in(crc_in),
      .crc32(crc32),
      .at_limit(at_limit),
      .at_limit_next(at_limit_next),
      .state_out(state_out[copy]),
      .held_out(held_out[copy]),
      .zero_out(zero_out[copy]),
      .acc_out(acc_out[copy]),
      .count_out(count_out[copy]),
      .ones_out(ones_out[copy]),
      .length_out(length_out[copy]),
      .crc_out(crc_out[copy]),
      .byte_valid(byte_valid[copy]),
      .byte_two(byte_two[copy]),
      .byte_first(byte_first[copy]),
      .byte_pos(byte_pos[copy]),
      .write_valid(write_valid[copy]),
      .write_two(write_two[copy]),
      .write_pos(write_pos[copy]),
      .write_data(write_data[copy]),
      .write_next(write_next[copy]),
      .end_valid(end_valid[copy]),
      .end_status(end_status[copy])
    );
  end

  // Every context that the engine writes (cleared, commanded or updated) keeps
  // a run of seven ones in HUNT. HUNT_ONLY = 0 drops that rule from the
  // comparison, and the proof must then fail.
  logic context_legal;
  assign context_legal = ones_in != 3'd7 || state_in == HUNT;

  // byte and end fields count only with their valid, as the packer reads them
  logic [65:0] state_result [2];
  logic [25:0] byte_result [2];
  logic [2:0]  end_result [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_result
    assign state_result[copy] = {state_out[copy], held_out[copy], zero_out[copy], acc_out[copy], count_out[copy],
                                 ones_out[copy], length_out[copy], crc_out[copy], byte_valid[copy], write_valid[copy],
                                 end_valid[copy]};
    assign byte_result[copy] = {byte_valid[copy] ? {byte_two[copy], byte_first[copy], byte_pos[copy]} : 4'd0,
                                write_valid[copy] ? {write_two[copy], write_pos[copy], write_data[copy],
                                                     write_next[copy]} : 19'd0, 3'd0};
    assign end_result[copy] = end_valid[copy] ? end_status[copy] : '0;
  end

  always_comb begin
    if (context_legal) begin
      assert (ones_out[0] != 3'd7 || state_out[0] == HUNT);
    end
    if (context_legal || !HUNT_ONLY) begin
      assert (state_result[0] == state_result[1] && byte_result[0] == byte_result[1] && end_result[0] == end_result[1]);
    end
  end

endmodule
