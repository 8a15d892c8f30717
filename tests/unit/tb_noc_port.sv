// NoC port unit test

module tb_noc_port;

  import gtr_pkg::*;

  localparam int RANDOM_CYCLES = 20000;
  localparam int SETTLE = 8;
  localparam int CONFIG_ENTRIES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         noc_req_valid;
  logic         noc_req_ready = 1'b0;
  logic [63:0]  noc_req_data;
  logic         noc_rsp_valid = 1'b0;
  logic         noc_rsp_ready;
  logic [127:0] noc_rsp_data = '0;
  logic         flit_valid = 1'b0;
  logic         flit_ready;
  logic [63:0]  flit_data = '0;
  logic         answer_valid;
  logic         answer_ready = 1'b0;
  logic [88:0]  answer_data;
  logic         config_valid;
  logic         config_ready = 1'b0;
  logic [44:0]  config_data;
  logic         cfg_overflow;
  logic         bad_flit_toggle;

  // bench queues: flits to send, words expected at each output, the core's configuration queue
  logic [127:0] send_queue [$];
  logic [88:0]  answer_expected [$];
  logic         answer_is_fill [$];
  logic [44:0]  config_expected [$];
  logic [63:0]  outbound_queue [$];
  logic [63:0]  outbound_expected [$];
  logic [44:0]  core_config [$];

  // bench knobs
  int rsp_percent = 100;
  int flit_percent = 100;
  int answer_ready_percent = 100;
  int noc_req_ready_percent = 100;
  int serve_percent = 100;
  bit core_serving = 1'b0;
  bit random_traffic = 1'b0;
  bit expect_rsp_ready = 1'b0;

  // scoreboard state
  int failures = 0;
  int outstanding = 0;
  bit overflow_expected = 1'b0;
  int bad_expected = 0;
  int toggles = 0;
  logic last_toggle = 1'b0;
  bit rsp_taken = 1'b0;
  bit flit_taken = 1'b0;
  bit rsp_ready_reported = 1'b0;
  logic         req_waiting = 1'b0;
  logic [63:0]  req_held = '0;
  logic         answer_waiting = 1'b0;
  logic [88:0]  answer_held = '0;
  logic         config_waiting = 1'b0;
  logic [44:0]  config_held = '0;
  int answers = 0;
  int configs = 0;
  int outbound = 0;
  int drops = 0;
  int bad_total = 0;

  // the top passes only the flit bits that carry fields
  gtr_noc_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_data   (noc_req_data),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_word   ({noc_rsp_data[127:92], noc_rsp_data[55:0]}),
    .flit_valid     (flit_valid),
    .flit_ready     (flit_ready),
    .flit_data      (flit_data),
    .answer_valid   (answer_valid),
    .answer_ready   (answer_ready),
    .answer_data    (answer_data),
    .config_valid   (config_valid),
    .config_ready   (config_ready),
    .config_data    (config_data),
    .cfg_overflow   (cfg_overflow),
    .bad_flit_toggle(bad_flit_toggle)
  );

  always #5 clk = ~clk;

  task automatic fail(input string message);
    if (failures < 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // build response flits
  function automatic logic [127:0] fill_data(input logic [3:0] generation, input logic [2:0] entry,
                                             input logic [1:0] decoder, input logic [22:0] page,
                                             input logic [55:0] descriptor);
    return {NOC_FILL_DATA, generation, entry, decoder, page, 36'd0, descriptor};
  endfunction

  function automatic logic [127:0] wb_ack(input logic [3:0] generation, input logic [2:0] slot,
                                          input logic [1:0] decoder, input logic [22:0] page);
    return {NOC_WB_ACK, generation, slot, decoder, page, 92'd0};
  endfunction

  function automatic logic [127:0] cfg_req(input logic [3:0] tag, input logic write, input logic [7:0] address,
                                           input logic [31:0] value);
    return {NOC_CFG_REQ, tag, write, address, 79'd0, value};
  endfunction

  function automatic logic [127:0] other_flit(input logic [3:0] kind);
    return {kind, 28'($urandom), {3{32'($urandom)}}};
  endfunction

  // pick a random response flit, with its zero fields set, which the port must ignore
  function automatic logic [127:0] random_flit(input bit config_allowed);
    int choice;
    logic [3:0] kind;
    choice = $urandom % 100;
    if (choice < 35) begin
      return fill_data(4'($urandom), 3'($urandom), 2'($urandom), 23'($urandom), {24'($urandom), 32'($urandom)});
    end else if (choice < 60) begin
      return wb_ack(4'($urandom), 3'($urandom), 2'($urandom), 23'($urandom))
             | {36'd0, 28'($urandom), {2{32'($urandom)}}};
    end else if (choice < 85 && config_allowed) begin
      return cfg_req(4'($urandom), 1'($urandom), 8'($urandom), 32'($urandom))
             | {17'd0, 15'($urandom), {2{32'($urandom)}}, 32'd0};
    end
    do begin
      kind = 4'($urandom);
    end while (kind == NOC_FILL_DATA || kind == NOC_WB_ACK || kind == NOC_CFG_REQ);
    return other_flit(kind);
  endfunction

  // sort a flit taken at the pins into what the port must do with it
  task automatic classify(input logic [127:0] flit);
    logic [3:0] kind;
    kind = flit[127:124];
    if (kind == NOC_FILL_DATA || kind == NOC_WB_ACK) begin
      answer_expected.push_back({kind == NOC_WB_ACK, flit[123:92], flit[55:0]});
      answer_is_fill.push_back(kind == NOC_FILL_DATA);
    end else if (kind == NOC_CFG_REQ && outstanding < CONFIG_ENTRIES) begin
      config_expected.push_back({flit[123:111], flit[31:0]});
      outstanding++;
    end else if (kind == NOC_CFG_REQ) begin
      overflow_expected = 1'b1;
      drops++;
    end else begin
      bad_expected++;
      bad_total++;
    end
  endtask

  // score every transfer at each edge
  always @(posedge clk) begin
    logic reset_at_edge;
    logic [88:0] expected_answer;
    logic        expected_fill;
    reset_at_edge = !rst_n;
    rsp_taken = noc_rsp_valid && noc_rsp_ready;
    flit_taken = flit_valid && flit_ready;

    // drop every queued word in reset, and let the drivers take down their valids
    if (reset_at_edge) begin
      send_queue.delete();
      answer_expected.delete();
      answer_is_fill.delete();
      config_expected.delete();
      outbound_queue.delete();
      outbound_expected.delete();
      core_config.delete();
      outstanding = 0;
      overflow_expected = 1'b0;
      bad_expected = 0;
      toggles = 0;
      rsp_taken = 1'b1;
      flit_taken = 1'b1;
      rsp_ready_reported = 1'b0;
      req_waiting = 1'b0;
      answer_waiting = 1'b0;
      config_waiting = 1'b0;
    end else begin

      // check that held outputs stay put
      if (req_waiting && (!noc_req_valid || noc_req_data != req_held)) begin
        fail("noc_req valid fell or its data changed before the transfer");
      end
      if (answer_waiting && (!answer_valid || answer_data != answer_held)) begin
        fail("answer valid fell or its data changed before the transfer");
      end
      if (config_waiting && (!config_valid || config_data != config_held)) begin
        fail("configuration valid fell or its data changed before the transfer");
      end
      req_waiting = noc_req_valid && !noc_req_ready;
      req_held = noc_req_data;
      answer_waiting = answer_valid && !answer_ready;
      answer_held = answer_data;
      config_waiting = config_valid && !config_ready;
      config_held = config_data;

      // take inbound flits
      if (rsp_taken) begin
        classify(noc_rsp_data);
      end
      if (expect_rsp_ready && !noc_rsp_ready && !rsp_ready_reported) begin
        fail("noc_rsp_ready low outside a reset");
      end
      rsp_ready_reported = expect_rsp_ready && !noc_rsp_ready;

      // check answers in order
      if (answer_valid && answer_ready) begin
        if (answer_expected.size() == 0) begin
          fail($sformatf("answer %h not expected", answer_data));
        end else begin
          expected_answer = answer_expected.pop_front();
          expected_fill = answer_is_fill.pop_front();
          if (answer_data[88:56] != expected_answer[88:56] || (expected_fill && answer_data[55:0] != expected_answer[55:0])) begin
            fail($sformatf("answer %h, expected %h", answer_data, expected_answer));
          end
        end
        answers++;
      end

      // check configuration requests in order and queue them for the core
      if (config_valid && config_ready) begin
        if (config_expected.size() == 0) begin
          fail($sformatf("configuration request %h not expected", config_data));
        end else if (config_data != config_expected[0]) begin
          fail($sformatf("configuration request %h, expected %h", config_data, config_expected[0]));
        end
        if (config_expected.size() != 0) begin
          void'(config_expected.pop_front());
        end
        core_config.push_back(config_data);
        configs++;
      end

      // check outbound flits in order, and retire a request at its response
      if (flit_taken) begin
        outbound_expected.push_back(flit_data);
      end
      if (noc_req_valid && noc_req_ready) begin
        if (outbound_expected.size() == 0) begin
          fail($sformatf("outbound flit %h not expected", noc_req_data));
        end else begin
          if (noc_req_data != outbound_expected[0]) begin
            fail($sformatf("outbound flit %h, expected %h", noc_req_data, outbound_expected[0]));
          end
          void'(outbound_expected.pop_front());
        end
        if (noc_req_data[63:60] == NOC_CFG_RSP) begin
          outstanding--;
        end
        outbound++;
      end

      // count flags
      if (bad_flit_toggle != last_toggle) begin
        toggles++;
        if (toggles > bad_expected) begin
          fail("bad flit flagged without an unknown kind");
        end
      end
      if (cfg_overflow && !overflow_expected) begin
        fail("CFG_OVERFLOW set without a fifth configuration request");
      end
    end
    last_toggle = bad_flit_toggle;

    #1;
    if (reset_at_edge && (noc_rsp_ready || noc_req_valid || answer_valid || config_valid)) begin
      fail("ready or valid after a reset edge");
    end
    if (reset_at_edge && cfg_overflow) begin
      fail("CFG_OVERFLOW set after a reset edge");
    end
  end

  // drive the NoC side between edges
  always @(negedge clk) begin
    if (!noc_rsp_valid || rsp_taken) begin
      if (send_queue.size() == 0 && random_traffic && ($urandom % 100) < rsp_percent) begin
        send_queue.push_back(random_flit(outstanding < CONFIG_ENTRIES));
      end
      if (send_queue.size() != 0 && ($urandom % 100) < rsp_percent) begin
        noc_rsp_valid <= 1'b1;
        noc_rsp_data <= send_queue.pop_front();
      end else begin
        noc_rsp_valid <= 1'b0;
      end
    end
    noc_req_ready <= ($urandom % 100) < noc_req_ready_percent;
  end

  // drive the core side between edges
  always @(negedge clk) begin
    logic [44:0] request;
    logic [63:0] outbound_flit;
    if (rst_n && core_serving && core_config.size() != 0 && ($urandom % 100) < serve_percent) begin
      request = core_config.pop_front();
      outbound_queue.push_back({NOC_CFG_RSP, request[44:41], request[39:32], 1'($urandom), 15'd0, 32'($urandom)});
    end
    config_ready <= core_config.size() < CONFIG_ENTRIES;
    answer_ready <= ($urandom % 100) < answer_ready_percent;

    if (!flit_valid || flit_taken) begin
      if (rst_n && outbound_queue.size() == 0 && random_traffic && ($urandom % 100) < 30) begin
        outbound_flit = {4'(1 + $urandom % 3), 28'($urandom), 32'($urandom)};
        outbound_queue.push_back(outbound_flit);
      end
      if (outbound_queue.size() != 0 && ($urandom % 100) < flit_percent) begin
        flit_valid <= 1'b1;
        flit_data <= outbound_queue.pop_front();
      end else begin
        flit_valid <= 1'b0;
      end
    end
  end

  // wait until every queued flit has crossed the pins, then let the port settle
  task automatic wait_sent();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #2;
      waited++;
    end while ((send_queue.size() != 0 || noc_rsp_valid) && waited < 1000);
    if (send_queue.size() != 0 || noc_rsp_valid) begin
      fail($sformatf("%0d flits not taken at the pins after 1000 cycles", send_queue.size() + noc_rsp_valid));
    end
    repeat (SETTLE) @(posedge clk);
    #2;
  endtask

  // wait until every configuration request is answered and every outbound flit is sent
  task automatic wait_idle();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #2;
      waited++;
    end while ((outstanding != 0 || outbound_queue.size() != 0 || flit_valid || outbound_expected.size() != 0)
               && waited < 1000);
    if (outstanding != 0 || outbound_expected.size() != 0) begin
      fail($sformatf("%0d requests outstanding and %0d outbound flits held after 1000 cycles", outstanding,
                     outbound_expected.size()));
    end
    repeat (SETTLE) @(posedge clk);
    #2;
  endtask

  // hold the reset for four cycles, then offer a fill in the first cycle after it
  task automatic noc_reset(input logic [127:0] first_flit);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    send_queue.push_back(first_flit);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // check the counts after a step
  task automatic expect_state(input int answer_count, input int core_count, input bit overflow, input string what);
    if (answer_expected.size() != 0 || config_expected.size() != 0) begin
      fail($sformatf("%s: %0d answers and %0d configuration requests still expected", what,
                     answer_expected.size(), config_expected.size()));
    end
    if (answers != answer_count) begin
      fail($sformatf("%s: %0d answers, expected %0d", what, answers, answer_count));
    end
    if (core_config.size() != core_count) begin
      fail($sformatf("%s: %0d configuration requests queued, expected %0d", what, core_config.size(), core_count));
    end
    if (toggles != bad_expected) begin
      fail($sformatf("%s: bad flit flagged %0d times, expected %0d", what, toggles, bad_expected));
    end
    if (cfg_overflow != overflow) begin
      fail($sformatf("%s: CFG_OVERFLOW %b, expected %b", what, cfg_overflow, overflow));
    end
  endtask

  // let exactly one outbound flit cross the pins
  task automatic pass_one_outbound();
    int start;
    int waited;
    start = outbound;
    waited = 0;
    noc_req_ready_percent = 100;
    do begin
      @(posedge clk);
      #2;
      waited++;
    end while (outbound == start && waited < 100);
    noc_req_ready_percent = 0;
    @(negedge clk);
    if (outbound != start + 1) begin
      fail($sformatf("%0d outbound flits passed, expected one", outbound - start));
    end
  endtask

  initial begin
    int start_answers;
    int start_outbound;
    int start_configs;
    int start_drops;

    // reset, then a fill in the first cycle after it
    noc_reset(fill_data(4'd0, 3'd1, 2'd2, 23'h12_3456, 56'h00_1234_5678_9ABC));
    start_answers = answers;
    wait_sent();
    expect_state(start_answers + 1, 0, 1'b0, "first cycle after reset");
    $display("tb_noc_port: fill in the first cycle after reset done");

    // fill the configuration queue with four requests
    expect_rsp_ready = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back(cfg_req(4'(i), 1'(i), 8'(16 + i), 32'hC0DE_0000 + 32'(i)));
    end
    wait_sent();
    expect_state(answers, 4, 1'b0, "four configuration requests");

    // offer a fifth request and unknown kinds, with fill data and acknowledgements behind them
    start_answers = answers;
    send_queue.push_back(cfg_req(4'd4, 1'b1, REG_STATUS, 32'hFFFF_FFFF));
    send_queue.push_back(other_flit(4'd0));
    send_queue.push_back(fill_data(4'd0, 3'd5, 2'd1, 23'h7F_FFFF, 56'hFF_EEDD_CCBB_AA99));
    send_queue.push_back(other_flit(NOC_CFG_RSP));
    send_queue.push_back(wb_ack(4'd0, 3'd7, 2'd3, 23'h00_0001));
    send_queue.push_back(cfg_req(4'd5, 1'b0, REG_ID, 32'd0));
    send_queue.push_back(other_flit(4'd15));
    send_queue.push_back(fill_data(4'd0, 3'd0, 2'd0, 23'h55_5555, 56'h12_3456_789A_BCDE));
    wait_sent();
    expect_state(start_answers + 3, 4, 1'b1, "configuration queue full");
    if (drops != 2) begin
      fail($sformatf("%0d configuration requests dropped, expected 2", drops));
    end
    $display("tb_noc_port: fifth request and unknown kinds with the configuration queue full done");

    // answer the four, which keeps CFG_OVERFLOW and frees room for four more
    core_serving = 1'b1;
    wait_idle();
    start_configs = configs;
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back(cfg_req(4'(8 + i), 1'b0, 8'(i), 32'd0));
    end
    wait_sent();
    wait_idle();
    expect_state(answers, 0, 1'b1, "room after the responses");
    if (configs != start_configs + 4 || outbound != 8) begin
      fail($sformatf("%0d requests forwarded and %0d responses sent, expected 4 and 8", configs - start_configs,
                     outbound));
    end
    $display("tb_noc_port: room after the responses done");

    // reset in mid-traffic with four outstanding and CFG_OVERFLOW set
    core_serving = 1'b0;
    for (int i = 0; i < 6; i++) begin
      send_queue.push_back(cfg_req(4'(i), 1'b0, 8'(i), 32'd0));
      send_queue.push_back(fill_data(4'd1, 3'(i), 2'd0, 23'(i), 56'(i)));
    end
    for (int i = 0; i < 20; i++) begin
      send_queue.push_back(fill_data(4'd1, 3'(i), 2'd1, 23'(i), 56'(i)));
    end
    repeat (20) @(posedge clk);
    #2;
    if (!cfg_overflow || !overflow_expected || core_config.size() != 4) begin
      fail("four requests not queued and CFG_OVERFLOW not set before the reset");
    end
    expect_rsp_ready = 1'b0;
    noc_reset(fill_data(4'd1, 3'd3, 2'd1, 23'h0A_BCDE, 56'h00_0000_0000_0001));
    start_answers = answers;
    wait_sent();
    expect_state(start_answers + 1, 0, 1'b0, "first cycle after a reset in mid-traffic");
    expect_rsp_ready = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back(cfg_req(4'(i), 1'b1, 8'(i), 32'(i)));
    end
    wait_sent();
    expect_state(answers, 4, 1'b0, "four requests after a reset");
    $display("tb_noc_port: reset in mid-traffic done");

    // a request is outstanding until its response crosses the pins
    noc_req_ready_percent = 0;
    core_serving = 1'b1;
    repeat (20) @(posedge clk);
    #2;
    start_configs = configs;
    start_drops = drops;
    start_outbound = outbound;
    send_queue.push_back(cfg_req(4'd12, 1'b0, REG_ID, 32'd0));
    wait_sent();
    expect_state(answers, 0, 1'b1, "responses held at the pins");
    pass_one_outbound();
    send_queue.push_back(cfg_req(4'd13, 1'b0, REG_STATUS, 32'd0));
    wait_sent();
    if (configs != start_configs + 1 || drops != start_drops + 1) begin
      fail($sformatf("%0d requests forwarded and %0d dropped after one response, expected 1 and 1",
                     configs - start_configs, drops - start_drops));
    end
    send_queue.push_back(cfg_req(4'd14, 1'b0, REG_STATUS, 32'd0));
    wait_sent();
    if (configs != start_configs + 1 || drops != start_drops + 2) begin
      fail($sformatf("%0d requests forwarded and %0d dropped with four outstanding again, expected 1 and 2",
                     configs - start_configs, drops - start_drops));
    end
    noc_req_ready_percent = 100;
    wait_idle();
    if (outbound != start_outbound + 5) begin
      fail($sformatf("%0d responses sent, expected 5", outbound - start_outbound));
    end
    $display("tb_noc_port: responses held at the pins done");

    // run random traffic with a reset in the middle
    expect_rsp_ready = 1'b0;
    random_traffic = 1'b1;
    rsp_percent = 70;
    flit_percent = 70;
    answer_ready_percent = 70;
    noc_req_ready_percent = 70;
    serve_percent = 20;
    repeat (RANDOM_CYCLES / 2) @(posedge clk);
    noc_reset(fill_data(4'd2, 3'd0, 2'd0, 23'd0, 56'd0));
    repeat (RANDOM_CYCLES / 2) @(posedge clk);
    random_traffic = 1'b0;
    rsp_percent = 100;
    flit_percent = 100;
    answer_ready_percent = 100;
    noc_req_ready_percent = 100;
    serve_percent = 100;
    wait_sent();
    wait_idle();
    expect_state(answers, 0, 1'b0, "random traffic");
    $display("tb_noc_port: random traffic, %0d answers, %0d configuration requests, %0d unknown flits and %0d outbound flits",
             answers, configs, bad_total, outbound);

    if (failures == 0 && answers > 1000 && configs > 500 && outbound > 1000 && bad_total > 500) begin
      $display("tb_noc_port: PASS");
    end else begin
      $display("tb_noc_port: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
