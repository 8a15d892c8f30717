// Remap to the tier request

module gtr_remap
  import gtr_pkg::*;
(
  input  logic                  rm_valid,
  input  logic [OPCODE_W-1:0]   rm_opcode,
  input  logic [TAG_W-1:0]      rm_tag,
  input  logic [HOST_W-1:0]     rm_host,
  input  logic [OFFSET_W-1:0]   rm_offset,
  input  logic [DESC_W-1:0]     rm_desc,
  input  logic                  rm_reject,
  output logic                  near_valid,
  output logic                  far_valid,
  output logic [95:0]           tier_data
);

  desc_t     descriptor;
  tier_req_t request;

  assign descriptor = desc_t'(rm_desc);

  // build the device address, or NOACC with poison for a reject
  always_comb begin
    request = '0;
    request.tag = rm_tag;
    request.host = rm_host;
    if (rm_reject) begin
      request.opcode = OPCODE_NOACC;
      request.poison = 1'b1;
    end else begin
      request.opcode = rm_opcode;
      request.devaddr = {descriptor.frame, rm_offset};
    end
  end

  assign tier_data = request;

  // rejects always leave on the near port
  assign near_valid = rm_valid & (rm_reject | ~descriptor.tier);
  assign far_valid = rm_valid & ~rm_reject & descriptor.tier;

endmodule
