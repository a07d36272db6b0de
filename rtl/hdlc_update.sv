module hdlc_update (
  input  logic [7:0][3:0] head_count,
  input  logic [7:0][7:0] head_bits,
  input  logic [7:0]      marker,
  input  logic [7:0]      marker_abort,
  input  logic [7:0]      flag_seen,
  input  logic [7:0]      last_abort,
  input  logic [7:0][2:0] tail_count,
  input  logic [7:0][6:0] tail_bits,
  input  logic [7:0][2:0] ones_after,
  input  logic [7:0]      cert_any,
  input  logic [7:0][2:0] cert_count,
  input  logic [7:0]      cert_zero,
  input  logic [7:0]      sixth,
  input  logic [7:0]      zero_seen,
  input  logic [7:0]      zero_data,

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
  input  logic            at_limit_next,

  output logic [1:0]      state_out,
  output logic            held_out,
  output logic            zero_out,
  output logic [6:0]      acc_out,
  output logic [2:0]      count_out,
  output logic [2:0]      ones_out,
  output logic [13:0]     length_out,
  output logic [31:0]     crc_out,
  output logic            byte_valid,
  output logic            byte_two,
  output logic            byte_first,
  output logic [1:0]      byte_pos,
  output logic            write_valid,
  output logic            write_two,
  output logic [1:0]      write_pos,
  output logic [7:0]      write_data,
  output logic [7:0]      write_next,
  output logic            end_valid,
  output logic [2:0]      end_status
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] FRAME = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam logic [2:0] GOOD = 3'd0;
  localparam logic [2:0] FCS = 3'd1;
  localparam logic [2:0] ABORT = 3'd2;
  localparam logic [2:0] ALIGNMENT = 3'd3;
  localparam logic [2:0] SHORT = 3'd4;
  localparam logic [2:0] LONG = 3'd5;

  logic [3:0]  head_length;
  logic [7:0]  head;
  logic        has_marker;
  logic        first_abort;
  logic        any_flag;
  logic        ends_in_abort;
  logic        certified;
  logic [2:0]  certain;
  logic        run_zero;
  logic        run_sixth;
  logic [2:0]  ones_data;
  logic        assembling;

  logic        held_active;
  logic        held_ends_zero;
  logic [7:0]  held_byte;
  logic        held_emit;
  logic        held_drop;
  logic        held_keep;
  logic        held_long;
  logic        commit_held;

  logic [2:0]  count_eff;
  logic [6:0]  acc_eff;
  logic [3:0]  total;
  logic [14:0] merged;
  logic [7:0]  new_byte;
  logic        complete;
  logic [3:0]  reach;
  logic        new_certified;
  logic        new_at_zero;
  logic        new_emit;
  logic        new_drop;
  logic        new_hold;
  logic        new_long;
  logic        commit_new;
  logic [2:0]  new_certain;
  logic        long_frame;
  logic        in_frame;

  logic [1:0]  held_pos;
  logic [1:0]  new_pos;
  logic        held_write;
  logic        new_write;

  logic [13:0] length_check;
  logic        too_short;
  logic [31:0] crc_held;
  logic [31:0] crc_base;
  logic [31:0] crc_new;
  logic        residue_good;
  logic [2:0]  prefix;
  logic [2:0]  flag_status;

  // the slot's destuffed bits for the run of ones in the context
  assign head_length = head_count[ones_in];
  assign head = head_bits[ones_in];
  assign has_marker = marker[ones_in];
  assign first_abort = marker_abort[ones_in];
  assign any_flag = flag_seen[ones_in];
  assign ends_in_abort = last_abort[ones_in];
  assign certified = cert_any[ones_in];
  assign certain = cert_count[ones_in];
  assign run_zero = cert_zero[ones_in];
  assign run_sixth = sixth[ones_in] || ones_in == 3'd6;
  assign ones_out = ones_after[ones_in];
  assign zero_out = zero_seen[ones_in] ? zero_data[ones_in] : zero_in;
  assign ones_data = ones_in > 3'd5 ? 3'd5 : ones_in;

  assign assembling = state_in == IDLE || state_in == FRAME;

  // A byte whose last bits may open a closing flag is held in the context until its run of ones
  // ends. acc then keeps the bits ahead of that run, and the run (a data zero when zero_in is set,
  // then ones) completes the byte. A zero ahead of the sixth 1 makes it a data byte. At the sixth 1
  // it is dropped, unless it ends with the run's zero and the seventh 1 makes an abort.
  assign held_active = held_in && assembling;
  assign held_ends_zero = zero_in && count_in == 3'd7;
  assign held_byte = ((8'hFF << count_in) ^ (8'(zero_in) << count_in)) | 8'(acc_in >> (3'd7 - count_in));

  always_comb begin
    held_emit = 1'b0;
    held_drop = 1'b0;
    if (held_active) begin
      if (certified) begin
        held_emit = 1'b1;
      end else if (held_ends_zero) begin
        held_emit = has_marker && first_abort;
        held_drop = has_marker && !first_abort;
      end else begin
        held_drop = run_sixth;
      end
    end
  end

  assign held_keep = held_active && !held_emit && !held_drop;
  assign held_long = held_emit && at_limit;
  assign commit_held = held_emit && !held_long;

  // the ones after a held byte stand ahead of the slot's bits
  assign count_eff = held_active ? 3'(4'(zero_in) + 4'(ones_data) + 4'(count_in) - 4'd8) : count_in;
  assign acc_eff = held_active ? 7'h7F : acc_in;

  // bits ahead of the first flag or abort join acc; at most one byte completes
  assign total = {1'b0, count_eff} + head_length;
  assign merged = {head, acc_eff};
  assign new_byte = 8'(merged >> (3'd7 - count_eff));
  assign complete = assembling && !held_keep && !held_long && total[3];

  // the byte's last bit is the slot's data bit 8 - count_eff
  assign reach = {1'b0, count_eff} + {1'b0, certain};
  assign new_certified = complete && reach[3];
  assign new_at_zero = certified && run_zero && reach == 4'd7;

  always_comb begin
    new_emit = 1'b0;
    new_drop = 1'b0;
    if (complete) begin
      if (new_certified) begin
        new_emit = 1'b1;
      end else if (new_at_zero) begin
        new_emit = has_marker && first_abort;
        new_drop = has_marker && !first_abort;
      end else begin
        new_drop = run_sixth;
      end
    end
  end

  assign new_hold = complete && !new_emit && !new_drop;
  assign new_long = new_emit && (held_emit ? at_limit_next : at_limit);
  assign commit_new = new_emit && !new_long;
  assign new_certain = certified ? 3'(4'(count_eff) + 4'(certain)) : 3'(count_in - 3'(zero_in) - ones_data);

  assign long_frame = held_long || new_long;
  assign in_frame = !long_frame && (state_in == FRAME || commit_held || commit_new);

  // byte lanes; a held byte in lane 3 is written when it forms, since its word is still filling
  assign byte_valid = commit_held || commit_new;
  assign byte_two = commit_held && commit_new;
  assign byte_first = state_in == IDLE;
  assign byte_pos = byte_first ? 2'd0 : length_in[1:0];
  assign held_pos = byte_pos;
  assign new_pos = commit_held ? held_pos + 2'd1 : byte_pos;
  assign held_write = commit_held && held_pos != 2'd3;
  assign new_write = commit_new || (new_hold && new_pos == 2'd3);

  assign write_valid = held_write || new_write;
  assign write_two = held_write && new_write;
  assign write_pos = held_write ? held_pos : new_pos;
  assign write_data = held_write ? held_byte : new_byte;
  assign write_next = new_byte;

  // FCS and length at a flag include a held byte taken in the flag's slot
  crc_update u_crc_held (
    .crc_in(crc_in),
    .data(held_byte),
    .crc32(crc32),
    .crc_out(crc_held)
  );

  assign crc_base = commit_held ? crc_held : crc_in;

  crc_update u_crc_new (
    .crc_in(crc_base),
    .data(new_byte),
    .crc32(crc32),
    .crc_out(crc_new)
  );

  assign length_check = commit_held ? length_next : length_in;
  assign residue_good = crc32 ? (crc_base == 32'hDEBB_20E3) : (crc_base[15:0] == 16'hF0B8);
  assign too_short = crc32 ? (length_check < 14'd6) : (length_check < 14'd4);

  // a frame is a whole number of octets when exactly the flag's own data bits follow its last byte
  assign prefix = 3'd5 + 3'(certified ? run_zero : zero_in);

  always_comb begin
    if (total[2:0] != prefix) begin
      flag_status = ALIGNMENT;
    end else if (too_short) begin
      flag_status = SHORT;
    end else if (!residue_good) begin
      flag_status = FCS;
    end else begin
      flag_status = GOOD;
    end
  end

  assign end_valid = (long_frame && (state_in == FRAME || commit_held)) || (has_marker && in_frame);
  assign end_status = long_frame ? LONG : first_abort ? ABORT : flag_status;

  always_comb begin
    if (has_marker) begin
      state_out = ends_in_abort ? HUNT : IDLE;
    end else if (long_frame) begin
      state_out = DISCARD;
    end else if (commit_held || commit_new) begin
      state_out = FRAME;
    end else begin
      state_out = state_in;
    end
  end

  // acc and count are free in hunt and discard, which only a flag leaves
  always_comb begin
    held_out = 1'b0;
    if (has_marker && !ends_in_abort) begin
      count_out = tail_count[ones_in];
      acc_out = tail_bits[ones_in];
    end else if (held_keep) begin
      held_out = 1'b1;
      count_out = count_in;
      acc_out = acc_in;
    end else if (new_hold) begin
      held_out = 1'b1;
      count_out = new_certain;
      acc_out = 7'(new_byte << (3'd7 - new_certain));
    end else if (assembling) begin
      count_out = total[2:0];
      acc_out = 7'(merged >> head_length);
    end else begin
      count_out = count_in;
      acc_out = acc_in;
    end
  end

  always_comb begin
    if (any_flag) begin
      length_out = 14'd0;
    end else if (byte_two) begin
      length_out = length_after_two;
    end else if (byte_valid) begin
      length_out = length_next;
    end else begin
      length_out = length_in;
    end
  end

  always_comb begin
    if (any_flag) begin
      crc_out = crc32 ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    end else if (commit_new) begin
      crc_out = crc_new;
    end else begin
      crc_out = crc_base;
    end
  end

endmodule
