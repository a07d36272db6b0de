module lane_rx (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [7:0]  data,
  input  logic        slot,
  input  logic        fp,
  input  logic        par,
  output logic        wr_valid,
  output logic [19:0] wr_entry,
  output logic        in_frame
);

  logic [7:0]  capture_data;
  logic        capture_slot;
  logic        capture_fp;
  logic        capture_par;
  logic [11:0] slot_index;
  logic        parity_error;
  logic        index_full;

  // port capture
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_slot <= 1'b0;
      capture_fp <= 1'b0;
      capture_par <= 1'b0;
    end else begin
      capture_data <= data;
      capture_slot <= slot;
      capture_fp <= fp;
      capture_par <= par;
    end
  end

  // odd parity over data and parity bit
  assign parity_error = ~(^{capture_data, capture_par});

  assign index_full = slot_index[11];

  // slot numbering from the frame pulse
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      slot_index <= '0;
    end else if (capture_fp) begin
      in_frame <= 1'b1;
      slot_index <= {11'd0, capture_slot};
    end else if (capture_slot && in_frame) begin
      in_frame <= ~index_full;
      slot_index <= slot_index + 12'd1;
    end
  end

  // fifo write
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_entry <= '0;
    end else begin
      wr_valid <= capture_slot && (capture_fp || (in_frame && !index_full));
      if (capture_slot) begin
        wr_entry <= {parity_error, capture_fp ? 11'd0 : slot_index[10:0], capture_data};
      end
    end
  end

endmodule
