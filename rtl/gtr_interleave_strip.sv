// Interleave strip

module gtr_interleave_strip (
  input  logic [45:0] offset,
  input  logic [3:0]  ways,
  input  logic [2:0]  granularity,
  input  logic [3:0]  position,
  output logic [22:0] page,
  output logic [14:0] page_offset,
  output logic        position_error,
  output logic        range_error
);

  logic        three_way;
  logic [2:0]  ways_shift;
  logic [43:0] chunk_base;
  logic [43:0] quotient;
  logic [43:0] base_by_ways;
  logic [43:0] quotient_by_ways;
  logic [43:0] stripped;
  logic [45:0] dpa_line;
  logic [3:0]  chunk_low;
  logic [3:0]  ways_mask;
  logic [1:0]  chunk_residue;
  logic [3:0]  position_found;

  // split the ways code into a factor of three and a power of two
  assign three_way = ways[3];
  assign ways_shift = three_way ? {1'b0, ways[1:0]} : ways[2:0];

  // Divide the chunk index at the smallest granularity by three. Floor
  // division composes, so the quotient for any granularity and ways is this
  // quotient shifted right, and one divider serves every code.
  assign chunk_base = offset[45:2];

  gtr_div3 #(
    .WIDTH(44)
  ) u_div3 (
    .dividend (chunk_base),
    .quotient (quotient),
    .remainder()
  );

  // remove the ways bits
  assign base_by_ways = chunk_base >> ways_shift;
  assign quotient_by_ways = quotient >> ways_shift;
  assign stripped = three_way ? quotient_by_ways : base_by_ways;

  // The shift down by the granularity and back up cancel, so the address
  // takes the offset bits below the granularity and the stripped bits above.
  always_comb begin
    dpa_line = {stripped, offset[1:0]};
    for (int bit_index = 2; bit_index < 8; bit_index++) begin
      if (bit_index < int'(granularity) + 2) begin
        dpa_line[bit_index] = offset[bit_index];
      end
    end
  end

  assign page_offset = dpa_line[14:0];
  assign page = dpa_line[37:15];
  assign range_error = |dpa_line[45:38];

  // Position is the chunk mod the ways. For three ways the residue of the
  // shifted chunk comes from its low bits and the quotient's, because
  // x - 3q equals x + q mod 4.
  assign chunk_low = 4'(chunk_base >> granularity);
  assign ways_mask = 4'((5'd1 << ways_shift) - 5'd1);
  assign chunk_residue = 2'(base_by_ways >> granularity) + 2'(quotient_by_ways >> granularity);

  always_comb begin
    if (three_way) begin
      position_found = (4'(chunk_residue) << ways_shift) | (chunk_low & ways_mask);
    end else begin
      position_found = chunk_low & ways_mask;
    end
  end

  assign position_error = (position_found != position);

endmodule
