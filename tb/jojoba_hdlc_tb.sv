module jojoba_hdlc_tb;
  import hdlc_model_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CAPS = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_MAX_LEN = 16'h000C;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] REG_CHAN_CMD = 16'h0018;
  localparam logic [15:0] REG_PARITY = 16'h0100;
  localparam logic [15:0] REG_FIFO_OVF = 16'h0110;
  localparam logic [15:0] REG_MAP_ERR = 16'h0120;
  localparam logic [15:0] REG_FRAMES_OK = 16'h0128;
  localparam logic [15:0] REG_FRAMES_BAD = 16'h0130;
  localparam logic [15:0] REG_FRAMES_LOST = 16'h0138;
  localparam logic [15:0] REG_MAP = 16'h2000;

  localparam int LANE_OFF = 0;
  localparam int LANE_ALL = 1;
  localparam int LANE_SONET = 2;

  localparam int GAP_SHARED = 0;
  localparam int GAP_FLAGS = 1;
  localparam int GAP_SHARED_ZERO = 2;
  localparam int GAP_ONES = 3;

  string test_name = "workload";
  int seed = 1;

  // clocks and resets
  real core_period = 13.333;
  real hclk_period = 20.0;
  real lane_period [4] = '{51.44, 51.441, 51.439, 51.442};
  real lane_phase [4] = '{3.1, 17.9, 29.3, 41.7};
  logic core_clk = 0;
  logic hclk = 0;
  logic lane_clk [4] = '{0, 0, 0, 0};
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic lane_rst_n [4] = '{0, 0, 0, 0};

  logic [7:0] lane_data [4];
  logic lane_slot [4];
  logic lane_fp [4];
  logic lane_par [4];

  logic eg_valid;
  logic eg_ready = 1;
  logic [31:0] eg_data;
  logic [8:0] eg_chan;
  logic eg_sof;
  logic eg_eof;
  logic [2:0] eg_bytes;
  logic [2:0] eg_status;

  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic scan_mode = 0;
  logic [7:0] scan_out;

  // this slave alone on the bus, or another slave's data phase
  bit other_slave = 0;
  bit other_ready = 1;
  assign ahb_hready = other_slave ? other_ready : ahb_hreadyout;

  jojoba_hdlc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_slot(lane_slot[0]),
    .lane0_fp(lane_fp[0]),
    .lane0_par(lane_par[0]),
    .lane_clk1(lane_clk[1]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_slot(lane_slot[1]),
    .lane1_fp(lane_fp[1]),
    .lane1_par(lane_par[1]),
    .lane_clk2(lane_clk[2]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_slot(lane_slot[2]),
    .lane2_fp(lane_fp[2]),
    .lane2_par(lane_par[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_slot(lane_slot[3]),
    .lane3_fp(lane_fp[3]),
    .lane3_par(lane_par[3]),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_chan(eg_chan),
    .eg_sof(eg_sof),
    .eg_eof(eg_eof),
    .eg_bytes(eg_bytes),
    .eg_status(eg_status),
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
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // results
  function automatic void fail(string message);
    $display("BENCH FAIL at %0t (%s): %s", $time, test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("%0t: %s", $time, message);
  endfunction

  // clock generation; a stopped clock stays low
  bit core_clk_run = 1;
  bit lane_clk_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_clk_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #7.0;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      #(lane_phase[n]);
      forever begin
        #(lane_period[n] / 2.0);
        if (lane_clk_run || lane_clk[n])
          lane_clk[n] = ~lane_clk[n];
      end
    end
  end

  // The resets are low from time zero, which is no edge, so a register that
  // starts at 1 is cleared only by the first edge of its clock. The design's
  // assertions are held off until every clock has had two edges in reset.
  bit reset_settled = 0;

  initial begin
    $assertoff(0, dut);
    fork
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge hclk);
      repeat (2) @(posedge lane_clk[0]);
      repeat (2) @(posedge lane_clk[1]);
      repeat (2) @(posedge lane_clk[2]);
      repeat (2) @(posedge lane_clk[3]);
    join
    reset_settled = 1;
    $asserton(0, dut);
  end

  // channel state of the bench, indexed by engine * 256 + channel
  int channels = 128;
  logic [31:0] caps_value;
  int max_len = 1600;
  hdlc_tx tx [512];
  hdlc_rx rx [512];
  bit ch_on [512] = '{default: 0};
  int ch_lane [512] = '{default: 0};
  bit ch_crc32 [512] = '{default: 0};
  bit ch_lossy [512] = '{default: 0};
  int ch_len_min [512] = '{default: 0};
  int ch_len_max [512] = '{default: 0};
  int ch_queue_bits [512] = '{default: 0};
  int ch_profile [512] = '{default: 0};
  int ch_sequence [512] = '{default: 0};
  int ch_settle [512] = '{default: 0};
  egress_frame open_frame [512];
  int traffic_ids [$];
  bit traffic_on = 0;

  byte unsigned map_code [4][2048];

  longint exp_map_err [2] = '{default: 0};
  longint exp_parity [4] = '{default: 0};
  int seen_ok [2] = '{default: 0};
  int seen_bad [2] = '{default: 0};
  int seen_lost [2] = '{default: 0};
  int seen_overflow [2] = '{default: 0};
  int seen_status [8] = '{default: 0};
  int frames_checked = 0;
  longint words_taken = 0;
  bit egress_silent = 1;
  bit bench_started = 0;

  initial begin
    for (int id = 0; id < 512; id++) begin
      tx[id] = new();
      rx[id] = new();
      rx[id].channel = id;
      ch_lane[id] = -1;
      ch_len_min[id] = 2;
      ch_len_max[id] = 20;
      ch_queue_bits[id] = 16;
    end
    foreach (map_code[n, i])
      map_code[n][i] = 8'hFF;
  end

  // lane drivers: inputs change on the falling edge of the lane clock
  int lane_mode [4] = '{default: 0};
  int lane_frame_slots [4] = '{64, 64, 64, 64};
  int lane_count [4] = '{default: 0};
  bit lane_pulse_done [4] = '{default: 0};
  int lane_pulses_to_skip [4] = '{default: 0};
  int lane_row_pos [4] = '{default: 0};
  bit lane_blocked [4] = '{1, 1, 1, 1};
  bit lane_sync_window [4] = '{default: 0};
  bit lane_pending [4] = '{default: 0};
  bit lane_in_frame [4] = '{default: 0};
  int lane_index [4] = '{default: 0};
  int lane_parity_rate [4] = '{default: 0};
  bit lane_decoy [4] = '{default: 0};
  hdlc_tx decoy [4];
  longint lane_taken [4] = '{default: 0};
  bit lane_fifo_loss [4] = '{default: 0};

  function automatic logic [7:0] slot_byte(int n, int index);
    int code;
    int engine;
    int id;
    logic [7:0] value;
    engine = n / 2;
    code = map_code[n][index];
    if (code == 255)
      return 8'($urandom);
    if (code >= channels) begin
      exp_map_err[engine]++;
      return 8'($urandom);
    end
    id = 256 * engine + code;
    if (ch_lane[id] == n % 2) begin
      value = tx[id].next_byte();
      if (ch_on[id]) begin
        rx[id].push_byte(value);
        ch_settle[id]++;
      end
      return value;
    end
    if (ch_on[id])
      exp_map_err[engine]++;
    return 8'($urandom);
  endfunction

  function automatic void lane_step(int n);
    bit marked;
    bit pulse;
    bit bad_parity;
    logic [7:0] data;
    marked = 0;
    pulse = 0;
    bad_parity = 0;
    data = 8'($urandom);
    if (lane_mode[n] == LANE_ALL)
      marked = 1;
    else if (lane_mode[n] == LANE_SONET) begin
      marked = !(lane_row_pos[n] % 6 == 0);
      lane_row_pos[n] = (lane_row_pos[n] + 1) % 135;
    end
    if (lane_mode[n] != LANE_OFF && lane_count[n] == 0 && !lane_pulse_done[n]) begin
      lane_pulse_done[n] = 1;
      if (lane_pulses_to_skip[n] > 0)
        lane_pulses_to_skip[n]--;
      else
        pulse = 1;
    end
    if (marked) begin
      lane_count[n]++;
      if (lane_count[n] >= lane_frame_slots[n]) begin
        lane_count[n] = 0;
        lane_pulse_done[n] = 0;
      end
    end
    if (pulse && lane_sync_window[n])
      fail($sformatf("bench: frame pulse of lane %0d inside its reset release", n));

    // what the lane takes
    if (!lane_blocked[n]) begin
      if (pulse)
        lane_pending[n] = 1;
      if (marked) begin
        if (lane_pending[n]) begin
          lane_pending[n] = 0;
          lane_in_frame[n] = 1;
          lane_index[n] = 0;
        end else if (lane_in_frame[n]) begin
          lane_index[n]++;
          if (lane_index[n] > 2047)
            lane_in_frame[n] = 0;
        end
      end
    end
    if (marked && !lane_blocked[n] && lane_in_frame[n]) begin
      data = slot_byte(n, lane_index[n]);
      lane_taken[n]++;
      if (lane_parity_rate[n] > 0 && $urandom_range(0, 99) < lane_parity_rate[n]) begin
        bad_parity = 1;
        exp_parity[n]++;
      end
    end else begin
      if (marked && lane_decoy[n])
        data = decoy[n].next_byte();
      bad_parity = $urandom_range(0, 3) == 0;
    end
    lane_data[n] = data;
    lane_slot[n] = marked;
    lane_fp[n] = pulse;
    lane_par[n] = bad_parity ? ^data : ~^data;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : lane_driver
    initial begin
      lane_data[n] = 0;
      lane_slot[n] = 0;
      lane_fp[n] = 0;
      lane_par[n] = 1;
    end
    always @(negedge lane_clk[n])
      lane_step(n);
  end

  // an event on an element picked at run time is not seen by every simulator
  task automatic lane_edge(int n);
    case (n)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic lane_start(int n, int mode, int frame_slots);
    lane_edge(n);
    lane_frame_slots[n] = frame_slots;
    lane_count[n] = 0;
    lane_pulse_done[n] = 0;
    lane_row_pos[n] = 1;
    lane_mode[n] = mode;
  endtask

  task automatic lane_stop(int n);
    lane_edge(n);
    lane_mode[n] = LANE_OFF;
  endtask

  // egress monitor: outputs are judged at the falling edge before the taking edge
  bit holding = 0;
  logic [31:0] held_data;
  logic [8:0] held_chan;
  logic [7:0] held_flags;
  bit ready_random = 0;
  int ready_percent = 50;

  function automatic void check_words(int id, hdlc_frame expected, egress_frame got);
    egress_word words [$];
    hdlc_frame shape;
    logic [31:0] mask;
    shape = new();
    shape.data = got.frame.data;
    shape.status = expected.status;
    frame_words(shape, got.frame.data.size(), words);
    if (words.size() != got.words.size())
      fail($sformatf("channel %0d: %0d words for %0d bytes", id, got.words.size(), got.frame.data.size()));
    foreach (words[i]) begin
      mask = words[i].bytes == 4 ? 32'hFFFFFFFF : (32'h1 << (8 * words[i].bytes)) - 1;
      if (words[i].sof != got.words[i].sof || words[i].eof != got.words[i].eof
          || words[i].bytes != got.words[i].bytes || words[i].status != got.words[i].status
          || (words[i].data & mask) != (got.words[i].data & mask))
        fail($sformatf("channel %0d word %0d: expected data %08x bytes %0d sof %0d eof %0d status %0d, got %08x %0d %0d %0d %0d",
                       id, i, words[i].data & mask, words[i].bytes, words[i].sof, words[i].eof, words[i].status,
                       got.words[i].data & mask, got.words[i].bytes, got.words[i].sof, got.words[i].eof,
                       got.words[i].status));
    end
  endfunction

  int wild_frames [512] = '{default: 0};

  // A tallying phase counts its misses and judges them at its end, so that
  // one run shows every kind of miss. A frame that matches none of the next
  // eight expected ones is taken as a wrong copy of the first of them that
  // it starts like, and the ones before that are missing.
  bit tally_on = 0;
  int tally_notes = 3;
  int tally_matched = 0;
  int tally_wrong = 0;
  int tally_stray = 0;
  int tally_missing = 0;

  function automatic bit starts_like(hdlc_frame expected, hdlc_frame got);
    int count;
    count = got.data.size() < expected.data.size() ? got.data.size() : expected.data.size();
    if (count == 0)
      return 0;
    for (int i = 0; i < count; i++)
      if (got.data[i] != expected.data[i])
        return 0;
    return 1;
  endfunction

  function automatic void tally_skip(int id, int count);
    repeat (count) begin
      if (!rx[id].frames[0].optional) begin
        tally_missing++;
        if (tally_missing <= tally_notes)
          note($sformatf("channel %0d.%0d: missing %s", id / 256, id % 256, rx[id].frames[0].image()));
      end
      void'(rx[id].frames.pop_front());
    end
  endfunction

  function automatic void tally_frame(int id, egress_frame got);
    int window;
    window = rx[id].frames.size() < 8 ? rx[id].frames.size() : 8;
    for (int k = 0; k < window; k++)
      if (frame_matches(rx[id].frames[k], got.frame)) begin
        tally_skip(id, k);
        check_words(id, rx[id].frames.pop_front(), got);
        tally_matched++;
        frames_checked++;
        return;
      end
    for (int k = 0; k < window; k++)
      if (starts_like(rx[id].frames[k], got.frame)) begin
        tally_skip(id, k);
        tally_wrong++;
        if (tally_wrong <= tally_notes)
          note($sformatf("channel %0d.%0d: expected %s, got %s", id / 256, id % 256, rx[id].frames[0].image(),
                         got.frame.image()));
        void'(rx[id].frames.pop_front());
        return;
      end
    tally_stray++;
    if (tally_stray <= tally_notes)
      note($sformatf("channel %0d.%0d: not expected %s", id / 256, id % 256, got.frame.image()));
  endfunction

  function automatic void check_frame(int id, egress_frame got);
    hdlc_frame expected;
    int engine;
    engine = id / 256;
    if (got.frame.status == STATUS_GOOD)
      seen_ok[engine]++;
    else
      seen_bad[engine]++;
    seen_status[got.frame.status]++;
    if (tally_on) begin
      tally_frame(id, got);
      return;
    end
    forever begin
      if (rx[id].frames.size() == 0 && rx[id].wild_next && wild_frames[id] < 3) begin
        wild_frames[id]++;
        return;
      end
      if (rx[id].frames.size() == 0)
        fail($sformatf("engine %0d channel %0d sent a frame that was not expected: %s",
                       engine, id % 256, got.frame.image()));
      expected = rx[id].frames.pop_front();
      if (frame_matches(expected, got.frame)) begin
        check_words(id, expected, got);
        frames_checked++;
        return;
      end
      if (expected.optional)
        continue;
      // a frame whose slots a lane reset may have cut ends in up to three
      // frames of any content, or the next frame comes
      if (expected.wild) begin
        rx[id].frames.push_front(expected);
        for (int k = 0; k < rx[id].frames.size(); k++)
          if (!rx[id].frames[k].wild) begin
            if (frame_matches(rx[id].frames[k], got.frame)) begin
              repeat (k)
                void'(rx[id].frames.pop_front());
              expected = rx[id].frames.pop_front();
              check_words(id, expected, got);
              frames_checked++;
              return;
            end
            break;
          end
        if (wild_frames[id] >= 3)
          fail($sformatf("engine %0d channel %0d: more than three frames from slots cut by a lane reset, last %s",
                         engine, id % 256, got.frame.image()));
        wild_frames[id]++;
        return;
      end
      if (ch_lossy[id]) begin
        if (got.frame.status == STATUS_OVERFLOW && frame_is_prefix(expected, got.frame)) begin
          seen_overflow[engine]++;
          frames_checked++;
          return;
        end
        seen_lost[engine]++;
        continue;
      end
      if (rx[id].frames.size() > 0 && frame_matches(rx[id].frames[0], got.frame))
        fail($sformatf("engine %0d channel %0d: frame missing from the stream (%s); the next one came instead",
                       engine, id % 256, expected.image()));
      fail($sformatf("engine %0d channel %0d: expected %s, got %s",
                     engine, id % 256, expected.image(), got.frame.image()));
    end
  endfunction

  function automatic void take_word();
    int id;
    egress_word word;
    id = eg_chan;
    if (eg_chan[7:0] >= channels || eg_chan[7:0] == 8'hFF)
      fail($sformatf("eg_chan %03x names no channel", eg_chan));
    if (eg_bytes < 1 || eg_bytes > 4)
      fail($sformatf("eg_bytes %0d", eg_bytes));
    if (!eg_eof && eg_bytes != 4)
      fail($sformatf("channel %03x: eg_bytes %0d on a word without eg_eof", eg_chan, eg_bytes));
    if (!eg_eof && eg_status != 0)
      fail($sformatf("channel %03x: eg_status %0d on a word without eg_eof", eg_chan, eg_status));
    if (eg_sof) begin
      if (open_frame[id] != null)
        fail($sformatf("channel %03x: eg_sof before the eg_eof of its open frame", eg_chan));
      open_frame[id] = new();
    end else if (open_frame[id] == null) begin
      fail($sformatf("channel %03x: word without eg_sof and no open frame", eg_chan));
    end
    word = new();
    word.data = eg_data;
    word.bytes = eg_bytes;
    word.sof = eg_sof;
    word.eof = eg_eof;
    word.status = eg_status;
    open_frame[id].words.push_back(word);
    for (int b = 0; b < eg_bytes; b++)
      open_frame[id].frame.data.push_back(eg_data[8*b +: 8]);
    words_taken++;
    if (eg_eof) begin
      open_frame[id].frame.status = eg_status;
      check_frame(id, open_frame[id]);
      open_frame[id] = null;
    end
  endfunction

  always @(negedge core_clk) begin
    if (bench_started) begin
      if (!core_rst_n) begin
        if (eg_valid !== 1'b0)
          fail("eg_valid is not low in core reset");
        holding = 0;
      end else begin
        if (holding && (eg_valid !== 1'b1 || eg_data !== held_data || eg_chan !== held_chan
                        || {eg_sof, eg_eof, eg_bytes, eg_status} !== held_flags))
          fail("egress outputs changed while eg_ready was low");
        if (eg_valid === 1'bx)
          fail("eg_valid unknown");
        holding = eg_valid && !eg_ready;
        held_data = eg_data;
        held_chan = eg_chan;
        held_flags = {eg_sof, eg_eof, eg_bytes, eg_status};
        if (eg_valid && egress_silent)
          fail($sformatf("word of channel %03x on the egress stream while no channel is enabled", eg_chan));
        if (eg_valid && eg_ready)
          take_word();
      end
    end
  end

  // ready pattern for backpressure, changed after the rising edge
  always @(posedge core_clk) begin
    if (ready_random) begin
      #1;
      eg_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  task automatic set_ready(bit value);
    ready_random = 0;
    @(posedge core_clk);
    #1;
    eg_ready = value;
  endtask

  // AHB-Lite master: inputs change 1 ns after the rising edge of hclk,
  // outputs are judged at the falling edge before the edge that ends a phase
  bit xfer_write [$];
  logic [15:0] xfer_address [$];
  logic [31:0] xfer_wdata [$];
  logic [2:0] xfer_size [$];
  logic [31:0] xfer_rdata [$];
  bit xfer_error [$];
  realtime xfer_end [$];
  bit ahb_aborted = 0;
  int ahb_done = 0;
  bit last_hresp = 0;
  bit last_hreadyout = 1;

  always @(negedge hclk) begin
    if (bench_started && hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !(last_hresp && !last_hreadyout))
        fail("ERROR response without its first cycle");
      last_hresp = ahb_hresp;
      last_hreadyout = ahb_hreadyout;
    end else begin
      last_hresp = 0;
      last_hreadyout = 1;
    end
  end

  function automatic void xfer_clear();
    xfer_write.delete();
    xfer_address.delete();
    xfer_wdata.delete();
    xfer_size.delete();
  endfunction

  function automatic void xfer_push(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
    xfer_write.push_back(write);
    xfer_address.push_back(address);
    xfer_wdata.push_back(wdata);
    xfer_size.push_back(size);
  endfunction

  function automatic void ahb_address_phase(int i);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = xfer_address[i];
    ahb_hwrite = xfer_write[i];
    ahb_hsize = xfer_size[i];
  endfunction

  function automatic void ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endfunction

  // runs the queued transfers back to back; aligned means the caller is
  // already 1 ns past a rising edge of hclk
  task automatic ahb_run(bit aligned = 0);
    int count;
    count = xfer_address.size();
    xfer_rdata.delete();
    xfer_error.delete();
    xfer_end.delete();
    ahb_aborted = 0;
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    ahb_address_phase(0);
    for (int i = 0; i <= count; i++) begin
      forever begin
        @(negedge hclk);
        if (!hresetn) begin
          ahb_idle();
          ahb_aborted = 1;
          return;
        end
        if (ahb_hreadyout)
          break;
      end
      if (i > 0) begin
        xfer_rdata.push_back(ahb_hrdata);
        xfer_error.push_back(ahb_hresp);
      end
      @(posedge hclk);
      if (i > 0) begin
        xfer_end.push_back($realtime);
        ahb_done++;
      end
      #1;
      if (i < count)
        ahb_hwdata = xfer_wdata[i];
      if (i + 1 < count)
        ahb_address_phase(i + 1);
      else
        ahb_idle();
    end
  endtask

  // a write to this slave whose address phase waits behind another
  // slave's wait states; the data bus holds other data until it is taken
  task automatic ahb_behind_other(logic [15:0] address, logic [31:0] data, int waits);
    @(posedge hclk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0000;
    ahb_hwrite = 1;
    @(posedge hclk);
    #1;
    other_slave = 1;
    other_ready = 0;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_hwdata = ~data;
    repeat (waits)
      @(posedge hclk);
    #1;
    other_ready = 1;
    @(posedge hclk);
    #1;
    other_slave = 0;
    ahb_idle();
    ahb_hwdata = data;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout)
        break;
    end
    if (ahb_hresp)
      fail("write behind another slave's wait states ended with ERROR");
    @(posedge hclk);
    #1;
    ahb_hwdata = ~data;
  endtask

  // IDLE and BUSY transfers take no effect and get a zero-wait OKAY
  task automatic ahb_no_transfer(logic [15:0] address, logic [1:0] trans);
    @(posedge hclk);
    #1;
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = 1;
    @(posedge hclk);
    #1;
    ahb_idle();
    ahb_hwdata = 32'h00000777;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("htrans %0d not answered with a zero-wait OKAY", trans));
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_run_checked(string what);
    ahb_run();
    if (ahb_aborted)
      fail($sformatf("%s: transfer cut by hresetn", what));
    foreach (xfer_error[i])
      if (xfer_error[i])
        fail($sformatf("%s: transfer %0d to %04x ended with ERROR", what, i, xfer_address[i]));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    xfer_clear();
    xfer_push(0, address, 0);
    ahb_run_checked($sformatf("read of %04x", address));
    data = xfer_rdata[0];
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    xfer_clear();
    xfer_push(1, address, data);
    ahb_run_checked($sformatf("write of %04x", address));
  endtask

  // transfers end with ERROR until the slave has seen a core reset end
  task automatic ahb_wait_okay();
    int errors;
    errors = 0;
    forever begin
      xfer_clear();
      xfer_push(0, REG_ID, 0);
      ahb_run();
      if (!ahb_aborted && !xfer_error[0])
        break;
      errors++;
      if (errors > 20)
        fail("transfers still end with ERROR 20 transfers after reset");
    end
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%04x): read %08x, expected %08x", what, address, data, expected));
  endtask

  // configuration
  function automatic logic [31:0] map_word(int n, int word);
    return {map_code[n][4*word + 3], map_code[n][4*word + 2], map_code[n][4*word + 1], map_code[n][4*word]};
  endfunction

  task automatic write_map(int n, int first_word, int count);
    xfer_clear();
    for (int w = first_word; w < first_word + count; w++)
      xfer_push(1, REG_MAP + 16'h800 * n + 4 * w, map_word(n, w));
    ahb_run_checked($sformatf("slot map of lane %0d", n));
  endtask

  task automatic check_map(int n, int first_word, int count);
    xfer_clear();
    for (int w = first_word; w < first_word + count; w++)
      xfer_push(0, REG_MAP + 16'h800 * n + 4 * w, 0);
    ahb_run_checked($sformatf("slot map read of lane %0d", n));
    for (int w = 0; w < count; w++)
      if (xfer_rdata[w] !== map_word(n, first_word + w))
        fail($sformatf("slot map of lane %0d word %0d reads %08x, expected %08x", n, first_word + w,
                       xfer_rdata[w], map_word(n, first_word + w)));
  endtask

  function automatic logic [31:0] command_word(int engine, int channel, int lane_bit, bit crc32, bit enable);
    return {20'd0, enable, crc32, 1'(lane_bit), 1'(engine), 8'(channel)};
  endfunction

  // the model starts at the write; the channel's source sends only flags
  // around it, so the slot that the command meets does not matter
  function automatic void model_enable(int engine, int channel, int lane_bit, bit crc32);
    int id;
    id = 256 * engine + channel;
    ch_lane[id] = lane_bit;
    ch_crc32[id] = crc32;
    rx[id].max_len = max_len;
    rx[id].command(1, crc32);
    ch_on[id] = 1;
    egress_silent = 0;
  endfunction

  function automatic void model_disable(int engine, int channel);
    int id;
    id = 256 * engine + channel;
    rx[id].command(0, 0);
    ch_on[id] = 0;
  endfunction

  // a command takes effect some time after its write has ended, so a
  // channel's source sends only flags until it has sent two bytes after that
  task automatic channel_enable(int engine, int channel, int lane_bit, bit crc32);
    model_enable(engine, channel, lane_bit, crc32);
    ahb_write(REG_CHAN_CMD, command_word(engine, channel, lane_bit, crc32, 1));
    ch_settle[256 * engine + channel] = 0;
  endtask

  task automatic channel_disable(int engine, int channel);
    model_disable(engine, channel);
    ahb_write(REG_CHAN_CMD, command_word(engine, channel, 0, 0, 0));
  endtask

  // enables a list of channels with back-to-back writes
  task automatic enable_list(int ids [$]);
    xfer_clear();
    foreach (ids[i]) begin
      model_enable(ids[i] / 256, ids[i] % 256, ch_lane[ids[i]], ch_crc32[ids[i]]);
      xfer_push(1, REG_CHAN_CMD, command_word(ids[i] / 256, ids[i] % 256, ch_lane[ids[i]], ch_crc32[ids[i]], 1));
    end
    ahb_run_checked("channel enables");
    foreach (ids[i])
      ch_settle[ids[i]] = 0;
  endtask

  task automatic disable_list(int ids [$]);
    xfer_clear();
    foreach (ids[i]) begin
      model_disable(ids[i] / 256, ids[i] % 256);
      xfer_push(1, REG_CHAN_CMD, command_word(ids[i] / 256, ids[i] % 256, 0, 0, 0));
    end
    ahb_run_checked("channel disables");
  endtask

  task automatic set_max_len(int value);
    max_len = value;
    for (int id = 0; id < 512; id++)
      rx[id].max_len = value;
    ahb_write(REG_MAX_LEN, value);
  endtask

  // slot map layouts
  function automatic void map_fill(int n, int code);
    for (int i = 0; i < 2048; i++)
      map_code[n][i] = code;
  endfunction

  // deals slots first..first+count-1 to the codes in a list, shuffled
  function automatic void map_deal(int n, int first, int codes [$]);
    for (int i = codes.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j = $urandom_range(0, i);
      keep = codes[i];
      codes[i] = codes[j];
      codes[j] = keep;
    end
    foreach (codes[i])
      map_code[n][first + i] = codes[i];
  endfunction

  function automatic void add_codes(ref int codes [$], input int code, input int count);
    repeat (count)
      codes.push_back(code);
  endfunction

  function automatic void assign_channel(int engine, int channel, int lane_bit, bit crc32, int len_min, int len_max,
                                         int profile = 0);
    int id;
    id = 256 * engine + channel;
    ch_lane[id] = lane_bit;
    ch_crc32[id] = crc32;
    ch_len_min[id] = len_min;
    ch_len_max[id] = len_max;
    ch_profile[id] = profile;
    traffic_ids.push_back(id);
  endfunction

  // frame generation
  function automatic void make_payload(int id, int length, ref byte unsigned payload [$]);
    bit heavy;
    payload.delete();
    heavy = $urandom_range(0, 3) == 0;
    ch_sequence[id]++;
    for (int i = 0; i < length; i++) begin
      if (i == 0)
        payload.push_back(8'(ch_sequence[id]));
      else if (i == 1)
        payload.push_back(8'(ch_sequence[id] >> 8) ^ 8'(id));
      else if (heavy)
        payload.push_back(8'($urandom_range(0, 1) ? 8'hFF : 8'($urandom) | 8'h7E));
      else
        payload.push_back(8'($urandom));
    end
  endfunction

  function automatic void add_gap(int id, int gap);
    case (gap)
      GAP_FLAGS:
        repeat ($urandom_range(1, 3))
          tx[id].add_flag();
      GAP_SHARED_ZERO: begin
        tx[id].add_flag();
        tx[id].add_shared_zero_flag();
      end
      GAP_ONES:
        tx[id].add_idle_ones($urandom_range(8, 24));
      default: ;
    endcase
  endfunction

  function automatic int fcs_bytes(int id);
    return ch_crc32[id] ? 4 : 2;
  endfunction

  // profile 0: good frames; 1: protocol mix on a fast channel; 2: mix on a
  // slow channel; 3: 5-byte and 9-byte frames back to back
  function automatic void queue_frame(int id);
    byte unsigned payload [$];
    int pick;
    int length;
    int minimum;
    minimum = ch_crc32[id] ? 6 : 4;
    length = $urandom_range(ch_len_min[id], ch_len_max[id]);
    case (ch_profile[id])
      1: begin
        pick = $urandom_range(0, 99);
        if (pick < 50) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        end else if (pick < 58) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_FCS);
        end else if (pick < 64) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_ABORT);
        end else if (pick < 70) begin
          make_payload(id, length, payload);
          tx[id].add_abort_after_byte(payload);
        end else if (pick < 78) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_ALIGN, $urandom_range(1, 7));
        end else if (pick < 84) begin
          make_payload(id, $urandom_range(1, minimum - 1), payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_SHORT);
        end else if (pick < 92) begin
          make_payload(id, max_len - fcs_bytes(id) + $urandom_range(1, 6), payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        end else begin
          make_payload(id, max_len - fcs_bytes(id), payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        end
        add_gap(id, $urandom_range(0, 3));
      end
      2: begin
        pick = $urandom_range(0, 99);
        if (pick < 55) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        end else if (pick < 65) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_FCS);
        end else if (pick < 75) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_ABORT);
        end else if (pick < 85) begin
          make_payload(id, length, payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_ALIGN, $urandom_range(1, 7));
        end else begin
          make_payload(id, $urandom_range(1, minimum - 1), payload);
          tx[id].add_frame(payload, ch_crc32[id], STATUS_SHORT);
        end
        add_gap(id, $urandom_range(0, 3));
      end
      3: begin
        make_payload(id, (tx[id].frames_queued % 2 ? 9 : 5) - fcs_bytes(id), payload);
        tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
      end
      4: begin
        payload = '{8'($urandom) & 8'hEF};
        tx[id].add_frame(payload, ch_crc32[id], STATUS_SHORT);
      end
      default: begin
        make_payload(id, length, payload);
        tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        add_gap(id, $urandom_range(0, 4) == 0 ? $urandom_range(1, 3) : GAP_SHARED);
      end
    endcase
  endfunction

  // keeps every traffic channel's source filled while traffic_on
  initial begin
    forever begin
      #200;
      if (traffic_on)
        foreach (traffic_ids[i]) begin
          int id;
          id = traffic_ids[i];
          if (ch_on[id] && ch_settle[id] >= 2 && tx[id].bits.size() < ch_queue_bits[id])
            queue_frame(id);
        end
    end
  end

  // waits until every frame that the model made has left and been checked
  task automatic drain(int limit_us);
    int waited;
    int busy;
    int first;
    waited = 0;
    forever begin
      busy = 0;
      first = -1;
      for (int id = 0; id < 512; id++)
        while (rx[id].frames.size() > 0 && (rx[id].frames[0].wild || (rx[id].frames[0].optional && waited >= 2))
               && open_frame[id] == null
               && !tx[id].busy() && !rx[id].in_frame())
          void'(rx[id].frames.pop_front());
      for (int id = 0; id < 512; id++)
        if (rx[id].frames.size() > 0 || open_frame[id] != null
            || (ch_on[id] && (tx[id].busy() || rx[id].in_frame()))) begin
          busy++;
          if (first < 0)
            first = id;
        end
      if (busy == 0)
        break;
      if (waited >= limit_us)
        fail($sformatf("drain: %0d channels still hold frames, first engine %0d channel %0d (%0d expected, open %0d)",
                       busy, first / 256, first % 256, rx[first].frames.size(), open_frame[first] != null));
      #1000;
      waited++;
    end
    repeat (20)
      @(posedge core_clk);
  endtask

  function automatic int saturate(longint value);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  // counters are read with the lanes stopped, since the bench counts a slot
  // when it sends it and the engine some cycles later
  int saved_modes [4] = '{default: 0};

  task automatic pause_lanes();
    for (int n = 0; n < 4; n++) begin
      saved_modes[n] = lane_mode[n];
      if (lane_mode[n] != LANE_OFF)
        lane_stop(n);
    end
    #2000;
  endtask

  task automatic resume_lanes();
    for (int n = 0; n < 4; n++)
      if (saved_modes[n] != LANE_OFF)
        lane_start(n, saved_modes[n], lane_frame_slots[n]);
  endtask

  task automatic check_counters();
    bit running;
    running = 0;
    for (int n = 0; n < 4; n++)
      if (lane_mode[n] != LANE_OFF)
        running = 1;
    if (running)
      pause_lanes();
    for (int e = 0; e < 2; e++) begin
      ahb_expect(REG_MAP_ERR + 4 * e, saturate(exp_map_err[e]), $sformatf("MAP_ERR of engine %0d", e));
      ahb_expect(REG_FRAMES_OK + 4 * e, saturate(seen_ok[e]), $sformatf("FRAMES_OK of engine %0d", e));
      ahb_expect(REG_FRAMES_BAD + 4 * e, saturate(seen_bad[e]), $sformatf("FRAMES_BAD of engine %0d", e));
      ahb_expect(REG_FRAMES_LOST + 4 * e, saturate(seen_lost[e]), $sformatf("FRAMES_LOST of engine %0d", e));
    end
    for (int n = 0; n < 4; n++) begin
      ahb_expect(REG_PARITY + 4 * n, saturate(exp_parity[n]), $sformatf("LANE_PARITY_ERR of lane %0d", n));
      if (!lane_fifo_loss[n])
        ahb_expect(REG_FIFO_OVF + 4 * n, 0, $sformatf("LANE_FIFO_OVF of lane %0d", n));
    end
    if (running)
      resume_lanes();
  endtask

  function automatic void clear_expectations();
    for (int e = 0; e < 2; e++) begin
      exp_map_err[e] = 0;
      seen_ok[e] = 0;
      seen_bad[e] = 0;
      seen_lost[e] = 0;
      seen_overflow[e] = 0;
    end
    for (int n = 0; n < 4; n++)
      exp_parity[n] = 0;
  endfunction

  function automatic void report_traffic();
    note($sformatf("frames checked %0d, words %0d, status counts %0d %0d %0d %0d %0d %0d %0d %0d, slots taken %0d %0d %0d %0d",
                   frames_checked, words_taken, seen_status[0], seen_status[1], seen_status[2], seen_status[3],
                   seen_status[4], seen_status[5], seen_status[6], seen_status[7],
                   lane_taken[0], lane_taken[1], lane_taken[2], lane_taken[3]));
  endfunction

  task automatic wait_engines_ready(int limit_cycles);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[1:0] == 2'b11)
        break;
      if ($realtime - start > limit_cycles * core_period)
        fail($sformatf("STATUS %08x: engines not ready %0d core cycles after reset", status, limit_cycles));
    end
  endtask

  // resets
  function automatic void core_reset_model();
    for (int id = 0; id < 512; id++) begin
      rx[id].reset();
      ch_on[id] = 0;
      open_frame[id] = null;
      tx[id].bits.delete();
      tx[id].after_flag = 0;
      tx[id].pushed = 0;
    end
    traffic_on = 0;
    egress_silent = 1;
    clear_expectations();
    max_len = 1600;
    for (int id = 0; id < 512; id++)
      rx[id].max_len = 1600;
    ahb_done = 0;
  endfunction

  task automatic lane_reset_assert(int n);
    lane_rst_n[n] = 0;
    lane_blocked[n] = 1;
    lane_in_frame[n] = 0;
    lane_pending[n] = 0;
  endtask

  task automatic lane_reset_release(int n);
    lane_rst_n[n] = 1;
    lane_sync_window[n] = 1;
    repeat (4)
      lane_edge(n);
    lane_blocked[n] = 0;
    lane_sync_window[n] = 0;
  endtask

  // IRQ_STATUS and every counter read 0 after a core reset, before any
  // channel is enabled
  task automatic check_cleared(string when);
    xfer_clear();
    xfer_push(0, REG_IRQ_STATUS, 0);
    for (int i = 0; i < 16; i++)
      xfer_push(0, REG_PARITY + 4 * i, 0);
    ahb_run_checked($sformatf("reads %s", when));
    foreach (xfer_rdata[i])
      if (xfer_rdata[i] !== 0)
        fail($sformatf("%04x reads %08x %s, expected 0", xfer_address[i], xfer_rdata[i], when));
  endtask

  task automatic start_up();
    logic [31:0] value;
    #50;
    bench_started = 1;
    #300;
    wait (reset_settled);
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_reset_release(lane);
      join_none
    #37;
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    #200;
    ahb_wait_okay();
    ahb_read(REG_CAPS, caps_value);
    channels = caps_value[8:0];
    if (channels < 128 || channels > 256 || caps_value[31:9] != 0)
      fail($sformatf("CAPS reads %08x", caps_value));
    note($sformatf("CAPS reads %0d channels per engine", channels));
    if (channels > 255)
      channels = 255;
    check_cleared("after the first reset");
    wait_engines_ready(600);
  endtask

  // test: registers
  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unused [$];
    int id;

    ahb_expect(REG_ID, 32'h4A480100, "ID");
    ahb_expect(REG_STATUS, 32'h00000003, "STATUS with lanes idle");
    ahb_expect(REG_MAX_LEN, 1600, "MAX_LEN reset value");
    ahb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset value");
    ahb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    ahb_expect(REG_CHAN_CMD, 0, "CHAN_CMD reset value");
    for (int i = 0; i < 16; i++)
      ahb_expect(REG_PARITY + 4 * i, 0, "counter reset value");

    // read-write fields
    ahb_write(REG_MAX_LEN, 32'hFFFFFFFF);
    ahb_expect(REG_MAX_LEN, 32'h00003FFF, "MAX_LEN after writing ones");
    ahb_write(REG_MAX_LEN, 32'h00000123);
    ahb_expect(REG_MAX_LEN, 32'h00000123, "MAX_LEN");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_ENABLE, 32'h00003FFF, "IRQ_ENABLE after writing ones");
    ahb_write(REG_IRQ_ENABLE, 0);

    // read-only registers and unused addresses
    ahb_write(REG_ID, 32'h12345678);
    ahb_write(REG_CAPS, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFFFFFF);
    ahb_expect(REG_ID, 32'h4A480100, "ID after a write");
    ahb_expect(REG_CAPS, caps_value, "CAPS after a write");
    unused = '{16'h001C, 16'h0020, 16'h0080, 16'h00FC, 16'h0140, 16'h0144, 16'h01FC, 16'h1000, 16'h1FFC, 16'h4000,
               16'h8000, 16'hFFFC};
    foreach (unused[i]) begin
      ahb_write(unused[i], 32'hFFFFFFFF);
      ahb_expect(unused[i], 0, "unused address");
    end
    ahb_expect(REG_MAX_LEN, 32'h00000123, "MAX_LEN after writes elsewhere");

    // sizes other than word end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      xfer_clear();
      xfer_push(1, REG_MAX_LEN, 32'h00000055, 3'(size));
      xfer_push(0, REG_MAX_LEN, 0, 3'(size));
      xfer_push(0, REG_ID, 0, 3'(size));
      ahb_run();
      if (ahb_aborted || !xfer_error[0] || !xfer_error[1] || !xfer_error[2])
        fail($sformatf("hsize %0d: responses %0d %0d %0d, expected ERROR", size, xfer_error[0], xfer_error[1],
                       xfer_error[2]));
    end
    ahb_expect(REG_MAX_LEN, 32'h00000123, "MAX_LEN after refused writes");

    // back-to-back transfers are carried out in order
    xfer_clear();
    xfer_push(1, REG_MAX_LEN, 100);
    xfer_push(0, REG_MAX_LEN, 0);
    xfer_push(1, REG_MAX_LEN, 200);
    xfer_push(1, REG_IRQ_ENABLE, 32'h5);
    xfer_push(0, REG_MAX_LEN, 0);
    xfer_push(0, REG_IRQ_ENABLE, 0);
    xfer_push(1, REG_IRQ_ENABLE, 0);
    ahb_run_checked("back-to-back transfers");
    if (xfer_rdata[1] != 100 || xfer_rdata[4] != 200 || xfer_rdata[5] != 5)
      fail($sformatf("back-to-back reads %0d %0d %0d, expected 100 200 5", xfer_rdata[1], xfer_rdata[4],
                     xfer_rdata[5]));

    // transfers that this slave must not take, or take only when hready is high
    ahb_no_transfer(REG_MAX_LEN, 2'b00);
    ahb_no_transfer(REG_MAX_LEN, 2'b01);
    ahb_expect(REG_MAX_LEN, 200, "MAX_LEN after IDLE and BUSY transfers");
    ahb_behind_other(REG_MAX_LEN, 300, 3);
    ahb_expect(REG_MAX_LEN, 300, "MAX_LEN written behind another slave's wait states");
    ahb_behind_other(REG_IRQ_ENABLE, 32'h9, 6);
    ahb_expect(REG_IRQ_ENABLE, 32'h9, "IRQ_ENABLE written behind another slave's wait states");
    ahb_write(REG_IRQ_ENABLE, 0);

    // slot maps
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 2048; i++)
        map_code[n][i] = 8'($urandom);
    for (int n = 0; n < 4; n++) begin
      write_map(n, 0, 8);
      write_map(n, 504, 8);
      write_map(n, 250, 4);
    end
    for (int n = 0; n < 4; n++) begin
      check_map(n, 0, 8);
      check_map(n, 504, 8);
      check_map(n, 250, 4);
    end

    // channel command read-back, and commands for no channel
    ahb_write(REG_CHAN_CMD, command_word(1, 17, 1, 1, 0));
    ahb_expect(REG_CHAN_CMD, command_word(1, 17, 1, 1, 0), "CHAN_CMD read-back");

    // live traffic for status, counters and interrupts
    set_max_len(1600);
    for (int n = 0; n < 4; n++) begin
      map_fill(n, 255);
      for (int i = 0; i < 16; i++)
        map_code[n][i] = i < 8 ? 4 * n : 255;
      map_code[n][8] = 4 * n + 2;
      map_code[n][9] = channels <= 254 ? channels : 255;
      write_map(n, 0, 4);
    end

    // a command for channel 255 or beyond the last channel has no effect
    map_code[0][10] = 255;
    write_map(0, 2, 1);
    ahb_write(REG_CHAN_CMD, command_word(0, 255, 0, 0, 1));
    if (channels <= 254)
      ahb_write(REG_CHAN_CMD, command_word(0, channels, 0, 0, 1));
    for (int n = 0; n < 4; n++)
      assign_channel(n / 2, 4 * n, n % 2, n == 1, 4, 12);
    enable_list(traffic_ids);
    // channel 4n+2 is enabled on the other lane of the engine
    for (int n = 0; n < 4; n++) begin
      id = 256 * (n / 2) + 4 * n + 2;
      ch_lane[id] = 1 - n % 2;
      ch_crc32[id] = 0;
    end
    xfer_clear();
    for (int n = 0; n < 4; n++) begin
      id = 256 * (n / 2) + 4 * n + 2;
      model_enable(n / 2, 4 * n + 2, 1 - n % 2, 0);
      xfer_push(1, REG_CHAN_CMD, command_word(n / 2, 4 * n + 2, 1 - n % 2, 0, 1));
    end
    ahb_run_checked("enables on the other lane");
    ahb_expect(REG_CHAN_CMD, command_word(1, 14, 0, 0, 1), "CHAN_CMD read-back after the last enable");

    for (int n = 0; n < 4; n++)
      lane_parity_rate[n] = 10;
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      lane_start(n, LANE_ALL, 16);
    #3000;
    ahb_expect(REG_STATUS, 32'h000000F3, "STATUS with every lane in frame");
    #17000;
    traffic_on = 0;
    drain(60);
    for (int n = 0; n < 4; n++)
      lane_stop(n);
    #2000;
    report_traffic();
    check_counters();

    // interrupts
    ahb_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 4'hF || value[9:8] != 2'b11 || value[7:4] != 0 || value[13:10] != 0 || value[31:14] != 0)
      fail($sformatf("IRQ_STATUS %08x, expected parity and map bits of every lane and engine", value));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    for (int n = 0; n < 4; n++)
      lane_parity_rate[n] = 0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (!value[bit_index])
        continue;
      ahb_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
      repeat (4)
        @(posedge hclk);
      if (irq !== 1'b1)
        fail($sformatf("irq low with IRQ_STATUS bit %0d set and enabled", bit_index));
      ahb_write(REG_IRQ_STATUS, ~(32'h1 << bit_index) & 32'h3FFF & ~value);
      repeat (4)
        @(posedge hclk);
      if (irq !== 1'b1)
        fail("irq fell after writing 1 to bits that were not set");
      ahb_write(REG_IRQ_ENABLE, 0);
      repeat (4)
        @(posedge hclk);
      if (irq !== 1'b0)
        fail($sformatf("irq high with IRQ_ENABLE clear (bit %0d)", bit_index));
    end
    ahb_expect(REG_IRQ_STATUS, value, "IRQ_STATUS after enables");
    ahb_write(REG_IRQ_ENABLE, 32'h3FFF);
    ahb_write(REG_IRQ_STATUS, value & 32'h00FF);
    ahb_expect(REG_IRQ_STATUS, value & 32'h3F00, "IRQ_STATUS after clearing the parity bits");
    if (irq !== 1'b1)
      fail("irq low with map bits set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    ahb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");
    repeat (4)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high with IRQ_STATUS clear");
    ahb_write(REG_IRQ_ENABLE, 0);

    // counters hold until written, and any written value clears them
    ahb_read(REG_MAP_ERR, value);
    if (value == 0)
      fail("MAP_ERR of engine 0 is 0 after mapping errors");
    ahb_expect(REG_MAP_ERR, value, "MAP_ERR read twice");
    ahb_write(REG_MAP_ERR, 32'h12345);
    ahb_expect(REG_MAP_ERR, 0, "MAP_ERR after a write");
    ahb_write(REG_MAP_ERR + 4, 0);
    ahb_expect(REG_MAP_ERR + 4, 0, "MAP_ERR of engine 1 after a write");
    for (int n = 0; n < 4; n++) begin
      ahb_write(REG_PARITY + 4 * n, 32'hFFFFFFFF);
      ahb_expect(REG_PARITY + 4 * n, 0, "LANE_PARITY_ERR after a write");
    end
    for (int e = 0; e < 2; e++) begin
      ahb_write(REG_FRAMES_OK + 4 * e, 1);
      ahb_expect(REG_FRAMES_OK + 4 * e, 0, "FRAMES_OK after a write");
    end
    clear_expectations();
    ahb_expect(REG_STATUS, 32'h000000F3, "STATUS with lanes stopped between pulses");
  endtask

  // test: protocol
  task automatic test_protocol(int duration_us);
    int codes [$];
    int sweep [$];
    int base;
    for (int n = 0; n < 4; n++) begin
      base = 8 * (n % 2);
      map_fill(n, 255);
      for (int i = 0; i < 16; i++)
        map_code[n][i] = base;
      codes.delete();
      add_codes(codes, base + 1, 8);
      add_codes(codes, base + 2, 4);
      add_codes(codes, base + 3, 2);
      add_codes(codes, base + 4, 1);
      add_codes(codes, base + 5, 24);
      add_codes(codes, 255, 9);
      map_deal(n, 16, codes);
      write_map(n, 0, 16);
      assign_channel(n / 2, base, n % 2, n == 2, 2, 46, 1);
      assign_channel(n / 2, base + 1, n % 2, n != 2, 2, 40, 1);
      assign_channel(n / 2, base + 2, n % 2, n == 3, 2, 12, 2);
      assign_channel(n / 2, base + 3, n % 2, n != 3, 2, 8, 2);
      assign_channel(n / 2, base + 4, n % 2, 0, 2, 4, 2);
    end
    tx[256 + 12].idle_ones = 1;
    tx[4].idle_ones = 1;
    set_max_len(48);
    enable_list(traffic_ids);

    // ones-only payloads at every bit offset put stuffed zeros on both
    // edges of a slot byte
    for (int n = 0; n < 4; n++)
      for (int offset = 0; offset < 8; offset++) begin
        byte unsigned payload [$];
        int id;
        id = 256 * (n / 2) + 8 * (n % 2);
        payload = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'(offset)};
        tx[id].add_frame_at(payload, ch_crc32[id], offset);
      end
    // flags closing at every bit of a slot byte, each followed by an abort
    // or by a frame that starts with a run of ones after 0 to 7 zeros
    sweep.delete();
    for (int n = 0; n < 4; n++) begin
      int id;
      id = 256 * (n / 2) + 8 * (n % 2) + 5;
      ch_lane[id] = n % 2;
      ch_crc32[id] = n == 1 || n == 2;
      sweep.push_back(id);
    end
    enable_list(sweep);
    foreach (sweep[i]) begin
      int id;
      id = sweep[i];
      for (int pos = 0; pos < 8; pos++)
        tx[id].add_abort_after_flag_at(pos);
      for (int offset = 0; offset < 8; offset++)
        for (int zeros = 0; zeros < 8; zeros++) begin
          byte unsigned payload [$];
          payload = '{8'(8'hFF << zeros), 8'(8'h7F >> (offset % 4)), 8'(8 * offset + zeros)};
          tx[id].add_frame_at(payload, ch_crc32[id], offset);
        end
      tx[id].add_flag();
    end
    foreach (traffic_ids[i])
      ch_queue_bits[traffic_ids[i]] = 40;
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 64);
      join_none
    #(duration_us * 1000);
    traffic_on = 0;
    drain(200);
    report_traffic();
    for (int s = 0; s < 6; s++)
      if (seen_status[s] == 0)
        fail($sformatf("no frame ended with status %0d", s));
    check_counters();
  endtask

  // test: maps and errors
  task automatic test_maps();
    int codes [$];
    int other;
    int base;
    int invalid;
    logic [31:0] value;

    // live channels beside unused, invalid, disabled and other-lane codes
    invalid = channels <= 254 ? channels + $urandom_range(0, 254 - channels) : 6;
    for (int n = 0; n < 4; n++) begin
      base = 8 * (n % 2);
      other = 8 * (1 - n % 2);
      map_fill(n, 255);
      codes.delete();
      add_codes(codes, base, 8);
      add_codes(codes, base + 1, 4);
      add_codes(codes, 255, 8);
      add_codes(codes, other, 4);
      add_codes(codes, base + 5, 3);
      add_codes(codes, invalid, 3);
      add_codes(codes, 255, 2);
      map_deal(n, 0, codes);
      write_map(n, 0, 8);
      assign_channel(n / 2, base, n % 2, n % 2, 4, 30);
      assign_channel(n / 2, base + 1, n % 2, n / 2, 4, 16, 2);
      lane_parity_rate[n] = 5;
    end
    enable_list(traffic_ids);
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 32);
      join_none
    #60000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();
    ahb_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 4'hF || value[9:8] != 2'b11 || value[7:4] != 0)
      fail($sformatf("IRQ_STATUS %08x after parity and map errors on every lane", value));
    ahb_write(REG_IRQ_STATUS, value);

    // lane FIFO overflow: each lane in turn offers more than its engine has
    // left beside the other lane, and its slots map to a channel enabled on
    // the other lane, so each slot is either a map error or lost at the FIFO;
    // the lane clock stays below the core clock so that each loss is counted
    for (int n = 0; n < 4; n++)
      lane_parity_rate[n] = 0;
    for (int e = 0; e < 2; e++) begin
      channel_enable(e, 20, 1, 0);
      channel_enable(e, 21, 0, 0);
    end
    traffic_on = 1;
    for (int n = 0; n < 4; n++) begin
      lane_stop(n);
      #1000;
      channel_disable(n / 2, 8 * (n % 2));
      channel_disable(n / 2, 8 * (n % 2) + 1);
      for (int i = 0; i < 32; i++)
        map_code[n][i] = 20 + n % 2;
      write_map(n, 0, 8);
      lane_fifo_loss[n] = 1;
      lane_period[n] = 14.0;
      lane_start(n, LANE_ALL, 32);
      #8000;
      lane_stop(n);
      lane_period[n] = 51.44;
      lane_start(n, LANE_ALL, 32);
    end
    #20000;
    traffic_on = 0;
    drain(100);
    pause_lanes();
    for (int n = 0; n < 4; n++) begin
      ahb_read(REG_FIFO_OVF + 4 * n, value);
      if (value == 0)
        fail($sformatf("LANE_FIFO_OVF of lane %0d is 0 after overdriving the lane", n));
      exp_map_err[n / 2] -= value;
      note($sformatf("lane %0d lost %0d of its slots at the FIFO", n, value));
    end
    for (int e = 0; e < 2; e++)
      ahb_expect(REG_MAP_ERR + 4 * e, saturate(exp_map_err[e]),
                 $sformatf("MAP_ERR of engine %0d with the slots lost at the FIFOs taken out", e));
    ahb_read(REG_IRQ_STATUS, value);
    if (value[7:4] != 4'b1111)
      fail($sformatf("IRQ_STATUS %08x after a FIFO overflow on every lane", value));
    check_counters();
    resume_lanes();

    // missed frame pulse: lane 3 counts past 2047 and drops slots until the
    // next pulse; every slot up to index 2047 is a map error, so the count
    // shows what was dropped
    lane_stop(2);
    lane_stop(3);
    #2000;
    for (int i = 32; i < 2048; i++)
      map_code[3][i] = 21;
    write_map(3, 8, 504);
    decoy[3] = new();
    for (int i = 0; i < 60; i++) begin
      byte unsigned payload [$];
      repeat (6)
        payload.push_back(8'($urandom));
      decoy[3].add_frame(payload, 0, STATUS_GOOD);
    end
    lane_decoy[3] = 1;
    lane_period[3] = 16.0;
    traffic_on = 1;
    lane_start(3, LANE_ALL, 2400);
    while (!(lane_count[3] > 2060 && lane_count[3] < 2100))
      #100;
    ahb_read(REG_STATUS, value);
    if (value[7] !== 1'b0)
      fail($sformatf("STATUS %08x: lane 3 in frame after index 2047", value));
    while (lane_count[3] < 30 || lane_count[3] > 200)
      #100;
    ahb_read(REG_STATUS, value);
    if (value[7] !== 1'b1)
      fail($sformatf("STATUS %08x: lane 3 not in frame after its pulse", value));
    while (lane_count[3] < 600)
      #100;
    lane_stop(3);
    lane_period[3] = 51.442;
    lane_decoy[3] = 0;
    lane_start(2, LANE_ALL, 32);
    for (int i = 32; i < 2048; i++)
      map_code[3][i] = 255;
    lane_start(3, LANE_ALL, 32);
    #20000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();
  endtask

  // test: commands
  // held bits can complete two bytes in one slot, so the count may step past
  task automatic wait_frame_bytes(int id, int count);
    while (!(rx[id].in_frame() && rx[id].data.size() >= count))
      #50;
    // the slot reaches the engine well before the channel's next slot
    #400;
  endtask

  task automatic test_commands();
    byte unsigned payload [$];
    int slow [2];
    int fast [2];
    int cut [$];
    slow[0] = 3;
    slow[1] = 256 + 3;
    fast[0] = 9;
    fast[1] = 256 + 9;
    for (int n = 0; n < 4; n++) begin
      map_fill(n, 255);
      for (int i = 0; i < 32; i++)
        map_code[n][i] = i % 4 == 0 ? 9 : (i == 5 && n % 2 == 0 ? 3 : 255);
      write_map(n, 0, 8);
    end
    assign_channel(0, 9, 1, 0, 4, 30);
    assign_channel(1, 9, 1, 1, 4, 30);
    enable_list(traffic_ids);
    for (int e = 0; e < 2; e++) begin
      ch_lane[slow[e]] = 0;
      ch_crc32[slow[e]] = e;
    end
    channel_enable(0, 3, 0, 0);
    channel_enable(1, 3, 0, 1);
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 32);
      join_none

    // cut frames at 8 bytes (held word), 10 (filling word), 4 and 1
    cut = '{8, 10, 4, 1, 11};
    foreach (cut[k])
      for (int e = 0; e < 2; e++) begin
        int id;
        id = slow[e];
        make_payload(id, 12, payload);
        tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        wait_frame_bytes(id, cut[k]);
        if (k % 2 == 0) begin
          channel_disable(e, 3);
          #3000;
          if (rx[id].frames.size() != 0 || open_frame[id] != null)
            fail($sformatf("channel %0d.3: disabled frame of %0d bytes did not end", e, cut[k]));
          ch_crc32[id] = !ch_crc32[id];
          channel_enable(e, 3, 0, ch_crc32[id]);
        end else begin
          // an enable of an enabled channel restarts it, here with the other FCS
          ch_crc32[id] = !ch_crc32[id];
          channel_enable(e, 3, 0, ch_crc32[id]);
          #3000;
          if (rx[id].frames.size() != 0 || open_frame[id] != null)
            fail($sformatf("channel %0d.3: restarted frame of %0d bytes did not end", e, cut[k]));
        end
        // the rest of the cut frame is hunted through, the next one is whole
        make_payload(id, 3, payload);
        tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
        while (tx[id].busy() || rx[id].in_frame() || rx[id].frames.size() != 0)
          #500;
      end
    if (seen_status[STATUS_DISABLED] != 2 * cut.size())
      fail($sformatf("%0d frames ended with disabled status, expected %0d", seen_status[STATUS_DISABLED],
                     2 * cut.size()));

    // a disable between frames leaves nothing
    for (int e = 0; e < 2; e++)
      channel_disable(e, 3);
    #4000;
    for (int e = 0; e < 2; e++)
      channel_enable(e, 3, 0, 0);

    // commands back to back while the channel runs
    for (int e = 0; e < 2; e++) begin
      ch_queue_bits[slow[e]] = 16;
      ch_len_min[slow[e]] = 4;
      ch_len_max[slow[e]] = 6;
      traffic_ids.push_back(slow[e]);
    end
    #10000;
    for (int e = 0; e < 2; e++) begin
      int id;
      int size;
      id = slow[e];
      forever begin
        while (!(rx[id].in_frame() && rx[id].data.size() >= 1))
          #50;
        size = rx[id].data.size();
        while (rx[id].in_frame() && rx[id].data.size() == size)
          #50;
        if (rx[id].in_frame())
          break;
      end
      #400;
      model_disable(e, 3);
      model_enable(e, 3, 0, 0);
      model_enable(e, 3, 0, 1);
      xfer_clear();
      xfer_push(1, REG_CHAN_CMD, command_word(e, 3, 0, 0, 0));
      xfer_push(1, REG_CHAN_CMD, command_word(e, 3, 0, 0, 1));
      xfer_push(1, REG_CHAN_CMD, command_word(e, 3, 0, 1, 1));
      ahb_run_checked("commands back to back");
      #12000;
    end
    #5000;
    traffic_on = 0;
    drain(200);
    report_traffic();
    check_counters();
  endtask

  // test: backpressure
  task automatic test_backpressure();
    byte unsigned payload [$];
    logic [31:0] value;
    int id;
    for (int n = 0; n < 4; n++) begin
      map_fill(n, 255);
      for (int i = 0; i < 16; i++)
        map_code[n][i] = n % 2 ? (i < 12 ? 8 : 57) : (i < 8 ? 0 : (i < 12 ? 1 : 2));
      write_map(n, 0, 4);
      if (n % 2) begin
        assign_channel(n / 2, 8, 1, n == 3, 10, 40);
        assign_channel(n / 2, 57, 1, 0, 1, 6, 2);
      end else begin
        assign_channel(n / 2, 0, 0, 0, 6, 30);
        assign_channel(n / 2, 1, 0, 1, 6, 20);
        assign_channel(n / 2, 2, 0, 0, 1, 12, 2);
      end
    end
    enable_list(traffic_ids);
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 16);
      join_none

    // a frame's first word waits while its end word becomes ready: seven
    // words of other channels fill each engine's output first
    set_ready(0);
    for (int e = 0; e < 2; e++) begin
      id = 256 * e;
      make_payload(id + 8, 8, payload);
      tx[id + 8].add_frame(payload, ch_crc32[id + 8], STATUS_GOOD);
      make_payload(id + 1, 2, payload);
      tx[id + 1].add_frame(payload, ch_crc32[id + 1], STATUS_GOOD);
      make_payload(id + 2, 4, payload);
      tx[id + 2].add_frame(payload, ch_crc32[id + 2], STATUS_GOOD);
    end
    foreach (traffic_ids[i])
      while (tx[traffic_ids[i]].busy() || rx[traffic_ids[i]].in_frame())
        #200;
    #3000;
    for (int e = 0; e < 2; e++) begin
      id = 256 * e;
      make_payload(id, 4, payload);
      tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
    end
    while (tx[0].busy() || rx[0].frames.size() == 0 || tx[256].busy() || rx[256].frames.size() == 0)
      #200;
    #3000;
    if (frames_checked != 0)
      fail($sformatf("%0d frames left while eg_ready was low", frames_checked));
    set_ready(1);
    #3000;
    if (frames_checked != 8)
      fail($sformatf("%0d frames left after eg_ready rose, expected 8", frames_checked));

    // long backpressure: overflows, lost frames, then release
    foreach (traffic_ids[i]) begin
      ch_lossy[traffic_ids[i]] = 1;
      ch_queue_bits[traffic_ids[i]] = 64;
    end
    traffic_on = 1;
    #2000;
    set_ready(0);
    #40000;
    set_ready(1);
    #10000;
    ready_percent = 30;
    ready_random = 1;
    #30000;
    set_ready(0);
    #25000;
    ready_percent = 60;
    ready_random = 1;
    #20000;
    set_ready(1);
    traffic_on = 0;
    while (1) begin
      int busy;
      busy = 0;
      foreach (traffic_ids[i])
        if (tx[traffic_ids[i]].busy() || rx[traffic_ids[i]].in_frame())
          busy++;
      if (busy == 0)
        break;
      #500;
    end

    // one whole frame per channel after the release ends every skip
    foreach (traffic_ids[i]) begin
      id = traffic_ids[i];
      make_payload(id, 6, payload);
      tx[id].add_frame(payload, ch_crc32[id], STATUS_GOOD);
    end
    drain(200);
    report_traffic();
    note($sformatf("overflow frames %0d %0d, lost frames %0d %0d", seen_overflow[0], seen_overflow[1],
                   seen_lost[0], seen_lost[1]));
    if (seen_overflow[0] + seen_overflow[1] == 0)
      fail("no frame ended with overflow status");
    if (seen_lost[0] + seen_lost[1] == 0)
      fail("no frame was lost whole");
    check_counters();
    ahb_read(REG_IRQ_STATUS, value);
    if (value[13:12] != 2'b11 || (seen_lost[0] > 0) != value[10] || (seen_lost[1] > 0) != value[11])
      fail($sformatf("IRQ_STATUS %08x after overflow", value));
  endtask

  // shared set-up of steady traffic on every lane
  task automatic steady_traffic_setup(int frame_slots);
    int codes [$];
    int base;
    for (int n = 0; n < 4; n++) begin
      base = 16 * (n % 2);
      map_fill(n, 255);
      codes.delete();
      add_codes(codes, base, frame_slots / 2);
      add_codes(codes, base + 1, frame_slots / 4);
      add_codes(codes, base + 2, frame_slots / 8);
      add_codes(codes, base + 3, frame_slots / 8);
      map_deal(n, 0, codes);
      write_map(n, 0, frame_slots / 4);
      assign_channel(n / 2, base, n % 2, n % 2, 4, 40);
      assign_channel(n / 2, base + 1, n % 2, !(n % 2), 4, 24);
      assign_channel(n / 2, base + 2, n % 2, 0, 4, 12);
      assign_channel(n / 2, base + 3, n % 2, 1, 6, 12);
    end
  endtask

  // test: core reset
  task automatic test_core_reset();
    logic [31:0] value;
    realtime assert_time;
    realtime release_time;
    int errors;
    bit ended_before;
    int invalid;

    steady_traffic_setup(32);
    enable_list(traffic_ids);
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 32);
      join_none
    #30000;

    for (int round = 0; round < 2; round++) begin
      // reset in mid-traffic with a read outstanding
      ahb_write(REG_MAX_LEN, 1000 + round);
      xfer_clear();
      xfer_push(0, REG_MAX_LEN, 0);
      fork
        ahb_run();
        begin
          repeat (2 + round)
            @(posedge hclk);
          #(3.0 + 5.0 * round);
          assert_time = $realtime;
          core_rst_n = 0;
          core_reset_model();
        end
      join
      ended_before = xfer_end[0] <= assert_time;
      if (!xfer_error[0] && !ended_before)
        fail("read outstanding at the core reset ended with OKAY");

      // every transfer in reset ends with ERROR and changes nothing
      repeat (3) begin
        xfer_clear();
        xfer_push(1, REG_MAX_LEN, 77);
        xfer_push(0, REG_ID, 0);
        ahb_run();
        if (!xfer_error[0] || !xfer_error[1])
          fail("transfer during core reset ended with OKAY");
      end
      #(1000 + 700 * round);
      release_time = $realtime + 0.0;
      core_rst_n = 1;

      // transfers right after the release end with ERROR until the slave has seen it
      errors = 0;
      forever begin
        xfer_clear();
        xfer_push(0, REG_STATUS, 0);
        ahb_run();
        if (!xfer_error[0])
          break;
        errors++;
        if (errors > 8)
          fail("transfers still end with ERROR 8 transfers after the core reset");
      end
      if (xfer_rdata[0][1:0] != 0)
        fail($sformatf("STATUS %08x: engine ready %0.0f ns after the core reset, before its clear",
                       xfer_rdata[0], $realtime - release_time));
      note($sformatf("%0d transfers ended with ERROR after the core reset", errors));

      // a command waits for the clear
      if (round == 0) begin
        ahb_write(REG_CHAN_CMD, command_word(0, 30, 0, 0, 0));
        if ($realtime - release_time < 250 * core_period)
          fail($sformatf("CHAN_CMD ended %0.0f ns after the core reset, before the 256-cycle clear",
                         $realtime - release_time));
      end else begin
        // a command held in wait states when the core is reset again ends with ERROR
        xfer_clear();
        xfer_push(1, REG_CHAN_CMD, command_word(1, 30, 0, 0, 0));
        fork
          ahb_run();
          begin
            #800;
            core_rst_n = 0;
            core_reset_model();
            #500;
            core_rst_n = 1;
            release_time = $realtime;
          end
        join
        if (!xfer_error[0])
          fail("CHAN_CMD held for the clear ended with OKAY across a core reset");
        ahb_wait_okay();
      end
      check_cleared("right after a core reset");
      wait_engines_ready(500);
      for (int e = 0; e < 2; e++) begin
        ahb_expect(REG_MAP_ERR + 4 * e, 0, "MAP_ERR after core reset");
        ahb_expect(REG_FRAMES_OK + 4 * e, 0, "FRAMES_OK after core reset");
      end
      for (int n = 0; n < 4; n++)
        ahb_expect(REG_FIFO_OVF + 4 * n, 0, "LANE_FIFO_OVF after core reset");
      ahb_expect(REG_MAX_LEN, 1600, "MAX_LEN after core reset");
      ahb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
      ahb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after core reset");
      ahb_expect(REG_CHAN_CMD, round == 0 ? command_word(0, 30, 0, 0, 0) : 0, "CHAN_CMD after core reset");
      for (int n = 0; n < 4; n++)
        check_map(n, 0, 8);

      // nothing leaves while every channel is disabled
      #20000;
      enable_list(traffic_ids);
      traffic_on = 1;
      #25000;
    end

    // core reset in mid-traffic with the core and lane clocks stopped for
    // part of it, then hresetn while a command waits for the clear; the cut
    // command is carried out at most once
    xfer_clear();
    xfer_push(1, REG_CHAN_CMD, command_word(0, 30, 0, 0, 0));
    ahb_run_checked("CHAN_CMD ahead of the reset");
    core_rst_n = 0;
    core_reset_model();
    repeat (2)
      lane_edge(0);
    #1;
    core_clk_run = 0;
    lane_clk_run = 0;
    #700;
    core_clk_run = 1;
    lane_clk_run = 1;
    repeat (5)
      lane_edge(0);
    #3;
    core_rst_n = 1;
    ahb_wait_okay();
    xfer_clear();
    xfer_push(1, REG_CHAN_CMD, command_word(1, 31, 1, 1, 0));
    fork
      ahb_run();
      begin
        #600;
        @(posedge hclk);
        #2;
        hresetn = 0;
        repeat (5)
          @(posedge hclk);
        #1;
        hresetn = 1;
      end
    join
    if (!ahb_aborted)
      fail("CHAN_CMD write ended while the engines cleared their contexts");
    wait_engines_ready(500);
    ahb_read(REG_CHAN_CMD, value);
    if (value != command_word(0, 30, 0, 0, 0) && value != command_word(1, 31, 1, 1, 0))
      fail($sformatf("CHAN_CMD reads %08x after hresetn cut a held write", value));
    ahb_write(REG_CHAN_CMD, command_word(1, 32, 0, 0, 0));
    ahb_expect(REG_CHAN_CMD, command_word(1, 32, 0, 0, 0), "CHAN_CMD after a command that hresetn cut");
    check_cleared("after a core reset with stopped clocks and hresetn");
    #5000;
    enable_list(traffic_ids);
    traffic_on = 1;
    #20000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();

    // two core resets in test mode, with slot 0 of every lane on a code that
    // no channel has, and the second 50 lane 0 slots after the first, which
    // keeps that lane's FIFO write pointer off zero when it comes
    disable_list(traffic_ids);
    invalid = channels <= 254 ? 254 : 255;
    for (int n = 0; n < 4; n++) begin
      map_code[n][0] = invalid;
      write_map(n, 0, 1);
    end
    for (int round = 0; round < 2; round++) begin
      if (round > 0)
        for (int n = 0; n < 4; n++)
          fork
            automatic int lane = n;
            lane_start(lane, LANE_ALL, 32);
          join_none
      reset_in_test_mode(50);
    end
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 32);
      join_none
    enable_list(traffic_ids);
    traffic_on = 1;
    #10000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();
  endtask

  // in test mode the reset ports act directly, so a core reset with every
  // clock stopped must leave no slot, lookup or pointer from before it
  task automatic reset_in_test_mode(int slots);
    longint first;
    first = lane_taken[0];
    for (int n = 0; n < 4; n++)
      lane_parity_rate[n] = 100;
    while (lane_taken[0] - first < slots)
      lane_edge(0);

    // the lane FIFOs fill while the core clock is stopped, and the engines
    // are taking slots again when it stops for the reset
    core_clk_run = 0;
    #700;
    core_clk_run = 1;
    repeat (8)
      @(posedge core_clk);
    core_clk_run = 0;
    lane_clk_run = 0;
    #60;

    scan_mode = 1;
    #5;
    core_rst_n = 0;
    core_reset_model();
    for (int n = 0; n < 4; n++) begin
      lane_mode[n] = LANE_OFF;
      lane_slot[n] = 0;
      lane_fp[n] = 0;
      lane_in_frame[n] = 0;
      lane_pending[n] = 0;
      lane_parity_rate[n] = 0;
    end
    #5;
    if (eg_valid !== 1'b0)
      fail("eg_valid is not low in a core reset in test mode");
    #40;
    core_rst_n = 1;
    #10;

    // the engines clear their contexts before the lane clocks run again
    core_clk_run = 1;
    repeat (300)
      @(posedge core_clk);
    lane_clk_run = 1;
    #1000;

    // back to functional mode
    core_clk_run = 0;
    lane_clk_run = 0;
    #60;
    scan_mode = 0;
    #5;
    core_clk_run = 1;
    lane_clk_run = 1;
    ahb_wait_okay();
    check_cleared("after a core reset in test mode with every clock stopped");
    ahb_expect(REG_STATUS, 32'h00000003, "STATUS after a core reset in test mode, before any frame pulse");
  endtask

  // test: AHB reset
  task automatic test_ahb_reset();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] outstanding;
    int phase_cycles;

    steady_traffic_setup(32);
    enable_list(traffic_ids);
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 32);
      join_none
    #10000;

    for (int round = 0; round < 8; round++) begin
      // reach an odd or an even number of transfers
      ahb_write(REG_IRQ_ENABLE, 32'h100 + round);
      if ((ahb_done % 2) != (round % 2))
        ahb_expect(REG_IRQ_ENABLE, 32'h100 + round, "IRQ_ENABLE");
      earlier = 32'h100 + round;
      outstanding = 32'h200 + round;
      phase_cycles = round / 2;

      // hresetn falls while a write is in its address or data phase, or idle
      xfer_clear();
      xfer_push(1, REG_IRQ_ENABLE, outstanding);
      xfer_push(0, REG_ID, 0);
      fork
        if (round % 4 != 3)
          ahb_run();
        begin
          @(posedge hclk);
          repeat (phase_cycles)
            @(posedge hclk);
          #(2.0 + 3.0 * round);
          hresetn = 0;
        end
      join
      if (round % 4 != 3 && !ahb_aborted)
        note("write ended before hresetn fell");
      repeat (3 + round % 3)
        @(posedge hclk);

      // release on an edge, with a write in the first cycle after it
      @(posedge hclk);
      #1;
      hresetn = 1;
      xfer_clear();
      xfer_push(1, REG_MAX_LEN, 500 + round);
      xfer_push(0, REG_MAX_LEN, 0);
      ahb_run(1);
      if (ahb_aborted || xfer_error[0] || xfer_error[1])
        fail("transfers in the first cycle after hresetn did not end with OKAY");
      if (xfer_rdata[1] != 500 + round)
        fail($sformatf("MAX_LEN reads %0d after the write in the first cycle after hresetn", xfer_rdata[1]));

      // the cut write took effect at most once, and is not replayed later
      ahb_read(REG_IRQ_ENABLE, value);
      if (value != earlier && value != outstanding)
        fail($sformatf("IRQ_ENABLE reads %08x after hresetn, expected %08x or %08x", value, earlier, outstanding));
      ahb_write(REG_IRQ_ENABLE, 32'h300 + round);
      #2000;
      ahb_expect(REG_IRQ_ENABLE, 32'h300 + round, "IRQ_ENABLE some time after hresetn");
      ahb_expect(REG_MAX_LEN, 500 + round, "MAX_LEN some time after hresetn");
      ahb_expect(REG_ID, 32'h4A480100, "ID after hresetn");
    end
    ahb_write(REG_IRQ_ENABLE, 0);

    // a write that ended well before hresetn is not carried out again, so
    // the status bits and counts that events made after it stay; rounds
    // with and without an extra read cover both handshake levels
    for (int round = 0; round < 4; round++) begin
      #2000;
      if (round % 2)
        ahb_expect(REG_ID, 32'h4A480100, "ID");
      if (round < 2) begin
        ahb_write(REG_IRQ_STATUS, 32'h3FFF);
      end else begin
        ahb_write(REG_PARITY, 0);
        exp_parity[0] = 0;
      end
      for (int n = 0; n < 4; n++)
        lane_parity_rate[n] = 25;
      #3000;
      for (int n = 0; n < 4; n++)
        lane_parity_rate[n] = 0;
      #2000;
      @(posedge hclk);
      #2;
      hresetn = 0;
      repeat (5)
        @(posedge hclk);
      #1;
      hresetn = 1;
      ahb_read(REG_IRQ_STATUS, value);
      if (value[3:0] != 4'hF)
        fail($sformatf("IRQ_STATUS %08x after hresetn, expected the parity bits set since the last write", value));
      if (round >= 2)
        ahb_expect(REG_PARITY, saturate(exp_parity[0]), "LANE_PARITY_ERR of lane 0 counted since its clear, after hresetn");
    end
    for (int id = 0; id < 512; id++)
      rx[id].max_len = 507;
    max_len = 507;
    #20000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();
  endtask

  // test: lane reset
  task automatic test_lane_reset();
    logic [31:0] value;
    int lanes [2];
    int frame_slots;
    frame_slots = 64;
    steady_traffic_setup(frame_slots);
    enable_list(traffic_ids);
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, frame_slots);
      join_none
    #20000;
    lanes = '{1, 2};
    foreach (lanes[k]) begin
      int n;
      n = lanes[k];
      for (int c = 0; c < 4; c++)
        tx[256 * (n / 2) + 16 * (n % 2) + c].idle_ones = 1;
      for (int c = 0; c < 4; c++)
        ch_queue_bits[256 * (n / 2) + 16 * (n % 2) + c] = 0;
      for (int c = 0; c < 4; c++)
        while (tx[256 * (n / 2) + 16 * (n % 2) + c].busy() || rx[256 * (n / 2) + 16 * (n % 2) + c].in_frame())
          #200;
      #3000;
      decoy[n] = new();
      for (int i = 0; i < 30; i++) begin
        byte unsigned payload [$];
        repeat (4)
          payload.push_back(8'($urandom));
        decoy[n].add_frame(payload, 0, STATUS_GOOD);
      end
      lane_decoy[n] = 1;
      while (lane_count[n] != 10)
        lane_edge(n);
      #(lane_period[n] * 0.37);
      lane_reset_assert(n);
      repeat (6 + 3 * k)
        lane_edge(n);
      #(lane_period[n] * 0.61);

      // an access in the first cycle after the release
      fork
        lane_reset_release(n);
        begin
          @(posedge hclk);
          #1;
          xfer_clear();
          xfer_push(0, REG_STATUS, 0);
          xfer_push(1, REG_IRQ_ENABLE, 32'h5);
          xfer_push(0, REG_IRQ_ENABLE, 0);
          ahb_run(1);
          if (ahb_aborted || xfer_error[0] || xfer_error[1] || xfer_error[2] || xfer_rdata[2] != 5)
            fail("transfers in the first cycle after a lane reset did not end as usual");
        end
      join
      ahb_read(REG_STATUS, value);
      if (value[4 + n] !== 1'b0)
        fail($sformatf("STATUS %08x: lane %0d in frame after its reset, before a pulse", value, n));
      while (lane_count[n] != 2)
        lane_edge(n);
      lane_decoy[n] = 0;
      ahb_read(REG_STATUS, value);
      if (value[4 + n] !== 1'b1)
        fail($sformatf("STATUS %08x: lane %0d not in frame after its pulse", value, n));
      #5000;
      for (int c = 0; c < 4; c++) begin
        tx[256 * (n / 2) + 16 * (n % 2) + c].idle_ones = 0;
        ch_queue_bits[256 * (n / 2) + 16 * (n % 2) + c] = 16;
      end
      ahb_write(REG_IRQ_ENABLE, 0);
      #20000;
    end

    // lane 3 reset while its channels are inside long frames; the slots in
    // flight are lost, so the frames they cut may end in anything, and the
    // channels' next frames are whole
    for (int c = 0; c < 4; c++) begin
      ch_len_min[256 + 16 + c] = 40;
      ch_len_max[256 + 16 + c] = 60;
    end
    #15000;
    while (lane_count[3] != 10)
      lane_edge(3);
    #(lane_period[3] * 0.37);
    for (int c = 0; c < 4; c++) begin
      int id;
      id = 256 + 16 + c;
      if (rx[id].in_frame())
        note($sformatf("lane 3 reset inside a frame of channel 1.%0d, %0d bytes in", 16 + c, rx[id].data.size()));
      foreach (rx[id].frames[i])
        rx[id].frames[i].wild = 1;
      rx[id].wild_next = 1;
    end
    lane_reset_assert(3);
    repeat (6)
      lane_edge(3);
    #(lane_period[3] * 0.61);
    lane_reset_release(3);
    for (int c = 0; c < 4; c++) begin
      ch_len_min[256 + 16 + c] = 4;
      ch_len_max[256 + 16 + c] = 12;
    end
    #20000;
    traffic_on = 0;
    drain(100);
    report_traffic();
    check_counters();
  endtask

  // test: workload at the specified rates
  task automatic test_workload(int duration_us);
    int codes [$];
    int base;
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      base = 40 * (n % 2);
      map_fill(n, 255);
      for (int i = 0; i < 32; i++)
        map_code[n][i] = base;
      codes.delete();
      add_codes(codes, base + 1, 24);
      for (int c = 0; c < 12; c++)
        add_codes(codes, base + 2 + c, 8);
      for (int c = 0; c < 16; c++)
        add_codes(codes, base + 14 + c, 4);
      for (int c = 0; c < 8; c++)
        add_codes(codes, base + 30 + c, 1);
      map_deal(n, 32, codes);
      write_map(n, 0, 56);
      assign_channel(n / 2, base, n % 2, n % 2, 20, 200);
      assign_channel(n / 2, base + 1, n % 2, !(n % 2), 10, 150);
      for (int c = 2; c < 14; c++)
        assign_channel(n / 2, base + c, n % 2, c % 3 == 0, 6, 60);
      for (int c = 14; c < 30; c++)
        assign_channel(n / 2, base + c, n % 2, c % 3 == 0, 4, 24);
      for (int c = 30; c < 38; c++)
        assign_channel(n / 2, base + c, n % 2, c % 3 == 0, 2, 4);
    end
    enable_list(traffic_ids);
    foreach (traffic_ids[i])
      ch_queue_bits[traffic_ids[i]] = 24;
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_SONET, 224);
      join_none
    for (int t = 0; t < duration_us / 10; t++) begin
      #10000;
      ahb_read(REG_STATUS, value);
      if (value[7:0] != 8'hF3)
        fail($sformatf("STATUS %08x during the workload", value));
      ahb_read(REG_FRAMES_OK + 4 * (t % 2), value);
      // map writes and reads meet the engines' lookups of the same words
      write_map(t % 4, t % 56, 1);
      check_map(t % 4, t % 56, 1);
    end
    traffic_on = 0;
    drain(200);
    report_traffic();
    check_counters();
  endtask

  // test: capacity with overdriven lanes
  real phase3_period = 27.0;
  int phase3_us = 30;

  task automatic test_capacity(int phase1_us, int phase2_frames);
    int codes [$];
    realtime start;
    realtime on_time;
    longint taken [2];
    real rate [2];
    real lower;
    int id;
    byte unsigned payload [$];

    // phase 1: 5-byte and 9-byte frames back to back on one channel per engine
    for (int n = 0; n < 4; n++) begin
      map_fill(n, 255);
      codes.delete();
      if (n % 2 == 0) begin
        for (int i = 0; i < 96; i++)
          map_code[n][i] = 0;
        for (int c = 1; c < 9; c++)
          add_codes(codes, c, 4);
        map_deal(n, 96, codes);
        assign_channel(n / 2, 0, 0, 0, 0, 0, 3);
        for (int c = 1; c < 9; c++)
          assign_channel(n / 2, c, 0, c % 2, 5, 30);
      end else begin
        for (int c = 10; c < 42; c++)
          add_codes(codes, c, 4);
        map_deal(n, 0, codes);
        for (int c = 10; c < 42; c++)
          assign_channel(n / 2, c, 1, c % 3 == 0, 5, 20);
      end
      write_map(n, 0, 32);
    end
    enable_list(traffic_ids);
    foreach (traffic_ids[i])
      ch_queue_bits[traffic_ids[i]] = traffic_ids[i] % 256 == 0 ? 400 : 32;
    for (int n = 0; n < 4; n++)
      lane_period[n] = 29.0 + 0.05 * n;
    traffic_on = 1;
    #300;
    start = $realtime;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 128);
      join_none
    #(phase1_us * 1000);
    traffic_on = 0;
    while (1) begin
      int busy;
      busy = 0;
      foreach (traffic_ids[i])
        if (tx[traffic_ids[i]].busy() || rx[traffic_ids[i]].in_frame())
          busy++;
      if (busy == 0)
        break;
      #200;
    end
    for (int n = 0; n < 4; n++)
      lane_stop(n);
    on_time = $realtime - start;
    for (int e = 0; e < 2; e++)
      taken[e] = lane_taken[2 * e] + lane_taken[2 * e + 1];
    drain(100);
    report_traffic();
    check_counters();

    // phase 2: every channel of both engines in phase, 5-byte frames
    // sharing flags, even channels on the lane 0 of an engine, odd on lane 1
    disable_list(traffic_ids);
    traffic_ids.delete();
    for (int n = 0; n < 4; n++) begin
      int lane_channels [$];
      map_fill(n, 255);
      for (int c = n % 2; c < channels; c += 2)
        lane_channels.push_back(c);
      for (int i = 0; i < 128; i++)
        map_code[n][i] = lane_channels[i % lane_channels.size()];
      write_map(n, 0, 32);
      foreach (lane_channels[k]) begin
        id = 256 * (n / 2) + lane_channels[k];
        ch_lane[id] = n % 2;
        ch_crc32[id] = 0;
        traffic_ids.push_back(id);
      end
    end
    enable_list(traffic_ids);
    // payloads chosen so that no zero is inserted, which keeps every
    // channel's frames on the same slots; 9-byte and 10-byte frames end in
    // either word of a channel with 1 or 2 bytes and pass middle words
    // through both
    foreach (traffic_ids[i]) begin
      id = traffic_ids[i];
      tx[id].bits.delete();
      tx[id].add_flag();
      for (int f = 0; f < phase2_frames; f++) begin
        int length;
        length = f % 2 ? 10 : 9;
        for (int fill = 0; fill < 256; fill++) begin
          hdlc_tx trial;
          byte unsigned framed [$];
          payload = '{8'(f), 8'(id), 8'(fill)};
          while (payload.size() < length - 2)
            payload.push_back(payload.size() % 2 ? 8'h55 : 8'h33);
          framed = payload;
          append_fcs(framed, 0);
          trial = new();
          trial.add_stuffed(framed, 8 * length);
          if (trial.bits.size() == 8 * length)
            break;
        end
        tx[id].add_frame(payload, 0, STATUS_GOOD);
      end
    end
    for (int n = 0; n < 4; n++) begin
      lane_taken[n] = 0;
      lane_row_pos[n] = 0;
    end
    start = $realtime;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 128);
      join_none
    while (1) begin
      int busy;
      busy = 0;
      foreach (traffic_ids[i])
        if (tx[traffic_ids[i]].busy() || rx[traffic_ids[i]].in_frame())
          busy++;
      if (busy == 0)
        break;
      #200;
    end
    on_time += $realtime - start;
    for (int e = 0; e < 2; e++)
      taken[e] += lane_taken[2 * e] + lane_taken[2 * e + 1];
    drain(100);
    report_traffic();
    if (seen_status[STATUS_GOOD] != frames_checked)
      fail("a frame of the capacity run did not end good");
    check_counters();

    for (int e = 0; e < 2; e++)
      rate[e] = taken[e] / on_time * 1000.0;
    lower = rate[0] < rate[1] ? rate[0] : rate[1];
    note($sformatf("slots per engine %0d %0d over %0.0f ns: %0.2f and %0.2f M slots/s", taken[0], taken[1],
                   on_time, rate[0], rate[1]));
    $display("FIGURE slot_rate_msps %0.2f", lower);

    // phase 3: one-byte frames on every other slot fill the egress stream,
    // while a long-frame channel on the slots between needs its older word
    // drained before each fourth byte
    disable_list(traffic_ids);
    traffic_ids.delete();
    for (int n = 0; n < 4; n++) begin
      map_fill(n, 255);
      for (int i = 0; i < 128; i++)
        map_code[n][i] = n % 2 == 0 ? 13 : 64 + i % 64;
      write_map(n, 0, 32);
      if (n % 2 == 0) begin
        assign_channel(n / 2, 13, 0, n == 2, 40, 120);
      end else begin
        for (int c = 64; c < 128; c++)
          assign_channel(n / 2, c, 1, 0, 1, 1, 4);
      end
    end
    enable_list(traffic_ids);
    foreach (traffic_ids[i])
      ch_queue_bits[traffic_ids[i]] = 32;
    for (int n = 0; n < 4; n++)
      lane_period[n] = phase3_period + 0.05 * n;
    traffic_on = 1;
    for (int n = 0; n < 4; n++)
      fork
        automatic int lane = n;
        lane_start(lane, LANE_ALL, 128);
      join_none
    #(phase3_us * 1000);
    traffic_on = 0;
    while (1) begin
      int busy;
      busy = 0;
      foreach (traffic_ids[i])
        if (tx[traffic_ids[i]].busy() || rx[traffic_ids[i]].in_frame())
          busy++;
      if (busy == 0)
        break;
      #200;
    end
    for (int n = 0; n < 4; n++)
      lane_stop(n);
    drain(100);
    report_traffic();
    check_counters();
  endtask

  // phases on a quiet block: lanes stopped, channels disabled, counters and
  // interrupt bits cleared
  task automatic quiet_block();
    int on [$];
    traffic_on = 0;
    for (int n = 0; n < 4; n++)
      if (lane_mode[n] != LANE_OFF)
        lane_stop(n);
    #2000;
    for (int id = 0; id < 512; id++)
      if (ch_on[id])
        on.push_back(id);
    if (on.size() > 0)
      disable_list(on);
    traffic_ids.delete();
    drain(20);
    set_ready(1);
    xfer_clear();
    for (int i = 0; i < 16; i++)
      xfer_push(1, REG_PARITY + 4 * i, 0);
    xfer_push(1, REG_IRQ_STATUS, 32'h3FFF);
    ahb_run_checked("clearing counters");
    clear_expectations();
  endtask

  // the source of one channel, every slot of a lane on it
  task automatic own_lane(int n, int channel, bit crc32);
    int id;
    id = 256 * (n / 2) + channel;
    map_fill(n, 255);
    for (int i = 0; i < 128; i++)
      map_code[n][i] = channel;
    write_map(n, 0, 32);
    channel_enable(n / 2, channel, n % 2, crc32);
    tx[id].bits.delete();
    tx[id].after_flag = 0;
    tx[id].idle_ones = 0;
  endtask

  task automatic run_lanes(int lanes [$], int ids [$]);
    foreach (lanes[i])
      fork
        automatic int lane = lanes[i];
        lane_start(lane, LANE_ALL, 128);
      join_none
    foreach (ids[i])
      while (tx[ids[i]].busy() || rx[ids[i]].in_frame())
        #500;
    #2000;
    foreach (lanes[i])
      lane_stop(lanes[i]);
  endtask

  // expected frames still queued after the stream has settled are missing
  task automatic tally_end(string what, int ids [$]);
    logic [31:0] lost [2];
    logic [31:0] irq_bits;
    int open;
    #5000;
    open = 0;
    foreach (ids[i]) begin
      foreach (rx[ids[i]].frames[k])
        if (!rx[ids[i]].frames[k].optional) begin
          tally_missing++;
          if (tally_missing <= tally_notes)
            note($sformatf("channel %0d.%0d: missing %s", ids[i] / 256, ids[i] % 256, rx[ids[i]].frames[k].image()));
        end
      rx[ids[i]].frames.delete();
      if (open_frame[ids[i]] != null)
        open++;
    end
    tally_on = 0;
    ahb_read(REG_FRAMES_LOST, lost[0]);
    ahb_read(REG_FRAMES_LOST + 4, lost[1]);
    ahb_read(REG_IRQ_STATUS, irq_bits);
    report_traffic();
    note($sformatf("%s: %0d frames as expected, %0d wrong, %0d not expected, %0d missing, %0d open",
                   what, tally_matched, tally_wrong, tally_stray, tally_missing, open));
    if (tally_wrong + tally_stray + tally_missing + open > 0 || lost[0] != 0 || lost[1] != 0 || irq_bits[11:10] != 0)
      fail($sformatf("%s: %0d frames as expected, %0d wrong, %0d not expected, %0d missing, %0d open; FRAMES_LOST %0d %0d, IRQ_STATUS %08x",
                     what, tally_matched, tally_wrong, tally_stray, tally_missing, open, lost[0], lost[1], irq_bits));
    check_counters();
  endtask

  function automatic void tally_start();
    tally_on = 1;
    tally_matched = 0;
    tally_wrong = 0;
    tally_stray = 0;
    tally_missing = 0;
  endfunction

  // test: misaligned frames closed by a flag that opens a good frame, every
  // slot of lane 0 at 64.6 MHz on one channel
  task automatic test_misaligned(int repeats);
    byte unsigned payload [$];
    int id;
    quiet_block();
    id = 5;
    own_lane(0, 5, 0);
    for (int r = 0; r < repeats; r++) begin
      tx[id].add_flag();
      payload.delete();
      repeat (5)
        payload.push_back(8'($urandom));
      tx[id].add_stuffed(payload, 32 + $urandom_range(1, 7));
      tx[id].add_flag();
      payload.delete();
      repeat ($urandom_range(2, 8))
        payload.push_back(8'($urandom));
      tx[id].add_frame(payload, 0, STATUS_GOOD);
      tx[id].add_flag();
    end
    lane_period[0] = 1000.0 / 64.6;
    tally_start();
    run_lanes('{0}, '{id});
    tally_end("misaligned frames", '{id});
    if (tally_matched != 2 * repeats)
      fail($sformatf("misaligned frames: %0d frames checked, expected %0d", tally_matched, 2 * repeats));
    lane_period[0] = 51.44;
  endtask

  // test: two data bits between flags make no frame; lanes 0 and 2 at
  // 64.6 MHz, one channel of each engine on every slot, a good frame in
  // place of every 30th pair
  task automatic test_bit_slices(int repeats);
    byte unsigned payload [$];
    int ids [$];
    int good;
    quiet_block();
    ids = '{6, 256 + 6};
    own_lane(0, 6, 0);
    own_lane(2, 6, 0);
    good = 0;
    foreach (ids[i]) begin
      tx[ids[i]].add_flag();
      for (int r = 1; r <= repeats; r++) begin
        payload.delete();
        if (r % 30 == 0) begin
          repeat ($urandom_range(2, 5))
            payload.push_back(8'($urandom));
          tx[ids[i]].add_frame(payload, 0, STATUS_GOOD);
          good++;
        end else begin
          payload.push_back(8'($urandom));
          tx[ids[i]].add_stuffed(payload, 2);
        end
        tx[ids[i]].add_flag();
      end
    end
    lane_period[0] = 1000.0 / 64.6;
    lane_period[2] = 1000.0 / 64.6;
    tally_start();
    run_lanes('{0, 2}, ids);
    tally_end("two-bit slices", ids);
    if (tally_matched != good)
      fail($sformatf("two-bit slices: %0d frames checked, expected %0d good frames", tally_matched, good));
    lane_period[0] = 51.44;
    lane_period[2] = 51.439;
  endtask

  // test: a stuffed zero at the end of a frame's FCS that is also the
  // leading zero of the closing flag; the last frame of each FCS has one
  // data bit past its last octet
  task automatic test_stuffed_flag(int repeats);
    byte unsigned payload [$];
    byte unsigned framed [$];
    hdlc_tx trial;
    int id;
    int bit_count;
    int tries;
    quiet_block();
    id = 7;
    tally_start();
    for (int crc32 = 0; crc32 < 2; crc32++) begin
      own_lane(0, 7, crc32);
      for (int r = 0; r <= repeats; r++) begin
        tries = 0;
        forever begin
          payload.delete();
          repeat ($urandom_range(2, 12))
            payload.push_back(8'($urandom));
          framed = payload;
          append_fcs(framed, crc32);
          bit_count = 8 * framed.size();
          if (r == repeats) begin
            framed.push_back(8'h01);
            bit_count++;
          end
          trial = new();
          trial.add_stuffed(framed, bit_count);
          // the last data bit is the fifth 1 of a run, so a zero was stuffed after it
          if (framed[(bit_count - 1) / 8][(bit_count - 1) % 8] == 1 && trial.bits[$] == 0)
            break;
          tries++;
          if (tries > 20000)
            fail("stuffed flag: no payload found whose stuffed bits end in a stuffed zero");
        end
        repeat (4)
          tx[id].add_flag();
        foreach (trial.bits[i])
          tx[id].push(trial.bits[i]);
        repeat (6)
          tx[id].push(1);
        tx[id].push(0);
        tx[id].add_flag();
      end
      run_lanes('{0}, '{id});
    end
    tally_end("flags on a stuffed zero", '{id});
    ahb_expect(REG_FRAMES_OK, 2 * repeats, "FRAMES_OK after frames closed on a stuffed zero");
    ahb_expect(REG_FRAMES_BAD, 2, "FRAMES_BAD after frames closed on a stuffed zero");
  endtask

  // test: a word that only round-robin can take, on a channel whose lane has
  // stopped, leaves while idle flags on the other lane of its engine fill S6
  // in every core cycle
  task automatic test_quiet_drain();
    byte unsigned payload [$];
    byte unsigned framed [$];
    hdlc_tx trial;
    int id;
    int flow;
    realtime ended;
    quiet_block();
    id = 9;
    flow = 10;
    own_lane(0, id, 0);
    own_lane(1, flow, 0);

    // lane 1 runs above the core clock, so its FIFO never runs dry and loses slots
    lane_period[1] = 8.0;
    lane_fifo_loss[1] = 1;
    fork
      lane_start(0, LANE_ALL, 128);
      lane_start(1, LANE_ALL, 128);
    join
    while (ch_settle[id] < 2 || ch_settle[flow] < 2)
      #100;

    // A 5-byte frame with no inserted zero ends on a lane byte, and its last
    // byte is held until the flag's leading zero. The flag's update then
    // releases word A and makes word B ready, the release hint takes A, and
    // B is left to round-robin.
    forever begin
      payload = '{8'($urandom), 8'($urandom), 8'($urandom)};
      framed = payload;
      append_fcs(framed, 0);
      trial = new();
      trial.add_stuffed(framed, 40);
      if (trial.bits.size() == 40)
        break;
    end
    tx[id].add_frame(payload, 0, STATUS_GOOD);
    tx[id].add_flag();

    // no slot of the channel follows its closing flag
    while (rx[id].frames.size() == 0)
      lane_edge(0);
    lane_mode[0] = LANE_OFF;
    ended = $realtime;

    // The flag reaches S6 about 15 core cycles after it was sent. Idle flags
    // release no word and press none, so round-robin offers B within a few
    // cycles, and the output FIFO and skid buffer add fewer than ten. 2 us is
    // 150 core cycles.
    while (rx[id].frames.size() > 0 || open_frame[id] != null) begin
      if ($realtime - ended > 2000.0)
        fail($sformatf("engine 0 channel %0d: frame not on the stream 2 us after its closing flag, with lane 1 still running",
                       id));
      #10;
    end
    note($sformatf("channel %0d with its lane stopped: frame on the stream %0.0f ns after its closing flag", id,
                   $realtime - ended));

    lane_stop(1);
    lane_period[1] = 51.441;
    drain(20);
    check_counters();
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog");
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase3_period=%f", phase3_period));
    void'($value$plusargs("phase3_us=%d", phase3_us));
    void'($value$plusargs("tally_notes=%d", tally_notes));
    void'($urandom(seed));
    if (!crc_self_test())
      fail("CRC model does not give the ISO/IEC 13239 check values");
    start_up();
    case (test_name)
      "workload": test_workload(120);
      "capacity": begin
        test_capacity(30, 2);
        test_misaligned(150);
        test_bit_slices(2000);
        test_quiet_drain();
      end
      "protocol": begin
        test_protocol(200);
        test_stuffed_flag(12);
      end
      "maps": test_maps();
      "registers": test_registers();
      "commands": test_commands();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "lane_reset": test_lane_reset();
      "misaligned": test_misaligned(150);
      "bit_slices": test_bit_slices(2000);
      "stuffed_flag": test_stuffed_flag(12);
      "quiet_drain": test_quiet_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d frames checked", frames_checked));
    $display("BENCH PASS");
    $finish;
  end

endmodule
