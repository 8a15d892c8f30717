// NoC side

module gtr_noc_side
  import gtr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   noc_core_rst_n,
  input  logic                   both_rst_n,
  input  logic                   noc_reissue,
  input  logic                   ready,
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,
  input  logic                   scan_en,

  // NoC pins
  output logic                   noc_req_valid,
  input  logic                   noc_req_ready,
  output logic [63:0]            noc_req_data,
  input  logic                   noc_rsp_valid,
  output logic                   noc_rsp_ready,
  input  logic [91:0]            noc_rsp_word,

  // fills and write-backs of the core
  input  logic                   fill_req_valid,
  output logic                   fill_req_ready,
  input  logic [ENTRY_W-1:0]     fill_req_entry,
  input  logic [DECODER_W-1:0]   fill_req_decoder,
  input  logic [PAGE_W-1:0]      fill_req_page,
  output logic                   fill_rsp_valid,
  output logic [ENTRY_W-1:0]     fill_rsp_entry,
  output logic [DECODER_W-1:0]   fill_rsp_decoder,
  output logic [PAGE_W-1:0]      fill_rsp_page,
  output logic [DESC_W-1:0]      fill_rsp_desc,
  input  logic                   wb_valid,
  input  logic [ENTRY_W-1:0]     wb_slot,
  input  logic [DECODER_W-1:0]   wb_decoder,
  input  logic [PAGE_W-1:0]      wb_page,
  input  logic [DESC_W-1:0]      wb_desc,
  output logic                   wb_ack_valid,
  output logic [ENTRY_W-1:0]     wb_ack_slot,
  output logic                   noc_idle,

  // configuration registers
  output logic                   cfg_req_valid,
  input  logic                   cfg_req_ready,
  output logic                   cfg_req_write,
  output logic [CFG_ADDR_W-1:0]  cfg_req_addr,
  output logic [CFG_DATA_W-1:0]  cfg_req_wdata,
  output logic [CFG_TAG_W-1:0]   cfg_req_tag,
  input  logic                   cfg_rsp_valid,
  output logic                   cfg_rsp_ready,
  input  logic [CFG_TAG_W-1:0]   cfg_rsp_tag,
  input  logic [CFG_ADDR_W-1:0]  cfg_rsp_addr,
  input  logic                   cfg_rsp_ok,
  input  logic [CFG_DATA_W-1:0]  cfg_rsp_data,

  // status
  output logic                   cfg_overflow,
  output logic                   ev_bad_flit,
  output logic                   ev_stale_answer
);

  logic        flit_wr_valid;
  logic        flit_wr_ready;
  logic [63:0] flit_wr_data;
  logic        flit_rd_valid;
  logic        flit_rd_ready;
  logic [63:0] flit_rd_data;
  logic        answer_wr_valid;
  logic        answer_wr_ready;
  logic [88:0] answer_wr_data;
  logic        answer_rd_valid;
  logic        answer_rd_ready;
  logic [88:0] answer_rd_data;
  logic        config_wr_valid;
  logic        config_wr_ready;
  logic [44:0] config_wr_data;
  logic        config_rd_valid;
  logic        config_rd_ready;
  logic [44:0] config_rd_data;
  logic        config_accept;
  logic        in_service;
  logic        orphaned;
  logic        service_done;
  logic [CFG_TAG_W-1:0]  service_tag;
  logic [CFG_ADDR_W-1:0] service_addr;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [CFG_TAG_W-1:0]  rsp_tag;
  logic [CFG_ADDR_W-1:0] rsp_addr;
  logic        rsp_ok;
  logic [CFG_DATA_W-1:0] rsp_data;
  logic        bad_flit_toggle;
  logic        bad_flit_synced;
  logic        bad_flit_seen;
  logic        bad_flit_armed;

  // run the NoC port on the NoC clock
  gtr_noc_port u_noc_port (
    .clk            (noc_clk),
    .rst_n          (noc_rst_n),
    .scan_en        (scan_en),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_data   (noc_req_data),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_word   (noc_rsp_word),
    .flit_valid     (flit_rd_valid),
    .flit_ready     (flit_rd_ready),
    .flit_data      (flit_rd_data),
    .answer_valid   (answer_wr_valid),
    .answer_ready   (answer_wr_ready),
    .answer_data    (answer_wr_data),
    .config_valid   (config_wr_valid),
    .config_ready   (config_wr_ready),
    .config_data    (config_wr_data),
    .cfg_overflow   (cfg_overflow),
    .bad_flit_toggle(bad_flit_toggle)
  );

  // carry outbound flits to the NoC
  gtr_async_fifo #(
    .WIDTH (64),
    .ADDR_W(2)
  ) u_request_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(noc_core_rst_n),
    .wr_valid(flit_wr_valid),
    .wr_ready(flit_wr_ready),
    .wr_data (flit_wr_data),
    .rd_clk  (noc_clk),
    .rd_rst_n(noc_rst_n),
    .rd_valid(flit_rd_valid),
    .rd_ready(flit_rd_ready),
    .rd_data (flit_rd_data)
  );

  // Carry fill data and acknowledgements to the core. The core side takes one
  // word in every cycle on the faster clock, so the depth only has to cover
  // the pointer round trip, not every answer that can be outstanding.
  gtr_async_fifo #(
    .WIDTH (89),
    .ADDR_W(3)
  ) u_answer_fifo (
    .wr_clk  (noc_clk),
    .wr_rst_n(noc_rst_n),
    .wr_valid(answer_wr_valid),
    .wr_ready(answer_wr_ready),
    .wr_data (answer_wr_data),
    .rd_clk  (core_clk),
    .rd_rst_n(noc_core_rst_n),
    .rd_valid(answer_rd_valid),
    .rd_ready(answer_rd_ready),
    .rd_data (answer_rd_data)
  );

  // carry configuration requests to the core, one entry for each allowed request
  gtr_async_fifo #(
    .WIDTH (45),
    .ADDR_W(2)
  ) u_config_fifo (
    .wr_clk  (noc_clk),
    .wr_rst_n(noc_rst_n),
    .wr_valid(config_wr_valid),
    .wr_ready(config_wr_ready),
    .wr_data (config_wr_data),
    .rd_clk  (core_clk),
    .rd_rst_n(noc_core_rst_n),
    .rd_valid(config_rd_valid),
    .rd_ready(config_rd_ready),
    .rd_data (config_rd_data)
  );

  // track requests and answers on the core clock
  gtr_noc_tracker u_tracker (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .link_rst_n      (noc_core_rst_n),
    .both_rst_n      (both_rst_n),
    .noc_reissue     (noc_reissue),
    .ready           (ready),
    .scan_en         (scan_en),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_entry  (fill_req_entry),
    .fill_req_decoder(fill_req_decoder),
    .fill_req_page   (fill_req_page),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_entry  (fill_rsp_entry),
    .fill_rsp_decoder(fill_rsp_decoder),
    .fill_rsp_page   (fill_rsp_page),
    .fill_rsp_desc   (fill_rsp_desc),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_decoder      (wb_decoder),
    .wb_page         (wb_page),
    .wb_desc         (wb_desc),
    .wb_ack_valid    (wb_ack_valid),
    .wb_ack_slot     (wb_ack_slot),
    .noc_idle        (noc_idle),
    .cfg_rsp_valid   (rsp_valid),
    .cfg_rsp_ready   (rsp_ready),
    .cfg_rsp_tag     (rsp_tag),
    .cfg_rsp_addr    (rsp_addr),
    .cfg_rsp_ok      (rsp_ok),
    .cfg_rsp_data    (rsp_data),
    .flit_valid      (flit_wr_valid),
    .flit_ready      (flit_wr_ready),
    .flit_data       (flit_wr_data),
    .answer_valid    (answer_rd_valid),
    .answer_ready    (answer_rd_ready),
    .answer_data     (answer_rd_data),
    .ev_stale_answer (ev_stale_answer)
  );

  // Keep the tag and address of the request in service on the NoC reset. A
  // core reset loses the register block's response, so the request is then
  // answered here with ok and data zero. Every accepted request gets exactly
  // one response, which the NoC-side count depends on.
  assign cfg_req_valid = config_rd_valid & ~in_service;
  assign cfg_req_tag = config_rd_data[44:41];
  assign cfg_req_write = config_rd_data[40];
  assign cfg_req_addr = config_rd_data[39:32];
  assign cfg_req_wdata = config_rd_data[31:0];
  assign config_accept = cfg_req_valid & cfg_req_ready;
  assign config_rd_ready = cfg_req_ready & ~in_service;

  always_ff @(posedge core_clk) begin
    if (config_accept) begin
      service_tag <= cfg_req_tag;
      service_addr <= cfg_req_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!noc_core_rst_n) begin
      in_service <= 1'b0;
    end else if (config_accept) begin
      in_service <= 1'b1;
    end else if (service_done) begin
      in_service <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!noc_core_rst_n) begin
      orphaned <= 1'b0;
    end else if (service_done) begin
      orphaned <= 1'b0;
    end else if (!core_rst_n & in_service) begin
      orphaned <= 1'b1;
    end
  end

  // pass on the response of the request in service, drop any other
  assign rsp_valid = orphaned | (in_service & cfg_rsp_valid);
  assign rsp_tag = orphaned ? service_tag : cfg_rsp_tag;
  assign rsp_addr = orphaned ? service_addr : cfg_rsp_addr;
  assign rsp_ok = ~orphaned & cfg_rsp_ok;
  assign rsp_data = orphaned ? '0 : cfg_rsp_data;
  assign service_done = rsp_valid & rsp_ready;
  assign cfg_rsp_ready = ~in_service | orphaned | rsp_ready;

  // turn each bad-flit toggle into a pulse
  gtr_sync #(
    .WIDTH(1)
  ) u_bad_flit_sync (
    .clk(core_clk),
    .d  (bad_flit_toggle),
    .q  (bad_flit_synced)
  );

  always_ff @(posedge core_clk) begin
    bad_flit_seen <= bad_flit_synced;
  end

  // The toggle returns to zero in a NoC reset, and that edge can reach the
  // synchronizer after the core-side copy of the reset has ended. Count edges
  // only once the synchronized toggle has been seen at zero since the reset,
  // which orders the mask after the toggle's own path.
  always_ff @(posedge core_clk) begin
    if (!noc_core_rst_n) begin
      bad_flit_armed <= 1'b0;
    end else if (!bad_flit_synced) begin
      bad_flit_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_bad_flit <= 1'b0;
    end else begin
      ev_bad_flit <= (bad_flit_synced ^ bad_flit_seen) & bad_flit_armed;
    end
  end

endmodule
