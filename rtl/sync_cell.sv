module sync_cell #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  if (STAGES > 2) begin : g_extra
    logic [WIDTH-1:0] sync_stage3 [STAGES-2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES - 2; i++) begin
          sync_stage3[i] <= RESET_VALUE;
        end
      end else begin
        sync_stage3[0] <= sync_stage2;
        for (int i = 1; i < STAGES - 2; i++) begin
          sync_stage3[i] <= sync_stage3[i-1];
        end
      end
    end

    assign q = sync_stage3[STAGES-3];
  end else begin : g_plain
    assign q = sync_stage2;
  end

endmodule
