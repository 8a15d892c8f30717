// Coesite-GTR testbench signals

interface gtr_bench_if;
  logic core_clk = 0;
  logic noc_clk = 0;
  logic core_rst_n = 0;
  logic noc_rst_n = 0;
  logic m2s_req_valid = 0;
  logic m2s_req_ready;
  logic [95:0] m2s_req_data = '0;
  logic near_req_valid;
  logic near_req_ready = 0;
  logic [95:0] near_req_data;
  logic far_req_valid;
  logic far_req_ready = 0;
  logic [95:0] far_req_data;
  logic noc_req_valid;
  logic noc_req_ready = 0;
  logic [63:0] noc_req_data;
  logic noc_rsp_valid = 0;
  logic noc_rsp_ready;
  logic [127:0] noc_rsp_data = '0;
  logic mig_cmd_valid = 0;
  logic mig_cmd_ready;
  logic [31:0] mig_cmd_data = '0;
  logic mig_done_valid = 0;
  logic [2:0] mig_done_slot = '0;
  logic test_mode = 0;
  logic scan_en = 0;
endinterface
