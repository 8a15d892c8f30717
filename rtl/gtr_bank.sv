// Descriptor cache bank

module gtr_bank
  import gtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // bank port, one access per edge
  input  logic                    tag_enable,
  input  logic                    way0_enable,
  input  logic                    way1_enable,
  input  logic                    write,
  input  logic [SET_W-1:0]        set,
  input  logic [TAG_WORD_W-1:0]   tag_wdata,
  input  logic [WORD_W-1:0]       data_wdata,

  // lookup of a read of all three macros
  input  logic                    lookup,
  input  logic                    lookup_lane,
  input  logic [PAGE_TAG_W-1:0]   lookup_tag,

  // tag word of the read at the previous edge
  output logic [TAG_WORD_W-1:0]   tag_rdata,

  // bank check stage
  output logic                    check_valid,
  output logic                    check_lane,
  output logic                    check_hit,
  output logic                    check_way,
  output logic                    check_parity_error,
  output logic [WORD_W-1:0]       check_word,
  output logic [CHECK_W-1:0]      check_syndrome
);

  logic                    read_issued;
  logic                    read_lane;
  logic [PAGE_TAG_W-1:0]   read_tag;
  logic [WORD_W-1:0]       way0_rdata;
  logic [WORD_W-1:0]       way1_rdata;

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

  // macros
  gtr_sram_256x34 u_tag_ram (
    .clk  (clk),
    .ce   (tag_enable),
    .we   (write),
    .addr (set),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  gtr_sram_256x64 u_way0_ram (
    .clk  (clk),
    .ce   (way0_enable),
    .we   (write),
    .addr (set),
    .wdata(data_wdata),
    .rdata(way0_rdata)
  );

  gtr_sram_256x64 u_way1_ram (
    .clk  (clk),
    .ce   (way1_enable),
    .we   (write),
    .addr (set),
    .wdata(data_wdata),
    .rdata(way1_rdata)
  );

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
  one_way_per_page: assert property (@(posedge clk) disable iff (!rst_n) capture_valid |-> !(way0_hit && way1_hit));

endmodule
