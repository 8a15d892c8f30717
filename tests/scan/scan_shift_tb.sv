// Scan shift testbench of the stitched netlist

`ifndef GTR_TOP
`define GTR_TOP coesite_gtr
`endif

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;
  localparam int SEARCH = 32;
  localparam real HALF_PERIOD_NS = 5.0;

  // ports
  logic core_clk = 0;
  logic noc_clk = 0;
  logic core_rst_n = 1;
  logic noc_rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire m2s_req_ready;
  wire near_req_valid;
  wire [95:0] near_req_data;
  wire far_req_valid;
  wire [95:0] far_req_data;
  wire noc_req_valid;
  wire [63:0] noc_req_data;
  wire noc_rsp_ready;
  wire mig_cmd_ready;

  `GTR_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .m2s_req_valid(1'b0),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_data(96'd0),
    .near_req_valid(near_req_valid),
    .near_req_ready(1'b0),
    .near_req_data(near_req_data),
    .far_req_valid(far_req_valid),
    .far_req_ready(1'b0),
    .far_req_data(far_req_data),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(1'b0),
    .noc_req_data(noc_req_data),
    .noc_rsp_valid(1'b0),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(128'd0),
    .mig_cmd_valid(1'b0),
    .mig_cmd_ready(mig_cmd_ready),
    .mig_cmd_data(32'd0),
    .mig_done_valid(1'b0),
    .mig_done_slot(3'd0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and clocks from the chain list
  int length [CHAINS];
  bit on_noc [CHAINS];

  // bits offered and seen in the current phase
  bit sent [CHAINS][MAX_LENGTH];
  logic seen [CHAINS][MAX_LENGTH];
  logic held [CHAINS];

  int passed = 0;
  int failed = 0;

  // Describe where the pattern did come out of a failed chain
  function automatic string diagnose(int chain, int cycles);
    for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int matched = 0;
        int compared = 0;
        if (delay < 1 || delay >= cycles) begin
          continue;
        end
        for (int cycle = delay; cycle <= cycles; cycle++) begin
          compared++;
          if (seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert[0])) begin
            matched++;
          end
        end
        if (compared >= PATTERN_BITS / 2 && matched == compared) begin
          return $sformatf("the pattern came out %s after %0d shifts", invert ? "inverted" : "as sent", delay);
        end
      end
    end
    return "no shifted copy of the pattern came out";
  endfunction

  // Shift a pattern through the chains of the chosen clocks
  // Chains of a stopped clock must hold their output.
  task automatic shift(input string name, input bit use_core, input bit use_noc);
    int cycles = 0;
    bit active [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = on_noc[chain] ? use_noc : use_core;
      if (active[chain] && length[chain] + PATTERN_BITS > cycles) begin
        cycles = length[chain] + PATTERN_BITS;
      end
      held[chain] = scan_out[chain];
    end
    $display("scan: phase %s, %0d shifts", name, cycles);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      // record what the last edge shifted out, then offer the next bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < cycles) begin
          sent[chain][cycle] = $urandom_range(0, 1);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      if (cycle == cycles) begin
        break;
      end
      #(HALF_PERIOD_NS);
      core_clk = use_core;
      noc_clk = use_noc;
      #(HALF_PERIOD_NS);
      core_clk = 0;
      noc_clk = 0;
    end

    // judge each chain
    // The bit offered before edge k leaves the last flop at edge k + length - 1,
    // once inverted by each flop, since the scan flop has only QN.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      int compared = 0;
      string clock = on_noc[chain] ? "noc_clk " : "core_clk";
      if (active[chain]) begin
        for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ length[chain][0])) begin
            errors++;
          end
        end
        if (errors == 0) begin
          passed++;
          $display("scan: chain %2d %s %4d flops: %0d bits out after exactly %0d shifts", chain, clock, length[chain], compared, length[chain]);
        end else begin
          failed++;
          $display("scan: FAIL chain %2d %s %4d flops: %0d of %0d bits wrong, %s", chain, clock, length[chain], errors, compared, diagnose(chain, cycles));
        end
      end else begin
        for (int cycle = 0; cycle <= cycles; cycle++) begin
          if (seen[chain][cycle] !== held[chain]) begin
            errors++;
          end
        end
        if (errors == 0 && held[chain] !== 1'bx) begin
          passed++;
          $display("scan: chain %2d %s held at %b while its clock stood", chain, clock, held[chain]);
        end else if (errors == 0) begin
          $display("scan: chain %2d %s held, not yet known", chain, clock);
        end else begin
          failed++;
          $display("scan: FAIL chain %2d %s moved in %0d cycles while its clock stood", chain, clock, errors);
        end
      end
    end
  endtask

  initial begin
    // read the chain list
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan: no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] + PATTERN_BITS >= MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      end
    end
    begin
      logic [15:0] mask;
      if (!$value$plusargs("noc_chains=%h", mask)) begin
        $fatal(1, "scan: no +noc_chains");
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        on_noc[chain] = mask[chain];
      end
    end

    // shift with both clocks as the tester does, then each clock alone
    #(HALF_PERIOD_NS);
    shift("both clocks", 1, 1);
    shift("core_clk alone", 1, 0);
    shift("noc_clk alone", 0, 1);

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: FAIL");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
