// Coesite-GTR top-level testbench

`timescale 1ns / 1ps

module coesite_gtr_tb;

  import gtr_bench_pkg::*;

  gtr_bench_if bus();
  gtr_bench bench;
  int core_period_ps = 1111;
  int noc_period_ps = 1250;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // block inputs
  logic core_rst_n;
  logic noc_rst_n;
  logic m2s_req_valid;
  logic [95:0] m2s_req_data;
  logic near_req_ready;
  logic far_req_ready;
  logic noc_req_ready;
  logic noc_rsp_valid;
  logic [127:0] noc_rsp_data;
  logic mig_cmd_valid;
  logic [31:0] mig_cmd_data;
  logic mig_done_valid;
  logic [2:0] mig_done_slot;
  logic test_mode;
  logic scan_en;

  // drive the block's inputs from the bench's signals
  // Each input pin is written here, in the time step of the bench's own write, and not by the class. Verilator
  // never re-evaluates a netlist gate whose inputs are all written from a class through the virtual interface.
  always begin core_rst_n = bus.core_rst_n; @(bus.core_rst_n); end
  always begin noc_rst_n = bus.noc_rst_n; @(bus.noc_rst_n); end
  always begin m2s_req_valid = bus.m2s_req_valid; @(bus.m2s_req_valid); end
  always begin m2s_req_data = bus.m2s_req_data; @(bus.m2s_req_data); end
  always begin near_req_ready = bus.near_req_ready; @(bus.near_req_ready); end
  always begin far_req_ready = bus.far_req_ready; @(bus.far_req_ready); end
  always begin noc_req_ready = bus.noc_req_ready; @(bus.noc_req_ready); end
  always begin noc_rsp_valid = bus.noc_rsp_valid; @(bus.noc_rsp_valid); end
  always begin noc_rsp_data = bus.noc_rsp_data; @(bus.noc_rsp_data); end
  always begin mig_cmd_valid = bus.mig_cmd_valid; @(bus.mig_cmd_valid); end
  always begin mig_cmd_data = bus.mig_cmd_data; @(bus.mig_cmd_data); end
  always begin mig_done_valid = bus.mig_done_valid; @(bus.mig_done_valid); end
  always begin mig_done_slot = bus.mig_done_slot; @(bus.mig_done_slot); end
  always begin test_mode = bus.test_mode; @(bus.test_mode); end
  always begin scan_en = bus.scan_en; @(bus.scan_en); end

`ifdef GTR_SETS_512
  coesite_gtr_512 dut (
`else
  coesite_gtr dut (
`endif
    .core_clk(bus.core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(bus.noc_clk),
    .noc_rst_n(noc_rst_n),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(bus.m2s_req_ready),
    .m2s_req_data(m2s_req_data),
    .near_req_valid(bus.near_req_valid),
    .near_req_ready(near_req_ready),
    .near_req_data(bus.near_req_data),
    .far_req_valid(bus.far_req_valid),
    .far_req_ready(far_req_ready),
    .far_req_data(bus.far_req_data),
    .noc_req_valid(bus.noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_data(bus.noc_req_data),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(bus.noc_rsp_ready),
    .noc_rsp_data(noc_rsp_data),
    .mig_cmd_valid(mig_cmd_valid),
    .mig_cmd_ready(bus.mig_cmd_ready),
    .mig_cmd_data(mig_cmd_data),
    .mig_done_valid(mig_done_valid),
    .mig_done_slot(mig_done_slot),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // generate the core clock at the signoff period and start the bench
  initial begin
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    bench = new(bus, core_period_ps);
    fork
      bench.main();
    join_none
    forever begin
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      bus.core_clk = 1;
      #(real'(core_period_ps / 2) / 1000.0);
      bus.core_clk = 0;
    end
  end

  // generate the NoC clock with an offset, as it is asynchronous
  initial begin
    #0.317;
    forever begin
      #(real'(noc_period_ps / 2) / 1000.0);
      bus.noc_clk = 1;
      #(real'(noc_period_ps - noc_period_ps / 2) / 1000.0);
      bus.noc_clk = 0;
    end
  end

  // run both clock domains of the bench
  always @(posedge bus.core_clk)
    if (bench != null)
      bench.core_edge();

  always @(posedge bus.noc_clk)
    if (bench != null)
      bench.noc_edge();

endmodule
