// Coesite-GTR top level

module coesite_gtr
  import gtr_pkg::*;
#(
  parameter int PARK_DEPTH = 12,
  parameter int SETS = 256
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

  // resets
  logic                          core_reset_n;
  logic                          noc_core_reset_n;
  logic                          both_reset_n;
  logic                          noc_reissue;
  logic                          noc_reset_n;

  // ingress to core
  logic                          ingress_accept;
  logic                          req_valid;
  logic                          req_ready;
  logic [OPCODE_W-1:0]           req_opcode;
  logic [TAG_W-1:0]              req_tag;
  logic [HOST_W-1:0]             req_host;
  logic [DECODER_W-1:0]          req_decoder;
  logic [PAGE_W-1:0]             req_page;
  logic [OFFSET_W-1:0]           req_offset;
  logic [2:0]                    req_error;

  // core to remap
  logic                          rm_valid;
  logic [OPCODE_W-1:0]           rm_opcode;
  logic [TAG_W-1:0]              rm_tag;
  logic [HOST_W-1:0]             rm_host;
  logic [OFFSET_W-1:0]           rm_offset;
  logic [DESC_W-1:0]             rm_desc;
  logic                          rm_reject;
  logic                          near_valid;
  logic                          far_valid;
  logic [95:0]                   tier_data;
  logic                          near_almost_full;
  logic                          far_almost_full;
  logic                          near_sent;
  logic                          far_sent;
  logic                          park_full;
  logic                          core_accept;

  // core to NoC side
  logic                          fill_req_valid;
  logic                          fill_req_ready;
  logic [ENTRY_W-1:0]            fill_req_entry;
  logic [DECODER_W-1:0]          fill_req_decoder;
  logic [PAGE_W-1:0]             fill_req_page;
  logic                          fill_rsp_valid;
  logic [ENTRY_W-1:0]            fill_rsp_entry;
  logic [DECODER_W-1:0]          fill_rsp_decoder;
  logic [PAGE_W-1:0]             fill_rsp_page;
  logic [DESC_W-1:0]             fill_rsp_desc;
  logic                          wb_valid;
  logic [ENTRY_W-1:0]            wb_slot;
  logic [DECODER_W-1:0]          wb_decoder;
  logic [PAGE_W-1:0]             wb_page;
  logic [DESC_W-1:0]             wb_desc;
  logic                          wb_ack_valid;
  logic [ENTRY_W-1:0]            wb_ack_slot;
  logic                          noc_idle;

  // configuration
  logic                          cfg_req_valid;
  logic                          cfg_req_ready;
  logic                          cfg_req_write;
  logic [CFG_ADDR_W-1:0]         cfg_req_addr;
  logic [CFG_DATA_W-1:0]         cfg_req_wdata;
  logic [CFG_TAG_W-1:0]          cfg_req_tag;
  logic                          cfg_rsp_valid;
  logic                          cfg_rsp_ready;
  logic [CFG_TAG_W-1:0]          cfg_rsp_tag;
  logic [CFG_ADDR_W-1:0]         cfg_rsp_addr;
  logic                          cfg_rsp_ok;
  logic [CFG_DATA_W-1:0]         cfg_rsp_data;
  logic [DECODERS-1:0]           dec_enable;
  logic [DECODERS-1:0][3:0]      dec_ways;
  logic [DECODERS-1:0][2:0]      dec_granularity;
  logic [DECODERS-1:0][3:0]      dec_position;
  logic [DECODERS-1:0][23:0]     dec_base;
  logic [DECODERS-1:0][23:0]     dec_limit;
  logic                          ecc_inject_arm;
  logic                          ecc_inject_double;
  logic [5:0]                    ecc_inject_bit;
  logic                          ecc_inject_tag;
  logic                          ecc_inject_used;

  // status events
  logic                          ev_ecc_corrected;
  logic                          ev_ecc_uncorrectable;
  logic                          ev_tag_parity;
  logic                          status_ecc_corrected;
  logic                          status_ecc_uncorrectable;
  logic                          status_tag_parity;
  logic                          ev_rejected;
  logic                          ev_done_ignored;
  logic                          ev_bad_flit;
  logic                          ev_stale_answer;
  logic                          log_valid;
  logic [2:0]                    log_class;
  logic [DECODER_W-1:0]          log_decoder;
  logic [PAGE_W-1:0]             log_page;
  logic                          cfg_overflow;

  // Tie off scan_out. The chains are stitched in the layout.
  assign scan_out = '0;

  // synchronize the resets
  gtr_reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .noc_clk       (noc_clk),
    .core_rst_pin_n(core_rst_n),
    .noc_rst_pin_n (noc_rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_reset_n),
    .noc_core_rst_n(noc_core_reset_n),
    .both_rst_n    (both_reset_n),
    .noc_reissue   (noc_reissue),
    .noc_rst_n     (noc_reset_n)
  );

  // receive, decode and strip M2S requests
  assign ingress_accept = core_accept & ~park_full;

  gtr_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .m2s_valid      (m2s_req_valid),
    .m2s_ready      (m2s_req_ready),
    .m2s_data       (m2s_req_data[77:0]),
    .accept         (ingress_accept),
    .dec_enable     (dec_enable),
    .dec_ways       (dec_ways),
    .dec_granularity(dec_granularity),
    .dec_position   (dec_position),
    .dec_base       (dec_base),
    .dec_limit      (dec_limit),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_opcode     (req_opcode),
    .req_tag        (req_tag),
    .req_host       (req_host),
    .req_decoder    (req_decoder),
    .req_page       (req_page),
    .req_offset     (req_offset),
    .req_error      (req_error)
  );

  // look up, decide, park and migrate in the core
  gtr_core #(
    .PARK_DEPTH(PARK_DEPTH),
    .SETS      (SETS)
  ) u_core (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_opcode          (req_opcode),
    .req_tag             (req_tag),
    .req_host            (req_host),
    .req_decoder         (req_decoder),
    .req_page            (req_page),
    .req_offset          (req_offset),
    .req_error           (req_error),
    .rm_valid            (rm_valid),
    .rm_opcode           (rm_opcode),
    .rm_tag              (rm_tag),
    .rm_host             (rm_host),
    .rm_offset           (rm_offset),
    .rm_desc             (rm_desc),
    .rm_reject           (rm_reject),
    .near_almost_full    (near_almost_full),
    .far_almost_full     (far_almost_full),
    .near_sent           (near_sent),
    .far_sent            (far_sent),
    .park_full           (park_full),
    .core_accept         (core_accept),
    .fill_req_valid      (fill_req_valid),
    .fill_req_ready      (fill_req_ready),
    .fill_req_entry      (fill_req_entry),
    .fill_req_decoder    (fill_req_decoder),
    .fill_req_page       (fill_req_page),
    .fill_rsp_valid      (fill_rsp_valid),
    .fill_rsp_entry      (fill_rsp_entry),
    .fill_rsp_decoder    (fill_rsp_decoder),
    .fill_rsp_page       (fill_rsp_page),
    .fill_rsp_desc       (fill_rsp_desc),
    .wb_valid            (wb_valid),
    .wb_slot             (wb_slot),
    .wb_decoder          (wb_decoder),
    .wb_page             (wb_page),
    .wb_desc             (wb_desc),
    .wb_ack_valid        (wb_ack_valid),
    .wb_ack_slot         (wb_ack_slot),
    .noc_reissue         (noc_reissue),
    .noc_idle            (noc_idle),
    .mig_cmd_valid       (mig_cmd_valid),
    .mig_cmd_ready       (mig_cmd_ready),
    .mig_cmd_data        (mig_cmd_data),
    .mig_done_valid      (mig_done_valid),
    .mig_done_slot       (mig_done_slot),
    .ecc_inject_arm      (ecc_inject_arm),
    .ecc_inject_double   (ecc_inject_double),
    .ecc_inject_bit      (ecc_inject_bit),
    .ecc_inject_tag      (ecc_inject_tag),
    .ecc_inject_used     (ecc_inject_used),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable),
    .ev_tag_parity       (ev_tag_parity),
    .status_ecc_corrected    (status_ecc_corrected),
    .status_ecc_uncorrectable(status_ecc_uncorrectable),
    .status_tag_parity       (status_tag_parity),
    .ev_rejected         (ev_rejected),
    .ev_done_ignored     (ev_done_ignored),
    .log_valid           (log_valid),
    .log_class           (log_class),
    .log_decoder         (log_decoder),
    .log_page            (log_page)
  );

  // build the tier requests and send them
  gtr_remap u_remap (
    .rm_valid  (rm_valid),
    .rm_opcode (rm_opcode),
    .rm_tag    (rm_tag),
    .rm_host   (rm_host),
    .rm_offset (rm_offset),
    .rm_desc   (rm_desc),
    .rm_reject (rm_reject),
    .near_valid(near_valid),
    .far_valid (far_valid),
    .tier_data (tier_data)
  );

  gtr_tier_port u_near_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (near_valid),
    .in_data    (tier_data),
    .almost_full(near_almost_full),
    .out_valid  (near_req_valid),
    .out_ready  (near_req_ready),
    .out_data   (near_req_data),
    .sent       (near_sent)
  );

  gtr_tier_port u_far_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_valid   (far_valid),
    .in_data    (tier_data),
    .almost_full(far_almost_full),
    .out_valid  (far_req_valid),
    .out_ready  (far_req_ready),
    .out_data   (far_req_data),
    .sent       (far_sent)
  );

  // exchange fills, write-backs and configuration with the NoC
  gtr_noc_side u_noc_side (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .noc_core_rst_n  (noc_core_reset_n),
    .both_rst_n      (both_reset_n),
    .noc_reissue     (noc_reissue),
    .ready           (core_accept),
    .noc_clk         (noc_clk),
    .noc_rst_n       (noc_reset_n),
    .scan_en         (scan_en),
    .noc_req_valid   (noc_req_valid),
    .noc_req_ready   (noc_req_ready),
    .noc_req_data    (noc_req_data),
    .noc_rsp_valid   (noc_rsp_valid),
    .noc_rsp_ready   (noc_rsp_ready),
    .noc_rsp_word    ({noc_rsp_data[127:92], noc_rsp_data[55:0]}),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_entry  (fill_req_entry),
    .fill_req_decoder(fill_req_decoder),
    .fill_req_page   (fill_req_page),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_entry  (fill_rsp_entry),
    .fill_rsp_decoder(fill_rsp_decoder),
    .fill_rsp_page   (fill_rsp_page),
    .fill_rsp_desc   (fill_rsp_desc),
    .wb_valid        (wb_valid),
    .wb_slot         (wb_slot),
    .wb_decoder      (wb_decoder),
    .wb_page         (wb_page),
    .wb_desc         (wb_desc),
    .wb_ack_valid    (wb_ack_valid),
    .wb_ack_slot     (wb_ack_slot),
    .noc_idle        (noc_idle),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_req_tag     (cfg_req_tag),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .cfg_rsp_tag     (cfg_rsp_tag),
    .cfg_rsp_addr    (cfg_rsp_addr),
    .cfg_rsp_ok      (cfg_rsp_ok),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_overflow    (cfg_overflow),
    .ev_bad_flit     (ev_bad_flit),
    .ev_stale_answer (ev_stale_answer)
  );

  // hold the configuration and status registers
  gtr_config_regs u_config_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .req_valid           (cfg_req_valid),
    .req_ready           (cfg_req_ready),
    .req_write           (cfg_req_write),
    .req_addr            (cfg_req_addr),
    .req_wdata           (cfg_req_wdata),
    .req_tag             (cfg_req_tag),
    .rsp_valid           (cfg_rsp_valid),
    .rsp_ready           (cfg_rsp_ready),
    .rsp_tag             (cfg_rsp_tag),
    .rsp_addr            (cfg_rsp_addr),
    .rsp_ok              (cfg_rsp_ok),
    .rsp_data            (cfg_rsp_data),
    .dec_enable          (dec_enable),
    .dec_ways            (dec_ways),
    .dec_granularity     (dec_granularity),
    .dec_position        (dec_position),
    .dec_base            (dec_base),
    .dec_limit           (dec_limit),
    .ecc_inject_arm      (ecc_inject_arm),
    .ecc_inject_double   (ecc_inject_double),
    .ecc_inject_bit      (ecc_inject_bit),
    .ecc_inject_tag      (ecc_inject_tag),
    .ecc_inject_used     (ecc_inject_used),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable),
    .ev_tag_parity       (ev_tag_parity),
    .status_ecc_corrected    (status_ecc_corrected),
    .status_ecc_uncorrectable(status_ecc_uncorrectable),
    .status_tag_parity       (status_tag_parity),
    .ev_rejected         (ev_rejected),
    .ev_done_ignored     (ev_done_ignored),
    .ev_bad_flit         (ev_bad_flit),
    .ev_stale_answer     (ev_stale_answer),
    .log_valid           (log_valid),
    .log_class           (log_class),
    .log_decoder         (log_decoder),
    .log_page            (log_page),
    .cfg_overflow        (cfg_overflow),
    .ready               (core_accept)
  );

endmodule
