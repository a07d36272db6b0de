module jojoba_hdlc #(
  parameter int CHANNELS = 256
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

endmodule
