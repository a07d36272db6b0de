module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // port 0 write and read at the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_reg[byte_index]) begin
          memory[addr0_reg][8*byte_index +: 8] <= din0_reg[8*byte_index +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= memory[addr0_reg];
    end
  end

  // a port 1 read of the word that port 0 writes in the same cycle is undefined in the macro
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg) begin
        dout1 <= 'x;
      end else begin
        dout1 <= memory[addr1_reg];
      end
    end
  end

endmodule
