// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  // Release two edges after the input rises
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(rst_n_sync)
  );

  // Bypass in test mode so that the pad controls every flop
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
