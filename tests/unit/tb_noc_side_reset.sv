// NoC side reset unit test

`timescale 1ns / 1ps

module tb_noc_side_reset;

  import gtr_pkg::*;

  localparam int PHASES = 100;
  localparam real CORE_PERIOD = 1.0;
  localparam real NOC_PERIOD = 1.25;
  localparam real RESET_WIDTH = 5.0;

  // both clocks repeat their relative phase every 5 ns, so the sweep steps through that span
  localparam real SWEEP_SPAN = 5.0;

  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic noc_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic noc_core_rst_n;
  logic both_rst_n;
  logic noc_reissue;
  logic noc_rst_n;

  logic                  noc_req_valid;
  logic [63:0]           noc_req_data;
  logic                  noc_rsp_valid = 1'b0;
  logic                  noc_rsp_ready;
  logic [91:0]           noc_rsp_word = '0;
  logic                  fill_req_ready;
  logic                  fill_rsp_valid;
  logic [ENTRY_W-1:0]    fill_rsp_entry;
  logic [DECODER_W-1:0]  fill_rsp_decoder;
  logic [PAGE_W-1:0]     fill_rsp_page;
  logic [DESC_W-1:0]     fill_rsp_desc;
  logic                  wb_ack_valid;
  logic [ENTRY_W-1:0]    wb_ack_slot;
  logic                  noc_idle;
  logic                  cfg_req_valid;
  logic                  cfg_req_write;
  logic [CFG_ADDR_W-1:0] cfg_req_addr;
  logic [CFG_DATA_W-1:0] cfg_req_wdata;
  logic [CFG_TAG_W-1:0]  cfg_req_tag;
  logic                  cfg_rsp_ready;
  logic                  cfg_overflow;
  logic                  ev_bad_flit;
  logic                  ev_stale_answer;

  real wire_delay = 0.0;
  string reset_place;
  logic toggle_late = 1'b0;
  int events = 0;
  int failures = 0;

  // run the clocks with an offset, so that no edges of the two coincide
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.317;
    forever #(NOC_PERIOD / 2.0) noc_clk = ~noc_clk;
  end

  // reset control and NoC side, wired as the top level wires them
  gtr_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .noc_clk       (noc_clk),
    .core_rst_pin_n(core_rst_pin_n),
    .noc_rst_pin_n (noc_rst_pin_n),
    .test_mode     (1'b0),
    .core_rst_n    (core_rst_n),
    .noc_core_rst_n(noc_core_rst_n),
    .both_rst_n    (both_rst_n),
    .noc_reissue   (noc_reissue),
    .noc_rst_n     (noc_rst_n)
  );

  gtr_noc_side u_noc_side (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .noc_core_rst_n  (noc_core_rst_n),
    .both_rst_n      (both_rst_n),
    .noc_reissue     (noc_reissue),
    .ready           (1'b1),
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_rst_n),
    .scan_en         (1'b0),
    .noc_req_valid   (noc_req_valid),
    .noc_req_ready   (1'b1),
    .noc_req_data    (noc_req_data),
    .noc_rsp_valid   (noc_rsp_valid),
    .noc_rsp_ready   (noc_rsp_ready),
    .noc_rsp_word    (noc_rsp_word),
    .fill_req_valid  (1'b0),
    .fill_req_ready  (fill_req_ready),
    .fill_req_entry  ('0),
    .fill_req_decoder('0),
    .fill_req_page   ('0),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_entry  (fill_rsp_entry),
    .fill_rsp_decoder(fill_rsp_decoder),
    .fill_rsp_page   (fill_rsp_page),
    .fill_rsp_desc   (fill_rsp_desc),
    .wb_valid        (1'b0),
    .wb_slot         ('0),
    .wb_decoder      ('0),
    .wb_page         ('0),
    .wb_desc         ('0),
    .wb_ack_valid    (wb_ack_valid),
    .wb_ack_slot     (wb_ack_slot),
    .noc_idle        (noc_idle),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (1'b1),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_req_tag     (cfg_req_tag),
    .cfg_rsp_valid   (1'b0),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .cfg_rsp_tag     ('0),
    .cfg_rsp_addr    ('0),
    .cfg_rsp_ok      (1'b0),
    .cfg_rsp_data    ('0),
    .cfg_overflow    (cfg_overflow),
    .ev_bad_flit     (ev_bad_flit),
    .ev_stale_answer (ev_stale_answer)
  );

  // Delay the toggle on its way to the core-side synchronizer. Each change is scheduled on its own, which
  // gives a transport delay, as a long wire would. The force is applied again at each change, because Verilator
  // keeps the value of a continuous force on a port at the time it was applied.
  always @(u_noc_side.u_noc_port.bad_flit_toggle)
    toggle_late <= #(wire_delay) u_noc_side.u_noc_port.bad_flit_toggle;

  always @(toggle_late)
    force u_noc_side.u_bad_flit_sync.d = toggle_late;

  // count BAD_FLIT events
  always @(posedge core_clk) begin
    if (ev_bad_flit === 1'b1)
      events++;
    else if (ev_bad_flit !== 1'b0 && core_rst_n === 1'b1)
      fail("ev_bad_flit is unknown");
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // offer one flit of kind 0xF at the NoC response port
  task automatic send_bad_flit();
    int waited;
    @(negedge noc_clk);
    noc_rsp_valid = 1'b1;
    noc_rsp_word = {4'hF, 88'h5A5};
    waited = 0;
    do begin
      @(posedge noc_clk);
      waited++;
    end while (noc_rsp_ready !== 1'b1 && waited < 40);
    #0.1;
    noc_rsp_valid = 1'b0;
    noc_rsp_word = '0;
    if (waited >= 40)
      fail("noc_rsp_ready stayed low");
  endtask

  // where the reset pin falls against the rising edges of both clocks
  function automatic string place_now();
    real since_core;
    real since_noc;
    since_core = $realtime - CORE_PERIOD / 2.0;
    since_core = since_core - CORE_PERIOD * $floor(since_core / CORE_PERIOD);
    since_noc = $realtime - 0.317 - NOC_PERIOD / 2.0;
    since_noc = since_noc - NOC_PERIOD * $floor(since_noc / NOC_PERIOD);
    return $sformatf("%0.3f ns after a core_clk and %0.3f ns after a noc_clk rising edge", since_core, since_noc);
  endfunction

  // start the next span of the sweep at a multiple of it, plus a phase
  task automatic wait_phase(real phase);
    real start;
    start = ($floor($realtime / SWEEP_SPAN) + 4.0) * SWEEP_SPAN + phase;
    #(start - $realtime);
  endtask

  initial begin
    real delays[4];
    int false_events[4];
    int missed_events[4];
    delays = '{0.0, 0.2, 0.45, 1.0};

    // power-up with both resets
    #10;
    core_rst_pin_n = 1'b1;
    noc_rst_pin_n = 1'b1;
    #40;

    // first flag, from the toggle's reset value
    events = 0;
    send_bad_flit();
    #30;
    if (events != 1)
      fail($sformatf("first flit of kind 0xF gave %0d events", events));

    for (int d = 0; d < 4; d++) begin
      wire_delay = delays[d];
      false_events[d] = 0;
      missed_events[d] = 0;
      $display("tb_noc_side_reset: toggle wire delay %0.2f ns, %0d phases of a %0.1f ns NoC reset", wire_delay, PHASES,
               RESET_WIDTH);
      #20;
      for (int p = 0; p < PHASES; p++) begin
        real phase;
        phase = SWEEP_SPAN * real'(p) / real'(PHASES) + 0.013;

        // pulse the NoC reset alone, with the flag's toggle set
        wait_phase(phase);
        events = 0;
        reset_place = place_now();
        noc_rst_pin_n = 1'b0;
        #(RESET_WIDTH);
        noc_rst_pin_n = 1'b1;
        #40;
        if (events != 0) begin
          false_events[d]++;
          fail($sformatf("delay %0.2f ns, reset pin low %s: %0d BAD_FLIT events with no flit", wire_delay,
                         reset_place, events));
        end

        // one new flit gives exactly one event
        events = 0;
        send_bad_flit();
        #30;
        if (events != 1) begin
          missed_events[d]++;
          fail($sformatf("delay %0.2f ns, reset pin low %s: a flit of kind 0xF after the reset gave %0d events",
                         wire_delay, reset_place, events));
        end
      end
      $display("tb_noc_side_reset: delay %0.2f ns: %0d of %0d resets gave a false event, %0d flits after them not counted once",
               wire_delay, false_events[d], PHASES, missed_events[d]);
    end

    if (failures == 0)
      $display("tb_noc_side_reset: PASS");
    else
      $display("tb_noc_side_reset: FAIL, %0d errors", failures);
    $finish;
  end

endmodule
