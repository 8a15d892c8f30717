// Four-state reset check of the top level

`ifndef GTR_TOP
`define GTR_TOP coesite_gtr
`endif

`timescale 1ps / 1ps

module xprop_tb;

  import gtr_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int ACT_EDGES = 4;
  localparam int READY_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 20;

  // ports
  logic core_clk = 0;
  logic noc_clk = 0;
  logic core_rst_n = 0;
  logic noc_rst_n = 0;
  logic m2s_req_valid = 0;
  logic m2s_req_ready;
  logic [95:0] m2s_req_data = '0;
  logic near_req_valid;
  logic near_req_ready = 1;
  logic [95:0] near_req_data;
  logic far_req_valid;
  logic far_req_ready = 1;
  logic [95:0] far_req_data;
  logic noc_req_valid;
  logic noc_req_ready = 1;
  logic [63:0] noc_req_data;
  logic noc_rsp_valid = 0;
  logic noc_rsp_ready;
  logic [127:0] noc_rsp_data = '0;
  logic mig_cmd_valid = 0;
  logic mig_cmd_ready;
  logic [31:0] mig_cmd_data = '0;
  logic mig_done_valid = 0;
  logic [2:0] mig_done_slot = '0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `GTR_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_data(m2s_req_data),
    .near_req_valid(near_req_valid),
    .near_req_ready(near_req_ready),
    .near_req_data(near_req_data),
    .far_req_valid(far_req_valid),
    .far_req_ready(far_req_ready),
    .far_req_data(far_req_data),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_data(noc_req_data),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(noc_rsp_data),
    .mig_cmd_valid(mig_cmd_valid),
    .mig_cmd_ready(mig_cmd_ready),
    .mig_cmd_data(mig_cmd_data),
    .mig_done_valid(mig_done_valid),
    .mig_done_slot(mig_done_slot),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks at 1.0 GHz and 800 MHz
  always #500 core_clk = ~core_clk;
  always #625 noc_clk = ~noc_clk;

  // Count edges from the power-up reset
  // The pins pass two synchronizer stages before the logic takes the reset.
  int core_edges = 0;
  int noc_edges = 0;
  bit core_armed = 0;
  bit noc_armed = 0;
  int unknowns = 0;
  longint core_checks = 0;
  longint noc_checks = 0;

  task automatic report(input string port, input logic [127:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("xprop: X at %0t ps on %s = %h", $time, port, value);
    end
  endtask

  // check the core-clock outputs at every edge once the first reset has acted
  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n && core_edges >= ACT_EDGES && !core_armed) begin
      core_armed = 1;
      $display("xprop: core-clock outputs checked from %0t ps", $time);
    end
    if (core_armed) begin
      core_checks++;
      if ($isunknown(m2s_req_ready)) report("m2s_req_ready", 128'(m2s_req_ready));
      if ($isunknown(mig_cmd_ready)) report("mig_cmd_ready", 128'(mig_cmd_ready));
      if ($isunknown(near_req_valid)) report("near_req_valid", 128'(near_req_valid));
      if ($isunknown(far_req_valid)) report("far_req_valid", 128'(far_req_valid));
      if ($isunknown(scan_out)) report("scan_out", 128'(scan_out));
      if (near_req_valid === 1'b1 && $isunknown(near_req_data)) report("near_req_data", 128'(near_req_data));
      if (far_req_valid === 1'b1 && $isunknown(far_req_data)) report("far_req_data", 128'(far_req_data));
    end
  end

  // check the NoC-clock outputs likewise
  always @(posedge noc_clk) begin
    noc_edges++;
    if (!noc_rst_n && noc_edges >= ACT_EDGES && !noc_armed) begin
      noc_armed = 1;
      $display("xprop: NoC-clock outputs checked from %0t ps", $time);
    end
    if (noc_armed) begin
      noc_checks++;
      if ($isunknown(noc_req_valid)) report("noc_req_valid", 128'(noc_req_valid));
      if ($isunknown(noc_rsp_ready)) report("noc_rsp_ready", 128'(noc_rsp_ready));
      if (noc_req_valid === 1'b1 && $isunknown(noc_req_data)) report("noc_req_data", 128'(noc_req_data));
    end
  end

  // Vary the tier ports' backpressure
  int near_count = 0;
  int far_count = 0;
  always @(posedge core_clk) begin
    if (near_req_valid === 1'b1 && near_req_ready) near_count++;
    if (far_req_valid === 1'b1 && far_req_ready) far_count++;
  end
  always @(negedge core_clk) begin
    far_req_ready <= $urandom_range(0, 3) != 0;
  end

  // NoC responder
  // It answers fills with a shared descriptor and write-backs with an
  // acknowledgement, and carries the configuration requests of the test.
  logic [127:0] answers [$];
  int fill_count = 0;
  int writeback_count = 0;
  int config_count = 0;
  logic [63:0] head;

  function automatic logic [55:0] descriptor(input logic [22:0] page);
    desc_t value;
    value = '0;
    value.frame = 27'(page) + 27'h100;
    value.tier = page[0];
    value.owner = 12'h005;
    value.state = STATE_SHARED;
    return value;
  endfunction

  always @(posedge noc_clk) begin
    if (noc_rsp_valid && noc_rsp_ready === 1'b1) begin
      void'(answers.pop_front());
    end
    if (noc_req_valid === 1'b1 && noc_req_ready) begin
      case (noc_req_data[63:60])
        NOC_FILL_REQ: begin
          fill_count++;
          answers.push_back({NOC_FILL_DATA, noc_req_data[59:56], noc_req_data[55:53], noc_req_data[52:51], noc_req_data[50:28],
                             36'd0, descriptor(noc_req_data[50:28])});
        end
        NOC_WB_HEAD: begin
          head = noc_req_data;
        end
        NOC_WB_DATA: begin
          writeback_count++;
          answers.push_back({NOC_WB_ACK, head[59:56], head[55:53], head[52:51], head[50:28], 92'd0});
        end
        NOC_CFG_RSP: begin
          config_count++;
        end
        default: ;
      endcase
    end
  end

  always @(negedge noc_clk) begin
    noc_rsp_valid <= answers.size() != 0;
    noc_rsp_data <= answers.size() != 0 ? answers[0] : '0;
  end

  // Write a configuration register over the NoC
  task automatic configure(input logic [7:0] address, input logic [31:0] value);
    answers.push_back({NOC_CFG_REQ, 4'(config_count), 1'b1, address, 79'd0, value});
  endtask

  // open decoder 0 over the whole address range, one way of 256 B
  task automatic open_window();
    int answered = config_count;
    configure(REG_DEC_BASE, 32'h0);
    configure(REG_DEC_LIMIT, 32'h00ff_ffff);
    configure(REG_DEC_CTRL, 32'h1);
    for (int cycle = 0; cycle < READY_TIMEOUT && config_count < answered + 3; cycle++) begin
      @(posedge core_clk);
    end
    $display("xprop: %0d configuration responses at %0t ps", config_count - answered, $time);
  endtask

  // Wait until the block takes requests again
  task automatic wait_ready(input string after);
    int cycle;
    for (cycle = 0; cycle < READY_TIMEOUT; cycle++) begin
      @(posedge core_clk);
      if (m2s_req_ready === 1'b1) begin
        $display("xprop: m2s_req_ready rose %0d cycles after %s", cycle, after);
        return;
      end
    end
    $error("xprop: m2s_req_ready stayed low %0d cycles after %s", READY_TIMEOUT, after);
  endtask

  // Send M2S requests to a few pages, two of them in one set
  task automatic traffic(input int count);
    logic [22:0] pages [4] = '{23'd1, 23'd2, 23'd3, 23'd257};
    for (int index = 0; index < count; index++) begin
      m2s_req_t request;
      int cycle;
      request = '0;
      request.opcode = 4'h1;
      request.tag = 16'(index);
      request.host = 12'h005;
      request.hpa = {pages[$urandom_range(0, 3)], 15'($urandom_range(0, 32767))};
      @(negedge core_clk);
      m2s_req_valid <= 1'b1;
      m2s_req_data <= request;
      for (cycle = 0; cycle < READY_TIMEOUT; cycle++) begin
        @(posedge core_clk);
        if (m2s_req_ready === 1'b1) begin
          break;
        end
      end
      if (cycle == READY_TIMEOUT) begin
        $error("xprop: request %0d not taken in %0d cycles", index, READY_TIMEOUT);
        break;
      end
    end
    @(negedge core_clk);
    m2s_req_valid <= 1'b0;
  endtask

  // Move page 2 to the far tier through slot 1
  task automatic migrate();
    logic [31:0] commands [2];
    commands[0] = {MIG_FRAME, 3'd1, 27'h3000};
    commands[1] = {MIG_START, 3'd1, 2'd0, 23'd2, 1'b1, 1'b0};
    foreach (commands[index]) begin
      int cycle;
      @(negedge core_clk);
      mig_cmd_valid <= 1'b1;
      mig_cmd_data <= commands[index];
      for (cycle = 0; cycle < READY_TIMEOUT; cycle++) begin
        @(posedge core_clk);
        if (mig_cmd_ready === 1'b1) begin
          break;
        end
      end
      if (cycle == READY_TIMEOUT) begin
        $error("xprop: migration command %0d not taken", index);
      end
    end
    @(negedge core_clk);
    mig_cmd_valid <= 1'b0;
    repeat (20) @(negedge core_clk);
    mig_done_valid <= 1'b1;
    mig_done_slot <= 3'd1;
    @(negedge core_clk);
    mig_done_valid <= 1'b0;
  endtask

  // Assert one reset pin in mid-traffic
  task automatic reset_core();
    $display("xprop: core reset alone at %0t ps", $time);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
    wait_ready("the core reset");
  endtask

  task automatic reset_noc();
    $display("xprop: NoC reset alone at %0t ps", $time);
    @(negedge noc_clk);
    noc_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge noc_clk);
    noc_rst_n <= 1'b1;
  endtask

  task automatic core_reset_round();
    fork
      traffic(30);
      begin
        repeat (15) @(posedge core_clk);
        reset_core();
      end
    join
    open_window();
    traffic(20);
  endtask

  task automatic noc_reset_round();
    fork
      traffic(30);
      begin
        repeat (15) @(posedge core_clk);
        reset_noc();
      end
    join
    traffic(20);
  endtask

  initial begin
    string order;
    if (!$value$plusargs("order=%s", order)) begin
      order = "core";
    end
    $display("xprop: both resets from an all-X start, then each reset alone, %s first", order);

    // power-up with both resets together
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
    noc_rst_n <= 1'b1;
    wait_ready("power-up");
    open_window();
    traffic(20);
    migrate();
    traffic(20);

    // each reset alone in mid-traffic
    if (order == "noc") begin
      noc_reset_round();
      core_reset_round();
    end else begin
      core_reset_round();
      noc_reset_round();
    end

    // let the last answers drain
    repeat (300) @(posedge core_clk);
    $display("xprop: %0d core-clock and %0d NoC-clock edges checked", core_checks, noc_checks);
    $display("xprop: %0d near and %0d far transfers, %0d fills, %0d write-backs, %0d configuration responses",
             near_count, far_count, fill_count, writeback_count, config_count);
    if (unknowns != 0 || core_checks == 0 || noc_checks == 0) begin
      $error("xprop: FAIL, %0d unknown values on control outputs", unknowns);
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50_000_000;
    $error("xprop: FAIL, watchdog at %0t ps", $time);
    $finish;
  end

endmodule
