// Descriptor written since a request read its bank

module gtr_override
  import gtr_pkg::*;
#(
  parameter int KEY_W = DECODER_W + PAGE_W
) (
  input  logic [KEY_W-1:0]   key,
  input  logic               override_in,
  input  logic [DESC_W-1:0]  override_desc_in,
  input  logic               fill_write,
  input  logic [KEY_W-1:0]   fill_key,
  input  logic [DESC_W-1:0]  fill_desc,
  input  logic               commit_write,
  input  logic [KEY_W-1:0]   commit_key,
  input  logic [DESC_W-1:0]  commit_desc,
  output logic               override_out,
  output logic [DESC_W-1:0]  override_desc_out
);

  logic fill_hit;
  logic commit_hit;

  // A write to the request's own page replaces what its read returned, as if
  // the request had read the bank again after the write.
  assign fill_hit = fill_write & (fill_key == key);
  assign commit_hit = commit_write & (commit_key == key);
  assign override_out = override_in | fill_hit | commit_hit;

  always_comb begin
    if (commit_hit) begin
      override_desc_out = commit_desc;
    end else if (fill_hit) begin
      override_desc_out = fill_desc;
    end else begin
      override_desc_out = override_desc_in;
    end
  end

endmodule
