module reg_file #(
  parameter int CHANNELS = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             irq_level,

  output logic [3:0]       map_csb0,
  output logic [3:0]       map_web0,
  output logic [3:0][8:0]  map_addr0,
  output logic [31:0]      map_din0,
  input  logic [3:0][31:0] map_dout0,
  input  logic [3:0]       lookup_en,
  input  logic [3:0][8:0]  lookup_addr,

  output logic [1:0]       cmd_valid,
  output logic [1:0][10:0] cmd_data,
  input  logic [1:0]       cmd_ready,
  input  logic [1:0]       engine_ready,

  input  logic [3:0]       parity_error,
  input  logic [3:0]       fifo_overflow,
  input  logic [1:0]       map_error,
  input  logic [1:0]       frame_lost,
  input  logic [1:0]       frame_good,
  input  logic [1:0]       frame_bad,
  input  logic [3:0]       lane_in_frame,
  output logic [13:0]      max_len
);

  localparam logic [31:0] IDENTITY = 32'h4A48_0100;

  typedef enum logic [2:0] {
    IDLE,
    MAP_WRITE,
    MAP_READ,
    MAP_DATA,
    COMMAND
  } state_t;

  state_t      state;
  logic [13:0] irq_status;
  logic [13:0] irq_enable;
  logic [11:0] chan_cmd;
  logic [15:0] counters [16];
  logic [15:0] counter_events;
  logic [1:0]  map_lane;
  logic [8:0]  map_word;
  logic [1:0]  command_pending;
  logic [10:0] command;

  logic        write_request;
  logic        read_request;
  logic        config_select;
  logic        counter_select;
  logic        map_select;
  logic        command_valid;
  logic [13:0] irq_clear;
  logic [13:0] irq_events;
  logic        map_conflict;
  logic [31:0] read_data;

  // decode
  assign write_request = reg_req && reg_write;
  assign read_request = reg_req && !reg_write;
  assign config_select = reg_addr[15:5] == 11'd0 && reg_addr[1:0] == 2'd0;
  assign counter_select = reg_addr[15:6] == 10'd4 && reg_addr[1:0] == 2'd0;
  assign map_select = reg_addr[15:13] == 3'b001 && reg_addr[1:0] == 2'd0;
  assign command_valid = {1'b0, reg_wdata[7:0]} < 9'(CHANNELS) && reg_wdata[7:0] != 8'd255;

  // events
  assign counter_events = {frame_lost, frame_bad, frame_good, map_error, fifo_overflow, parity_error};
  assign irq_events = {frame_bad, frame_lost, map_error, fifo_overflow, parity_error};
  assign irq_clear = write_request && config_select && reg_addr[4:2] == 3'd4 ? reg_wdata[13:0] : 14'd0;

  // counters saturate, and an event in the cycle of a clearing write leaves 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        counters[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write_request && counter_select && reg_addr[5:2] == 4'(i)) begin
          counters[i] <= {15'd0, counter_events[i]};
        end else if (counter_events[i] && counters[i] != 16'hFFFF) begin
          counters[i] <= counters[i] + 16'd1;
        end
      end
    end
  end

  // configuration and interrupt status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_len <= 14'd1600;
      irq_enable <= '0;
      irq_status <= '0;
      chan_cmd <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write_request && config_select) begin
        case (reg_addr[4:2])
          3'd3: max_len <= reg_wdata[13:0];
          3'd5: irq_enable <= reg_wdata[13:0];
          3'd6: chan_cmd <= reg_wdata[11:0];
          default: ;
        endcase
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // register read
  always_comb begin
    read_data = '0;
    if (config_select) begin
      case (reg_addr[4:2])
        3'd0: read_data = IDENTITY;
        3'd1: read_data = 32'(CHANNELS);
        3'd2: read_data = {24'd0, lane_in_frame, 2'd0, engine_ready};
        3'd3: read_data = {18'd0, max_len};
        3'd4: read_data = {18'd0, irq_status};
        3'd5: read_data = {18'd0, irq_enable};
        3'd6: read_data = {20'd0, chan_cmd};
        default: read_data = '0;
      endcase
    end else if (counter_select) begin
      read_data = {16'd0, counters[reg_addr[5:2]]};
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      map_lane <= '0;
      map_word <= '0;
      map_din0 <= '0;
      command_pending <= '0;
      command <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            map_lane <= reg_addr[12:11];
            map_word <= reg_addr[10:2];
            map_din0 <= reg_wdata;
            command <= {reg_wdata[11:9], reg_wdata[7:0]};
            if (map_select) begin
              state <= reg_write ? MAP_WRITE : MAP_READ;
            end else if (write_request && config_select && reg_addr[4:2] == 3'd6 && command_valid) begin
              state <= COMMAND;
              command_pending <= reg_wdata[8] ? 2'b10 : 2'b01;
            end else begin
              reg_ack <= 1'b1;
              if (read_request) begin
                reg_rdata <= read_data;
              end
            end
          end
        end

        MAP_WRITE: begin
          if (!map_conflict) begin
            state <= IDLE;
            reg_ack <= 1'b1;
          end
        end

        MAP_READ: begin
          state <= MAP_DATA;
        end

        MAP_DATA: begin
          state <= IDLE;
          reg_ack <= 1'b1;
          reg_rdata <= map_dout0[map_lane];
        end

        COMMAND: begin
          if (|(cmd_valid & cmd_ready)) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            command_pending <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // slot-map port 0
  assign map_conflict = lookup_en[map_lane] && lookup_addr[map_lane] == map_word;

  always_comb begin
    map_csb0 = 4'b1111;
    if (state == MAP_READ || (state == MAP_WRITE && !map_conflict)) begin
      map_csb0[map_lane] = 1'b0;
    end
  end

  assign map_web0 = {4{state != MAP_WRITE}};
  assign map_addr0 = {4{map_word}};

  // channel commands wait for the engine's context clear
  assign cmd_valid = command_pending & engine_ready;
  assign cmd_data = {2{command}};

endmodule
