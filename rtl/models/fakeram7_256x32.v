// Simulation model of the fakeram7_256x32 macro

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  integer word;

  // read the old word, then replace it on a write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx)) begin
      // An unknown address or write enable may hit any word, so all become unknown.
      rd_out <= {32{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {32{1'bx}};
        end
      end
    end else if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
