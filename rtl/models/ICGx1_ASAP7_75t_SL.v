// Simulation model of the ICGx1_ASAP7_75t_SL clock gate

module ICGx1_ASAP7_75t_SL (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // hold the enable through the high phase
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
