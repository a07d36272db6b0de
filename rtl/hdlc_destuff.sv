module hdlc_destuff (
  input  logic [7:0]      data,

  output logic [7:0][3:0] head_count,
  output logic [7:0][7:0] head_bits,
  output logic [7:0]      marker,
  output logic [7:0]      marker_abort,
  output logic [7:0]      flag_seen,
  output logic [7:0]      last_abort,
  output logic [7:0][2:0] tail_count,
  output logic [7:0][6:0] tail_bits,
  output logic [7:0][2:0] ones_out,
  output logic [7:0]      cert_any,
  output logic [7:0][2:0] cert_count,
  output logic [7:0]      cert_zero,
  output logic [7:0]      sixth,
  output logic [7:0]      zero_seen,
  output logic [7:0]      zero_data
);

  logic [2:0] ones;
  logic       bit_value;
  logic       data_bit;
  logic       flag;
  logic       abort;

  // one result for each run of ones that the slot can start with
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      ones = 3'(v);
      head_count[v] = 4'd0;
      head_bits[v] = 8'd0;
      marker[v] = 1'b0;
      marker_abort[v] = 1'b0;
      flag_seen[v] = 1'b0;
      last_abort[v] = 1'b0;
      tail_count[v] = 3'd0;
      tail_bits[v] = 7'd0;
      cert_any[v] = 1'b0;
      cert_count[v] = 3'd0;
      cert_zero[v] = 1'b0;
      sixth[v] = 1'b0;
      zero_seen[v] = 1'b0;
      zero_data[v] = 1'b0;

      for (int i = 0; i < 8; i++) begin
        bit_value = data[7-i];
        flag = !bit_value && ones == 3'd6;
        abort = bit_value && ones == 3'd6;
        data_bit = bit_value ? ones < 3'd5 : ones != 3'd5 && ones != 3'd6;

        // A zero ahead of the first sixth 1 ends the run of ones, so the bits before it can be no
        // part of a closing flag.
        if (!bit_value && ones <= 3'd5 && !sixth[v] && !marker[v]) begin
          cert_any[v] = 1'b1;
          cert_count[v] = head_count[v][2:0];
          cert_zero[v] = ones != 3'd5;
        end
        if (bit_value && ones == 3'd5 && !marker[v]) begin
          sixth[v] = 1'b1;
        end
        if (!bit_value) begin
          zero_seen[v] = 1'b1;
          zero_data[v] = data_bit;
        end

        if (bit_value) begin
          ones = ones == 3'd7 ? 3'd7 : ones + 3'd1;
        end else begin
          ones = 3'd0;
        end

        // bits ahead of the first flag or abort
        if (!marker[v] && data_bit) begin
          head_bits[v][head_count[v][2:0]] = bit_value;
          head_count[v] = head_count[v] + 4'd1;
        end

        // bits after the last flag, top-aligned as in acc
        if (marker[v] && !last_abort[v] && data_bit) begin
          tail_bits[v] = {bit_value, tail_bits[v][6:1]};
          tail_count[v] = tail_count[v] + 3'd1;
        end

        if (flag || abort) begin
          if (!marker[v]) begin
            marker_abort[v] = abort;
          end
          marker[v] = 1'b1;
          last_abort[v] = abort;
          tail_count[v] = 3'd0;
          tail_bits[v] = 7'd0;
        end
        if (flag) begin
          flag_seen[v] = 1'b1;
        end
      end

      ones_out[v] = ones;
    end
  end

endmodule
