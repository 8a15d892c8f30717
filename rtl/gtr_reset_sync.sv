// Reset synchronizer

module gtr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;

  // synchronize assertion and release
  gtr_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_pin),
    .q  (rst_n_synced)
  );

  // let the tester drive reset directly
  assign rst_n = test_mode ? rst_n_pin : rst_n_synced;

endmodule
