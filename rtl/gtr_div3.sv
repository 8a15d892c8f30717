// Exact division by three

module gtr_div3 #(
  parameter int WIDTH = 44
) (
  input  logic [WIDTH-1:0] dividend,
  output logic [WIDTH-1:0] quotient,
  output logic [1:0]       remainder
);

  function automatic int prefix_levels(input int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int LEVELS = prefix_levels(DIGITS);

  logic [2*DIGITS-1:0]              padded;
  logic [2*DIGITS-1:0]              quotient_padded;
  logic [LEVELS:0][DIGITS-1:0][2:0] residue;
  logic [DIGITS:0][2:0]             above;

  assign padded = (2 * DIGITS)'(dividend);

  // Each radix-4 digit weighs 1 mod 3, so the remainder of the dividend shifted
  // right by i digits is the sum mod 3 of the digits from i upwards. Those sums
  // are formed by a parallel prefix over one-hot residues, and quotient digit i
  // is then (4 * residue above i + digit i) / 3.

  // take each digit's residue, one-hot
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [1:0] digit;
    assign digit = padded[2*i+1:2*i];
    assign residue[0][i][0] = ~(digit[1] ^ digit[0]);
    assign residue[0][i][1] = ~digit[1] & digit[0];
    assign residue[0][i][2] = digit[1] & ~digit[0];
  end

  // add residues mod 3 toward the least significant digit
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < DIGITS; i++) begin : g_node
      if (i + SPAN < DIGITS) begin : g_add
        logic [2:0] low;
        logic [2:0] high;
        assign low = residue[level-1][i];
        assign high = residue[level-1][i+SPAN];
        assign residue[level][i][0] = (low[0] & high[0]) | (low[1] & high[2]) | (low[2] & high[1]);
        assign residue[level][i][1] = (low[0] & high[1]) | (low[1] & high[0]) | (low[2] & high[2]);
        assign residue[level][i][2] = (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
      end else begin : g_pass
        assign residue[level][i] = residue[level-1][i];
      end
    end
  end

  // form each quotient digit from the residue above it
  assign above[DIGITS] = 3'b001;

  for (genvar i = 0; i < DIGITS; i++) begin : g_quotient
    logic [1:0] digit;
    logic [2:0] carry_in;
    assign above[i] = residue[LEVELS][i];
    assign digit = padded[2*i+1:2*i];
    assign carry_in = above[i+1];
    assign quotient_padded[2*i+1] = (carry_in[1] & digit[1]) | carry_in[2];
    assign quotient_padded[2*i] = (carry_in[0] & digit[1] & digit[0]) | (carry_in[1] & ~digit[1]) | (carry_in[2] & (digit[1] | digit[0]));
  end

  assign quotient = quotient_padded[WIDTH-1:0];
  assign remainder = {above[0][2], above[0][1]};

endmodule
