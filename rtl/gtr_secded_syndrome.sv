// SEC-DED syndrome

module gtr_secded_syndrome (
  input  logic [63:0] word,
  output logic [7:0]  syndrome
);

  logic [63:0] recoded;

  // recompute the check bits from the stored data
  gtr_secded_encode u_encode (
    .data(word[55:0]),
    .word(recoded)
  );

  assign syndrome = recoded[63:56] ^ word[63:56];

endmodule
