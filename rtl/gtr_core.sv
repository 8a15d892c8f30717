// Coesite-GTR protocol core

module gtr_core
  import gtr_pkg::*;
#(
  parameter int PARK_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // strip stage
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [OPCODE_W-1:0]    req_opcode,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic [HOST_W-1:0]      req_host,
  input  logic [DECODER_W-1:0]   req_decoder,
  input  logic [PAGE_W-1:0]      req_page,
  input  logic [OFFSET_W-1:0]    req_offset,
  input  logic [2:0]             req_error,

  // remap stage
  output logic                   rm_valid,
  output logic [OPCODE_W-1:0]    rm_opcode,
  output logic [TAG_W-1:0]       rm_tag,
  output logic [HOST_W-1:0]      rm_host,
  output logic [OFFSET_W-1:0]    rm_offset,
  output logic [DESC_W-1:0]      rm_desc,
  output logic                   rm_reject,
  input  logic                   near_almost_full,
  input  logic                   far_almost_full,
  input  logic                   near_sent,
  input  logic                   far_sent,
  output logic                   park_full,
  output logic                   core_accept,

  // fills
  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [ENTRY_W-1:0]     fill_req_entry,
  output logic [DECODER_W-1:0]   fill_req_decoder,
  output logic [PAGE_W-1:0]      fill_req_page,
  input  logic                   fill_rsp_valid,
  input  logic [ENTRY_W-1:0]     fill_rsp_entry,
  input  logic [DECODER_W-1:0]   fill_rsp_decoder,
  input  logic [PAGE_W-1:0]      fill_rsp_page,
  input  logic [DESC_W-1:0]      fill_rsp_desc,

  // write-backs
  output logic                   wb_valid,
  output logic [ENTRY_W-1:0]     wb_slot,
  output logic [DECODER_W-1:0]   wb_decoder,
  output logic [PAGE_W-1:0]      wb_page,
  output logic [DESC_W-1:0]      wb_desc,
  input  logic                   wb_ack_valid,
  input  logic [ENTRY_W-1:0]     wb_ack_slot,
  input  logic                   noc_reissue,
  input  logic                   noc_idle,

  // migration engine
  input  logic                   mig_cmd_valid,
  output logic                   mig_cmd_ready,
  input  logic [31:0]            mig_cmd_data,
  input  logic                   mig_done_valid,
  input  logic [ENTRY_W-1:0]     mig_done_slot,

  // configuration and status
  input  logic                   ecc_inject_arm,
  input  logic                   ecc_inject_double,
  input  logic [5:0]             ecc_inject_bit,
  output logic                   ecc_inject_used,
  output logic                   ev_ecc_corrected,
  output logic                   ev_ecc_uncorrectable,
  output logic                   ev_tag_parity,
  output logic                   ev_rejected,
  output logic                   ev_done_ignored,
  output logic                   log_valid,
  output logic [2:0]             log_class,
  output logic [DECODER_W-1:0]   log_decoder,
  output logic [PAGE_W-1:0]      log_page
);

  assign req_ready = 1'b0;
  assign rm_valid = 1'b0;
  assign rm_opcode = '0;
  assign rm_tag = '0;
  assign rm_host = '0;
  assign rm_offset = '0;
  assign rm_desc = '0;
  assign rm_reject = 1'b0;
  assign park_full = 1'b0;
  assign core_accept = 1'b0;
  assign fill_req_valid = 1'b0;
  assign fill_req_entry = '0;
  assign fill_req_decoder = '0;
  assign fill_req_page = '0;
  assign wb_valid = 1'b0;
  assign wb_slot = '0;
  assign wb_decoder = '0;
  assign wb_page = '0;
  assign wb_desc = '0;
  assign mig_cmd_ready = 1'b0;
  assign ecc_inject_used = 1'b0;
  assign ev_ecc_corrected = 1'b0;
  assign ev_ecc_uncorrectable = 1'b0;
  assign ev_tag_parity = 1'b0;
  assign ev_rejected = 1'b0;
  assign ev_done_ignored = 1'b0;
  assign log_valid = 1'b0;
  assign log_class = '0;
  assign log_decoder = '0;
  assign log_page = '0;

endmodule
