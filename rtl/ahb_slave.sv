module ahb_slave (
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

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        core_running;
  logic        link_ready;
  logic        ack_sync;
  logic        irq_sync;
  logic        request_toggle;
  logic        address_phase;
  logic        address_error;
  logic [15:0] phase_addr;
  logic        phase_write;
  logic [15:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        core_rst_sync_n;
  logic        host_awake;
  logic        host_running;
  logic        request_sync;
  logic        request_seen;
  logic        ack_toggle;
  logic        busy;
  logic        link_up;
  logic [31:0] rdata_hold;

  // core reset and handshake seen in hclk
  sync_cell #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_core_running_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_rst_n),
    .q(core_running)
  );

  // The acknowledge and link flags pass one stage more than the core reset, so that
  // the core reset is always seen no later than the values that it clears.
  sync_cell #(
    .WIDTH(1),
    .STAGES(3)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(ack_toggle),
    .q(ack_sync)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(3)
  ) u_link_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(link_up),
    .q(link_ready)
  );

  sync_cell #(
    .WIDTH(1),
    .STAGES(2)
  ) u_irq_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(irq_level),
    .q(irq_sync)
  );

  // address phase
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE || state == ERROR_SECOND);
  assign address_error = ahb_hsize != 3'b010 || !core_running;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      phase_addr <= ahb_haddr;
      phase_write <= ahb_hwrite;
    end
  end

  // Holding registers have no reset, so an access that the core still carries out
  // after hresetn keeps its address and data.
  always_ff @(posedge hclk) begin
    if (state == ISSUE && core_running && link_ready && ack_sync == request_toggle) begin
      hold_addr <= phase_addr;
      hold_write <= phase_write;
      hold_wdata <= ahb_hwdata;
    end
  end

  // transfer control
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (address_error) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= ISSUE;
            end
          end else begin
            state <= IDLE;
          end
        end

        ISSUE: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (link_ready && ack_sync == request_toggle) begin
            state <= WAIT_ACK;
            request_toggle <= ~request_toggle;
          end
        end

        WAIT_ACK: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (ack_sync == request_toggle) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            if (!hold_write) begin
              ahb_hrdata <= rdata_hold;
            end
          end
        end

        default: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
      endcase

      // a core reset clears the acknowledge, so the request returns to idle with it
      if (!core_running) begin
        request_toggle <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // core side
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  // The core samples an hclk register rather than the hresetn pin, because the pin's
  // input delay would leave almost none of the crossing bound for the wire.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_awake <= 1'b0;
    end else begin
      host_awake <= 1'b1;
    end
  end

  sync_cell #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_host_running_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(host_awake),
    .q(host_running)
  );

  // the request passes one stage more than hresetn, for the same reason as the acknowledge
  sync_cell #(
    .WIDTH(1),
    .STAGES(3)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

  // After either reset the core side takes the request level as its own without
  // acting on it, and only then tells the hclk side that the link is up.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      reg_req <= 1'b0;
      link_up <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      if (busy) begin
        if (reg_ack) begin
          busy <= 1'b0;
          ack_toggle <= request_seen;
        end
      end else if (!link_up) begin
        request_seen <= request_sync;
        ack_toggle <= request_sync;
      end else if (host_running && request_sync != request_seen) begin
        request_seen <= request_sync;
        busy <= 1'b1;
        reg_req <= 1'b1;
      end

      if (!host_running) begin
        link_up <= 1'b0;
      end else if (!busy) begin
        link_up <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && reg_ack) begin
      rdata_hold <= reg_rdata;
    end
  end

endmodule
