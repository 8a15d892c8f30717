// Coesite-GTR with 512 sets per bank

module coesite_gtr_512 #(
  parameter int PARK_DEPTH = 12
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,

  // M2S request
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [95:0]  m2s_req_data,

  // tier ports
  output logic         near_req_valid,
  input  logic         near_req_ready,
  output logic [95:0]  near_req_data,
  output logic         far_req_valid,
  input  logic         far_req_ready,
  output logic [95:0]  far_req_data,

  // NoC port
  output logic         noc_req_valid,
  input  logic         noc_req_ready,
  output logic [63:0]  noc_req_data,
  input  logic         noc_rsp_valid,
  output logic         noc_rsp_ready,
  input  logic [127:0] noc_rsp_data,

  // migration engine
  input  logic         mig_cmd_valid,
  output logic         mig_cmd_ready,
  input  logic [31:0]  mig_cmd_data,
  input  logic         mig_done_valid,
  input  logic [2:0]   mig_done_slot,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  coesite_gtr #(
    .PARK_DEPTH(PARK_DEPTH),
    .SETS      (512)
  ) u_gtr (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .m2s_req_valid (m2s_req_valid),
    .m2s_req_ready (m2s_req_ready),
    .m2s_req_data  (m2s_req_data),
    .near_req_valid(near_req_valid),
    .near_req_ready(near_req_ready),
    .near_req_data (near_req_data),
    .far_req_valid (far_req_valid),
    .far_req_ready (far_req_ready),
    .far_req_data  (far_req_data),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_data  (noc_req_data),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_ready (noc_rsp_ready),
    .noc_rsp_data  (noc_rsp_data),
    .mig_cmd_valid (mig_cmd_valid),
    .mig_cmd_ready (mig_cmd_ready),
    .mig_cmd_data  (mig_cmd_data),
    .mig_done_valid(mig_done_valid),
    .mig_done_slot (mig_done_slot),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
