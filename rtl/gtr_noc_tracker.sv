// NoC requests and answers in the core clock domain

module gtr_noc_tracker
  import gtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   link_rst_n,
  input  logic                   both_rst_n,
  input  logic                   noc_reissue,
  input  logic                   ready,
  input  logic                   scan_en,

  // fills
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

  // write-backs
  input  logic                   wb_valid,
  input  logic [ENTRY_W-1:0]     wb_slot,
  input  logic [DECODER_W-1:0]   wb_decoder,
  input  logic [PAGE_W-1:0]      wb_page,
  input  logic [DESC_W-1:0]      wb_desc,
  output logic                   wb_ack_valid,
  output logic [ENTRY_W-1:0]     wb_ack_slot,
  output logic                   noc_idle,

  // configuration responses
  input  logic                   cfg_rsp_valid,
  output logic                   cfg_rsp_ready,
  input  logic [CFG_TAG_W-1:0]   cfg_rsp_tag,
  input  logic [CFG_ADDR_W-1:0]  cfg_rsp_addr,
  input  logic                   cfg_rsp_ok,
  input  logic [CFG_DATA_W-1:0]  cfg_rsp_data,

  // crossing FIFOs
  output logic                   flit_valid,
  input  logic                   flit_ready,
  output logic [63:0]            flit_data,
  input  logic                   answer_valid,
  output logic                   answer_ready,
  input  logic [88:0]            answer_data,

  output logic                   ev_stale_answer
);

  logic [GEN_W-1:0]                   generation;
  logic                               generation_cleared;
  logic                               link_up;
  logic                               data_pending;
  logic [ENTRY_W-1:0]                 data_slot;

  logic [FILL_ENTRIES-1:0]            fill_pending;
  logic [FILL_ENTRIES-1:0]            fill_live;
  logic [FILL_ENTRIES-1:0][DECODER_W-1:0] fill_decoder;
  logic [FILL_ENTRIES-1:0][PAGE_W-1:0]    fill_page;
  logic                               fill_push;

  logic [SLOTS-1:0]                   wb_entry_valid;
  logic [SLOTS-1:0]                   wb_entry_sent;
  logic [SLOTS-1:0]                   wb_entry_live;
  logic [SLOTS-1:0][DECODER_W-1:0]    wb_entry_decoder;
  logic [SLOTS-1:0][PAGE_W-1:0]       wb_entry_page;
  logic [SLOTS-1:0][DESC_W-1:0]       wb_entry_desc;
  logic [SLOTS-1:0]                   wb_unsent;
  logic                               wb_pick_valid;
  logic [ENTRY_W-1:0]                 wb_pick;
  logic                               head_sent;

  logic                               answer_held;
  logic [88:0]                        answer_word;
  logic                               answer_gate_enable;
  logic                               answer_gclk;
  logic [FILL_ENTRIES-1:0]            fill_hit;
  logic [SLOTS-1:0]                   ack_hit;
  logic                               answer_ack;
  logic [GEN_W-1:0]                   answer_generation;
  logic [ENTRY_W-1:0]                 answer_id;
  logic [DECODER_W-1:0]               answer_decoder;
  logic [PAGE_W-1:0]                  answer_page;
  logic [DESC_W-1:0]                  answer_desc;
  logic                               answer_current;
  logic                               fill_match;
  logic                               ack_match;
  logic                               fill_answer;
  logic                               ack_answer;
  logic                               rsp_gate_enable;
  logic                               rsp_gclk;

  // Advance the generation once after each NoC reset, except after the one
  // that overlapped a core reset and set it to zero.
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      generation <= '0;
      generation_cleared <= 1'b1;
    end else if (noc_reissue) begin
      if (!generation_cleared) begin
        generation <= generation + 1'b1;
      end
      generation_cleared <= 1'b0;
    end
  end

  // send nothing until the reissue pulse has been given
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_up <= 1'b0;
    end else if (noc_reissue) begin
      link_up <= 1'b1;
    end
  end

  // keep one write-back per slot
  gtr_writeback_queue u_writeback_queue (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .link_rst_n   (link_rst_n),
    .both_rst_n   (both_rst_n),
    .scan_en      (scan_en),
    .push_valid   (wb_valid),
    .push_slot    (wb_slot),
    .push_decoder (wb_decoder),
    .push_page    (wb_page),
    .push_desc    (wb_desc),
    .sent_valid   (head_sent),
    .sent_slot    (wb_pick),
    .retire_valid (ack_answer),
    .retire_slot  (answer_id),
    .entry_valid  (wb_entry_valid),
    .entry_sent   (wb_entry_sent),
    .entry_live   (wb_entry_live),
    .entry_decoder(wb_entry_decoder),
    .entry_page   (wb_entry_page),
    .entry_desc   (wb_entry_desc)
  );

  // pick the lowest unsent write-back
  assign wb_unsent = wb_entry_valid & ~wb_entry_sent;
  assign wb_pick_valid = |wb_unsent;

  always_comb begin
    wb_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (wb_unsent[s]) begin
        wb_pick = ENTRY_W'(s);
      end
    end
  end

  // Arbitrate for the request FIFO: a write-back's data flit, then fills,
  // then write-back heads, then configuration responses.
  assign fill_req_ready = link_up & ~data_pending & flit_ready;

  always_comb begin
    flit_valid = 1'b0;
    flit_data = '0;
    cfg_rsp_ready = 1'b0;
    head_sent = 1'b0;
    if (link_up) begin
      if (data_pending) begin
        flit_valid = 1'b1;
        flit_data = {NOC_WB_DATA, generation, wb_entry_desc[data_slot]};
      end else if (fill_req_valid) begin
        flit_valid = 1'b1;
        flit_data = {NOC_FILL_REQ, generation, fill_req_entry, fill_req_decoder, fill_req_page, 28'd0};
      end else if (wb_pick_valid) begin
        head_sent = flit_ready;
        flit_valid = 1'b1;
        flit_data = {NOC_WB_HEAD, generation, wb_pick, wb_entry_decoder[wb_pick], wb_entry_page[wb_pick], 28'd0};
      end else begin
        cfg_rsp_ready = flit_ready;
        flit_valid = cfg_rsp_valid;
        flit_data = {NOC_CFG_RSP, cfg_rsp_tag, cfg_rsp_addr, cfg_rsp_ok, 15'd0, cfg_rsp_data};
      end
    end
  end

  // keep the data flit right behind its head
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      data_pending <= 1'b0;
    end else if (head_sent) begin
      data_pending <= 1'b1;
    end else if (flit_ready) begin
      data_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_sent) begin
      data_slot <= wb_pick;
    end
  end

  // track each fill entry
  assign fill_push = fill_req_valid & fill_req_ready;

  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_fill
    logic push_here;
    logic answer_here;
    logic gate_enable;
    logic gclk;
    logic pending_q;
    logic live_q;
    logic [DECODER_W-1:0] decoder_q;
    logic [PAGE_W-1:0] page_q;

    assign push_here = fill_push & (fill_req_entry == ENTRY_W'(e));
    assign answer_here = fill_answer & (answer_id == ENTRY_W'(e));

    // hold the entry pending until it is answered in this generation
    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        pending_q <= 1'b0;
      end else if (push_here) begin
        pending_q <= 1'b1;
      end else if (answer_here) begin
        pending_q <= 1'b0;
      end
    end

    // drop answers to fills sent before a core reset
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        live_q <= 1'b0;
      end else if (push_here) begin
        live_q <= 1'b1;
      end
    end

    assign gate_enable = push_here | ~link_rst_n;

    gtr_clock_gate u_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      decoder_q <= fill_req_decoder;
      page_q <= fill_req_page;
    end

    // check that the core never reuses an entry still waiting for its answer
    always_ff @(posedge clk) begin
      if (link_rst_n & push_here) begin
        a_entry_free: assert (~pending_q);
      end
    end

    assign fill_pending[e] = pending_q;
    assign fill_live[e] = live_q;
    assign fill_decoder[e] = decoder_q;
    assign fill_page[e] = page_q;
  end

  // register each answer as it leaves the FIFO
  assign answer_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      answer_held <= 1'b0;
    end else begin
      answer_held <= answer_valid;
    end
  end

  assign answer_gate_enable = answer_valid | ~link_rst_n;

  gtr_clock_gate u_answer_gate (
    .clk    (clk),
    .enable (answer_gate_enable),
    .scan_en(scan_en),
    .gclk   (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    answer_word <= answer_data;
  end

  assign answer_ack = answer_word[88];
  assign answer_generation = answer_word[87:84];
  assign answer_id = answer_word[83:81];
  assign answer_decoder = answer_word[80:79];
  assign answer_page = answer_word[78:56];
  assign answer_desc = answer_word[55:0];
  assign answer_current = (answer_generation == generation);

  // compare with every entry, then pick the named one
  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_fill_compare
    assign fill_hit[e] = fill_pending[e] & (fill_decoder[e] == answer_decoder) & (fill_page[e] == answer_page);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_ack_compare
    assign ack_hit[s] = wb_entry_valid[s] & wb_entry_sent[s] & (wb_entry_decoder[s] == answer_decoder) & (wb_entry_page[s] == answer_page);
  end

  assign fill_match = ~answer_ack & answer_current & fill_hit[answer_id];
  assign ack_match = answer_ack & answer_current & ack_hit[answer_id];
  assign fill_answer = answer_held & fill_match;
  assign ack_answer = answer_held & ack_match;

  // Hand answers to the core. Fill data that come before the core is ready
  // after its reset are dropped without the flag, since the reset forgot the
  // fills; write-backs survive it, so a stray acknowledgement always counts.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_rsp_valid <= 1'b0;
      wb_ack_valid <= 1'b0;
      ev_stale_answer <= 1'b0;
    end else begin
      fill_rsp_valid <= fill_answer & fill_live[answer_id];
      wb_ack_valid <= ack_answer & wb_entry_live[answer_id];
      ev_stale_answer <= answer_held & ~fill_match & ~ack_match & (answer_ack | ready);
    end
  end

  assign rsp_gate_enable = answer_held | ~core_rst_n;

  gtr_clock_gate u_rsp_gate (
    .clk    (clk),
    .enable (rsp_gate_enable),
    .scan_en(scan_en),
    .gclk   (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    fill_rsp_entry <= answer_id;
    fill_rsp_decoder <= answer_decoder;
    fill_rsp_page <= answer_page;
    fill_rsp_desc <= answer_desc;
    wb_ack_slot <= answer_id;
  end

  // report idle when no fill is outstanding and no write-back waits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      noc_idle <= 1'b0;
    end else begin
      noc_idle <= ~|fill_pending & ~|wb_entry_valid;
    end
  end

endmodule
