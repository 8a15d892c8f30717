// Window match unit test

module tb_window_match;

  localparam int TRIALS = 50000;

  logic        enable;
  logic [3:0]  ways;
  logic [2:0]  granularity;
  logic [23:0] base;
  logic [23:0] limit;
  logic [23:0] hpa_top;
  logic        hit;
  logic [23:0] offset_top;

  int failures = 0;
  int hits = 0;

  gtr_window_match u_match (
    .enable     (enable),
    .ways       (ways),
    .granularity(granularity),
    .base       (base),
    .limit      (limit),
    .hpa_top    (hpa_top),
    .hit        (hit),
    .offset_top (offset_top)
  );

  function automatic logic ways_legal(input logic [3:0] code);
    return code <= 4'd4 || (code >= 4'd8 && code <= 4'd10);
  endfunction

  initial begin
    logic expected;

    for (int trial = 0; trial < TRIALS; trial++) begin
      enable = ($urandom % 8) != 0;
      ways = 4'($urandom);
      granularity = 3'($urandom);
      base = 24'($urandom);
      limit = base + 24'($urandom % 4096) - 24'd64;
      // land on or next to the window's ends in some trials
      case ($urandom % 4)
        0: hpa_top = base + 24'($urandom % 3) - 24'd1;
        1: hpa_top = limit + 24'($urandom % 3) - 24'd1;
        2: hpa_top = base + 24'($urandom % 4096);
        default: hpa_top = 24'($urandom);
      endcase
      #1;
      expected = enable && ways_legal(ways) && granularity != 3'd7 && hpa_top >= base && hpa_top <= limit;
      if (hit != expected || offset_top != hpa_top - base) begin
        if (failures < 10) begin
          $display("FAIL enable %b ways %0d granularity %0d base %h limit %h address %h: hit %b offset %h",
                   enable, ways, granularity, base, limit, hpa_top, hit, offset_top);
        end
        failures++;
      end
      if (hit) begin
        hits++;
      end
    end
    $display("tb_window_match: %0d windows, %0d hits", TRIALS, hits);

    if (failures == 0 && hits > 0) begin
      $display("tb_window_match: PASS");
    end else begin
      $display("tb_window_match: FAIL, %0d mismatches", failures);
    end
    $finish;
  end

endmodule
