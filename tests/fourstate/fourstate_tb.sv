`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF = 13.333 / 2;
  localparam real HCLK_HALF = 10.0;
  localparam real LANE_HALF = 51.44 / 2;
  localparam int LANE_FRAME = 64;
  localparam int LANE_SLOTS = 8;

  logic       core_clk = 0;
  logic       hclk = 0;
  logic [3:0] lane_clk = '0;
  logic       core_rst_n = 0;
  logic       hresetn = 0;
  logic [3:0] lane_rst_n = '0;

  logic [3:0][7:0] lane_data;
  logic [3:0]      lane_slot;
  logic [3:0]      lane_fp;
  logic [3:0]      lane_par;

  logic        eg_valid;
  logic        eg_ready = 0;
  logic [31:0] eg_data;
  logic [8:0]  eg_chan;
  logic        eg_sof;
  logic        eg_eof;
  logic [2:0]  eg_bytes;
  logic [2:0]  eg_status;

  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  logic       scan_mode = 0;
  logic       scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(HCLK_HALF) hclk = !hclk;

  // lanes start at unrelated phases
  initial begin
    #3.1 forever #(LANE_HALF) lane_clk[0] = !lane_clk[0];
  end
  initial begin
    #11.7 forever #(LANE_HALF) lane_clk[1] = !lane_clk[1];
  end
  initial begin
    #19.3 forever #(LANE_HALF) lane_clk[2] = !lane_clk[2];
  end
  initial begin
    #7.9 forever #(LANE_HALF) lane_clk[3] = !lane_clk[3];
  end

  jojoba_hdlc_ports u_dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]), .lane_rst_n0(lane_rst_n[0]),
    .lane0_data(lane_data[0]), .lane0_slot(lane_slot[0]), .lane0_fp(lane_fp[0]), .lane0_par(lane_par[0]),
    .lane_clk1(lane_clk[1]), .lane_rst_n1(lane_rst_n[1]),
    .lane1_data(lane_data[1]), .lane1_slot(lane_slot[1]), .lane1_fp(lane_fp[1]), .lane1_par(lane_par[1]),
    .lane_clk2(lane_clk[2]), .lane_rst_n2(lane_rst_n[2]),
    .lane2_data(lane_data[2]), .lane2_slot(lane_slot[2]), .lane2_fp(lane_fp[2]), .lane2_par(lane_par[2]),
    .lane_clk3(lane_clk[3]), .lane_rst_n3(lane_rst_n[3]),
    .lane3_data(lane_data[3]), .lane3_slot(lane_slot[3]), .lane3_fp(lane_fp[3]), .lane3_par(lane_par[3]),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_data(eg_data), .eg_chan(eg_chan),
    .eg_sof(eg_sof), .eg_eof(eg_eof), .eg_bytes(eg_bytes), .eg_status(eg_status),
    .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .irq(irq),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // lane traffic: a frame pulse every LANE_FRAME cycles, slots 0 to LANE_SLOTS - 1 marked,
  // HDLC flags on every slot until a lane is given a frame to send
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int cycle = 0;
    int ones = 0;
    bit frame_go = 0;
    bit bits[$];

    task automatic push_byte(logic [7:0] value, bit stuff);
      for (int i = 0; i < 8; i++) begin
        bits.push_back(value[i]);
        ones = value[i] ? ones + 1 : 0;
        if (stuff && ones == 5) begin
          bits.push_back(1'b0);
          ones = 0;
        end
      end
      if (!stuff) ones = 0;
    endtask

    always @(negedge lane_clk[lane]) begin
      logic [7:0] value;
      value = 8'h7E;
      if (cycle >= 1 && cycle <= LANE_SLOTS) begin
        if (bits.size() < 8) begin
          if (frame_go) begin
            frame_go = 0;
            for (int i = 0; i < 10; i++) push_byte(8'h11 * (i + 1) + lane, 1);
          end
          push_byte(8'h7E, 0);
        end
        for (int i = 7; i >= 0; i--) value[i] = bits.pop_front();
      end
      lane_fp[lane] <= cycle == 0;
      lane_slot[lane] <= cycle >= 1 && cycle <= LANE_SLOTS;
      lane_data[lane] <= value;
      lane_par[lane] <= ~^value;
      cycle = cycle == LANE_FRAME - 1 ? 0 : cycle + 1;
    end
  end

  // four-state monitor
  bit checking = 0;
  int control_samples = 0;
  int control_unknown = 0;
  int data_samples = 0;
  int data_unknown = 0;
  int idle_data_unknown = 0;
  int words = 0;
  int frames_ended = 0;

  // narrower outputs are passed zero-extended
  task automatic check_control(string name, logic [7:0] value);
    control_samples++;
    if ($isunknown(value)) begin
      control_unknown++;
      if (control_unknown <= 20) $display("%t  unknown control output %s = %b", $realtime, name, value);
    end
  endtask

  task automatic check_data(string name, logic [31:0] value);
    data_samples++;
    if ($isunknown(value)) begin
      data_unknown++;
      if (data_unknown <= 20) $display("%t  unknown data output %s = %b", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_control("eg_valid", eg_valid);
      check_control("eg_sof", eg_sof);
      check_control("eg_eof", eg_eof);
      check_control("scan_out", scan_out);
      if (eg_valid === 1'b1) begin
        check_data("eg_data", eg_data);
        check_data("eg_chan", eg_chan);
        check_data("eg_bytes", eg_bytes);
        check_data("eg_status", eg_status);
        if (eg_ready) begin
          words++;
          if (eg_eof === 1'b1) frames_ended++;
        end
      end else if ($isunknown({eg_data, eg_chan, eg_bytes, eg_status})) begin
        idle_data_unknown++;
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      check_control("ahb_hreadyout", ahb_hreadyout);
      check_control("ahb_hresp", ahb_hresp);
      check_control("irq", irq);
    end
  end

  // inputs change at the falling edge, and outputs are sampled there for the next rising edge
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    logic ready;
    int cycles;
    @(negedge hclk);
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    cycles = 0;
    ready = ahb_hreadyout;
    @(posedge hclk);
    while (ready !== 1'b1 && cycles < 1000) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
      cycles++;
    end
    @(negedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    cycles = 0;
    ready = ahb_hreadyout;
    read_data = ahb_hrdata;
    @(posedge hclk);
    while (ready !== 1'b1 && cycles < 1000) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
      @(posedge hclk);
      cycles++;
    end
    if (ready !== 1'b1) begin
      $display("%t  AHB transfer to %h never ended", $realtime, address);
      control_unknown++;
    end
    if (!write) check_data("ahb_hrdata", read_data);
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1, address, value, unused);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] value);
    ahb_transfer(0, address, '0, value);
    $display("%t  read %h = %h", $realtime, address, value);
  endtask

  initial begin
    #200us;
    $display("fourstate: FAIL, time-out at %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] value;
    int polls;

    $timeformat(-9, 1, " ns", 12);

    // all resets asserted with every clock running
    lane_data = '0;
    lane_slot = '0;
    lane_fp = '0;
    lane_par = '1;
    #(20 * 2 * LANE_HALF);
    lane_rst_n[0] = 1;
    #3.7 lane_rst_n[2] = 1;
    #5.1 core_rst_n = 1;
    #2.3 lane_rst_n[1] = 1;
    #6.9 lane_rst_n[3] = 1;
    @(posedge hclk);
    hresetn <= 1;
    @(posedge hclk);
    checking = 1;
    $display("%t  all resets released", $realtime);

    // the first words are held back, so that an output register that reset missed keeps its X
    repeat (50) @(posedge core_clk);
    eg_ready <= 1;

    ahb_read(16'h0000, value);
    ahb_read(16'h0004, value);
    polls = 0;
    do begin
      ahb_read(16'h0008, value);
      polls++;
    end while (value[1:0] !== 2'b11 && polls < 40);
    if (value[1:0] !== 2'b11) $display("%t  engines not ready after %0d reads of STATUS", $realtime, polls);

    // lanes 0 and 2 carry channel 0 of their engine, lanes 1 and 3 unused slots
    ahb_write(16'h2000 + 16'h0000, 32'h0000_0000);
    ahb_write(16'h2000 + 16'h0004, 32'h0000_0000);
    ahb_write(16'h2000 + 16'h0800, 32'hFFFF_FFFF);
    ahb_write(16'h2000 + 16'h0804, 32'hFFFF_FFFF);
    ahb_write(16'h2000 + 16'h1000, 32'h0000_0000);
    ahb_write(16'h2000 + 16'h1004, 32'h0000_0000);
    ahb_write(16'h2000 + 16'h1800, 32'hFFFF_FFFF);
    ahb_write(16'h2000 + 16'h1804, 32'hFFFF_FFFF);
    ahb_write(16'h0014, 32'h0000_3FFF);
    ahb_write(16'h0018, 32'h0000_0800);
    ahb_write(16'h0018, 32'h0000_0900);
    ahb_read(16'h000C, value);

    g_lane[0].frame_go = 1;
    g_lane[2].frame_go = 1;
    fork
      wait (frames_ended >= 2);
      #40us;
    join_any
    disable fork;
    repeat (20) @(posedge core_clk);
    ahb_read(16'h0010, value);
    ahb_read(16'h0130, value);
    ahb_read(16'h0134, value);
    ahb_read(16'h0008, value);

    $display("fourstate: %0d control samples, %0d unknown", control_samples, control_unknown);
    $display("fourstate: %0d data samples while valid, %0d unknown", data_samples, data_unknown);
    $display("fourstate: %0d egress samples with unknown data while eg_valid was low (not judged)", idle_data_unknown);
    $display("fourstate: %0d words and %0d frame ends taken from the egress stream", words, frames_ended);
    if (control_unknown == 0 && data_unknown == 0 && control_samples > 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL");
    end
    $finish;
  end

endmodule
