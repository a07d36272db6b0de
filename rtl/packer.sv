module packer #(
  parameter int CHANNELS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        op_valid,
  input  logic        op_command,
  input  logic [7:0]  op_channel,
  input  logic        byte_valid,
  input  logic        byte_two,
  input  logic        byte_first,
  input  logic [1:0]  byte_pos,
  input  logic        store_valid,
  input  logic        store_two,
  input  logic [1:0]  store_pos,
  input  logic [7:0]  store_data,
  input  logic [7:0]  store_next,
  input  logic        end_valid,
  input  logic [2:0]  end_status,

  input  logic        hint3_valid,
  input  logic [7:0]  hint3_channel,
  input  logic        hint4_valid,
  input  logic [7:0]  hint4_channel,

  output logic        pack_csb0,
  output logic [3:0]  pack_wmask0,
  output logic [8:0]  pack_addr0,
  output logic [31:0] pack_din0,
  output logic        pack_csb1,
  output logic [8:0]  pack_addr1,
  input  logic [31:0] pack_dout1,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_channel,
  output logic        out_sof,
  output logic        out_eof,
  output logic [2:0]  out_bytes,
  output logic [2:0]  out_status,
  input  logic        out_pop,

  output logic        frame_lost
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] HELD = 2'd2;
  localparam logic [1:0] READY = 2'd3;

  localparam logic [2:0] OVERFLOW = 3'd6;
  localparam logic [2:0] DISABLED = 3'd7;

  typedef struct packed {
    logic [1:0] state;
    logic       mark;
    logic       sof;
    logic       eof;
    logic [1:0] last;
    logic [2:0] status;
  } word_t;

  typedef struct packed {
    word_t [1:0] words;
    logic        pointer;
    logic        dropping;
  } entry_t;

  typedef struct packed {
    logic [7:0] channel;
    logic       sof;
    logic       eof;
    logic [1:0] last;
    logic [2:0] status;
  } meta_t;

  typedef struct packed {
    logic       word;
    logic       ready;
    logic       sof;
    logic       eof;
    logic [1:0] last;
    logic [2:0] status;
  } choice_t;

  entry_t  [CHANNELS-1:0] table_entries;
  choice_t [CHANNELS-1:0] drain_choice;
  logic   [255:0]        ready_any;
  logic   [255:0]        pressing;

  // S6 read-modify-write
  logic        rmw_valid;
  logic        rmw_command;
  logic [7:0]  rmw_channel;
  logic        rmw_byte_valid;
  logic        rmw_byte_two;
  logic        rmw_first;
  logic [1:0]  rmw_pos;
  logic        rmw_store_valid;
  logic        rmw_store_two;
  logic [1:0]  rmw_store_pos;
  logic [7:0]  rmw_store_data;
  logic [7:0]  rmw_store_next;
  logic        commit;
  logic        commit_first;
  logic [1:0]  commit_pos;
  logic        rmw_end_valid;
  logic [2:0]  rmw_end_status;
  logic        rmw_bypass;
  entry_t      rmw_read;
  entry_t      rmw_last;
  entry_t      current;
  entry_t      updated;
  entry_t      table_data;
  logic        clearing;
  logic        dropping;
  logic        write_valid;
  logic        write_word;
  logic        lost;

  // S7 byte write
  logic        write_pending;
  logic [8:0]  write_address;
  logic [1:0]  write_pos;
  logic        write_two;
  logic [7:0]  write_byte;
  logic [7:0]  write_next;

  // drain
  localparam int GROUPS = (CHANNELS + 15) / 16;

  logic [GROUPS-1:0]      group_after;
  logic [GROUPS-1:0]      group_at;
  logic [15:0]            member_after;
  logic [GROUPS*16-1:0]   rr_request;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_before;
  logic [GROUPS-1:0]      group_first;
  logic [15:0]            members;
  logic [15:0]            member_before;
  logic [15:0]            member_first;
  logic [3:0]             group_index;
  logic [3:0]             member_index;
  logic        releasing;
  logic        near_valid;
  logic [7:0]  near_channel;
  logic        far_valid;
  logic [7:0]  far_channel;
  logic        release_valid;
  logic [7:0]  release_channel;
  logic        rr_valid;
  logic [7:0]  rr_candidate;
  logic        rr_advance;
  logic [2:0]  occupancy;
  logic        room;
  logic        pick_valid;
  logic [7:0]  pick_channel;
  logic        pick_word;
  choice_t     pick_meta;

  logic        r1_valid;
  logic        r1_word;
  meta_t       r1_meta;
  logic        r2_valid;
  meta_t       r2_meta;
  logic        r3_valid;
  meta_t       r3_meta;
  logic [31:0] r3_data;

  meta_t       fifo_meta [4];
  logic [31:0] fifo_data [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;

  // Open every clock gate during reset and in the first cycle after it, so that the table also
  // clears where a simulator applies the asynchronous reset only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
    end else begin
      clearing <= 1'b0;
    end
  end

  assign table_data = clearing ? '0 : updated;

  // state table, one clock gate per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic       entry_write;
    logic       entry_drain;
    logic       gated_clk;
    entry_t     stored;
    entry_t     entry;
    logic [1:0] taken;
    logic       older;

    assign entry_write = (rmw_valid && rmw_channel == 8'(c)) || clearing;
    assign entry_drain = pick_valid && pick_channel == 8'(c);

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= table_data;
      end
    end

    // The drain owns one bit per word, so the gated entry needs no hold path.
    // A ready word whose mark equals its taken bit has left and counts as empty.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taken <= '0;
      end else if (entry_drain) begin
        taken[pick_word] <= stored.words[pick_word].mark;
      end
    end

    always_comb begin
      entry = stored;
      for (int w = 0; w < 2; w++) begin
        if (stored.words[w].state == READY && stored.words[w].mark == taken[w]) begin
          entry.words[w].state = EMPTY;
        end
      end
    end

    assign table_entries[c] = entry;
    assign ready_any[c] = entry.words[0].state == READY || entry.words[1].state == READY;

    // A ready word is pressing once the word after it has taken a byte, so that a channel with a
    // slot every other cycle is served within the four bytes that fill its next word.
    assign pressing[c] = entry.words[entry.pointer].state == READY
                         || (entry.words[entry.pointer].state != EMPTY && entry.words[!entry.pointer].state == READY);

    // the older ready word is the one at the fill pointer
    assign older = entry.words[entry.pointer].state == READY ? entry.pointer : !entry.pointer;
    assign drain_choice[c] = '{word: older, ready: entry.words[older].state == READY,
                               sof: entry.words[older].sof, eof: entry.words[older].eof,
                               last: entry.words[older].last, status: entry.words[older].status};
  end

  if (CHANNELS < 256) begin : g_pad
    assign ready_any[255:CHANNELS] = '0;
    assign pressing[255:CHANNELS] = '0;
  end

  // S5 entry read; the entry that S6 writes in the same cycle is taken from its copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
      rmw_command <= 1'b0;
      rmw_channel <= '0;
      rmw_byte_valid <= 1'b0;
      rmw_byte_two <= 1'b0;
      rmw_first <= 1'b0;
      rmw_pos <= '0;
      rmw_store_valid <= 1'b0;
      rmw_store_two <= 1'b0;
      rmw_store_pos <= '0;
      rmw_store_data <= '0;
      rmw_store_next <= '0;
      rmw_end_valid <= 1'b0;
      rmw_end_status <= '0;
      rmw_bypass <= 1'b0;
      rmw_read <= '0;
      rmw_last <= '0;
    end else begin
      rmw_valid <= op_valid;
      rmw_command <= op_command;
      rmw_channel <= op_channel;
      rmw_byte_valid <= byte_valid;
      rmw_byte_two <= byte_two;
      rmw_first <= byte_first;
      rmw_pos <= byte_pos;
      rmw_store_valid <= store_valid;
      rmw_store_two <= store_two;
      rmw_store_pos <= store_pos;
      rmw_store_data <= store_data;
      rmw_store_next <= store_next;
      rmw_end_valid <= end_valid;
      rmw_end_status <= end_status;
      rmw_bypass <= op_valid && rmw_valid && op_channel == rmw_channel;
      rmw_read <= table_entries[op_channel];
      rmw_last <= updated;
    end
  end

  // S6 byte and frame end
  always_comb begin
    current = rmw_bypass ? rmw_last : rmw_read;
    // the word that the drain took in the previous cycle has left since the read
    if (r1_valid && r1_meta.channel == rmw_channel) begin
      current.words[r1_word].state = EMPTY;
    end
    updated = current;
    dropping = current.dropping;
    write_valid = 1'b0;
    write_word = current.pointer;
    lost = 1'b0;
    commit = 1'b0;
    commit_first = 1'b0;
    commit_pos = 2'd0;

    if (rmw_command) begin
      if (current.words[current.pointer].state == FILLING || current.words[current.pointer].state == HELD) begin
        updated.words[current.pointer].state = READY;
        updated.words[current.pointer].mark = !current.words[current.pointer].mark;
        updated.words[current.pointer].eof = 1'b1;
        updated.words[current.pointer].status = DISABLED;
        updated.pointer = !current.pointer;
      end
      dropping = 1'b0;
    end else begin
      // one or two bytes are taken in order, the second in the next lane
      for (int k = 0; k < 2; k++) begin
        commit = rmw_byte_valid && (k == 0 || rmw_byte_two);
        commit_first = k == 0 && rmw_first;
        commit_pos = rmw_pos + 2'(k);
        if (commit && commit_first) begin
          dropping = 1'b0;
          if (updated.words[updated.pointer].state == EMPTY) begin
            updated.words[updated.pointer] = '{state: FILLING, mark: updated.words[updated.pointer].mark,
                                               sof: 1'b1, eof: 1'b0, last: 2'd0, status: 3'd0};
          end else begin
            lost = 1'b1;
            dropping = 1'b1;
          end
        end else if (commit && !dropping) begin
          if (commit_pos != 2'd0) begin
            updated.words[updated.pointer].last = commit_pos;
            updated.words[updated.pointer].state = commit_pos == 2'd3 ? HELD : FILLING;
          end else if (updated.words[!updated.pointer].state == EMPTY) begin
            // the held word leaves now that the frame goes on
            updated.words[!updated.pointer] = '{state: FILLING, mark: updated.words[!updated.pointer].mark,
                                                sof: 1'b0, eof: 1'b0, last: 2'd0, status: 3'd0};
            updated.words[updated.pointer].state = READY;
            updated.words[updated.pointer].mark = !updated.words[updated.pointer].mark;
            updated.pointer = !updated.pointer;
          end else begin
            updated.words[updated.pointer].state = READY;
            updated.words[updated.pointer].mark = !updated.words[updated.pointer].mark;
            updated.words[updated.pointer].eof = 1'b1;
            updated.words[updated.pointer].status = OVERFLOW;
            updated.pointer = !updated.pointer;
            dropping = 1'b1;
          end
        end
      end

      // The bytes go to the word at the fill pointer. A byte for lane 3 is also stored ahead of
      // being taken, while that word is still filling.
      write_valid = rmw_store_valid && !dropping;
      write_word = updated.pointer;

      if (rmw_end_valid) begin
        if (!dropping && (updated.words[updated.pointer].state == FILLING || updated.words[updated.pointer].state == HELD)) begin
          updated.words[updated.pointer].state = READY;
          updated.words[updated.pointer].mark = !updated.words[updated.pointer].mark;
          updated.words[updated.pointer].eof = 1'b1;
          updated.words[updated.pointer].status = rmw_end_status;
          updated.pointer = !updated.pointer;
        end
        dropping = 1'b0;
      end
    end
    updated.dropping = dropping;
  end

  // S7 byte write into the packing SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_pos <= '0;
      write_two <= 1'b0;
      write_byte <= '0;
      write_next <= '0;
      frame_lost <= 1'b0;
    end else begin
      write_pending <= rmw_valid && write_valid;
      write_address <= {rmw_channel, write_word};
      write_pos <= rmw_store_pos;
      write_two <= rmw_store_two;
      write_byte <= rmw_store_data;
      write_next <= rmw_store_next;
      frame_lost <= rmw_valid && lost;
    end
  end

  assign pack_csb0 = !write_pending;
  assign pack_addr0 = write_address;
  assign pack_wmask0 = (write_two ? 4'b0011 : 4'b0001) << write_pos;
  assign pack_din0 = !write_two ? {4{write_byte}}
                     : write_pos[0] ? {write_byte, write_next, write_byte, write_next}
                     : {write_next, write_byte, write_next, write_byte};

  // drain candidates for the next cycle: a channel whose slot is in S4 or S3 and whose ready
  // word is pressing, the channel whose S6 update releases a word, then round-robin; a hint
  // for the channel taken in this cycle is dropped, since its word has left
  assign releasing = rmw_valid && (rmw_command || rmw_end_valid
                                   || (rmw_byte_valid && !rmw_first && rmw_pos == 2'd0)
                                   || (rmw_byte_valid && rmw_byte_two && rmw_pos == 2'd3));

  // Round-robin over registered masks of the channels after the candidate, all channels in the
  // cycle after none was left. The masks come with the candidate from the same search, so that no
  // decode of the candidate is needed. A candidate that lost to a hint or found no room is kept.
  assign rr_advance = !rr_valid || (!near_valid && !far_valid && !release_valid && room);

  always_comb begin
    for (int c = 0; c < GROUPS * 16; c++) begin
      rr_request[c] = ready_any[c] && (group_after[c / 16] || (group_at[c / 16] && member_after[c % 16]));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |rr_request[16*g +: 16];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_before[g] = |(group_any & GROUPS'((1 << g) - 1));
    end
    group_first = group_any & ~group_before;

    members = '0;
    group_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      members = members | ({16{group_first[g]}} & rr_request[16*g +: 16]);
      group_index = group_index | ({4{group_first[g]}} & 4'(g));
    end
    for (int k = 0; k < 16; k++) begin
      member_before[k] = |(members & 16'((1 << k) - 1));
    end
    member_first = members & ~member_before;

    member_index = '0;
    for (int k = 0; k < 16; k++) begin
      member_index = member_index | ({4{member_first[k]}} & 4'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_channel <= '0;
      far_valid <= 1'b0;
      far_channel <= '0;
      release_valid <= 1'b0;
      release_channel <= '0;
      rr_valid <= 1'b0;
      rr_candidate <= '0;
      group_after <= '1;
      group_at <= '0;
      member_after <= '0;
    end else begin
      near_valid <= hint4_valid && pressing[hint4_channel] && !(pick_valid && pick_channel == hint4_channel);
      near_channel <= hint4_channel;
      far_valid <= hint3_valid && pressing[hint3_channel] && !(pick_valid && pick_channel == hint3_channel);
      far_channel <= hint3_channel;
      release_valid <= releasing;
      release_channel <= rmw_channel;
      if (rr_advance) begin
        rr_valid <= |group_any;
        rr_candidate <= {group_index, member_index};
        group_after <= (|group_any) ? group_before : '1;
        group_at <= group_first;
        member_after <= member_before;
      end
    end
  end

  // take: a candidate may have been served already, and then the cycle is lost
  assign occupancy = fifo_count + {2'd0, r1_valid} + {2'd0, r2_valid} + {2'd0, r3_valid};
  assign room = occupancy != 3'd4 || out_pop;
  assign pick_channel = near_valid ? near_channel : far_valid ? far_channel : release_valid ? release_channel : rr_candidate;
  assign pick_meta = drain_choice[pick_channel];
  assign pick_word = pick_meta.word;
  assign pick_valid = room && (near_valid || far_valid || release_valid || rr_valid) && pick_meta.ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_word <= 1'b0;
      r1_meta <= '0;
      r2_valid <= 1'b0;
      r2_meta <= '0;
      r3_valid <= 1'b0;
      r3_meta <= '0;
    end else begin
      r1_valid <= pick_valid;
      if (pick_valid) begin
        r1_word <= pick_word;
        r1_meta <= '{channel: pick_channel, sof: pick_meta.sof, eof: pick_meta.eof, last: pick_meta.last, status: pick_meta.status};
      end
      r2_valid <= r1_valid;
      r2_meta <= r1_meta;
      r3_valid <= r2_valid;
      r3_meta <= r2_meta;
    end
  end

  assign pack_csb1 = !r1_valid;
  assign pack_addr1 = {r1_meta.channel, r1_word};

  // SRAM output, registered with no logic ahead
  always_ff @(posedge clk) begin
    r3_data <= pack_dout1;
  end

  // output FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (r3_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (out_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, r3_valid} - {2'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (r3_valid) begin
      fifo_meta[fifo_write] <= r3_meta;
      fifo_data[fifo_write] <= r3_data;
    end
  end

  assign out_valid = fifo_count != 3'd0;
  assign out_data = fifo_data[fifo_read];
  assign out_channel = fifo_meta[fifo_read].channel;
  assign out_sof = fifo_meta[fifo_read].sof;
  assign out_eof = fifo_meta[fifo_read].eof;
  assign out_bytes = {1'b0, fifo_meta[fifo_read].last} + 3'd1;
  assign out_status = fifo_meta[fifo_read].status;

  // a drain read never meets the write of the same word
  assert property (@(posedge clk) !(r1_valid && write_pending && pack_addr1 == write_address));

endmodule
