// M2S ingress, decode and strip

module gtr_ingress
  import gtr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // M2S port
  input  logic                            m2s_valid,
  output logic                            m2s_ready,
  input  logic [77:0]                     m2s_data,
  input  logic                            accept,

  // decoder configuration
  input  logic [DECODERS-1:0]             dec_enable,
  input  logic [DECODERS-1:0][3:0]        dec_ways,
  input  logic [DECODERS-1:0][2:0]        dec_granularity,
  input  logic [DECODERS-1:0][3:0]        dec_position,
  input  logic [DECODERS-1:0][23:0]       dec_base,
  input  logic [DECODERS-1:0][23:0]       dec_limit,

  // request to the core
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [OPCODE_W-1:0]             req_opcode,
  output logic [TAG_W-1:0]                req_tag,
  output logic [HOST_W-1:0]               req_host,
  output logic [DECODER_W-1:0]            req_decoder,
  output logic [PAGE_W-1:0]               req_page,
  output logic [OFFSET_W-1:0]             req_offset,
  output logic [2:0]                      req_error
);

  logic                   head_valid;
  logic                   head_ready;
  logic [77:0]            head_data;
  logic [OPCODE_W-1:0]    head_opcode;
  logic [TAG_W-1:0]       head_tag;
  logic [HOST_W-1:0]      head_host;
  logic [HPA_W-1:0]       head_hpa;

  logic [DECODERS-1:0]    window_hit;
  logic [23:0]            window_offset [DECODERS];
  logic [DECODERS-1:0]    first_hit;
  logic                   lower_hit;
  logic                   match;
  logic [DECODER_W-1:0]   match_decoder;
  logic [23:0]            match_offset;
  logic [3:0]             match_ways;
  logic [2:0]             match_granularity;
  logic [3:0]             match_position;

  logic                   decode_load;
  logic                   decode_gate_enable;
  logic                   decode_gclk;
  logic                   decode_valid;
  logic [OPCODE_W-1:0]    decode_opcode;
  logic [TAG_W-1:0]       decode_tag;
  logic [HOST_W-1:0]      decode_host;
  logic                   decode_hit;
  logic [DECODER_W-1:0]   decode_decoder;
  logic [HPA_W-1:0]       decode_offset;
  logic [3:0]             decode_ways;
  logic [2:0]             decode_granularity;
  logic [3:0]             decode_position;

  logic [PAGE_W-1:0]      strip_page;
  logic [OFFSET_W-1:0]    strip_page_offset;
  logic                   strip_position_error;
  logic                   strip_range_error;
  logic [2:0]             strip_error;

  logic                   request_load;
  logic                   request_gate_enable;
  logic                   request_gclk;

  // receive the M2S request
  gtr_skid #(
    .WIDTH(78)
  ) u_m2s_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (accept),
    .in_valid (m2s_valid),
    .in_ready (m2s_ready),
    .in_data  (m2s_data),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head_data)
  );

  assign head_opcode = head_data[3:0];
  assign head_tag = head_data[19:4];
  assign head_host = head_data[31:20];
  assign head_hpa = head_data[77:32];

  // advance the stages
  assign request_load = ~req_valid | req_ready;
  assign decode_load = ~decode_valid | request_load;
  assign head_ready = decode_load;

  // match every window
  for (genvar d = 0; d < DECODERS; d++) begin : g_window
    gtr_window_match u_window_match (
      .enable     (dec_enable[d]),
      .ways       (dec_ways[d]),
      .granularity(dec_granularity[d]),
      .base       (dec_base[d]),
      .limit      (dec_limit[d]),
      .hpa_top    (head_hpa[45:22]),
      .hit        (window_hit[d]),
      .offset_top (window_offset[d])
    );
  end

  // Pick the lowest matching decoder and select its offset with a one-hot
  // AND-OR. Each decoder keeps its own subtractor, so the select comes after
  // the arithmetic instead of in front of a shared one.
  always_comb begin
    lower_hit = 1'b0;
    for (int d = 0; d < DECODERS; d++) begin
      first_hit[d] = window_hit[d] & ~lower_hit;
      lower_hit = lower_hit | window_hit[d];
    end
  end

  always_comb begin
    match_decoder = '0;
    match_offset = '0;
    match_ways = '0;
    match_granularity = '0;
    match_position = '0;
    for (int d = 0; d < DECODERS; d++) begin
      match_decoder = match_decoder | ({DECODER_W{first_hit[d]}} & DECODER_W'(d));
      match_offset = match_offset | ({24{first_hit[d]}} & window_offset[d]);
      match_ways = match_ways | ({4{first_hit[d]}} & dec_ways[d]);
      match_granularity = match_granularity | ({3{first_hit[d]}} & dec_granularity[d]);
      match_position = match_position | ({4{first_hit[d]}} & dec_position[d]);
    end
  end

  assign match = |window_hit;

  // load the decode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= head_valid;
    end
  end

  assign decode_gate_enable = (decode_load & head_valid) | ~rst_n;

  gtr_clock_gate u_decode_gate (
    .clk    (clk),
    .enable (decode_gate_enable),
    .scan_en(scan_en),
    .gclk   (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    decode_opcode <= head_opcode;
    decode_tag <= head_tag;
    decode_host <= head_host;
    decode_hit <= match;
    decode_decoder <= match_decoder;
    decode_offset <= {match_offset, head_hpa[21:0]};
    decode_ways <= match_ways;
    decode_granularity <= match_granularity;
    decode_position <= match_position;
  end

  // strip the interleave position
  gtr_interleave_strip u_strip (
    .offset        (decode_offset),
    .ways          (decode_ways),
    .granularity   (decode_granularity),
    .position      (decode_position),
    .page          (strip_page),
    .page_offset   (strip_page_offset),
    .position_error(strip_position_error),
    .range_error   (strip_range_error)
  );

  // classify the request, address errors first
  always_comb begin
    if (!decode_hit) begin
      strip_error = ERROR_WINDOW;
    end else if (strip_position_error) begin
      strip_error = ERROR_POSITION;
    end else if (strip_range_error) begin
      strip_error = ERROR_RANGE;
    end else if (decode_opcode == OPCODE_NOACC) begin
      strip_error = ERROR_ACCESS;
    end else begin
      strip_error = ERROR_NONE;
    end
  end

  // load the strip register, which holds the request to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (request_load) begin
      req_valid <= decode_valid;
    end
  end

  assign request_gate_enable = (request_load & decode_valid) | ~rst_n;

  gtr_clock_gate u_request_gate (
    .clk    (clk),
    .enable (request_gate_enable),
    .scan_en(scan_en),
    .gclk   (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    req_opcode <= decode_opcode;
    req_tag <= decode_tag;
    req_host <= decode_host;
    req_decoder <= decode_decoder;
    req_page <= decode_hit ? strip_page : '0;
    req_offset <= decode_hit ? strip_page_offset : '0;
    req_error <= strip_error;
  end

endmodule
