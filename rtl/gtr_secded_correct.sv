// SEC-DED correction

module gtr_secded_correct (
  input  logic [63:0] word,
  input  logic [7:0]  syndrome,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // build the data columns in the encoder's order
  function automatic logic [55:0][7:0] data_columns();
    logic [55:0][7:0] columns;
    int column;
    columns = '0;
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          columns[column] = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
          column = column + 1;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] COLUMNS = data_columns();

  logic [55:0] flip;
  logic        check_bit_error;
  logic        single_error;

  // find the data bit whose column equals the syndrome
  for (genvar i = 0; i < 56; i++) begin : g_flip
    assign flip[i] = (syndrome == COLUMNS[i]);
  end

  assign data = word[55:0] ^ flip;

  // A syndrome of one bit is an error in that check bit. Any other syndrome
  // that matches no column is two or more errors.
  assign check_bit_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign single_error = check_bit_error | (|flip);
  assign corrected = single_error;
  assign uncorrectable = (syndrome != 8'd0) & ~single_error;

endmodule
