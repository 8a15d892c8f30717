// Divide-by-three unit test

module tb_div3;

  localparam int SMALL_WIDTHS = 12;
  localparam int RANDOM_TRIALS = 200000;

  int failures = 0;
  int small_done = 0;

  // try every dividend at each small width
  for (genvar width = 1; width <= SMALL_WIDTHS; width++) begin : g_small
    logic [width-1:0] dividend;
    logic [width-1:0] quotient;
    logic [1:0]       remainder;

    gtr_div3 #(
      .WIDTH(width)
    ) u_div3 (
      .dividend (dividend),
      .quotient (quotient),
      .remainder(remainder)
    );

    initial begin
      for (int value = 0; value < (1 << width); value++) begin
        dividend = width'(value);
        #1;
        if (int'(quotient) != value / 3 || int'(remainder) != value % 3) begin
          if (failures < 10) begin
            $display("FAIL width %0d: %0d / 3 gave %0d remainder %0d", width, value, quotient, remainder);
          end
          failures++;
        end
      end
      small_done++;
    end
  end

  // check random dividends at full width
  logic [43:0] dividend;
  logic [43:0] quotient;
  logic [1:0]  remainder;

  gtr_div3 #(
    .WIDTH(44)
  ) u_div3 (
    .dividend (dividend),
    .quotient (quotient),
    .remainder(remainder)
  );

  task automatic check_full(input logic [43:0] value);
    dividend = value;
    #1;
    if (quotient != value / 3 || 44'(remainder) != value % 3) begin
      if (failures < 10) begin
        $display("FAIL width 44: %0d / 3 gave %0d remainder %0d", value, quotient, remainder);
      end
      failures++;
    end
  endtask

  initial begin
    logic [43:0] value;
    wait (small_done == SMALL_WIDTHS);
    $display("tb_div3: widths 1 to %0d exhaustive done", SMALL_WIDTHS);

    // check corner values
    check_full(44'd0);
    check_full('1);
    check_full(44'hAAA_AAAA_AAAA);
    check_full(44'h555_5555_5555);
    check_full(44'hFFF_FFFF_FFFE);

    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
      value = {$urandom, $urandom};
      // shorten some dividends to reach small quotients
      value = value >> ($urandom % 44);
      check_full(value);
    end
    $display("tb_div3: %0d random 44-bit dividends done", RANDOM_TRIALS);

    if (failures == 0) begin
      $display("tb_div3: PASS");
    end else begin
      $display("tb_div3: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
