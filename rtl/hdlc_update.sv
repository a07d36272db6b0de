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

  input  logic [1:0]      state_in,
  input  logic [6:0]      acc_in,
  input  logic [2:0]      count_in,
  input  logic [2:0]      ones_in,
  input  logic [13:0]     length_in,
  input  logic [13:0]     length_next,
  input  logic [31:0]     crc_in,
  input  logic            crc32,
  input  logic            at_limit,

  output logic [1:0]      state_out,
  output logic [6:0]      acc_out,
  output logic [2:0]      count_out,
  output logic [2:0]      ones_out,
  output logic [13:0]     length_out,
  output logic            crc_reset,
  output logic            byte_valid,
  output logic [7:0]      byte_data,
  output logic            byte_first,
  output logic [1:0]      byte_pos,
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

  logic        residue_good;
  logic        too_short;
  logic [3:0]  head_length;
  logic [7:0]  head;
  logic        has_marker;
  logic        first_abort;
  logic        any_flag;
  logic        ends_in_abort;
  logic [2:0]  tail_length;
  logic [6:0]  tail;
  logic        assembling;
  logic [7:0][3:0] totals;
  logic [3:0]  total;
  logic [14:0] merged;
  logic        complete;
  logic        long_frame;
  logic        in_frame;
  logic [2:0]  flag_status;

  // checks on the context as read
  assign residue_good = crc32 ? (crc_in == 32'hDEBB_20E3) : (crc_in[15:0] == 16'hF0B8);
  assign too_short = crc32 ? (length_in < 14'd6) : (length_in < 14'd4);

  // the slot's destuffed bits for the run of ones in the context
  assign head_length = head_count[ones_in];
  assign head = head_bits[ones_in];
  assign has_marker = marker[ones_in];
  assign first_abort = marker_abort[ones_in];
  assign any_flag = flag_seen[ones_in];
  assign ends_in_abort = last_abort[ones_in];
  assign tail_length = tail_count[ones_in];
  assign tail = tail_bits[ones_in];
  assign ones_out = ones_after[ones_in];

  // bits ahead of the first flag or abort join acc; at most one byte completes
  assign assembling = state_in == IDLE || state_in == FRAME;
  // bit totals for every run of ones, added while the run is selected
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      totals[v] = {1'b0, count_in} + head_count[v];
    end
  end

  assign total = totals[ones_in];
  assign merged = {head, acc_in};
  assign complete = assembling && total[3];
  assign long_frame = complete && at_limit;
  assign in_frame = (state_in == FRAME && !long_frame) || (complete && !at_limit);

  // An aligned frame cannot take a byte in its closing flag's slot, so the length and FCS
  // checks use the context as read.
  always_comb begin
    if (total[2:0] != 3'd6) begin
      flag_status = ALIGNMENT;
    end else if (too_short) begin
      flag_status = SHORT;
    end else if (!residue_good) begin
      flag_status = FCS;
    end else begin
      flag_status = GOOD;
    end
  end

  assign byte_valid = complete && !at_limit;
  assign byte_data = 8'(merged >> (3'd7 - count_in));
  assign byte_first = complete && state_in == IDLE;
  assign byte_pos = byte_first ? 2'd0 : length_in[1:0];

  assign end_valid = (long_frame && state_in == FRAME) || (has_marker && in_frame);
  assign end_status = long_frame ? LONG : first_abort ? ABORT : flag_status;

  always_comb begin
    if (has_marker) begin
      state_out = ends_in_abort ? HUNT : IDLE;
    end else if (long_frame) begin
      state_out = DISCARD;
    end else if (complete) begin
      state_out = FRAME;
    end else begin
      state_out = state_in;
    end
  end

  // acc and bit_count are free in hunt and discard, which only a flag leaves
  always_comb begin
    if (has_marker && !ends_in_abort) begin
      count_out = tail_length;
      acc_out = tail;
    end else if (assembling) begin
      count_out = total[2:0];
      acc_out = 7'(merged >> head_length);
    end else begin
      count_out = count_in;
      acc_out = acc_in;
    end
  end

  assign crc_reset = any_flag;

  always_comb begin
    if (any_flag) begin
      length_out = 14'd0;
    end else if (byte_valid) begin
      length_out = length_next;
    end else begin
      length_out = length_in;
    end
  end

endmodule
