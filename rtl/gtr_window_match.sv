// Decoder window match

module gtr_window_match (
  input  logic        enable,
  input  logic [3:0]  ways,
  input  logic [2:0]  granularity,
  input  logic [23:0] base,
  input  logic [23:0] limit,
  input  logic [23:0] hpa_top,
  output logic        hit,
  output logic [23:0] offset_top
);

  logic ways_legal;
  logic granularity_legal;
  logic above_base;
  logic below_limit;

  // check the interleave codes
  always_comb begin
    case (ways)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd8, 4'd9, 4'd10: ways_legal = 1'b1;
      default: ways_legal = 1'b0;
    endcase
  end

  assign granularity_legal = (granularity != 3'd7);

  // compare with the window
  assign above_base = (hpa_top >= base);
  assign below_limit = (hpa_top <= limit);

  assign hit = enable & ways_legal & granularity_legal & above_base & below_limit;
  assign offset_top = hpa_top - base;

endmodule
