module lane_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [19:0] wr_entry,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        lane_rst_n,
  input  logic        scan_mode,
  output logic        rd_valid,
  output logic [19:0] rd_entry,
  input  logic        rd_pop,
  output logic        overflow,
  output logic        flushing
);

  logic [19:0] entries [8];
  logic [3:0]  wr_binary;
  logic [3:0]  wr_gray;
  logic [3:0]  wr_binary_next;
  logic [3:0]  rd_gray_sync;
  logic        overflow_toggle;

  logic [3:0]  rd_binary;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_binary_next;
  logic [3:0]  wr_gray_sync;
  logic [3:0]  wr_gray_seen;
  logic        lane_running;
  logic        overflow_sync;
  logic        overflow_seen;

  // write side
  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !wr_full) begin
      entries[wr_binary[2:0]] <= wr_entry;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (wr_valid) begin
      if (wr_full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
      end
    end
  end

  sync_cell #(
    .WIDTH(4),
    .STAGES(2)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  // lane reset seen in the core domain
  sync_cell #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_lane_reset_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(lane_rst_n),
    .q(lane_running)
  );

  assign flushing = scan_mode ? !lane_rst_n : !lane_running;

  // The write side resets asynchronously, so its pointer and toggle can be caught mid-change.
  // They pass one stage more than the lane reset, so the flush blocks them before they arrive.
  sync_cell #(
    .WIDTH(4),
    .STAGES(3)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(3)
  ) u_overflow_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(overflow_toggle),
    .q(overflow_sync)
  );

  // read side
  assign rd_valid = !flushing && (rd_gray != wr_gray_seen);
  assign rd_entry = entries[rd_binary[2:0]];
  assign rd_binary_next = rd_binary + 4'd1;
  assign overflow = !flushing && (overflow_sync != overflow_seen);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      wr_gray_seen <= '0;
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      if (flushing) begin
        rd_binary <= '0;
        rd_gray <= '0;
        wr_gray_seen <= '0;
      end else begin
        wr_gray_seen <= wr_gray_sync;
        if (rd_pop && rd_valid) begin
          rd_binary <= rd_binary_next;
          rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
      end
    end
  end

endmodule
