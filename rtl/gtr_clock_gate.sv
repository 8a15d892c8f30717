// Clock gate

module gtr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The SLVT cell is used to keep the clock tree inside its insertion budget.
  ICGx1_ASAP7_75t_SL u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
