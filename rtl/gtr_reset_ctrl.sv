// Reset control

module gtr_reset_ctrl (
  input  logic core_clk,
  input  logic noc_clk,
  input  logic core_rst_pin_n,
  input  logic noc_rst_pin_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic noc_core_rst_n,
  output logic both_rst_n,
  output logic noc_reissue,
  output logic noc_rst_n
);

  logic noc_core_released;

  // synchronize each reset into each domain that uses it
  gtr_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_pin(core_rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  gtr_reset_sync u_noc_core_reset_sync (
    .clk      (core_clk),
    .rst_n_pin(noc_rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (noc_core_rst_n)
  );

  gtr_reset_sync u_noc_reset_sync (
    .clk      (noc_clk),
    .rst_n_pin(noc_rst_pin_n),
    .test_mode(test_mode),
    .rst_n    (noc_rst_n)
  );

  // Both resets are taken as one while they overlap in any core cycle, as at
  // power-up. Only then is the write-back queue cleared.
  assign both_rst_n = core_rst_n | noc_core_rst_n;

  // pulse once after the NoC reset ends
  always_ff @(posedge core_clk) begin
    noc_core_released <= noc_core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    noc_reissue <= noc_core_rst_n & ~noc_core_released;
  end

endmodule
