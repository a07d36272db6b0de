module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
