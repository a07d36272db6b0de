module crc_update (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  input  logic        crc32,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY32 = 32'hEDB8_8320;
  localparam logic [15:0] POLY16 = 16'h8408;

  logic [31:0] crc32_next;
  logic [15:0] crc16_next;

  // reflected, octet least significant bit first
  always_comb begin
    crc32_next = crc_in;
    crc16_next = crc_in[15:0];
    for (int i = 0; i < 8; i++) begin
      if (crc32_next[0] ^ data[i]) begin
        crc32_next = (crc32_next >> 1) ^ POLY32;
      end else begin
        crc32_next = crc32_next >> 1;
      end
      if (crc16_next[0] ^ data[i]) begin
        crc16_next = (crc16_next >> 1) ^ POLY16;
      end else begin
        crc16_next = crc16_next >> 1;
      end
    end
  end

  assign crc_out = crc32 ? crc32_next : {16'd0, crc16_next};

endmodule
