// Queue in front of the decision

module gtr_decision_queue
  import gtr_pkg::*;
#(
  parameter int KEY_W = DECODER_W + PAGE_W,
  parameter int PAYLOAD_W = 8,
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push,
  input  logic [KEY_W-1:0]        push_key,
  input  logic [PAYLOAD_W-1:0]    push_payload,
  input  logic                    push_override,
  input  logic [DESC_W-1:0]       push_override_desc,
  input  logic                    pop,

  // cache writes at this edge
  input  logic                    fill_write,
  input  logic [KEY_W-1:0]        fill_key,
  input  logic [DESC_W-1:0]       fill_desc,
  input  logic                    commit_write,
  input  logic [KEY_W-1:0]        commit_key,
  input  logic [DESC_W-1:0]       commit_desc,

  output logic                    head_valid,
  output logic [KEY_W-1:0]        head_key,
  output logic [PAYLOAD_W-1:0]    head_payload,
  output logic                    head_override,
  output logic [DESC_W-1:0]       head_override_desc
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]                count;
  logic [DEPTH-1:0][KEY_W-1:0]       key;
  logic [DEPTH-1:0][PAYLOAD_W-1:0]   payload;
  logic [DEPTH-1:0]                  override;
  logic [DEPTH-1:0][DESC_W-1:0]      override_desc;
  logic [DEPTH-1:0]                  override_next;
  logic [DEPTH-1:0][DESC_W-1:0]      override_desc_next;

  // The head is always entry 0, so the decision reads it without a mux. A
  // pop shifts every entry forward.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_key = key[0];
  assign head_payload = payload[0];
  assign head_override = override[0];
  assign head_override_desc = override_desc[0];

  // check that the queue never overflows or underflows
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> ((count < COUNT_W'(DEPTH)) || pop));
  queue_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

  // refresh the descriptor of a waiting request whose page is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_override
    gtr_override #(
      .KEY_W(KEY_W)
    ) u_override (
      .key              (key[i]),
      .override_in      (override[i]),
      .override_desc_in (override_desc[i]),
      .fill_write       (fill_write),
      .fill_key         (fill_key),
      .fill_desc        (fill_desc),
      .commit_write     (commit_write),
      .commit_key       (commit_key),
      .commit_desc      (commit_desc),
      .override_out     (override_next[i]),
      .override_desc_out(override_desc_next[i])
    );
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic push_here;
    logic take_push;
    logic data_enable;
    logic data_gclk;
    logic override_enable;
    logic override_gclk;
    logic [KEY_W-1:0] key_q;
    logic [PAYLOAD_W-1:0] payload_q;
    logic override_q;
    logic [DESC_W-1:0] override_desc_q;
    logic [KEY_W-1:0] shift_key;
    logic [PAYLOAD_W-1:0] shift_payload;
    logic shift_override;
    logic [DESC_W-1:0] shift_override_desc;

    // the entry takes the pushed request, its successor, or keeps its own
    assign push_here = push & (count == COUNT_W'(i));
    assign take_push = pop ? (push & (count == COUNT_W'(i + 1))) : push_here;

    if (i < DEPTH - 1) begin : g_shift
      assign shift_key = key[i+1];
      assign shift_payload = payload[i+1];
      assign shift_override = override_next[i+1];
      assign shift_override_desc = override_desc_next[i+1];
    end else begin : g_last
      assign shift_key = key_q;
      assign shift_payload = payload_q;
      assign shift_override = 1'b0;
      assign shift_override_desc = override_desc_q;
    end

    assign data_enable = pop | push_here | ~rst_n;

    gtr_clock_gate u_data_gate (
      .clk    (clk),
      .enable (data_enable),
      .scan_en(scan_en),
      .gclk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (take_push) begin
        key_q <= push_key;
        payload_q <= push_payload;
      end else if (pop) begin
        key_q <= shift_key;
        payload_q <= shift_payload;
      end
    end

    assign override_enable = pop | push_here | fill_write | commit_write | ~rst_n;

    gtr_clock_gate u_override_gate (
      .clk    (clk),
      .enable (override_enable),
      .scan_en(scan_en),
      .gclk   (override_gclk)
    );

    always_ff @(posedge override_gclk) begin
      if (!rst_n) begin
        override_q <= 1'b0;
      end else if (take_push) begin
        override_q <= push_override;
        override_desc_q <= push_override_desc;
      end else if (pop) begin
        override_q <= shift_override;
        override_desc_q <= shift_override_desc;
      end else begin
        override_q <= override_next[i];
        override_desc_q <= override_desc_next[i];
      end
    end

    assign key[i] = key_q;
    assign payload[i] = payload_q;
    assign override[i] = override_q;
    assign override_desc[i] = override_desc_q;
  end

endmodule
