// Configuration register unit test

module tb_config_regs;

  import gtr_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             req_valid = 1'b0;
  logic             req_ready;
  logic             req_write = 1'b0;
  logic [7:0]       req_addr = '0;
  logic [31:0]      req_wdata = '0;
  logic [3:0]       req_tag = '0;
  logic             rsp_valid;
  logic             rsp_ready = 1'b0;
  logic [3:0]       rsp_tag;
  logic [7:0]       rsp_addr;
  logic             rsp_ok;
  logic [31:0]      rsp_data;
  logic [3:0]       dec_enable;
  logic [3:0][3:0]  dec_ways;
  logic [3:0][2:0]  dec_granularity;
  logic [3:0][3:0]  dec_position;
  logic [3:0][23:0] dec_base;
  logic [3:0][23:0] dec_limit;
  logic             ecc_inject_arm;
  logic             ecc_inject_double;
  logic [5:0]       ecc_inject_bit;
  logic             ecc_inject_used = 1'b0;
  logic [6:0]       events = '0;
  logic [2:0]       status_events = '0;
  logic             log_valid = 1'b0;
  logic [2:0]       log_class = '0;
  logic [1:0]       log_decoder = '0;
  logic [22:0]      log_page = '0;
  logic             cfg_overflow = 1'b0;
  logic             ready = 1'b0;

  int failures = 0;

  gtr_config_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_tag             (req_tag),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_tag             (rsp_tag),
    .rsp_addr            (rsp_addr),
    .rsp_ok              (rsp_ok),
    .rsp_data            (rsp_data),
    .dec_enable          (dec_enable),
    .dec_ways            (dec_ways),
    .dec_granularity     (dec_granularity),
    .dec_position        (dec_position),
    .dec_base            (dec_base),
    .dec_limit           (dec_limit),
    .ecc_inject_arm      (ecc_inject_arm),
    .ecc_inject_double   (ecc_inject_double),
    .ecc_inject_bit      (ecc_inject_bit),
    .ecc_inject_used     (ecc_inject_used),
    .ev_ecc_corrected    (events[0]),
    .ev_ecc_uncorrectable(events[1]),
    .ev_tag_parity       (events[2]),
    .status_ecc_corrected    (status_events[0]),
    .status_ecc_uncorrectable(status_events[1]),
    .status_tag_parity       (status_events[2]),
    .ev_rejected         (events[3]),
    .ev_done_ignored     (events[4]),
    .ev_bad_flit         (events[5]),
    .ev_stale_answer     (events[6]),
    .log_valid           (log_valid),
    .log_class           (log_class),
    .log_decoder         (log_decoder),
    .log_page            (log_page),
    .cfg_overflow        (cfg_overflow),
    .ready               (ready)
  );

  always #5 clk = ~clk;

  // model STATUS bits 1 to 7 and ERROR_LOG one clock at a time
  // A STATUS write accepted at one edge clears at the next. The log takes an
  // error at an edge only if no bit of 1 to 4 stays set after that edge's
  // clear, not counting the bits that the same edge's events set.
  logic [7:1]  model_sticky = '0;
  logic [7:1]  model_clear = '0;
  logic [27:0] model_log = '0;

  always @(posedge clk) begin
    logic [4:1] kept;
    if (!rst_n) begin
      model_sticky <= '0;
      model_clear <= '0;
      model_log <= '0;
    end else begin
      kept = model_sticky[4:1] & ~model_clear[4:1];
      if (log_valid && kept == 4'd0) begin
        model_log <= {log_page, log_decoder, log_class};
      end
      model_sticky <= (model_sticky & ~model_clear) | {events[6:3], status_events};
      if (req_valid && req_ready && req_write && req_addr == REG_STATUS) begin
        model_clear <= req_wdata[7:1];
      end else begin
        model_clear <= '0;
      end
    end
  end

  task automatic fail(input string message);
    if (failures < 10) begin
      $display("FAIL at %0t: %s", $time, message);
    end
    failures++;
  endtask

  // one request and its response, with a random response delay
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] value,
                        output logic ok, output logic [31:0] data);
    logic [3:0] tag;
    tag = 4'($urandom);
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = value;
    req_tag = tag;
    do begin
      @(posedge clk);
    end while (!req_ready);
    @(negedge clk);
    req_valid = 1'b0;
    repeat ($urandom % 3) begin
      if (!rsp_valid || req_ready) begin
        fail("response not held");
      end
      @(negedge clk);
    end
    if (!rsp_valid || rsp_tag != tag || rsp_addr != address) begin
      fail($sformatf("response to %h missing or with the wrong tag", address));
    end
    ok = rsp_ok;
    data = rsp_data;
    rsp_ready = 1'b1;
    @(negedge clk);
    rsp_ready = 1'b0;
    if (rsp_valid) begin
      fail("response still valid after it was taken");
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic known);
    logic        ok;
    logic [31:0] data;
    access(1'b0, address, 32'd0, ok, data);
    if (ok != known || data != value) begin
      fail($sformatf("read %h gave %h ok %b, expected %h ok %b", address, data, ok, value, known));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic        ok;
    logic [31:0] data;
    access(1'b1, address, value, ok, data);
    if (data != 32'd0) begin
      fail($sformatf("write %h returned data %h", address, data));
    end
  endtask

  task automatic pulse_events(input logic [6:0] which, input int cycles);
    @(negedge clk);
    events = which;
    status_events = which[2:0];
    repeat (cycles) @(negedge clk);
    events = '0;
    status_events = '0;
  endtask

  // log one error for a cycle, with the events of that cycle
  task automatic log_error(input logic [27:0] value, input logic [6:0] which);
    @(negedge clk);
    log_valid = 1'b1;
    {log_page, log_decoder, log_class} = value;
    events = which;
    status_events = which[2:0];
    @(negedge clk);
    log_valid = 1'b0;
    events = '0;
    status_events = '0;
  endtask

  // drive one cycle's error and events, or none
  task automatic drive_error(input logic on, input logic [27:0] error, input logic [6:0] which);
    log_valid = on;
    {log_page, log_decoder, log_class} = on ? error : 28'd0;
    events = on ? which : 7'd0;
    status_events = on ? which[2:0] : 3'd0;
  endtask

  // Write a register, with a logged error in the cycle at an offset from the write's
  // acceptance: -1 before it, 0 in it, 1 in the next cycle (where a STATUS write
  // takes effect) and 2 after that.
  task automatic write_with_error(input logic [7:0] address, input logic [31:0] value, input logic [27:0] error,
                                  input logic [6:0] which, input int offset);
    @(negedge clk);
    if (offset < 0) begin
      drive_error(1'b1, error, which);
      @(negedge clk);
      drive_error(1'b0, error, which);
    end
    if (!req_ready) begin
      fail("request not ready for a write beside an error");
    end
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr = address;
    req_wdata = value;
    drive_error(offset == 0, error, which);
    @(negedge clk);
    req_valid = 1'b0;
    for (int k = 1; k <= 2; k++) begin
      drive_error(offset == k, error, which);
      @(negedge clk);
    end
    drive_error(1'b0, error, which);
    rsp_ready = 1'b1;
    @(negedge clk);
    rsp_ready = 1'b0;
  endtask

  // compare STATUS bits 1 to 7 and ERROR_LOG with the reference
  task automatic expect_model(input string what);
    logic        ok;
    logic [31:0] status;
    logic [31:0] log;
    access(1'b0, REG_STATUS, 32'd0, ok, status);
    access(1'b0, REG_ERROR_LOG, 32'd0, ok, log);
    if (status[7:1] != model_sticky || log != {4'd0, model_log}) begin
      fail($sformatf("%s: STATUS %h and ERROR_LOG %h, expected STATUS bits 7 to 1 %b and ERROR_LOG %h", what, status,
                     log, model_sticky, model_log));
    end
  endtask

  task automatic expect_log(input logic [27:0] value, input string what);
    logic        ok;
    logic [31:0] data;
    access(1'b0, REG_ERROR_LOG, 32'd0, ok, data);
    if (data != {4'd0, value}) begin
      fail($sformatf("%s: ERROR_LOG %h, expected %h", what, data, value));
    end
  endtask

  task automatic expect_error_bits(input logic [4:1] bits, input string what);
    logic        ok;
    logic [31:0] data;
    access(1'b0, REG_STATUS, 32'd0, ok, data);
    if (data[4:1] != bits) begin
      fail($sformatf("%s: STATUS %h, expected bits 1 to 4 %b", what, data, bits));
    end
  endtask

  initial begin
    logic [31:0] ctrl [4];
    logic [31:0] base [4];
    logic [31:0] limit [4];

    repeat (3) @(posedge clk);
    if (req_ready) begin
      fail("request ready during reset");
    end
    @(negedge clk);
    rst_n = 1'b1;

    // check the values after reset
    for (int d = 0; d < 4; d++) begin
      expect_read(8'(4 * d), 32'd0, 1'b1);
      expect_read(8'(4 * d + 1), 32'd0, 1'b1);
      expect_read(8'(4 * d + 2), 32'd0, 1'b1);
      expect_read(8'(4 * d + 3), 32'd0, 1'b1);
    end
    expect_read(REG_ID, BLOCK_ID, 1'b1);
    expect_read(REG_STATUS, 32'd0, 1'b1);
    expect_read(8'h19, 32'd0, 1'b0);
    expect_read(8'hFF, 32'd0, 1'b0);
    $display("tb_config_regs: reset values done");

    // write and read back the decoder registers
    for (int d = 0; d < 4; d++) begin
      ctrl[d] = $urandom;
      base[d] = $urandom;
      limit[d] = $urandom;
      write(8'(4 * d), ctrl[d]);
      write(8'(4 * d + 1), base[d]);
      write(8'(4 * d + 2), limit[d]);
      write(8'(4 * d + 3), 32'hFFFF_FFFF);
    end
    for (int d = 0; d < 4; d++) begin
      expect_read(8'(4 * d), ctrl[d] & 32'h000F_07F1, 1'b1);
      expect_read(8'(4 * d + 1), base[d] & 32'h00FF_FFFF, 1'b1);
      expect_read(8'(4 * d + 2), limit[d] & 32'h00FF_FFFF, 1'b1);
      expect_read(8'(4 * d + 3), 32'd0, 1'b1);
      if (dec_enable[d] != ctrl[d][0] || dec_ways[d] != ctrl[d][7:4] || dec_granularity[d] != ctrl[d][10:8]
          || dec_position[d] != ctrl[d][19:16] || dec_base[d] != base[d][23:0] || dec_limit[d] != limit[d][23:0]) begin
        fail($sformatf("decoder %0d outputs differ from its registers", d));
      end
    end
    write(REG_ID, 32'd0);
    expect_read(REG_ID, BLOCK_ID, 1'b1);
    $display("tb_config_regs: decoder registers done");

    // count events and clear the sticky bits
    pulse_events(7'b111_1111, 3);
    expect_read(REG_STATUS, 32'h0000_00FE, 1'b1);
    for (int c = 0; c < 5; c++) begin
      expect_read(8'(REG_ECC_CORRECTED_COUNT + c), 32'd3, 1'b1);
    end
    write(REG_STATUS, 32'h0000_0006);
    expect_read(REG_STATUS, 32'h0000_00F8, 1'b1);
    write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'd0, 1'b1);
    pulse_events(7'b000_1000, 70000);
    expect_read(REG_REJECTED_COUNT, 32'h0000_FFFF, 1'b1);
    expect_read(REG_TAG_PARITY_COUNT, 32'd3, 1'b1);
    $display("tb_config_regs: status and counters done");

    // clear beside events: the write's own cycle is cleared with it, and the next
    // cycle, in which the write takes effect, keeps its event
    @(negedge clk);
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr = REG_STATUS;
    req_wdata = 32'hFFFF_FFFF;
    events = 7'b000_0010;
    status_events = 3'b010;
    @(negedge clk);
    req_valid = 1'b0;
    events = 7'b000_0001;
    status_events = 3'b001;
    @(negedge clk);
    events = '0;
    status_events = '0;
    rsp_ready = 1'b1;
    @(negedge clk);
    rsp_ready = 1'b0;
    expect_read(REG_STATUS, 32'h0000_0002, 1'b1);

    // read STATUS as soon as the write's response is taken
    write(REG_STATUS, 32'h0000_0002);
    expect_read(REG_STATUS, 32'h0000_0000, 1'b1);
    @(negedge clk);
    events = 7'b000_0001;
    status_events = 3'b001;
    @(negedge clk);
    events = '0;
    status_events = '0;
    rsp_ready = 1'b1;
    req_valid = 1'b1;
    req_write = 1'b1;
    req_addr = REG_STATUS;
    req_wdata = 32'h0000_0002;
    @(negedge clk);
    req_write = 1'b0;
    req_wdata = 32'd0;
    while (!req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    if (!rsp_valid || rsp_addr != REG_STATUS) begin
      fail("no response to a read right behind a STATUS write");
    end else if (rsp_data[1] !== 1'b0) begin
      fail($sformatf("a read right behind a STATUS write gave %h, before the write's effect", rsp_data));
    end
    @(negedge clk);
    rsp_ready = 1'b0;
    expect_read(REG_STATUS, 32'h0000_0000, 1'b1);
    pulse_events(7'b000_0001, 1);
    expect_read(REG_STATUS, 32'h0000_0002, 1'b1);

    // raise the overflow and ready inputs
    cfg_overflow = 1'b1;
    ready = 1'b1;
    repeat (3) @(negedge clk);
    expect_read(REG_STATUS, 32'h0000_0103, 1'b1);

    // log an error while ECC_CORRECTED is still set, which leaves the log as it was
    @(negedge clk);
    log_valid = 1'b1;
    log_class = 3'd6;
    log_decoder = 2'd2;
    log_page = 23'h5A_5A5A;
    @(negedge clk);
    log_valid = 1'b0;
    expect_read(REG_ERROR_LOG, 32'd0, 1'b1);

    // arm error injection, then use it
    write(REG_ECC_INJECT, 32'h0000_00D7);
    if (!ecc_inject_arm || !ecc_inject_double || ecc_inject_bit != 6'd53) begin
      fail("injection outputs differ from the register");
    end
    @(negedge clk);
    ecc_inject_used = 1'b1;
    @(negedge clk);
    ecc_inject_used = 1'b0;
    expect_read(REG_ECC_INJECT, 32'h0000_00D6, 1'b1);
    $display("tb_config_regs: log and injection done");

    // reset in mid-run
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    if (dec_enable != 4'd0 || dec_base != '0 || ecc_inject_double) begin
      fail("registers not cleared by reset");
    end
    expect_read(REG_ECC_CORRECTED_COUNT, 32'd0, 1'b1);
    $display("tb_config_regs: reset done");

    // keep the first error while STATUS bits 1 to 4 are set
    write(REG_STATUS, 32'h0000_00FE);
    log_error({23'h00_1111, 2'd1, 3'd1}, 7'b000_0001);
    expect_log({23'h00_1111, 2'd1, 3'd1}, "first error");
    log_error({23'h00_2222, 2'd0, 3'd4}, 7'b000_1000);
    log_error({23'h00_3333, 2'd3, 3'd2}, 7'b000_1010);
    expect_log({23'h00_1111, 2'd1, 3'd1}, "first error after two more");
    expect_error_bits(4'b1011, "every error sets its bit");
    expect_read(REG_REJECTED_COUNT, 32'd2, 1'b1);

    // each of bits 1 to 4 alone closes the log, and its clear opens it
    for (int b = 1; b <= 4; b++) begin
      write(REG_STATUS, 32'h0000_00FE);
      log_error({23'(b), 2'(b), 3'd5}, 7'd0);
      expect_log({23'(b), 2'(b), 3'd5}, $sformatf("bits clear before bit %0d", b));
      pulse_events(7'(1 << (b - 1)), 1);
      log_error({23'(b + 16), 2'(b), 3'd6}, 7'd0);
      expect_log({23'(b), 2'(b), 3'd5}, $sformatf("bit %0d alone set", b));
      write(REG_STATUS, 32'(1 << b));
      log_error({23'(b + 32), 2'(b), 3'd7}, 7'd0);
      expect_log({23'(b + 32), 2'(b), 3'd7}, $sformatf("bit %0d cleared", b));
    end

    // bits 0 and 5 to 7 leave the log open
    write(REG_STATUS, 32'h0000_00FE);
    pulse_events(7'b111_0000, 1);
    log_error({23'h00_4444, 2'd2, 3'd3}, 7'b000_0100);
    expect_log({23'h00_4444, 2'd2, 3'd3}, "DONE_IGNORED, BAD_FLIT and STALE_ANSWER set");
    $display("tb_config_regs: first error kept");

    // a partial clear keeps the log closed, a full clear opens it
    write(REG_STATUS, 32'h0000_00FE);
    log_error({23'h00_5555, 2'd0, 3'd1}, 7'b000_0001);
    log_error({23'h00_5556, 2'd0, 3'd4}, 7'b000_1000);
    write(REG_STATUS, 32'h0000_0010);
    log_error({23'h00_5557, 2'd1, 3'd6}, 7'b000_1000);
    expect_log({23'h00_5555, 2'd0, 3'd1}, "REJECTED cleared, ECC_CORRECTED left");
    write(REG_STATUS, 32'h0000_00E1);
    log_error({23'h00_5558, 2'd1, 3'd7}, 7'b000_1000);
    expect_log({23'h00_5555, 2'd0, 3'd1}, "bits 0 and 5 to 7 cleared");
    write(REG_STATUS, 32'h0000_0002);
    log_error({23'h00_5559, 2'd1, 3'd5}, 7'b000_1000);
    expect_log({23'h00_5555, 2'd0, 3'd1}, "ECC_CORRECTED cleared, REJECTED set again");
    write(REG_STATUS, 32'h0000_001E);
    log_error({23'h00_555A, 2'd3, 3'd2}, 7'b000_1010);
    expect_log({23'h00_555A, 2'd3, 3'd2}, "full clear after partial ones");
    $display("tb_config_regs: partial clear done");

    // clear beside an error, judged by the bits set before the cycle in which the clear takes effect
    write(REG_STATUS, 32'h0000_00FE);
    log_error({23'h00_6660, 2'd1, 3'd1}, 7'b000_0001);
    log_error({23'h00_6661, 2'd1, 3'd4}, 7'b000_1000);
    write_with_error(REG_STATUS, 32'h0000_0012, {23'h00_6662, 2'd2, 3'd6}, 7'b000_1000, 1);
    expect_log({23'h00_6662, 2'd2, 3'd6}, "error in the cycle of a clear of every set bit");
    expect_error_bits(4'b1000, "the error's own bit after a clear in its cycle");
    log_error({23'h00_6663, 2'd0, 3'd1}, 7'b000_0001);
    expect_log({23'h00_6662, 2'd2, 3'd6}, "closed by the bit of the error in the clear's cycle");
    expect_model("after an error in the cycle of a clear");
    write_with_error(REG_STATUS, 32'h0000_0012, {23'h00_6664, 2'd3, 3'd5}, 7'b000_1000, 0);
    expect_log({23'h00_6662, 2'd2, 3'd6}, "error in the cycle that takes the write, with bits set before it");
    expect_error_bits(4'b0000, "the clear removes the bit of an error in the cycle that takes the write");
    log_error({23'h00_6665, 2'd3, 3'd6}, 7'b000_1000);
    expect_log({23'h00_6665, 2'd3, 3'd6}, "next error after a clear that removed every bit");
    pulse_events(7'b000_0001, 1);
    write_with_error(REG_STATUS, 32'h0000_0010, {23'h00_6666, 2'd3, 3'd5}, 7'b000_1000, 1);
    expect_log({23'h00_6665, 2'd3, 3'd6}, "error in the cycle of a clear that leaves ECC_CORRECTED set");
    expect_error_bits(4'b1001, "ECC_CORRECTED left and REJECTED set again");
    write_with_error(REG_STATUS, 32'h0000_0012, {23'h00_6667, 2'd0, 3'd7}, 7'b000_1000, 2);
    expect_log({23'h00_6667, 2'd0, 3'd7}, "error in the cycle after a clear of every set bit");
    write(REG_STATUS, 32'h0000_001E);
    write_with_error(REG_STATUS, 32'h0000_001E, {23'h00_6668, 2'd1, 3'd2}, 7'b000_1010, -1);
    expect_log({23'h00_6668, 2'd1, 3'd2}, "error in the cycle before a clear, all bits clear before it");
    expect_error_bits(4'b0000, "the clear removes the bits of the error before it");
    pulse_events(7'b000_0100, 1);
    write_with_error(REG_STATUS, 32'h0000_001E, {23'h00_6669, 2'd0, 3'd3}, 7'b000_0100, 1);
    expect_log({23'h00_6669, 2'd0, 3'd3}, "clear of bits 1 to 4, some not set, in the cycle of an error");
    expect_error_bits(4'b0100, "TAG_PARITY after a clear in its cycle");
    write_with_error(REG_STATUS, 32'h0000_00E0, {23'h00_666A, 2'd2, 3'd1}, 7'b000_0001, 1);
    expect_log({23'h00_6669, 2'd0, 3'd3}, "clear of bits 5 to 7 in the cycle of an error, TAG_PARITY set");
    write(REG_STATUS, 32'h0000_001E);
    write_with_error(REG_STATUS, 32'h0000_00E0, {23'h00_666B, 2'd2, 3'd1}, 7'b000_0001, 1);
    expect_log({23'h00_666B, 2'd2, 3'd1}, "clear of bits 5 to 7 in the cycle of an error, bits 1 to 4 clear");
    write_with_error(REG_ECC_CORRECTED_COUNT, 32'h0000_001E, {23'h00_666C, 2'd2, 3'd7}, 7'b000_1000, 1);
    expect_log({23'h00_666B, 2'd2, 3'd1}, "write of 1s to another register beside an error");
    expect_model("after the clears beside errors");
    $display("tb_config_regs: clear in the cycle of an error done");

    // Errors of the decision and of a START read in one cycle, then a clear that
    // takes effect in the next. The merged event's second pulse reaches the
    // counter alone, so the clear leaves the bit clear and the next error is logged.
    for (int b = 0; b < 3; b++) begin
      logic        ok;
      logic [31:0] count_before;
      logic [31:0] count_after;
      write(REG_STATUS, 32'h0000_00FE);
      log_error({23'(32'h00_8880 + b), 2'd2, 3'(b + 1)}, 7'(1 << b));
      access(1'b0, 8'(REG_ECC_CORRECTED_COUNT + b), 32'd0, ok, count_before);
      @(negedge clk);
      req_valid = 1'b1;
      req_write = 1'b1;
      req_addr = REG_STATUS;
      req_wdata = 32'h0000_001E;
      log_valid = 1'b1;
      {log_page, log_decoder, log_class} = {23'(32'h00_8890 + b), 2'd1, 3'(b + 1)};
      events = 7'(1 << b);
      status_events = 3'(1 << b);
      @(negedge clk);
      req_valid = 1'b0;
      log_valid = 1'b0;
      status_events = '0;
      @(negedge clk);
      events = '0;
      rsp_ready = 1'b1;
      @(negedge clk);
      rsp_ready = 1'b0;
      expect_error_bits(4'b0000, $sformatf("STATUS bit %0d after two errors in the cycle before its clear", b + 1));
      expect_log({23'(32'h00_8880 + b), 2'd2, 3'(b + 1)},
                 $sformatf("ERROR_LOG after two class %0d errors in the cycle before a clear", b + 1));
      access(1'b0, 8'(REG_ECC_CORRECTED_COUNT + b), 32'd0, ok, count_after);
      if (count_after != count_before + 2) begin
        fail($sformatf("counter %0d went from %0d to %0d over two errors in one cycle", b, count_before, count_after));
      end
      log_error({23'(32'h00_88A0 + b), 2'd3, 3'(b + 1)}, 7'(1 << b));
      expect_log({23'(32'h00_88A0 + b), 2'd3, 3'(b + 1)}, $sformatf("class %0d error after that clear", b + 1));
    end
    expect_model("after errors in one cycle before a clear");
    $display("tb_config_regs: decision and START read errors before a clear done");

    // sweep the bits set before a STATUS write, its mask, and the cycle of an error around it
    begin
      logic [3:0] priors [7] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1001, 4'b1111};
      logic [7:0] masks [7] = '{8'hFE, 8'h1E, 8'h12, 8'h10, 8'h02, 8'hE0, 8'h00};
      int cases = 0;
      foreach (priors[p]) begin
        foreach (masks[m]) begin
          for (int offset = -1; offset <= 2; offset++) begin
            for (int kind = 0; kind < 2; kind++) begin
              write(REG_STATUS, 32'h0000_00FE);
              if (priors[p] != 4'd0) begin
                log_error({23'(cases), 2'd0, 3'd2}, {3'b000, priors[p]});
              end
              write_with_error(REG_STATUS, {24'd0, masks[m]}, {23'(32'h10_0000 + cases), 2'(kind), kind ? 3'd4 : 3'd1},
                               kind ? 7'b000_1000 : 7'b000_0001, offset);
              expect_model($sformatf("bits %b set, mask %h, %s in cycle %0d of the write", priors[p], masks[m],
                                     kind ? "rejection" : "corrected error", offset));
              cases++;
            end
          end
        end
      end
      $display("tb_config_regs: %0d clears beside an error done", cases);
    end

    // reset with the log closed, then an error in the first cycle after it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    log_valid = 1'b1;
    {log_page, log_decoder, log_class} = {23'h00_7777, 2'd3, 3'd7};
    events = 7'b000_1000;
    @(negedge clk);
    log_valid = 1'b0;
    events = '0;
    expect_log({23'h00_7777, 2'd3, 3'd7}, "first cycle after a reset");
    log_error({23'h00_7778, 2'd3, 3'd4}, 7'b000_1000);
    expect_log({23'h00_7777, 2'd3, 3'd7}, "kept after the first error after a reset");
    $display("tb_config_regs: first error after a reset done");

    if (failures == 0) begin
      $display("tb_config_regs: PASS");
    end else begin
      $display("tb_config_regs: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
