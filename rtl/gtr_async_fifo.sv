// Clock-crossing FIFO

module gtr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 2 ** ADDR_W;
  localparam logic [ADDR_W:0] TOP_BITS = (ADDR_W + 1)'(3) << (ADDR_W - 1);

  logic [WIDTH-1:0]  storage [DEPTH];
  logic [ADDR_W:0]   wr_binary;
  logic [ADDR_W:0]   wr_binary_next;
  logic [ADDR_W:0]   wr_gray;
  logic [ADDR_W:0]   wr_gray_synced;
  logic              wr_live;
  logic              wr_full;
  logic              wr_push;
  logic [ADDR_W:0]   rd_binary;
  logic [ADDR_W:0]   rd_binary_next;
  logic [ADDR_W:0]   rd_gray;
  logic [ADDR_W:0]   rd_gray_synced;
  logic              rd_live;
  logic              rd_empty;
  logic              rd_pop;

  // write the word and advance the write pointer
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[ADDR_W-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_live <= 1'b0;
    end else begin
      if (wr_push) begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
      end
      wr_live <= 1'b1;
    end
  end

  // bring the read pointer into the write domain
  gtr_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_synced)
  );

  // flag full against the read pointer with its two top bits inverted
  assign wr_full = (wr_gray == (rd_gray_synced ^ TOP_BITS));
  assign wr_ready = wr_live & ~wr_full;

  // advance the read pointer
  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_live <= 1'b0;
    end else begin
      if (rd_pop) begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      end
      rd_live <= 1'b1;
    end
  end

  // bring the write pointer into the read domain
  gtr_sync #(
    .WIDTH(ADDR_W + 1)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_synced)
  );

  // flag empty against the write pointer
  assign rd_empty = (rd_gray == wr_gray_synced);
  assign rd_valid = rd_live & ~rd_empty;

  // Read the word across the clock boundary. It is stable when selected,
  // because it was written before its pointer passed the synchronizer.
  assign rd_data = storage[rd_binary[ADDR_W-1:0]];

endmodule
