module hdlc_update (
  input  logic [7:0]  data,
  input  logic [1:0]  state_in,
  input  logic [6:0]  acc_in,
  input  logic [2:0]  count_in,
  input  logic [2:0]  ones_in,
  input  logic [13:0] length_in,
  input  logic [31:0] crc_in,
  input  logic        crc32,
  input  logic [13:0] max_len,

  output logic [1:0]  state_out,
  output logic [6:0]  acc_out,
  output logic [2:0]  count_out,
  output logic [2:0]  ones_out,
  output logic [13:0] length_out,
  output logic        crc_reset,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_first,
  output logic [1:0]  byte_pos,
  output logic        end_valid,
  output logic [2:0]  end_status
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

  logic       residue_good;
  logic       too_short;
  logic       at_limit;
  logic [2:0] ones_before [8];
  logic [1:0] state;
  logic [2:0] count;
  logic [6:0] acc;
  logic       bit_value;
  logic       data_bit;

  // checks on the context as read
  assign residue_good = crc32 ? (crc_in == 32'hDEBB_20E3) : (crc_in[15:0] == 16'hF0B8);
  assign too_short = crc32 ? (length_in < 14'd6) : (length_in < 14'd4);
  assign at_limit = length_in >= max_len;

  // run of ones ahead of each bit, saturating at 7
  always_comb begin
    ones_before[0] = ones_in;
    for (int i = 1; i < 8; i++) begin
      if (!data[8-i]) begin
        ones_before[i] = 3'd0;
      end else if (ones_before[i-1] == 3'd7) begin
        ones_before[i] = 3'd7;
      end else begin
        ones_before[i] = ones_before[i-1] + 3'd1;
      end
    end
  end

  always_comb begin
    state = state_in;
    count = count_in;
    acc = acc_in;
    crc_reset = 1'b0;
    byte_valid = 1'b0;
    byte_data = 8'd0;
    byte_first = 1'b0;
    byte_pos = length_in[1:0];
    end_valid = 1'b0;
    end_status = GOOD;
    length_out = length_in;

    for (int i = 0; i < 8; i++) begin
      bit_value = data[7-i];
      data_bit = 1'b0;

      if (bit_value) begin
        if (ones_before[i] == 3'd6) begin
          // abort
          if (state == FRAME) begin
            end_valid = 1'b1;
            end_status = ABORT;
          end
          state = HUNT;
        end else if (ones_before[i] < 3'd5) begin
          data_bit = 1'b1;
        end
      end else begin
        if (ones_before[i] == 3'd6) begin
          // flag
          // An aligned frame cannot take a byte in its closing flag's slot, so the length and FCS
          // checks use the context as read.
          if (state == FRAME) begin
            end_valid = 1'b1;
            if (count != 3'd6) begin
              end_status = ALIGNMENT;
            end else if (too_short) begin
              end_status = SHORT;
            end else if (!residue_good) begin
              end_status = FCS;
            end else begin
              end_status = GOOD;
            end
          end
          state = IDLE;
          count = 3'd0;
          acc = 7'd0;
          length_out = 14'd0;
          crc_reset = 1'b1;
        end else if (ones_before[i] != 3'd5) begin
          data_bit = 1'b1;
        end
      end

      // byte assembly, first bit in bit 0
      if (data_bit && (state == IDLE || state == FRAME)) begin
        if (count == 3'd7) begin
          count = 3'd0;
          if (state == IDLE) begin
            byte_first = 1'b1;
            byte_pos = 2'd0;
          end
          if (at_limit) begin
            end_valid = state == FRAME;
            end_status = LONG;
            state = DISCARD;
          end else begin
            state = FRAME;
            byte_valid = 1'b1;
            byte_data = {bit_value, acc};
            length_out = length_in + 14'd1;
          end
        end else begin
          count = count + 3'd1;
          acc = {bit_value, acc[6:1]};
        end
      end
    end

    state_out = state;
    count_out = count;
    acc_out = acc;
    ones_out = data[0] ? (ones_before[7] == 3'd7 ? 3'd7 : ones_before[7] + 3'd1) : 3'd0;
  end

endmodule
