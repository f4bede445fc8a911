// Reset synchronizer

module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_n;

  // Assert at once, release two edges later
  sync2 #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (release_n)
  );

  // Hand the reset to the scan port in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_n;

endmodule
