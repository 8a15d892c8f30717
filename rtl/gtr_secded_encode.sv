// SEC-DED encoder, (64,56) Hsiao code

module gtr_secded_encode (
  input  logic [55:0] data,
  output logic [63:0] word
);

  // The check matrix H has one column per word bit. Check bit j has the unit
  // column j, and data bit i has the i-th of the 56 three-of-eight columns in
  // lexicographic order (bits a < b < c, a varying slowest), so every column
  // has odd weight and every row covers 21 data bits.
  function automatic logic [7:0][55:0] check_rows();
    logic [7:0][55:0] rows;
    int column;
    rows = '0;
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          rows[a][column] = 1'b1;
          rows[b][column] = 1'b1;
          rows[c][column] = 1'b1;
          column = column + 1;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][55:0] ROWS = check_rows();

  logic [7:0] check;

  // form one parity per row
  for (genvar j = 0; j < 8; j++) begin : g_check
    assign check[j] = ^(data & ROWS[j]);
  end

  assign word = {check, data};

endmodule
