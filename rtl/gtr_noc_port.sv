// NoC port in the NoC clock domain

module gtr_noc_port
  import gtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // NoC pins
  output logic        noc_req_valid,
  input  logic        noc_req_ready,
  output logic [63:0] noc_req_data,
  input  logic        noc_rsp_valid,
  output logic        noc_rsp_ready,
  input  logic [91:0] noc_rsp_word,

  // outbound flits from the core domain
  input  logic        flit_valid,
  output logic        flit_ready,
  input  logic [63:0] flit_data,

  // answers and configuration requests to the core domain
  output logic        answer_valid,
  input  logic        answer_ready,
  output logic [88:0] answer_data,
  output logic        config_valid,
  input  logic        config_ready,
  output logic [44:0] config_data,

  // status
  output logic        cfg_overflow,
  output logic        bad_flit_toggle
);

  localparam logic [2:0] CONFIG_LIMIT = 3'd4;

  logic        head_valid;
  logic        head_ready;
  logic [91:0] head_word;
  logic [2:0]  head_sent_mark;
  logic [2:0]  sent_total;
  logic [2:0]  sent_since;
  logic [3:0]  config_at_transfer;
  logic [3:0]  head_kind;
  logic        head_answer;
  logic        head_config;
  logic        config_room;
  logic [2:0]  config_count;
  logic        config_taken;
  logic        config_sent;
  logic        out_config;
  logic        load;
  logic        out_gate_enable;
  logic        out_gclk;

  // Receive the response flit, unused fields left out. Each flit carries
  // the count of configuration responses sent before its transfer, so that
  // the limit of four is judged as the NoC saw it at the port.
  gtr_skid #(
    .WIDTH(95)
  ) u_rsp_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (1'b1),
    .in_valid (noc_rsp_valid),
    .in_ready (noc_rsp_ready),
    .in_data  ({sent_total, noc_rsp_word}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data ({head_sent_mark, head_word})
  );

  // route by kind
  assign head_kind = head_word[91:88];
  assign head_answer = (head_kind == NOC_FILL_DATA) | (head_kind == NOC_WB_ACK);
  assign head_config = (head_kind == NOC_CFG_REQ);
  // add back the responses sent since the flit's transfer
  assign sent_since = sent_total - head_sent_mark;
  assign config_at_transfer = {1'b0, config_count} + {1'b0, sent_since};
  assign config_room = (config_at_transfer < {1'b0, CONFIG_LIMIT});

  assign answer_valid = head_valid & head_answer;
  assign answer_data = {(head_kind == NOC_WB_ACK), head_word[87:56], head_word[55:0]};
  assign config_valid = head_valid & head_config & config_room;
  assign config_data = {head_word[87:75], head_word[31:0]};

  always_comb begin
    if (head_answer) begin
      head_ready = answer_ready;
    end else if (head_config & config_room) begin
      head_ready = config_ready;
    end else begin
      head_ready = 1'b1;
    end
  end

  // count configuration requests until their response leaves
  assign config_taken = config_valid & config_ready;
  assign config_sent = noc_req_valid & noc_req_ready & out_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_count <= 3'd0;
    end else if (config_taken & ~config_sent) begin
      config_count <= config_count + 3'd1;
    end else if (config_sent & ~config_taken & (config_count != 3'd0)) begin
      config_count <= config_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_total <= 3'd0;
    end else if (config_sent) begin
      sent_total <= sent_total + 3'd1;
    end
  end

  // drop a fifth configuration request and flag it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_overflow <= 1'b0;
    end else if (head_valid & head_config & ~config_room) begin
      cfg_overflow <= 1'b1;
    end
  end

  // drop an unknown kind and flag it across the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_flit_toggle <= 1'b0;
    end else if (head_valid & ~head_answer & ~head_config) begin
      bad_flit_toggle <= ~bad_flit_toggle;
    end
  end

  // Load the output register when it is empty or the ready pin is high. The
  // pin reaches the load enable and the FIFO's read pointer directly.
  assign load = ~noc_req_valid | noc_req_ready;
  assign flit_ready = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_req_valid <= 1'b0;
    end else if (load) begin
      noc_req_valid <= flit_valid;
    end
  end

  assign out_gate_enable = (load & flit_valid) | ~rst_n;

  gtr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_gate_enable),
    .scan_en(scan_en),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    noc_req_data <= flit_data;
    out_config <= (flit_data[63:60] == NOC_CFG_RSP);
  end

endmodule
