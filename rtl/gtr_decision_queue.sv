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

  // bits that hold a value
  function automatic int width_of(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int COUNT_W = width_of(DEPTH);

  logic [COUNT_W-1:0]                count;
  logic [COUNT_W-1:0]                count_next;
  logic [DEPTH-1:0]                  write_select;
  logic [DEPTH-1:0]                  read_select;
  logic [DEPTH-1:0][KEY_W-1:0]       key;
  logic [DEPTH-1:0][PAYLOAD_W-1:0]   payload;
  logic [DEPTH-1:0]                  override;
  logic [DEPTH-1:0][DESC_W-1:0]      override_desc;

  // The pointers are one-hot and the fill level has a flag of its own, so
  // the head is read through a short AND-OR. Push and pop only move the
  // pointers and enable the entries; no entry's data depends on them.
  always_comb begin
    case ({push, pop})
      2'b10: count_next = count + 1'b1;
      2'b01: count_next = count - 1'b1;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= count_next;
      head_valid <= (count_next != '0);
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  always_comb begin
    head_key = '0;
    head_payload = '0;
    head_override = 1'b0;
    head_override_desc = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_key = head_key | (key[i] & {KEY_W{read_select[i]}});
      head_payload = head_payload | (payload[i] & {PAYLOAD_W{read_select[i]}});
      head_override = head_override | (override[i] & read_select[i]);
      head_override_desc = head_override_desc | (override_desc[i] & {DESC_W{read_select[i]}});
    end
  end

  // check that the queue never overflows or underflows
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> ((count < COUNT_W'(DEPTH)) || pop));
  queue_pop_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic push_here;
    logic override_next;
    logic [DESC_W-1:0] override_desc_next;
    logic data_enable;
    logic data_gclk;
    logic override_enable;
    logic override_gclk;
    logic [KEY_W-1:0] key_q;
    logic [PAYLOAD_W-1:0] payload_q;
    logic override_q;
    logic [DESC_W-1:0] override_desc_q;

    assign push_here = push & write_select[i];

    // refresh the descriptor of a waiting request whose page is written
    gtr_override #(
      .KEY_W(KEY_W)
    ) u_override (
      .key              (key_q),
      .override_in      (override_q),
      .override_desc_in (override_desc_q),
      .fill_write       (fill_write),
      .fill_key         (fill_key),
      .fill_desc        (fill_desc),
      .commit_write     (commit_write),
      .commit_key       (commit_key),
      .commit_desc      (commit_desc),
      .override_out     (override_next),
      .override_desc_out(override_desc_next)
    );

    assign data_enable = push_here | ~rst_n;

    gtr_clock_gate u_data_gate (
      .clk    (clk),
      .enable (data_enable),
      .scan_en(scan_en),
      .gclk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      key_q <= push_key;
      payload_q <= push_payload;
    end

    // The free entry at the write pointer takes the pushed value, so the
    // late push only enables the clock.
    assign override_enable = push_here | fill_write | commit_write | ~rst_n;

    gtr_clock_gate u_override_gate (
      .clk    (clk),
      .enable (override_enable),
      .scan_en(scan_en),
      .gclk   (override_gclk)
    );

    always_ff @(posedge override_gclk) begin
      if (!rst_n) begin
        override_q <= 1'b0;
      end else if (write_select[i] && (count != COUNT_W'(DEPTH))) begin
        override_q <= push_override;
        override_desc_q <= push_override_desc;
      end else begin
        override_q <= override_next;
        override_desc_q <= override_desc_next;
      end
    end

    assign key[i] = key_q;
    assign payload[i] = payload_q;
    assign override[i] = override_q;
    assign override_desc[i] = override_desc_q;
  end

endmodule
