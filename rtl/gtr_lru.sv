// Least recently used way of every set

module gtr_lru
  import gtr_pkg::*;
#(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // hit at the decision
  input  logic                  hit_valid,
  input  logic [DECODER_W-1:0]  hit_bank,
  input  logic [SET_W-1:0]      hit_set,
  input  logic                  hit_way,

  // fill written into the cache
  input  logic                  fill_valid,
  input  logic [DECODER_W-1:0]  fill_bank,
  input  logic [SET_W-1:0]      fill_set,
  input  logic                  fill_way,

  // victim choice of a fill
  input  logic [DECODER_W-1:0]  read_bank,
  input  logic [SET_W-1:0]      read_set,
  output logic                  read_way
);

  localparam int GROUP_W = 5;
  localparam int GROUPS = SETS >> GROUP_W;

  logic                  hit_pending;
  logic [DECODER_W-1:0]  hit_pending_bank;
  logic [SET_W-1:0]      hit_pending_set;
  logic                  hit_pending_way;
  logic                  fill_pending;
  logic [DECODER_W-1:0]  fill_pending_bank;
  logic [SET_W-1:0]      fill_pending_set;
  logic                  fill_pending_way;

  logic [DECODERS-1:0][SETS-1:0] lru;

  // Register both updates first. The hit comes late from the decision, and a
  // victim choice that sees the LRU bit one cycle old is still a valid choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pending <= 1'b0;
      fill_pending <= 1'b0;
    end else begin
      hit_pending <= hit_valid;
      fill_pending <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      hit_pending_bank <= hit_bank;
      hit_pending_set <= hit_set;
      hit_pending_way <= hit_way;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_pending_bank <= fill_bank;
      fill_pending_set <= fill_set;
      fill_pending_way <= fill_way;
    end
  end

  // store the LRU bits in gated groups of 32 sets
  for (genvar b = 0; b < DECODERS; b++) begin : g_bank
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic hit_here;
      logic fill_here;
      logic gate_enable;
      logic gclk;
      logic [(1 << GROUP_W)-1:0] bits;

      assign hit_here = hit_pending & (hit_pending_bank == DECODER_W'(b)) & (hit_pending_set[SET_W-1:GROUP_W] == (SET_W - GROUP_W)'(g));
      assign fill_here = fill_pending & (fill_pending_bank == DECODER_W'(b)) & (fill_pending_set[SET_W-1:GROUP_W] == (SET_W - GROUP_W)'(g));
      assign gate_enable = hit_here | fill_here | ~rst_n;

      gtr_clock_gate u_gate (
        .clk    (clk),
        .enable (gate_enable),
        .scan_en(scan_en),
        .gclk   (gclk)
      );

      // the way just used becomes the most recent, and a fill wins over a hit
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          bits <= '0;
        end else begin
          for (int i = 0; i < (1 << GROUP_W); i++) begin
            if (fill_here && (fill_pending_set[GROUP_W-1:0] == GROUP_W'(i))) begin
              bits[i] <= ~fill_pending_way;
            end else if (hit_here && (hit_pending_set[GROUP_W-1:0] == GROUP_W'(i))) begin
              bits[i] <= ~hit_pending_way;
            end
          end
        end
      end

      assign lru[b][g*(1 << GROUP_W) +: (1 << GROUP_W)] = bits;
    end
  end

  assign read_way = lru[read_bank][read_set];

endmodule
