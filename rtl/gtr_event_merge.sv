// Merge of two event pulses

module gtr_event_merge (
  input  logic clk,
  input  logic rst_n,
  input  logic first,
  input  logic second,
  output logic event_out
);

  logic [1:0] pending;
  logic [2:0] total;

  // Pass one event per cycle and keep the rest, so a counter that takes one
  // pulse per cycle still counts both when they coincide.
  assign total = 3'(first) + 3'(second) + 3'(pending);
  assign event_out = (total != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else if (total > 3'd3) begin
      pending <= 2'd3;
    end else if (total != 3'd0) begin
      pending <= 2'(total - 3'd1);
    end
  end

endmodule
