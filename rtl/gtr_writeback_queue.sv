// Write-back queue, one entry per migration slot

module gtr_writeback_queue
  import gtr_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             link_rst_n,
  input  logic                             both_rst_n,
  input  logic                             scan_en,

  // commit from the core
  input  logic                             push_valid,
  input  logic [ENTRY_W-1:0]               push_slot,
  input  logic [DECODER_W-1:0]             push_decoder,
  input  logic [PAGE_W-1:0]                push_page,
  input  logic [DESC_W-1:0]                push_desc,

  // head flit sent, acknowledgement matched
  input  logic                             sent_valid,
  input  logic [ENTRY_W-1:0]               sent_slot,
  input  logic                             retire_valid,
  input  logic [ENTRY_W-1:0]               retire_slot,

  // entries
  output logic [SLOTS-1:0]                 entry_valid,
  output logic [SLOTS-1:0]                 entry_sent,
  output logic [SLOTS-1:0]                 entry_live,
  output logic [SLOTS-1:0][DECODER_W-1:0]  entry_decoder,
  output logic [SLOTS-1:0][PAGE_W-1:0]     entry_page,
  output logic [SLOTS-1:0][DESC_W-1:0]     entry_desc
);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic push_here;
    logic sent_here;
    logic retire_here;
    logic gate_enable;
    logic gclk;
    logic valid_q;
    logic sent_q;
    logic live_q;
    logic [DECODER_W-1:0] decoder_q;
    logic [PAGE_W-1:0] page_q;
    logic [DESC_W-1:0] desc_q;

    assign push_here = push_valid & (push_slot == ENTRY_W'(s));
    assign sent_here = sent_valid & (sent_slot == ENTRY_W'(s));
    assign retire_here = retire_valid & (retire_slot == ENTRY_W'(s));

    // An entry survives either reset alone. Only both together clear it, so
    // a committed write-back is never lost.
    always_ff @(posedge clk) begin
      if (!both_rst_n) begin
        valid_q <= 1'b0;
      end else if (push_here) begin
        valid_q <= 1'b1;
      end else if (retire_here) begin
        valid_q <= 1'b0;
      end
    end

    // resend every entry after a NoC reset
    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        sent_q <= 1'b0;
      end else if (push_here | retire_here) begin
        sent_q <= 1'b0;
      end else if (sent_here) begin
        sent_q <= 1'b1;
      end
    end

    // acknowledge only slots that the core still holds
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        live_q <= 1'b0;
      end else if (push_here) begin
        live_q <= 1'b1;
      end
    end

    // store the write-back
    assign gate_enable = push_here | ~both_rst_n;

    gtr_clock_gate u_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      decoder_q <= push_decoder;
      page_q <= push_page;
      desc_q <= push_desc;
    end

    assign entry_valid[s] = valid_q;
    assign entry_sent[s] = sent_q;
    assign entry_live[s] = live_q;
    assign entry_decoder[s] = decoder_q;
    assign entry_page[s] = page_q;
    assign entry_desc[s] = desc_q;

    // check that the core never commits into a busy slot
    always_ff @(posedge clk) begin
      if (both_rst_n & push_here) begin
        a_slot_free: assert (~valid_q);
      end
    end
  end

endmodule
