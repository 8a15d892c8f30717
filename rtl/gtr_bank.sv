// Descriptor cache bank

module gtr_bank
  import gtr_pkg::*;
#(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS),
  localparam int PAGE_TAG_W = PAGE_W - SET_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // bank port, one access per edge
  input  logic                    tag_enable,
  input  logic                    way0_enable,
  input  logic                    way1_enable,
  input  logic                    write,
  input  logic                    sweep,
  input  logic [SET_W-1:0]        set,
  input  logic [WORD_W-1:0]       data_wdata,

  // tag write of a fill, one edge after its tag read
  input  logic                    fill_write,
  input  logic [PAGE_TAG_W-1:0]   fill_tag,
  input  logic                    fill_parity_flip,
  input  logic                    fill_lru_way,
  input  logic [1:0]              fill_slot_line,
  output logic                    fill_cached,
  output logic                    fill_way,

  // lookup of a read of the addressed half's three macros
  input  logic                    lookup,
  input  logic                    lookup_lane,
  input  logic [PAGE_TAG_W-1:0]   lookup_tag,

  // bank check stage
  output logic                    check_valid,
  output logic                    check_lane,
  output logic                    check_hit,
  output logic                    check_way,
  output logic                    check_parity_error,
  output logic [WORD_W-1:0]       check_word,
  output logic [CHECK_W-1:0]      check_syndrome
);

  localparam int TAG_WAY_W = PAGE_TAG_W + 2;
  localparam int TAG_WORD_W = 2 * TAG_WAY_W;

  typedef struct packed {
    logic                  parity;
    logic                  valid;
    logic [PAGE_TAG_W-1:0] tag;
  } tag_way_t;

  logic                    read_issued;
  logic                    read_lane;
  logic [PAGE_TAG_W-1:0]   read_tag;
  logic [TAG_WORD_W-1:0]   tag_rdata;
  logic [WORD_W-1:0]       way0_rdata;
  logic [WORD_W-1:0]       way1_rdata;
  logic                    high_half;
  logic [TAG_WORD_W-1:0]   low_tag_rdata;
  logic [WORD_W-1:0]       low_way0_rdata;
  logic [WORD_W-1:0]       low_way1_rdata;

  logic                    capture_valid;
  logic                    capture_lane;
  logic [PAGE_TAG_W-1:0]   capture_tag;
  logic [TAG_WORD_W-1:0]   capture_tag_word;
  logic [WORD_W-1:0]       capture_way0;
  logic [WORD_W-1:0]       capture_way1;
  logic                    capture_enable;
  logic                    capture_gclk;

  tag_way_t                way0_tag;
  tag_way_t                way1_tag;
  logic                    way0_parity_error;
  logic                    way1_parity_error;
  logic                    way0_hit;
  logic                    way1_hit;
  logic [WORD_W-1:0]       selected_word;
  logic [CHECK_W-1:0]      selected_syndrome;
  logic                    check_enable;
  logic                    check_gclk;

  tag_way_t                old_way0;
  tag_way_t                old_way1;
  logic                    old_parity_error0;
  logic                    old_parity_error1;
  logic                    holds0;
  logic                    holds1;
  logic                    unused0;
  logic                    unused1;
  tag_way_t                new_way;
  tag_way_t                keep_way0;
  tag_way_t                keep_way1;
  logic [TAG_WORD_W-1:0]   fill_tag_word;
  logic                    tag_ce;
  logic                    way0_ce;
  logic                    way1_ce;
  logic                    any_write;
  logic [TAG_WORD_W-1:0]   tag_wdata;

  // Choose the fill's way beside the macros, from the tag word read at the
  // previous edge: the way that holds the page, an unused way without a
  // slot's line (the LRU one if both are), the LRU way unless it holds a
  // slot's line, the other way unless it holds one, else not cached.
  assign old_way0 = tag_way_t'(tag_rdata[TAG_WAY_W-1:0]);
  assign old_way1 = tag_way_t'(tag_rdata[TAG_WORD_W-1:TAG_WAY_W]);
  assign old_parity_error0 = ^old_way0;
  assign old_parity_error1 = ^old_way1;
  assign holds0 = old_way0.valid & ~old_parity_error0 & (old_way0.tag == fill_tag);
  assign holds1 = old_way1.valid & ~old_parity_error1 & (old_way1.tag == fill_tag);
  assign unused0 = (~old_way0.valid | old_parity_error0) & ~fill_slot_line[0];
  assign unused1 = (~old_way1.valid | old_parity_error1) & ~fill_slot_line[1];

  always_comb begin
    fill_cached = 1'b1;
    fill_way = 1'b0;
    if (holds0) begin
      fill_way = 1'b0;
    end else if (holds1) begin
      fill_way = 1'b1;
    end else if (unused0 && unused1) begin
      fill_way = fill_lru_way;
    end else if (unused0) begin
      fill_way = 1'b0;
    end else if (unused1) begin
      fill_way = 1'b1;
    end else if (!fill_slot_line[fill_lru_way]) begin
      fill_way = fill_lru_way;
    end else if (!fill_slot_line[~fill_lru_way]) begin
      fill_way = ~fill_lru_way;
    end else begin
      fill_cached = 1'b0;
    end
  end

  // Build the new tag word. A way with a parity error and no slot's line
  // is cleared, so the write leaves no parity error behind.
  assign new_way.valid = 1'b1;
  assign new_way.tag = fill_tag;
  assign new_way.parity = ~^fill_tag ^ fill_parity_flip;
  assign keep_way0 = (old_parity_error0 & ~fill_slot_line[0]) ? tag_way_t'('0) : old_way0;
  assign keep_way1 = (old_parity_error1 & ~fill_slot_line[1]) ? tag_way_t'('0) : old_way1;
  assign fill_tag_word = fill_way ? {new_way, keep_way0} : {keep_way1, new_way};
  assign tag_wdata = sweep ? '0 : fill_tag_word;

  // merge the fill's write into the port
  assign tag_ce = tag_enable | (fill_write & fill_cached);
  assign way0_ce = way0_enable | (fill_write & fill_cached & ~fill_way);
  assign way1_ce = way1_enable | (fill_write & fill_cached & fill_way);
  assign any_write = write | fill_write;

  // Enable only the addressed half, except that the sweep clears both tag
  // macros at once. With 256 sets there is one half and the bit is 0.
  assign high_half = (SETS > 256) & set[SET_W-1];

  // low half, the whole bank with 256 sets
  if (SETS == 256) begin : g_tag34
    gtr_sram_256x34 u_tag_ram (
      .clk  (clk),
      .ce   (tag_ce & (sweep | ~high_half)),
      .we   (any_write),
      .addr (set[7:0]),
      .wdata(tag_wdata),
      .rdata(low_tag_rdata)
    );
  end else begin : g_tag32
    gtr_sram_256x32 u_tag_ram (
      .clk  (clk),
      .ce   (tag_ce & (sweep | ~high_half)),
      .we   (any_write),
      .addr (set[7:0]),
      .wdata(tag_wdata),
      .rdata(low_tag_rdata)
    );
  end

  gtr_sram_256x64 u_way0_ram (
    .clk  (clk),
    .ce   (way0_ce & ~high_half),
    .we   (any_write),
    .addr (set[7:0]),
    .wdata(data_wdata),
    .rdata(low_way0_rdata)
  );

  gtr_sram_256x64 u_way1_ram (
    .clk  (clk),
    .ce   (way1_ce & ~high_half),
    .we   (any_write),
    .addr (set[7:0]),
    .wdata(data_wdata),
    .rdata(low_way1_rdata)
  );

  // high half
  if (SETS == 512) begin : g_high
    logic                  read_high;
    logic [TAG_WORD_W-1:0] high_tag_rdata;
    logic [WORD_W-1:0]     high_way0_rdata;
    logic [WORD_W-1:0]     high_way1_rdata;

    gtr_sram_256x32 u_tag_ram (
      .clk  (clk),
      .ce   (tag_ce & (sweep | high_half)),
      .we   (any_write),
      .addr (set[7:0]),
      .wdata(tag_wdata),
      .rdata(high_tag_rdata)
    );

    gtr_sram_256x64 u_way0_ram (
      .clk  (clk),
      .ce   (way0_ce & high_half),
      .we   (any_write),
      .addr (set[7:0]),
      .wdata(data_wdata),
      .rdata(high_way0_rdata)
    );

    gtr_sram_256x64 u_way1_ram (
      .clk  (clk),
      .ce   (way1_ce & high_half),
      .we   (any_write),
      .addr (set[7:0]),
      .wdata(data_wdata),
      .rdata(high_way1_rdata)
    );

    // take the half bit at every edge, so the cycle after a read holds its half
    always_ff @(posedge clk) begin
      read_high <= high_half;
    end

    // Select the half that was read by its registered bit alone. The idle
    // half's outputs are unknown, so the two halves are never merged. The
    // fill's tag word, read one edge before its write, takes the same select.
    assign tag_rdata = read_high ? high_tag_rdata : low_tag_rdata;
    assign way0_rdata = read_high ? high_way0_rdata : low_way0_rdata;
    assign way1_rdata = read_high ? high_way1_rdata : low_way1_rdata;
  end else begin : g_one_half
    assign tag_rdata = low_tag_rdata;
    assign way0_rdata = low_way0_rdata;
    assign way1_rdata = low_way1_rdata;
  end

  // remember the lookup issued at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_lane <= lookup_lane;
      read_tag <= lookup_tag;
    end
  end

  // capture the macro outputs in the cycle after the read
  assign capture_enable = read_issued | ~rst_n;

  gtr_clock_gate u_capture_gate (
    .clk    (clk),
    .enable (capture_enable),
    .scan_en(scan_en),
    .gclk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    capture_lane <= read_lane;
    capture_tag <= read_tag;
    capture_tag_word <= tag_rdata;
    capture_way0 <= way0_rdata;
    capture_way1 <= way1_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_issued;
    end
  end

  // compare tags
  assign way0_tag = tag_way_t'(capture_tag_word[TAG_WAY_W-1:0]);
  assign way1_tag = tag_way_t'(capture_tag_word[TAG_WORD_W-1:TAG_WAY_W]);
  assign way0_parity_error = ^way0_tag;
  assign way1_parity_error = ^way1_tag;
  assign way0_hit = way0_tag.valid & ~way0_parity_error & (way0_tag.tag == capture_tag);
  assign way1_hit = way1_tag.valid & ~way1_parity_error & (way1_tag.tag == capture_tag);

  // select the way and take its syndrome
  assign selected_word = way0_hit ? capture_way0 : capture_way1;

  gtr_secded_syndrome u_syndrome (
    .word    (selected_word),
    .syndrome(selected_syndrome)
  );

  assign check_enable = capture_valid | ~rst_n;

  gtr_clock_gate u_check_gate (
    .clk    (clk),
    .enable (check_enable),
    .scan_en(scan_en),
    .gclk   (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    check_lane <= capture_lane;
    check_hit <= way0_hit | way1_hit;
    check_way <= ~way0_hit;
    check_parity_error <= (way0_parity_error | way1_parity_error) & ~way0_hit & ~way1_hit;
    check_word <= selected_word;
    check_syndrome <= selected_syndrome;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= capture_valid;
    end
  end

  // check that a page is cached in one way at most
  one_way_per_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) capture_valid |-> !(way0_hit && way1_hit));

endmodule
