package hdlc_model_pkg;

  localparam int STATUS_GOOD = 0;
  localparam int STATUS_FCS = 1;
  localparam int STATUS_ABORT = 2;
  localparam int STATUS_ALIGN = 3;
  localparam int STATUS_SHORT = 4;
  localparam int STATUS_LONG = 5;
  localparam int STATUS_OVERFLOW = 6;
  localparam int STATUS_DISABLED = 7;

  localparam logic [15:0] CRC16_RESIDUE = 16'hF0B8;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  // ISO/IEC 13239 frame check sequences, bits taken least significant first
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h000000, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic void append_fcs(ref byte unsigned data[$], input bit crc32);
    logic [15:0] crc16;
    logic [31:0] crc32_value;
    crc16 = 16'hFFFF;
    crc32_value = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc16 = crc16_byte(crc16, data[i]);
      crc32_value = crc32_byte(crc32_value, data[i]);
    end
    crc16 = ~crc16;
    crc32_value = ~crc32_value;
    if (crc32) begin
      for (int i = 0; i < 4; i++)
        data.push_back(crc32_value[8*i +: 8]);
    end else begin
      data.push_back(crc16[7:0]);
      data.push_back(crc16[15:8]);
    end
  endfunction

  function automatic bit residue_good(const ref byte unsigned data[$], input int count, input bit crc32);
    logic [15:0] crc16;
    logic [31:0] crc32_value;
    crc16 = 16'hFFFF;
    crc32_value = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc16 = crc16_byte(crc16, data[i]);
      crc32_value = crc32_byte(crc32_value, data[i]);
    end
    return crc32 ? crc32_value == CRC32_RESIDUE : crc16 == CRC16_RESIDUE;
  endfunction

  // known check values of "123456789"
  function automatic bit crc_self_test();
    byte unsigned text[$];
    logic [15:0] crc16;
    logic [31:0] crc32_value;
    byte unsigned framed[$];
    crc16 = 16'hFFFF;
    crc32_value = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++)
      text.push_back(8'h31 + i);
    foreach (text[i]) begin
      crc16 = crc16_byte(crc16, text[i]);
      crc32_value = crc32_byte(crc32_value, text[i]);
    end
    if (~crc16 != 16'h906E)
      return 0;
    if (~crc32_value != 32'hCBF43926)
      return 0;
    framed = text;
    append_fcs(framed, 0);
    if (!residue_good(framed, framed.size(), 0))
      return 0;
    framed = text;
    append_fcs(framed, 1);
    return residue_good(framed, framed.size(), 1);
  endfunction

  class hdlc_frame;
    byte unsigned data[$];
    int status = 0;
    int whole = 0;
    int channel = 0;
    bit optional = 0;
    bit wild = 0;

    function string image();
      string text;
      text = $sformatf("status %0d, %0d bytes:", status, data.size());
      foreach (data[i]) begin
        if (i == 24) begin
          text = {text, " ..."};
          break;
        end
        text = {text, $sformatf(" %02x", data[i])};
      end
      return text;
    endfunction
  endclass

  class egress_word;
    logic [31:0] data = 0;
    int bytes = 0;
    bit sof = 0;
    bit eof = 0;
    int status = 0;
  endclass

  // a frame as collected from the egress stream
  class egress_frame;
    hdlc_frame frame;
    egress_word words[$];

    function new();
      frame = new();
    endfunction
  endclass

  // words that a frame leaves as on the egress stream
  function automatic void frame_words(hdlc_frame frame, int count, ref egress_word words[$]);
    int word_count;
    words.delete();
    word_count = (count + 3) / 4;
    for (int w = 0; w < word_count; w++) begin
      egress_word word;
      word = new();
      word.data = 0;
      word.sof = w == 0;
      word.eof = w == word_count - 1;
      word.bytes = word.eof ? count - 4 * w : 4;
      word.status = word.eof ? frame.status : 0;
      for (int b = 0; b < word.bytes; b++)
        word.data[8*b +: 8] = frame.data[4*w + b];
      words.push_back(word);
    end
  endfunction

  // transmit side: bit queue of one channel, first bit in time at the front
  class hdlc_tx;
    bit bits[$];
    longint pushed = 0;
    bit idle_ones = 0;
    bit after_flag = 0;
    int frames_queued = 0;

    function void push(bit value);
      bits.push_back(value);
      pushed++;
    endfunction

    function void add_flag();
      push(0);
      repeat (6) push(1);
      push(0);
      after_flag = 1;
    endfunction

    // a second flag that reuses the closing zero of the one before
    function void add_shared_zero_flag();
      if (!after_flag)
        add_flag();
      repeat (6) push(1);
      push(0);
      after_flag = 1;
    endfunction

    function void add_ones(int count);
      repeat (count) push(1);
      after_flag = 0;
    endfunction

    // mark idle after the closing flag of the last frame
    function void add_idle_ones(int count);
      if (!after_flag)
        add_flag();
      add_ones(count);
    endfunction

    function void add_stuffed(const ref byte unsigned data[$], input int bit_count);
      int ones = 0;
      for (int i = 0; i < bit_count; i++) begin
        bit value;
        value = data[i / 8][i % 8];
        push(value);
        ones = value ? ones + 1 : 0;
        if (ones == 5) begin
          push(0);
          ones = 0;
        end
      end
      after_flag = 0;
    endfunction

    // kind is the intended status; SHORT and ABORT frames carry no FCS, and
    // extra is the number of odd bits of an ALIGN frame
    function void add_frame(byte unsigned payload[$], bit crc32, int kind, int extra = 0);
      byte unsigned data[$];
      data = payload;
      if (kind != STATUS_ABORT && kind != STATUS_SHORT)
        append_fcs(data, crc32);
      if (kind == STATUS_FCS)
        data[data.size() - 1] = data[data.size() - 1] ^ (8'h01 << (frames_queued % 8));
      if (kind == STATUS_ALIGN) begin
        data.push_back(8'($urandom));
        if (!after_flag)
          add_flag();
        add_stuffed(data, 8 * (data.size() - 1) + extra);
      end else begin
        if (!after_flag)
          add_flag();
        add_stuffed(data, 8 * data.size());
      end
      if (kind == STATUS_ABORT)
        add_ones(7 + $urandom_range(0, 3));
      frames_queued++;
    endfunction

    // places a frame so that its last data bit is the first bit of a lane
    // byte and the abort fills the rest of that byte
    function void add_abort_after_byte(byte unsigned payload[$]);
      hdlc_tx trial;
      trial = new();
      trial.add_stuffed(payload, 8 * payload.size());
      if (!after_flag)
        add_flag();
      add_ones(7);
      while ((pushed + 8 + trial.bits.size() - 1) % 8 != 0)
        push(1);
      add_flag();
      foreach (trial.bits[i])
        push(trial.bits[i]);
      add_ones(7);
      after_flag = 0;
      frames_queued++;
    endfunction

    // places a frame so that its first data bit is bit offset of a lane byte
    function void add_frame_at(byte unsigned payload[$], bit crc32, int offset);
      if (!after_flag)
        add_flag();
      add_ones(7);
      while ((pushed + 8) % 8 != offset)
        push(1);
      add_flag();
      add_frame(payload, crc32, STATUS_GOOD);
    endfunction

    // a flag whose closing zero is bit pos of a lane byte, an abort right
    // after it, then bits that form bytes only if the abort is missed
    function void add_abort_after_flag_at(int pos);
      byte unsigned junk[$];
      if (!after_flag)
        add_flag();
      add_ones(7);
      while ((pushed + 7) % 8 != pos)
        push(1);
      add_flag();
      add_ones(7);
      push(0);
      repeat (3)
        junk.push_back(8'($urandom));
      add_stuffed(junk, 24);
      add_flag();
    endfunction

    function byte unsigned next_byte();
      byte unsigned value;
      while (bits.size() < 8) begin
        if (idle_ones)
          add_idle_ones(8);
        else
          add_flag();
      end
      for (int i = 7; i >= 0; i--)
        value[i] = bits.pop_front();
      return value;
    endfunction

    function bit busy();
      return bits.size() >= 8;
    endfunction
  endclass

  // receive side: turns the bits that reach a channel into frames
  typedef enum int {RX_OFF, RX_HUNT, RX_IDLE, RX_FRAME, RX_DISCARD} rx_state_t;

  // A data zero and the run of ones after it are held back until the run
  // ends, since they open a flag if the run reaches six. Only bits ahead of
  // a flag's leading zero form bytes, and that zero may be a stuffed one.
  class hdlc_rx;
    bit crc32 = 0;
    int max_len = 1600;
    rx_state_t state = RX_OFF;
    int ones = 0;
    bit zero_was_data = 0;
    int acc_count = 0;
    logic [7:0] acc = 0;
    byte unsigned data[$];
    hdlc_frame frames[$];
    int channel = 0;
    bit wild_next = 0;

    function void emit(int status, int whole);
      hdlc_frame frame;
      frame = new();
      frame.data = data;
      frame.status = status;
      frame.whole = whole;
      frame.channel = channel;
      frame.optional = whole == 0;
      frame.wild = wild_next;
      wild_next = 0;
      frames.push_back(frame);
      data.delete();
    endfunction

    // a cut frame ends with its bytes; the held bits may complete one more,
    // since no flag came to drop them
    function void command(bit enable, bit crc32_mode);
      int whole;
      int count;
      logic [7:0] last;
      if (state == RX_FRAME) begin
        whole = data.size();
        last = acc;
        count = acc_count;
        if (zero_was_data) begin
          last[count] = 0;
          count++;
        end
        for (int i = 0; i < ones && i < 5 && count < 8; i++) begin
          last[count] = 1;
          count++;
        end
        if (count == 8)
          data.push_back(last);
        emit(STATUS_DISABLED, whole);
      end
      data.delete();
      acc_count = 0;
      ones = 0;
      zero_was_data = 0;
      crc32 = crc32_mode;
      state = enable ? RX_HUNT : RX_OFF;
    endfunction

    function void reset();
      data.delete();
      frames.delete();
      acc_count = 0;
      ones = 0;
      zero_was_data = 0;
      state = RX_OFF;
    endfunction

    function void form_byte(logic [7:0] value);
      if (state == RX_IDLE) begin
        state = RX_FRAME;
        data.delete();
      end
      if (data.size() >= max_len) begin
        emit(STATUS_LONG, data.size());
        state = RX_DISCARD;
        return;
      end
      data.push_back(value);
    endfunction

    function void data_bit(bit value);
      if (state != RX_IDLE && state != RX_FRAME)
        return;
      acc[acc_count] = value;
      acc_count++;
      if (acc_count == 8) begin
        acc_count = 0;
        form_byte(acc);
      end
    endfunction

    // a zero ends the run of ones below six, so the held bits are data
    function void release_held();
      if (zero_was_data)
        data_bit(0);
      for (int i = 0; i < ones && i < 5; i++)
        data_bit(1);
      zero_was_data = 0;
    endfunction

    // the held bits belong to the flag; 1 to 7 data bits after the last
    // octet make an alignment frame of the whole octets, or no frame at all
    function void on_flag();
      int whole;
      int status;
      if (state == RX_FRAME) begin
        whole = data.size();
        if (acc_count != 0)
          status = STATUS_ALIGN;
        else if (whole < (crc32 ? 6 : 4))
          status = STATUS_SHORT;
        else if (!residue_good(data, whole, crc32))
          status = STATUS_FCS;
        else
          status = STATUS_GOOD;
        emit(status, whole);
      end
      if (state != RX_OFF)
        state = RX_IDLE;
      acc_count = 0;
      zero_was_data = 0;
    endfunction

    // the zero ahead of the seven ones is a data bit; the ones themselves
    // may complete one more byte, which can also open a frame of its own
    function void on_abort();
      if (zero_was_data)
        data_bit(0);
      zero_was_data = 0;
      if (state == RX_FRAME)
        emit(STATUS_ABORT, data.size());
      else if (state == RX_IDLE && acc_count > 0)
        emit(STATUS_ABORT, 0);
      if (state != RX_OFF)
        state = RX_HUNT;
      acc_count = 0;
    endfunction

    function void push_bit(bit value);
      if (state == RX_OFF)
        return;
      if (!value) begin
        if (ones == 6) begin
          on_flag();
        end else if (ones == 5) begin
          release_held();
        end else if (ones < 5) begin
          release_held();
          zero_was_data = 1;
        end else begin
          zero_was_data = 1;
        end
        ones = 0;
      end else begin
        if (ones < 7)
          ones++;
        if (ones == 7)
          on_abort();
      end
    endfunction

    function void push_byte(byte unsigned value);
      for (int i = 7; i >= 0; i--)
        push_bit(value[i]);
    endfunction

    function bit in_frame();
      return state == RX_FRAME;
    endfunction
  endclass

  // A frame closed by a flag carries exactly its whole octets. An aborted
  // frame may carry one more byte of any value, and a frame cut by a command
  // the byte that its held bits complete.
  function automatic bit frame_matches(hdlc_frame expected, hdlc_frame got);
    if (got.status != expected.status)
      return 0;
    if (expected.status == STATUS_ABORT) begin
      if (got.data.size() < expected.whole || got.data.size() > expected.whole + 1)
        return 0;
      for (int i = 0; i < expected.whole; i++)
        if (got.data[i] != expected.data[i])
          return 0;
      return 1;
    end
    if (expected.status == STATUS_DISABLED) begin
      if (got.data.size() < expected.whole || got.data.size() > expected.data.size())
        return 0;
    end else if (got.data.size() != expected.data.size()) begin
      return 0;
    end
    foreach (got.data[i])
      if (got.data[i] != expected.data[i])
        return 0;
    return 1;
  endfunction

  // a frame cut short by a lost byte or a command carries a leading part
  function automatic bit frame_is_prefix(hdlc_frame expected, hdlc_frame got);
    if (got.data.size() == 0 || got.data.size() > expected.data.size())
      return 0;
    foreach (got.data[i])
      if (got.data[i] != expected.data[i])
        return 0;
    return 1;
  endfunction

endpackage
