// Tier output port

module gtr_tier_port #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             almost_full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             sent
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             queue_empty;
  logic             load;
  logic             push;
  logic             pop;
  logic             out_gate_enable;
  logic             out_gclk;

  // The ready pin drives the load enable directly, so a beat leaves in every
  // cycle that ready is high. Registering it would halve the throughput.
  assign load = ~out_valid | out_ready;
  assign queue_empty = (count == 3'd0);

  // bypass the queue when it is empty and the register loads
  assign pop = load & ~queue_empty;
  assign push = in_valid & ~(load & queue_empty);
  assign count_next = count + 3'(push) - 3'(pop);

  // Write the incoming word at the write pointer in every valid cycle and
  // advance the pointer only on a push. This keeps the ready pin off the
  // queue's write enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gate_enable;
    logic             gclk;
    logic [WIDTH-1:0] word;

    assign gate_enable = (in_valid & (write_pointer == 2'(i))) | ~rst_n;

    gtr_clock_gate u_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // flag two or fewer free entries, so the item in flight still fits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= (count_next >= 3'(DEPTH - 2));
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= ~queue_empty | in_valid;
    end
  end

  assign out_gate_enable = (load & (~queue_empty | in_valid)) | ~rst_n;

  gtr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_gate_enable),
    .scan_en(scan_en),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= queue_empty ? in_data : entry[read_pointer];
  end

  // report each transfer to the core a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid & out_ready;
    end
  end

  // check that no beat is lost
  always_ff @(posedge clk) begin
    if (rst_n & in_valid) begin
      a_room: assert (count < 3'(DEPTH));
    end
  end

endmodule
