module egress_sched (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       in_valid,
  input  logic [1:0][31:0] in_data,
  input  logic [1:0][7:0]  in_channel,
  input  logic [1:0]       in_sof,
  input  logic [1:0]       in_eof,
  input  logic [1:0][2:0]  in_bytes,
  input  logic [1:0][2:0]  in_status,
  output logic [1:0]       in_pop,

  output logic             eg_valid,
  input  logic             eg_ready,
  output logic [31:0]      eg_data,
  output logic [8:0]       eg_chan,
  output logic             eg_sof,
  output logic             eg_eof,
  output logic [2:0]       eg_bytes,
  output logic [2:0]       eg_status,

  output logic [1:0]       frame_good,
  output logic [1:0]       frame_bad
);

  typedef struct packed {
    logic [31:0] data;
    logic [8:0]  chan;
    logic        sof;
    logic        eof;
    logic [2:0]  bytes;
    logic [2:0]  status;
  } word_t;

  logic  last_engine;
  logic  pick_engine;
  logic  take;
  word_t incoming;
  word_t skid;
  logic  skid_valid;
  logic  advance;

  // alternate between the engines when both offer a word
  assign pick_engine = (&in_valid) ? !last_engine : in_valid[1];
  assign take = |in_valid && !skid_valid;
  assign in_pop[0] = take && !pick_engine;
  assign in_pop[1] = take && pick_engine;
  assign incoming = '{data: in_data[pick_engine], chan: {pick_engine, in_channel[pick_engine]},
                      sof: in_sof[pick_engine], eof: in_eof[pick_engine],
                      bytes: in_bytes[pick_engine], status: in_status[pick_engine]};

  // two-entry skid buffer, so eg_ready loads only the output stage
  assign advance = !eg_valid || eg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 1'b0;
      skid_valid <= 1'b0;
      skid <= '0;
      eg_valid <= 1'b0;
      eg_data <= '0;
      eg_chan <= '0;
      eg_sof <= 1'b0;
      eg_eof <= 1'b0;
      eg_bytes <= '0;
      eg_status <= '0;
    end else begin
      if (take) begin
        last_engine <= pick_engine;
      end
      if (advance) begin
        if (skid_valid) begin
          {eg_data, eg_chan, eg_sof, eg_eof, eg_bytes, eg_status} <= skid;
          eg_valid <= 1'b1;
          skid_valid <= 1'b0;
        end else if (take) begin
          {eg_data, eg_chan, eg_sof, eg_eof, eg_bytes, eg_status} <= incoming;
          eg_valid <= 1'b1;
        end else begin
          eg_valid <= 1'b0;
        end
      end else if (take) begin
        skid <= incoming;
        skid_valid <= 1'b1;
      end
    end
  end

  // frame counters count when the last word is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_good <= '0;
      frame_bad <= '0;
    end else begin
      frame_good[0] <= eg_valid && eg_ready && eg_eof && !eg_chan[8] && eg_status == 3'd0;
      frame_good[1] <= eg_valid && eg_ready && eg_eof && eg_chan[8] && eg_status == 3'd0;
      frame_bad[0] <= eg_valid && eg_ready && eg_eof && !eg_chan[8] && eg_status != 3'd0;
      frame_bad[1] <= eg_valid && eg_ready && eg_eof && eg_chan[8] && eg_status != 3'd0;
    end
  end

endmodule
