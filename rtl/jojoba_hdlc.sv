module jojoba_hdlc #(
  parameter int CHANNELS = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_rst_n0,
  input  logic [7:0]  lane0_data,
  input  logic        lane0_slot,
  input  logic        lane0_fp,
  input  logic        lane0_par,

  input  logic        lane_clk1,
  input  logic        lane_rst_n1,
  input  logic [7:0]  lane1_data,
  input  logic        lane1_slot,
  input  logic        lane1_fp,
  input  logic        lane1_par,

  input  logic        lane_clk2,
  input  logic        lane_rst_n2,
  input  logic [7:0]  lane2_data,
  input  logic        lane2_slot,
  input  logic        lane2_fp,
  input  logic        lane2_par,

  input  logic        lane_clk3,
  input  logic        lane_rst_n3,
  input  logic [7:0]  lane3_data,
  input  logic        lane3_slot,
  input  logic        lane3_fp,
  input  logic        lane3_par,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,
  output logic [8:0]  eg_chan,
  output logic        eg_sof,
  output logic        eg_eof,
  output logic [2:0]  eg_bytes,
  output logic [2:0]  eg_status,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic              core_reset_n;
  logic [3:0]        lane_reset_n;
  logic [3:0]        lane_wr_valid;
  logic [3:0][19:0]  lane_wr_entry;
  logic [3:0]        lane_wr_full;
  logic [3:0]        lane_in_frame_raw;
  logic [3:0]        lane_in_frame;
  logic [3:0]        fifo_valid;
  logic [3:0][19:0]  fifo_entry;
  logic [3:0]        fifo_pop;
  logic [3:0]        fifo_overflow;
  logic [3:0]        fifo_flushing;

  logic              reg_req;
  logic              reg_write;
  logic [15:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              irq_level;

  logic [3:0]        map_csb0;
  logic [3:0]        map_web0;
  logic [3:0][8:0]   map_addr0;
  logic [31:0]       map_din0;
  logic [3:0][31:0]  map_dout0;
  logic [3:0]        map_csb1;
  logic [1:0][8:0]   map_addr1;
  logic [3:0][31:0]  map_dout1;
  logic [3:0][8:0]   lookup_addr;

  logic [1:0]        cmd_valid;
  logic [1:0][10:0]  cmd_data;
  logic [1:0]        cmd_ready;
  logic [1:0]        engine_ready;
  logic [13:0]       max_len;
  logic [3:0]        parity_error;
  logic [1:0]        map_error;
  logic [1:0]        frame_lost;
  logic [1:0]        frame_good;
  logic [1:0]        frame_bad;

  logic [1:0]        ctx_read_csb;
  logic [1:0][7:0]   ctx_read_addr;
  logic [1:0][31:0]  ctx_lo_dout;
  logic [1:0][31:0]  ctx_hi_dout;
  logic [1:0]        ctx_write_csb;
  logic [1:0][7:0]   ctx_write_addr;
  logic [1:0][31:0]  ctx_lo_din;
  logic [1:0][31:0]  ctx_hi_din;
  logic [1:0][31:0]  ctx_lo_port0;
  logic [1:0][31:0]  ctx_hi_port0;

  logic [1:0]        pack_valid;
  logic [1:0]        pack_command;
  logic [1:0][7:0]   pack_channel;
  logic [1:0]        pack_byte_valid;
  logic [1:0]        pack_byte_two;
  logic [1:0]        pack_write_valid;
  logic [1:0]        pack_write_two;
  logic [1:0][1:0]   pack_write_pos;
  logic [1:0][7:0]   pack_write_data;
  logic [1:0][7:0]   pack_write_next;
  logic [1:0]        pack_first;
  logic [1:0][1:0]   pack_pos;
  logic [1:0]        pack_end_valid;
  logic [1:0][2:0]   pack_end_status;
  logic [1:0]        hint3_valid;
  logic [1:0][7:0]   hint3_channel;
  logic [1:0]        hint4_valid;
  logic [1:0][7:0]   hint4_channel;

  logic [1:0]        pack_csb0;
  logic [1:0][3:0]   pack_wmask0;
  logic [1:0][8:0]   pack_addr0;
  logic [1:0][31:0]  pack_din0;
  logic [1:0][31:0]  pack_port0;
  logic [1:0]        pack_csb1;
  logic [1:0][8:0]   pack_addr1;
  logic [1:0][31:0]  pack_dout1;

  logic [1:0]        out_valid;
  logic [1:0][31:0]  out_data;
  logic [1:0][7:0]   out_channel;
  logic [1:0]        out_sof;
  logic [1:0]        out_eof;
  logic [1:0][2:0]   out_bytes;
  logic [1:0][2:0]   out_status;
  logic [1:0]        out_pop;

  assign scan_out = '0;

  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_lane_reset_sync0 (
    .clk(lane_clk0),
    .rst_n_in(lane_rst_n0 & core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_reset_n[0])
  );

  reset_sync u_lane_reset_sync1 (
    .clk(lane_clk1),
    .rst_n_in(lane_rst_n1 & core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_reset_n[1])
  );

  reset_sync u_lane_reset_sync2 (
    .clk(lane_clk2),
    .rst_n_in(lane_rst_n2 & core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_reset_n[2])
  );

  reset_sync u_lane_reset_sync3 (
    .clk(lane_clk3),
    .rst_n_in(lane_rst_n3 & core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(lane_reset_n[3])
  );

  // lanes
  lane_rx u_lane_rx0 (
    .lane_clk(lane_clk0),
    .rst_n(lane_reset_n[0]),
    .data(lane0_data),
    .slot(lane0_slot),
    .fp(lane0_fp),
    .par(lane0_par),
    .wr_valid(lane_wr_valid[0]),
    .wr_entry(lane_wr_entry[0]),
    .in_frame(lane_in_frame_raw[0])
  );

  lane_fifo u_lane_fifo0 (
    .wr_clk(lane_clk0),
    .wr_rst_n(lane_reset_n[0]),
    .wr_valid(lane_wr_valid[0]),
    .wr_entry(lane_wr_entry[0]),
    .wr_full(lane_wr_full[0]),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .lane_rst_n(lane_rst_n0),
    .scan_mode(scan_mode),
    .rd_valid(fifo_valid[0]),
    .rd_entry(fifo_entry[0]),
    .rd_pop(fifo_pop[0]),
    .overflow(fifo_overflow[0]),
    .flushing(fifo_flushing[0])
  );

  lane_rx u_lane_rx1 (
    .lane_clk(lane_clk1),
    .rst_n(lane_reset_n[1]),
    .data(lane1_data),
    .slot(lane1_slot),
    .fp(lane1_fp),
    .par(lane1_par),
    .wr_valid(lane_wr_valid[1]),
    .wr_entry(lane_wr_entry[1]),
    .in_frame(lane_in_frame_raw[1])
  );

  lane_fifo u_lane_fifo1 (
    .wr_clk(lane_clk1),
    .wr_rst_n(lane_reset_n[1]),
    .wr_valid(lane_wr_valid[1]),
    .wr_entry(lane_wr_entry[1]),
    .wr_full(lane_wr_full[1]),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .lane_rst_n(lane_rst_n1),
    .scan_mode(scan_mode),
    .rd_valid(fifo_valid[1]),
    .rd_entry(fifo_entry[1]),
    .rd_pop(fifo_pop[1]),
    .overflow(fifo_overflow[1]),
    .flushing(fifo_flushing[1])
  );

  lane_rx u_lane_rx2 (
    .lane_clk(lane_clk2),
    .rst_n(lane_reset_n[2]),
    .data(lane2_data),
    .slot(lane2_slot),
    .fp(lane2_fp),
    .par(lane2_par),
    .wr_valid(lane_wr_valid[2]),
    .wr_entry(lane_wr_entry[2]),
    .in_frame(lane_in_frame_raw[2])
  );

  lane_fifo u_lane_fifo2 (
    .wr_clk(lane_clk2),
    .wr_rst_n(lane_reset_n[2]),
    .wr_valid(lane_wr_valid[2]),
    .wr_entry(lane_wr_entry[2]),
    .wr_full(lane_wr_full[2]),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .lane_rst_n(lane_rst_n2),
    .scan_mode(scan_mode),
    .rd_valid(fifo_valid[2]),
    .rd_entry(fifo_entry[2]),
    .rd_pop(fifo_pop[2]),
    .overflow(fifo_overflow[2]),
    .flushing(fifo_flushing[2])
  );

  lane_rx u_lane_rx3 (
    .lane_clk(lane_clk3),
    .rst_n(lane_reset_n[3]),
    .data(lane3_data),
    .slot(lane3_slot),
    .fp(lane3_fp),
    .par(lane3_par),
    .wr_valid(lane_wr_valid[3]),
    .wr_entry(lane_wr_entry[3]),
    .in_frame(lane_in_frame_raw[3])
  );

  lane_fifo u_lane_fifo3 (
    .wr_clk(lane_clk3),
    .wr_rst_n(lane_reset_n[3]),
    .wr_valid(lane_wr_valid[3]),
    .wr_entry(lane_wr_entry[3]),
    .wr_full(lane_wr_full[3]),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .lane_rst_n(lane_rst_n3),
    .scan_mode(scan_mode),
    .rd_valid(fifo_valid[3]),
    .rd_entry(fifo_entry[3]),
    .rd_pop(fifo_pop[3]),
    .overflow(fifo_overflow[3]),
    .flushing(fifo_flushing[3])
  );

  sync_cell #(
    .WIDTH(4)
  ) u_in_frame_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(lane_in_frame_raw),
    .q(lane_in_frame)
  );

  // slot maps: port 0 host, port 1 lookup
  sram_512x32 u_slot_map0 (
    .clk(core_clk),
    .csb0(map_csb0[0]),
    .web0(map_web0[0]),
    .wmask0(4'hF),
    .addr0(map_addr0[0]),
    .din0(map_din0),
    .dout0(map_dout0[0]),
    .csb1(map_csb1[0]),
    .addr1(map_addr1[0]),
    .dout1(map_dout1[0])
  );

  assign lookup_addr[0] = map_addr1[0];

  sram_512x32 u_slot_map1 (
    .clk(core_clk),
    .csb0(map_csb0[1]),
    .web0(map_web0[1]),
    .wmask0(4'hF),
    .addr0(map_addr0[1]),
    .din0(map_din0),
    .dout0(map_dout0[1]),
    .csb1(map_csb1[1]),
    .addr1(map_addr1[0]),
    .dout1(map_dout1[1])
  );

  assign lookup_addr[1] = map_addr1[0];

  sram_512x32 u_slot_map2 (
    .clk(core_clk),
    .csb0(map_csb0[2]),
    .web0(map_web0[2]),
    .wmask0(4'hF),
    .addr0(map_addr0[2]),
    .din0(map_din0),
    .dout0(map_dout0[2]),
    .csb1(map_csb1[2]),
    .addr1(map_addr1[1]),
    .dout1(map_dout1[2])
  );

  assign lookup_addr[2] = map_addr1[1];

  sram_512x32 u_slot_map3 (
    .clk(core_clk),
    .csb0(map_csb0[3]),
    .web0(map_web0[3]),
    .wmask0(4'hF),
    .addr0(map_addr0[3]),
    .din0(map_din0),
    .dout0(map_dout0[3]),
    .csb1(map_csb1[3]),
    .addr1(map_addr1[1]),
    .dout1(map_dout1[3])
  );

  assign lookup_addr[3] = map_addr1[1];

  // engines
  rx_engine #(
    .CHANNELS(CHANNELS)
  ) u_engine0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fifo_valid(fifo_valid[1:0]),
    .fifo_entry(fifo_entry[1:0]),
    .fifo_pop(fifo_pop[1:0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_data(cmd_data[0]),
    .cmd_ready(cmd_ready[0]),
    .engine_ready(engine_ready[0]),
    .max_len(max_len),
    .map_csb(map_csb1[1:0]),
    .map_addr(map_addr1[0]),
    .map_dout(map_dout1[1:0]),
    .ctx_read_csb(ctx_read_csb[0]),
    .ctx_read_addr(ctx_read_addr[0]),
    .ctx_lo_dout(ctx_lo_dout[0]),
    .ctx_hi_dout(ctx_hi_dout[0]),
    .ctx_write_csb(ctx_write_csb[0]),
    .ctx_write_addr(ctx_write_addr[0]),
    .ctx_lo_din(ctx_lo_din[0]),
    .ctx_hi_din(ctx_hi_din[0]),
    .parity_error(parity_error[1:0]),
    .map_error(map_error[0]),
    .pack_valid(pack_valid[0]),
    .pack_command(pack_command[0]),
    .pack_channel(pack_channel[0]),
    .pack_byte_valid(pack_byte_valid[0]),
    .pack_byte_two(pack_byte_two[0]),
    .pack_write_valid(pack_write_valid[0]),
    .pack_write_two(pack_write_two[0]),
    .pack_write_pos(pack_write_pos[0]),
    .pack_write_data(pack_write_data[0]),
    .pack_write_next(pack_write_next[0]),
    .pack_first(pack_first[0]),
    .pack_pos(pack_pos[0]),
    .pack_end_valid(pack_end_valid[0]),
    .pack_end_status(pack_end_status[0]),
    .hint3_valid(hint3_valid[0]),
    .hint3_channel(hint3_channel[0]),
    .hint4_valid(hint4_valid[0]),
    .hint4_channel(hint4_channel[0])
  );

  sram_256x32 u_ctx_lo0 (
    .clk(core_clk),
    .csb0(ctx_write_csb[0]),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(ctx_write_addr[0]),
    .din0(ctx_lo_din[0]),
    .dout0(ctx_lo_port0[0]),
    .csb1(ctx_read_csb[0]),
    .addr1(ctx_read_addr[0]),
    .dout1(ctx_lo_dout[0])
  );

  sram_256x32 u_ctx_hi0 (
    .clk(core_clk),
    .csb0(ctx_write_csb[0]),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(ctx_write_addr[0]),
    .din0(ctx_hi_din[0]),
    .dout0(ctx_hi_port0[0]),
    .csb1(ctx_read_csb[0]),
    .addr1(ctx_read_addr[0]),
    .dout1(ctx_hi_dout[0])
  );

  packer #(
    .CHANNELS(CHANNELS)
  ) u_packer0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .op_valid(pack_valid[0]),
    .op_command(pack_command[0]),
    .op_channel(pack_channel[0]),
    .byte_valid(pack_byte_valid[0]),
    .byte_two(pack_byte_two[0]),
    .byte_first(pack_first[0]),
    .byte_pos(pack_pos[0]),
    .store_valid(pack_write_valid[0]),
    .store_two(pack_write_two[0]),
    .store_pos(pack_write_pos[0]),
    .store_data(pack_write_data[0]),
    .store_next(pack_write_next[0]),
    .end_valid(pack_end_valid[0]),
    .end_status(pack_end_status[0]),
    .hint3_valid(hint3_valid[0]),
    .hint3_channel(hint3_channel[0]),
    .hint4_valid(hint4_valid[0]),
    .hint4_channel(hint4_channel[0]),
    .pack_csb0(pack_csb0[0]),
    .pack_wmask0(pack_wmask0[0]),
    .pack_addr0(pack_addr0[0]),
    .pack_din0(pack_din0[0]),
    .pack_csb1(pack_csb1[0]),
    .pack_addr1(pack_addr1[0]),
    .pack_dout1(pack_dout1[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_channel(out_channel[0]),
    .out_sof(out_sof[0]),
    .out_eof(out_eof[0]),
    .out_bytes(out_bytes[0]),
    .out_status(out_status[0]),
    .out_pop(out_pop[0]),
    .frame_lost(frame_lost[0])
  );

  sram_512x32 u_pack0 (
    .clk(core_clk),
    .csb0(pack_csb0[0]),
    .web0(1'b0),
    .wmask0(pack_wmask0[0]),
    .addr0(pack_addr0[0]),
    .din0(pack_din0[0]),
    .dout0(pack_port0[0]),
    .csb1(pack_csb1[0]),
    .addr1(pack_addr1[0]),
    .dout1(pack_dout1[0])
  );

  rx_engine #(
    .CHANNELS(CHANNELS)
  ) u_engine1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fifo_valid(fifo_valid[3:2]),
    .fifo_entry(fifo_entry[3:2]),
    .fifo_pop(fifo_pop[3:2]),
    .cmd_valid(cmd_valid[1]),
    .cmd_data(cmd_data[1]),
    .cmd_ready(cmd_ready[1]),
    .engine_ready(engine_ready[1]),
    .max_len(max_len),
    .map_csb(map_csb1[3:2]),
    .map_addr(map_addr1[1]),
    .map_dout(map_dout1[3:2]),
    .ctx_read_csb(ctx_read_csb[1]),
    .ctx_read_addr(ctx_read_addr[1]),
    .ctx_lo_dout(ctx_lo_dout[1]),
    .ctx_hi_dout(ctx_hi_dout[1]),
    .ctx_write_csb(ctx_write_csb[1]),
    .ctx_write_addr(ctx_write_addr[1]),
    .ctx_lo_din(ctx_lo_din[1]),
    .ctx_hi_din(ctx_hi_din[1]),
    .parity_error(parity_error[3:2]),
    .map_error(map_error[1]),
    .pack_valid(pack_valid[1]),
    .pack_command(pack_command[1]),
    .pack_channel(pack_channel[1]),
    .pack_byte_valid(pack_byte_valid[1]),
    .pack_byte_two(pack_byte_two[1]),
    .pack_write_valid(pack_write_valid[1]),
    .pack_write_two(pack_write_two[1]),
    .pack_write_pos(pack_write_pos[1]),
    .pack_write_data(pack_write_data[1]),
    .pack_write_next(pack_write_next[1]),
    .pack_first(pack_first[1]),
    .pack_pos(pack_pos[1]),
    .pack_end_valid(pack_end_valid[1]),
    .pack_end_status(pack_end_status[1]),
    .hint3_valid(hint3_valid[1]),
    .hint3_channel(hint3_channel[1]),
    .hint4_valid(hint4_valid[1]),
    .hint4_channel(hint4_channel[1])
  );

  sram_256x32 u_ctx_lo1 (
    .clk(core_clk),
    .csb0(ctx_write_csb[1]),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(ctx_write_addr[1]),
    .din0(ctx_lo_din[1]),
    .dout0(ctx_lo_port0[1]),
    .csb1(ctx_read_csb[1]),
    .addr1(ctx_read_addr[1]),
    .dout1(ctx_lo_dout[1])
  );

  sram_256x32 u_ctx_hi1 (
    .clk(core_clk),
    .csb0(ctx_write_csb[1]),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(ctx_write_addr[1]),
    .din0(ctx_hi_din[1]),
    .dout0(ctx_hi_port0[1]),
    .csb1(ctx_read_csb[1]),
    .addr1(ctx_read_addr[1]),
    .dout1(ctx_hi_dout[1])
  );

  packer #(
    .CHANNELS(CHANNELS)
  ) u_packer1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .op_valid(pack_valid[1]),
    .op_command(pack_command[1]),
    .op_channel(pack_channel[1]),
    .byte_valid(pack_byte_valid[1]),
    .byte_two(pack_byte_two[1]),
    .byte_first(pack_first[1]),
    .byte_pos(pack_pos[1]),
    .store_valid(pack_write_valid[1]),
    .store_two(pack_write_two[1]),
    .store_pos(pack_write_pos[1]),
    .store_data(pack_write_data[1]),
    .store_next(pack_write_next[1]),
    .end_valid(pack_end_valid[1]),
    .end_status(pack_end_status[1]),
    .hint3_valid(hint3_valid[1]),
    .hint3_channel(hint3_channel[1]),
    .hint4_valid(hint4_valid[1]),
    .hint4_channel(hint4_channel[1]),
    .pack_csb0(pack_csb0[1]),
    .pack_wmask0(pack_wmask0[1]),
    .pack_addr0(pack_addr0[1]),
    .pack_din0(pack_din0[1]),
    .pack_csb1(pack_csb1[1]),
    .pack_addr1(pack_addr1[1]),
    .pack_dout1(pack_dout1[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_channel(out_channel[1]),
    .out_sof(out_sof[1]),
    .out_eof(out_eof[1]),
    .out_bytes(out_bytes[1]),
    .out_status(out_status[1]),
    .out_pop(out_pop[1]),
    .frame_lost(frame_lost[1])
  );

  sram_512x32 u_pack1 (
    .clk(core_clk),
    .csb0(pack_csb0[1]),
    .web0(1'b0),
    .wmask0(pack_wmask0[1]),
    .addr0(pack_addr0[1]),
    .din0(pack_din0[1]),
    .dout0(pack_port0[1]),
    .csb1(pack_csb1[1]),
    .addr1(pack_addr1[1]),
    .dout1(pack_dout1[1])
  );

  // egress
  egress_sched u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_channel(out_channel),
    .in_sof(out_sof),
    .in_eof(out_eof),
    .in_bytes(out_bytes),
    .in_status(out_status),
    .in_pop(out_pop),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_chan(eg_chan),
    .eg_sof(eg_sof),
    .eg_eof(eg_eof),
    .eg_bytes(eg_bytes),
    .eg_status(eg_status),
    .frame_good(frame_good),
    .frame_bad(frame_bad)
  );

  // host
  ahb_slave u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level)
  );

  reg_file #(
    .CHANNELS(CHANNELS)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_level(irq_level),
    .map_csb0(map_csb0),
    .map_web0(map_web0),
    .map_addr0(map_addr0),
    .map_din0(map_din0),
    .map_dout0(map_dout0),
    .lookup_en(~map_csb1),
    .lookup_addr(lookup_addr),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .engine_ready(engine_ready),
    .parity_error(parity_error),
    .fifo_overflow(fifo_overflow),
    .map_error(map_error),
    .frame_lost(frame_lost),
    .frame_good(frame_good),
    .frame_bad(frame_bad),
    .lane_in_frame(lane_in_frame),
    .max_len(max_len)
  );

endmodule
