// SEC-DED unit test

module tb_secded;

  localparam int WORDS = 40;
  localparam int DOUBLE_WORDS = 4;

  logic [55:0] data;
  logic [63:0] word;
  logic [63:0] received;
  logic [7:0]  syndrome;
  logic [55:0] corrected_data;
  logic        corrected;
  logic        uncorrectable;

  int failures = 0;

  gtr_secded_encode u_encode (
    .data(data),
    .word(word)
  );

  gtr_secded_syndrome u_syndrome (
    .word    (received),
    .syndrome(syndrome)
  );

  gtr_secded_correct u_correct (
    .word         (received),
    .syndrome     (syndrome),
    .data         (corrected_data),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  // build check bits independently, data bit i with the i-th three-of-eight column
  function automatic logic [7:0] expected_check(input logic [55:0] value);
    logic [7:0] check;
    int column;
    check = 8'd0;
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (value[column]) begin
            check = check ^ ((8'd1 << a) | (8'd1 << b) | (8'd1 << c));
          end
          column++;
        end
      end
    end
    return check;
  endfunction

  task automatic expect_result(input string what, input logic [55:0] original,
                               input logic want_corrected, input logic want_uncorrectable);
    #1;
    if (corrected != want_corrected || uncorrectable != want_uncorrectable
        || (!want_uncorrectable && corrected_data != original)) begin
      if (failures < 10) begin
        $display("FAIL %s: data %h syndrome %h corrected %b uncorrectable %b result %h",
                 what, original, syndrome, corrected, uncorrectable, corrected_data);
      end
      failures++;
    end
  endtask

  initial begin
    logic [55:0] original;
    logic [63:0] clean;

    for (int index = 0; index < WORDS; index++) begin
      original = 56'({$urandom, $urandom});
      if (index == 0) begin
        original = 56'd0;
      end else if (index == 1) begin
        original = '1;
      end
      data = original;
      #1;
      clean = word;
      if (clean != {expected_check(original), original}) begin
        $display("FAIL encode %h gave %h", original, clean);
        failures++;
      end

      // check a clean word
      received = clean;
      expect_result("clean", original, 1'b0, 1'b0);

      // flip every single bit
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        received = clean ^ (64'd1 << bit_index);
        expect_result($sformatf("single %0d", bit_index), original, 1'b1, 1'b0);
      end

      // flip every pair on a few words and a sample on the rest
      for (int first = 0; first < 64; first++) begin
        for (int second = first + 1; second < 64; second++) begin
          if (index < DOUBLE_WORDS || ($urandom % 32) == 0) begin
            received = clean ^ (64'd1 << first) ^ (64'd1 << second);
            expect_result($sformatf("double %0d %0d", first, second), original, 1'b0, 1'b1);
          end
        end
      end
    end
    $display("tb_secded: %0d words, all single and sampled double errors done", WORDS);

    if (failures == 0) begin
      $display("tb_secded: PASS");
    end else begin
      $display("tb_secded: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
