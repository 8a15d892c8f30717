// Coesite-GTR protocol core

module gtr_core
  import gtr_pkg::*;
#(
  parameter int PARK_DEPTH = 12,
  parameter int SETS = 256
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
  input  logic                   ecc_inject_tag,
  output logic                   ecc_inject_used,
  output logic                   ev_ecc_corrected,
  output logic                   ev_ecc_uncorrectable,
  output logic                   ev_tag_parity,
  output logic                   status_ecc_corrected,
  output logic                   status_ecc_uncorrectable,
  output logic                   status_tag_parity,
  output logic                   ev_rejected,
  output logic                   ev_done_ignored,
  output logic                   log_valid,
  output logic [2:0]             log_class,
  output logic [DECODER_W-1:0]   log_decoder,
  output logic [PAGE_W-1:0]      log_page
);

  localparam int KEY_W = DECODER_W + PAGE_W;
  localparam int SET_W = $clog2(SETS);
  localparam int PAGE_TAG_W = PAGE_W - SET_W;
  localparam int COUNT_W = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int INFO_W = OPCODE_W + TAG_W + HOST_W + OFFSET_W + 3;
  localparam int RESULT_W = 5 + DESC_W;
  localparam int PAYLOAD_W = INFO_W + RESULT_W;

  typedef struct packed {
    logic [OPCODE_W-1:0] opcode;
    logic [TAG_W-1:0]    tag;
    logic [HOST_W-1:0]   host;
    logic [OFFSET_W-1:0] offset;
    logic [2:0]          error;
  } info_t;

  typedef struct packed {
    logic              hit;
    logic              way;
    logic              parity_error;
    logic              corrected;
    logic              uncorrectable;
    logic [DESC_W-1:0] desc;
  } result_t;

  // tag sweep and readiness
  logic                                  sweeping;
  logic [7:0]                            sweep_set;
  logic                                  drain_seen;

  // bank ports
  logic [DECODERS-1:0]                   bank_tag_enable;
  logic [DECODERS-1:0]                   bank_way0_enable;
  logic [DECODERS-1:0]                   bank_way1_enable;
  logic [DECODERS-1:0]                   bank_write;
  logic [DECODERS-1:0][SET_W-1:0]        bank_set;
  logic [DECODERS-1:0]                   bank_lookup;
  logic [DECODERS-1:0]                   bank_busy;
  logic [DECODERS-1:0]                   check_valid;
  logic [DECODERS-1:0]                   check_lane;
  logic [DECODERS-1:0]                   check_hit;
  logic [DECODERS-1:0]                   check_way;
  logic [DECODERS-1:0]                   check_parity_error;
  logic [DECODERS-1:0][WORD_W-1:0]       check_word;
  logic [DECODERS-1:0][CHECK_W-1:0]      check_syndrome;
  logic [DECODERS-1:0]                   bank_fill_cached;
  logic [DECODERS-1:0]                   bank_fill_way;
  logic                                  lru_way_read;
  logic [DECODERS-1:0]                   rmw_write_bank;
  logic [DECODERS-1:0]                   commit_bank_grant;
  logic [DECODERS-1:0]                   rmw_read_bank;
  logic [DECODERS-1:0]                   prio_bank_grant;
  logic [DECODERS-1:0]                   pipe_bank;
  logic                                  commit_grant;
  logic                                  commit_write;
  logic                                  rmw_read_grant;
  logic                                  prio_grant;
  logic                                  req_accept;

  // ECC injection
  logic                                  inject_active;
  logic                                  fill_inject;
  logic                                  tag_inject;
  logic                                  commit_inject;
  logic [WORD_W-1:0]                     inject_mask;
  logic [WORD_W-1:0]                     fill_word;
  logic [WORD_W-1:0]                     commit_word;
  logic [WORD_W-1:0]                     fill_encoded;
  logic [WORD_W-1:0]                     commit_encoded;

  // request stages 3 to 5
  logic [COUNT_W-1:0]                    occupancy;
  logic [COUNT_W-1:0]                    occupancy_kept;
  logic [COUNT_W-1:0]                    occupancy_fired;
  logic                                  stage3_valid;
  info_t                                 stage3_info;
  logic [KEY_W-1:0]                      stage3_key;
  logic                                  stage4_valid;
  info_t                                 stage4_info;
  logic [KEY_W-1:0]                      stage4_key;
  logic                                  stage4_override;
  logic [DESC_W-1:0]                     stage4_override_desc;
  logic                                  stage5_valid;
  info_t                                 stage5_info;
  logic [KEY_W-1:0]                      stage5_key;
  logic                                  stage5_override;
  logic [DESC_W-1:0]                     stage5_override_desc;
  logic                                  stage3_override_next;
  logic [DESC_W-1:0]                     stage3_override_desc_next;
  logic                                  stage4_override_next;
  logic [DESC_W-1:0]                     stage4_override_desc_next;
  logic                                  stage5_override_next;
  logic [DESC_W-1:0]                     stage5_override_desc_next;
  logic                                  stage3_gclk;
  logic                                  stage4_gclk;
  logic                                  stage5_gclk;
  logic [DECODER_W-1:0]                  stage5_bank;
  result_t                               stage5_result;
  logic [DESC_W-1:0]                     stage5_desc;
  logic                                  stage5_corrected;
  logic                                  stage5_uncorrectable;

  // decision queue and head
  logic                                  queue_push;
  logic                                  queue_pop;
  logic                                  queue_valid;
  logic [KEY_W-1:0]                      queue_key;
  logic [PAYLOAD_W-1:0]                  queue_payload;
  logic                                  queue_override;
  logic [DESC_W-1:0]                     queue_override_desc;
  logic                                  head_valid;
  info_t                                 head_info;
  result_t                               head_result;
  result_t                               live_result;
  logic                                  head_unready;
  logic [KEY_W-1:0]                      head_key;
  logic                                  head_override;
  logic [DESC_W-1:0]                     head_override_desc;
  logic                                  fire;

  // decision outcome
  logic                                  park_valid;
  logic [FILL_ENTRIES-1:0]               park_fill;
  logic [SLOTS-1:0]                      park_slot;
  logic                                  park_needs_fill;
  logic                                  fill_alloc;
  logic                                  lru_valid;
  logic                                  lru_way;
  logic                                  load_near;
  logic                                  load_far;
  logic [COUNT_W-1:0]                    near_inflight;
  logic [COUNT_W-1:0]                    far_inflight;
  logic [COUNT_W-1:0]                    near_inflight_next;
  logic [COUNT_W-1:0]                    near_inflight_left;
  logic [COUNT_W-1:0]                    far_inflight_left;
  logic [COUNT_W-1:0]                    far_inflight_next;

  // fill table
  logic [FILL_ENTRIES-1:0]               fill_lookup_match;
  logic                                  fill_lookup_blocking;
  logic                                  fill_lookup_source;
  logic [DESC_W-1:0]                     fill_lookup_desc;
  logic                                  fill_lookup_allowed;
  logic                                  fill_lookup_far;
  logic                                  fill_alloc_available;
  logic [ENTRY_W-1:0]                    fill_alloc_index;
  logic                                  start_fill_request;
  logic                                  pickup_request;
  logic [KEY_W-1:0]                      pickup_key;
  logic                                  background_valid;
  logic [ENTRY_W-1:0]                    background_index;
  logic [KEY_W-1:0]                      background_key;
  logic [KEY_W-1:0]                      fetch_key;
  logic                                  fetch_hold;
  logic                                  fetch_match;
  logic                                  fetch_has_data;
  logic [DESC_W-1:0]                     fetch_desc;
  logic                                  fetch_written;
  logic                                  fetch_cached;
  logic                                  fetch_way;
  logic [FILL_ENTRIES-1:0]               fill_waiting;
  logic [FILL_ENTRIES-1:0]               fill_ready;
  logic [FILL_ENTRIES-1:0][DESC_W-1:0]   fill_entry_desc;
  logic [FILL_ENTRIES-1:0]               fill_dependent;
  logic [FILL_ENTRIES-1:0]               fill_free_now;
  logic                                  rmw_read_request;
  logic [DECODER_W-1:0]                  rmw_bank;
  logic [SET_W-1:0]                      rmw_set;
  logic                                  rmw_write;
  logic [KEY_W-1:0]                      rmw_key;
  logic [DESC_W-1:0]                     rmw_desc;
  logic                                  rmw_lru_way;
  logic [1:0]                            rmw_slot_line;
  logic                                  rmw_cached;
  logic                                  rmw_way;
  logic                                  fill_write;

  // migration table
  logic                                  cmd_valid;
  logic [31:0]                           cmd_data;
  logic                                  cmd_taken;
  logic                                  cmd_complete;
  logic                                  done_valid;
  logic [ENTRY_W-1:0]                    done_slot;
  logic [SLOTS-1:0]                      slot_lookup_match;
  logic                                  slot_lookup_blocking;
  logic                                  slot_lookup_source;
  logic [DESC_W-1:0]                     slot_lookup_desc;
  logic                                  slot_lookup_allowed;
  logic                                  slot_lookup_far;
  logic                                  prio_request;
  logic [DECODER_W-1:0]                  prio_bank;
  logic [SET_W-1:0]                      prio_set;
  logic [PAGE_TAG_W-1:0]                 prio_tag;
  logic                                  prio_result_valid;
  logic [DESC_W-1:0]                     prio_desc;
  logic                                  prio_corrected;
  logic                                  prio_uncorrectable;
  logic                                  commit_request;
  logic [KEY_W-1:0]                      commit_key;
  logic                                  commit_cached;
  logic                                  commit_way;
  logic [DESC_W-1:0]                     commit_desc;
  logic [SLOTS-1:0]                      slot_blocking;
  logic [SLOTS-1:0]                      slot_source;
  logic [SLOTS-1:0][DESC_W-1:0]          slot_desc;
  logic                                  slot_alloc_valid;
  logic [ENTRY_W-1:0]                    slot_alloc_slot;
  logic [KEY_W-1:0]                      slot_alloc_key;
  logic [SLOTS-1:0]                      slot_dependent;
  logic [SLOTS-1:0]                      slot_free_now;

  // parking buffer
  logic                                  park_any;
  logic                                  park_is_full;
  logic                                  release_valid;
  logic [OPCODE_W-1:0]                   release_opcode;
  logic [TAG_W-1:0]                      release_tag;
  logic [HOST_W-1:0]                     release_host;
  logic [OFFSET_W-1:0]                   release_offset;
  logic [KEY_W-1:0]                      release_key;
  logic [DESC_W-1:0]                     release_desc;
  logic                                  release_reject;
  logic                                  release_far;

  // events
  logic                                  decision_corrected;
  logic                                  decision_uncorrectable;
  logic                                  decision_parity;
  logic                                  decision_log_valid;
  logic [2:0]                            decision_log_class;
  logic [DECODER_W-1:0]                  decision_log_decoder;
  logic [PAGE_W-1:0]                     decision_log_page;
  logic                                  fetch_corrected;
  logic                                  fetch_uncorrectable;
  logic                                  fetch_parity;
  logic                                  fetch_log_valid;
  logic [2:0]                            fetch_log_class;
  logic [DECODER_W-1:0]                  fetch_log_decoder;
  logic [PAGE_W-1:0]                     fetch_log_page;

  // Sweep the 256 tag addresses after the reset. With 512 sets the sweep
  // writes both tag macros of a bank at each address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Take requests once the sweep is done and every NoC request from before
  // the reset has been answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_seen <= 1'b0;
      core_accept <= 1'b0;
    end else begin
      drain_seen <= drain_seen | noc_idle;
      core_accept <= ~sweeping & (drain_seen | noc_idle);
    end
  end

  // Arbitrate each bank port: the fill's tag write, a commit's data write,
  // the fill's tag read, START's read, then the request pipeline.
  // A commit of a page that is not cached is granted like a write, so the
  // requests in flight take its descriptor, but it leaves the bank port free.
  assign commit_grant = commit_request & ~sweeping & ~(rmw_write & (rmw_bank == commit_key[KEY_W-1:PAGE_W]));
  assign commit_write = commit_grant & commit_cached;
  assign rmw_read_grant = rmw_read_request & ~sweeping & ~(commit_write & (commit_key[KEY_W-1:PAGE_W] == rmw_bank));
  assign prio_grant = prio_request & ~sweeping & ~(rmw_write & (rmw_bank == prio_bank)) & ~(commit_write & (commit_key[KEY_W-1:PAGE_W] == prio_bank)) & ~(rmw_read_grant & (rmw_bank == prio_bank));

  for (genvar b = 0; b < DECODERS; b++) begin : g_port
    assign rmw_write_bank[b] = rmw_write & (rmw_bank == DECODER_W'(b));
    assign commit_bank_grant[b] = commit_write & (commit_key[KEY_W-1:PAGE_W] == DECODER_W'(b));
    assign rmw_read_bank[b] = rmw_read_grant & (rmw_bank == DECODER_W'(b));
    assign prio_bank_grant[b] = prio_grant & (prio_bank == DECODER_W'(b));
    assign bank_busy[b] = sweeping | rmw_write_bank[b] | commit_bank_grant[b] | rmw_read_bank[b] | prio_bank_grant[b];
    assign pipe_bank[b] = req_accept & (req_error == ERROR_NONE) & (req_decoder == DECODER_W'(b));
  end

  // Take a request while the stages up to the decision queue have room and
  // its bank's port is free at this edge.
  assign req_ready = ~sweeping & (occupancy != COUNT_W'(QUEUE_DEPTH)) & (~req_valid | (req_error != ERROR_NONE) | ~bank_busy[req_decoder]);
  assign req_accept = req_valid & req_ready;

  // Inject an error into one descriptor write per arm, or with the tag bit into
  // the parity of one fill's tag write. The arm bit clears one edge after the
  // used pulse, so the pulse itself blocks a second write.
  // The words and the flip leave for the banks from registers only: a commit
  // in the fill's write cycle takes the error, and the filled bank's own tag
  // read decides whether the fill writes. A fill that its bank does not cache
  // consumes nothing.
  assign inject_active = ecc_inject_arm & ~ecc_inject_used;
  assign commit_inject = inject_active & ~ecc_inject_tag & commit_write;
  assign fill_inject = inject_active & ~ecc_inject_tag & rmw_write & ~commit_write;
  assign tag_inject = inject_active & ecc_inject_tag & rmw_write;

  always_comb begin
    inject_mask = '0;
    inject_mask[ecc_inject_bit] = 1'b1;
    if (ecc_inject_double) begin
      inject_mask[ecc_inject_bit + 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_used <= 1'b0;
    end else begin
      ecc_inject_used <= commit_inject | ((fill_inject | tag_inject) & rmw_cached);
    end
  end

  gtr_secded_encode u_fill_encode (
    .data(rmw_desc),
    .word(fill_encoded)
  );

  gtr_secded_encode u_commit_encode (
    .data(commit_desc),
    .word(commit_encoded)
  );

  assign fill_word = fill_inject ? (fill_encoded ^ inject_mask) : fill_encoded;
  assign commit_word = commit_inject ? (commit_encoded ^ inject_mask) : commit_encoded;

  // drive the bank ports; the bank being filled chooses its way
  assign rmw_cached = bank_fill_cached[rmw_bank];
  assign rmw_way = bank_fill_way[rmw_bank];
  assign fill_write = rmw_write & rmw_cached;

  for (genvar b = 0; b < DECODERS; b++) begin : g_bank
    assign bank_lookup[b] = prio_bank_grant[b] | pipe_bank[b];
    assign bank_tag_enable[b] = sweeping | rmw_read_bank[b] | bank_lookup[b];
    assign bank_way0_enable[b] = (commit_bank_grant[b] & ~commit_way) | bank_lookup[b];
    assign bank_way1_enable[b] = (commit_bank_grant[b] & commit_way) | bank_lookup[b];
    assign bank_write[b] = sweeping | rmw_write_bank[b] | commit_bank_grant[b];

    always_comb begin
      if (sweeping) begin
        bank_set[b] = SET_W'(sweep_set);
      end else if (rmw_write_bank[b] || rmw_read_bank[b]) begin
        bank_set[b] = rmw_set;
      end else if (commit_bank_grant[b]) begin
        bank_set[b] = commit_key[SET_W-1:0];
      end else if (prio_bank_grant[b]) begin
        bank_set[b] = prio_set;
      end else begin
        bank_set[b] = req_page[SET_W-1:0];
      end
    end

    gtr_bank #(
      .SETS(SETS)
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .tag_enable        (bank_tag_enable[b]),
      .way0_enable       (bank_way0_enable[b]),
      .way1_enable       (bank_way1_enable[b]),
      .write             (sweeping | commit_bank_grant[b]),
      .sweep             (sweeping),
      .set               (bank_set[b]),
      .data_wdata        (rmw_write_bank[b] ? fill_word : commit_word),
      .fill_write        (rmw_write_bank[b]),
      .fill_tag          (rmw_key[PAGE_W-1:SET_W]),
      .fill_parity_flip  (tag_inject),
      .fill_lru_way      (rmw_lru_way),
      .fill_slot_line    (rmw_slot_line),
      .fill_cached       (bank_fill_cached[b]),
      .fill_way          (bank_fill_way[b]),
      .lookup            (bank_lookup[b]),
      .lookup_lane       (prio_bank_grant[b]),
      .lookup_tag        (prio_bank_grant[b] ? prio_tag : req_page[PAGE_W-1:SET_W]),
      .check_valid       (check_valid[b]),
      .check_lane        (check_lane[b]),
      .check_hit         (check_hit[b]),
      .check_way         (check_way[b]),
      .check_parity_error(check_parity_error[b]),
      .check_word        (check_word[b]),
      .check_syndrome    (check_syndrome[b])
    );
  end

  // Count requests from the strip stage to the decision. Both sums are
  // formed ahead, and the late fire only selects one.
  assign occupancy_kept = occupancy + COUNT_W'(req_accept);
  assign occupancy_fired = occupancy_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= fire ? occupancy_fired : occupancy_kept;
    end
  end

  // Move requests through stages 3 to 5 without holding them, so every read
  // is captured. A cache write to a request's page refreshes its descriptor.
  gtr_override #(
    .KEY_W(KEY_W)
  ) u_stage3_override (
    .key              (stage3_key),
    .override_in      (1'b0),
    .override_desc_in ('0),
    .fill_write       (fill_write),
    .fill_key         (rmw_key),
    .fill_desc        (rmw_desc),
    .commit_write     (commit_grant),
    .commit_key       (commit_key),
    .commit_desc      (commit_desc),
    .override_out     (stage3_override_next),
    .override_desc_out(stage3_override_desc_next)
  );

  gtr_override #(
    .KEY_W(KEY_W)
  ) u_stage4_override (
    .key              (stage4_key),
    .override_in      (stage4_override),
    .override_desc_in (stage4_override_desc),
    .fill_write       (fill_write),
    .fill_key         (rmw_key),
    .fill_desc        (rmw_desc),
    .commit_write     (commit_grant),
    .commit_key       (commit_key),
    .commit_desc      (commit_desc),
    .override_out     (stage4_override_next),
    .override_desc_out(stage4_override_desc_next)
  );

  gtr_override #(
    .KEY_W(KEY_W)
  ) u_stage5_override (
    .key              (stage5_key),
    .override_in      (stage5_override),
    .override_desc_in (stage5_override_desc),
    .fill_write       (fill_write),
    .fill_key         (rmw_key),
    .fill_desc        (rmw_desc),
    .commit_write     (commit_grant),
    .commit_key       (commit_key),
    .commit_desc      (commit_desc),
    .override_out     (stage5_override_next),
    .override_desc_out(stage5_override_desc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage3_valid <= req_accept;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  gtr_clock_gate u_stage3_gate (
    .clk    (clk),
    .enable (req_accept | ~rst_n),
    .scan_en(scan_en),
    .gclk   (stage3_gclk)
  );

  always_ff @(posedge stage3_gclk) begin
    stage3_info.opcode <= req_opcode;
    stage3_info.tag <= req_tag;
    stage3_info.host <= req_host;
    stage3_info.offset <= req_offset;
    stage3_info.error <= req_error;
    stage3_key <= {req_decoder, req_page};
  end

  gtr_clock_gate u_stage4_gate (
    .clk    (clk),
    .enable (stage3_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (stage4_gclk)
  );

  always_ff @(posedge stage4_gclk) begin
    stage4_info <= stage3_info;
    stage4_key <= stage3_key;
    stage4_override <= stage3_override_next;
    stage4_override_desc <= stage3_override_desc_next;
  end

  gtr_clock_gate u_stage5_gate (
    .clk    (clk),
    .enable (stage4_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (stage5_gclk)
  );

  always_ff @(posedge stage5_gclk) begin
    stage5_info <= stage4_info;
    stage5_key <= stage4_key;
    stage5_override <= stage4_override_next;
    stage5_override_desc <= stage4_override_desc_next;
  end

  // select the bank; correct the descriptor for the queue only
  assign stage5_bank = stage5_key[KEY_W-1:PAGE_W];

  gtr_secded_correct u_correct (
    .word         (check_word[stage5_bank]),
    .syndrome     (check_syndrome[stage5_bank]),
    .data         (stage5_desc),
    .corrected    (stage5_corrected),
    .uncorrectable(stage5_uncorrectable)
  );

  assign stage5_result.hit = check_hit[stage5_bank];
  assign stage5_result.way = check_way[stage5_bank];
  assign stage5_result.parity_error = check_parity_error[stage5_bank];
  assign stage5_result.corrected = stage5_corrected;
  assign stage5_result.uncorrectable = stage5_uncorrectable;
  assign stage5_result.desc = stage5_desc;

  // check that a request that read the bank finds its read in the check stage
  stage5_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (stage5_valid && (stage5_info.error == ERROR_NONE)) |-> (check_valid[stage5_bank] && !check_lane[stage5_bank]));

  // Queue requests that reach stage 5 while the decision waits. The head of
  // the queue, else stage 5, is decided.
  assign queue_pop = queue_valid & fire;
  assign queue_push = stage5_valid & ~(~queue_valid & fire);

  gtr_decision_queue #(
    .KEY_W    (KEY_W),
    .PAYLOAD_W(PAYLOAD_W),
    .DEPTH    (QUEUE_DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (queue_push),
    .push_key          (stage5_key),
    .push_payload      ({stage5_info, stage5_result}),
    .push_override     (stage5_override_next),
    .push_override_desc(stage5_override_desc_next),
    .pop               (queue_pop),
    .fill_write        (fill_write),
    .fill_key          (rmw_key),
    .fill_desc         (rmw_desc),
    .commit_write      (commit_grant),
    .commit_key        (commit_key),
    .commit_desc       (commit_desc),
    .head_valid        (queue_valid),
    .head_key          (queue_key),
    .head_payload      (queue_payload),
    .head_override     (queue_override),
    .head_override_desc(queue_override_desc)
  );

  // A request decided straight from stage 5 uses the word as read. One with
  // a nonzero syndrome waits for the queue, which stores it corrected.
  assign live_result.hit = check_hit[stage5_bank];
  assign live_result.way = check_way[stage5_bank];
  assign live_result.parity_error = check_parity_error[stage5_bank];
  assign live_result.corrected = 1'b0;
  assign live_result.uncorrectable = 1'b0;
  assign live_result.desc = check_word[stage5_bank][DESC_W-1:0];

  assign head_valid = queue_valid | stage5_valid;
  assign head_key = queue_valid ? queue_key : stage5_key;
  assign head_info = queue_valid ? queue_payload[PAYLOAD_W-1:RESULT_W] : stage5_info;
  assign head_result = queue_valid ? queue_payload[RESULT_W-1:0] : live_result;
  assign head_unready = ~queue_valid & (check_syndrome[stage5_bank] != '0);
  assign head_override = queue_valid ? queue_override : stage5_override;
  assign head_override_desc = queue_valid ? queue_override_desc : stage5_override_desc;

  // decide
  gtr_decision #(
    .KEY_W(KEY_W)
  ) u_decision (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_opcode         (head_info.opcode),
    .head_tag            (head_info.tag),
    .head_host           (head_info.host),
    .head_offset         (head_info.offset),
    .head_key            (head_key),
    .head_error          (head_info.error),
    .head_hit            (head_result.hit),
    .head_way            (head_result.way),
    .head_parity_error   (head_result.parity_error),
    .head_corrected      (head_result.corrected),
    .head_uncorrectable  (head_result.uncorrectable),
    .head_desc           (head_result.desc),
    .head_unready        (head_unready),
    .head_override       (head_override),
    .head_override_desc  (head_override_desc),
    .fill_blocking       (fill_lookup_blocking),
    .fill_source         (fill_lookup_source),
    .fill_desc           (fill_lookup_desc),
    .fill_allowed        (fill_lookup_allowed),
    .fill_far            (fill_lookup_far),
    .fill_match          (fill_lookup_match),
    .fill_alloc_available(fill_alloc_available),
    .fill_alloc_index    (fill_alloc_index),
    .slot_blocking       (slot_lookup_blocking),
    .slot_source         (slot_lookup_source),
    .slot_desc           (slot_lookup_desc),
    .slot_allowed        (slot_lookup_allowed),
    .slot_far            (slot_lookup_far),
    .slot_match          (slot_lookup_match),
    .park_any            (park_any),
    .park_full           (park_is_full),
    .release_valid       (release_valid),
    .release_opcode      (release_opcode),
    .release_tag         (release_tag),
    .release_host        (release_host),
    .release_offset      (release_offset),
    .release_key         (release_key),
    .release_desc        (release_desc),
    .release_reject      (release_reject),
    .release_far         (release_far),
    .near_almost_full    (near_almost_full),
    .far_almost_full     (far_almost_full),
    .fire                (fire),
    .park_valid          (park_valid),
    .park_fill           (park_fill),
    .park_slot           (park_slot),
    .park_needs_fill     (park_needs_fill),
    .fill_alloc          (fill_alloc),
    .lru_valid           (lru_valid),
    .lru_way             (lru_way),
    .load_near           (load_near),
    .load_far            (load_far),
    .rm_valid            (rm_valid),
    .rm_opcode           (rm_opcode),
    .rm_tag              (rm_tag),
    .rm_host             (rm_host),
    .rm_offset           (rm_offset),
    .rm_desc             (rm_desc),
    .rm_reject           (rm_reject),
    .ev_corrected        (decision_corrected),
    .ev_uncorrectable    (decision_uncorrectable),
    .ev_parity           (decision_parity),
    .ev_rejected         (ev_rejected),
    .log_valid           (decision_log_valid),
    .log_class           (decision_log_class),
    .log_decoder         (decision_log_decoder),
    .log_page            (decision_log_page)
  );

  // count requests between the remap register and each tier's pins
  assign near_inflight_left = near_inflight - COUNT_W'(near_sent);
  assign far_inflight_left = far_inflight - COUNT_W'(far_sent);
  assign near_inflight_next = load_near ? (near_inflight_left + 1'b1) : near_inflight_left;
  assign far_inflight_next = load_far ? (far_inflight_left + 1'b1) : far_inflight_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_inflight <= '0;
      far_inflight <= '0;
    end else begin
      near_inflight <= near_inflight_next;
      far_inflight <= far_inflight_next;
    end
  end

  // LRU bits
  gtr_lru #(
    .SETS(SETS)
  ) u_lru (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hit_valid (lru_valid),
    .hit_bank  (head_key[KEY_W-1:PAGE_W]),
    .hit_set   (head_key[SET_W-1:0]),
    .hit_way   (lru_way),
    .fill_valid(fill_write),
    .fill_bank (rmw_bank),
    .fill_set  (rmw_set),
    .fill_way  (rmw_way),
    .read_bank (rmw_bank),
    .read_set  (rmw_set),
    .read_way  (lru_way_read)
  );

  // The victim choice may see an LRU bit one cycle old, which is still a
  // least recently used way.
  always_ff @(posedge clk) begin
    rmw_lru_way <= lru_way_read;
  end

  // fill table
  gtr_fill_table #(
    .KEY_W(KEY_W),
    .SETS (SETS)
  ) u_fill_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_key        (head_key),
    .lookup_host       (head_info.host),
    .lookup_match      (fill_lookup_match),
    .lookup_blocking   (fill_lookup_blocking),
    .lookup_source     (fill_lookup_source),
    .lookup_desc       (fill_lookup_desc),
    .lookup_allowed    (fill_lookup_allowed),
    .lookup_far        (fill_lookup_far),
    .alloc_available   (fill_alloc_available),
    .alloc_index       (fill_alloc_index),
    .alloc_valid       (fill_alloc),
    .start_request     (start_fill_request),
    .start_key         (fetch_key),
    .pickup_request    (pickup_request),
    .pickup_key        (pickup_key),
    .background_valid  (background_valid),
    .background_index  (background_index),
    .background_key    (background_key),
    .fetch_key         (fetch_key),
    .fetch_hold        (fetch_hold),
    .fetch_match       (fetch_match),
    .fetch_has_data    (fetch_has_data),
    .fetch_desc        (fetch_desc),
    .fetch_written     (fetch_written),
    .fetch_cached      (fetch_cached),
    .fetch_way         (fetch_way),
    .entry_waiting     (fill_waiting),
    .entry_ready       (fill_ready),
    .entry_desc        (fill_entry_desc),
    .parked_dependent  (fill_dependent),
    .entry_free_now    (fill_free_now),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (fill_req_ready),
    .fill_req_entry    (fill_req_entry),
    .fill_req_decoder  (fill_req_decoder),
    .fill_req_page     (fill_req_page),
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_entry    (fill_rsp_entry),
    .fill_rsp_decoder  (fill_rsp_decoder),
    .fill_rsp_page     (fill_rsp_page),
    .fill_rsp_desc     (fill_rsp_desc),
    .noc_reissue       (noc_reissue),
    .commit_valid      (wb_valid),
    .commit_key        ({wb_decoder, wb_page}),
    .commit_desc       (wb_desc),
    .rmw_read_request  (rmw_read_request),
    .rmw_bank          (rmw_bank),
    .rmw_set           (rmw_set),
    .rmw_read_grant    (rmw_read_grant),
    .rmw_write         (rmw_write),
    .rmw_key           (rmw_key),
    .rmw_desc          (rmw_desc),
    .rmw_cached        (rmw_cached),
    .rmw_way           (rmw_way)
  );

  // migration port and table
  gtr_migration_port u_migration_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (core_accept),
    .mig_cmd_valid (mig_cmd_valid),
    .mig_cmd_ready (mig_cmd_ready),
    .mig_cmd_data  (mig_cmd_data),
    .mig_done_valid(mig_done_valid),
    .mig_done_slot (mig_done_slot),
    .cmd_valid     (cmd_valid),
    .cmd_taken     (cmd_taken),
    .cmd_data      (cmd_data),
    .cmd_complete  (cmd_complete),
    .done_valid    (done_valid),
    .done_slot     (done_slot)
  );

  assign prio_result_valid = check_valid[prio_bank] & check_lane[prio_bank];

  gtr_secded_correct u_prio_correct (
    .word         (check_word[prio_bank]),
    .syndrome     (check_syndrome[prio_bank]),
    .data         (prio_desc),
    .corrected    (prio_corrected),
    .uncorrectable(prio_uncorrectable)
  );

  gtr_migration_table #(
    .KEY_W  (KEY_W),
    .COUNT_W(COUNT_W),
    .SETS   (SETS)
  ) u_migration_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lookup_key         (head_key),
    .lookup_host        (head_info.host),
    .lookup_match       (slot_lookup_match),
    .lookup_blocking    (slot_lookup_blocking),
    .lookup_source      (slot_lookup_source),
    .lookup_desc        (slot_lookup_desc),
    .lookup_allowed     (slot_lookup_allowed),
    .lookup_far         (slot_lookup_far),
    .cmd_valid          (cmd_valid),
    .cmd_taken          (cmd_taken),
    .cmd_data           (cmd_data),
    .cmd_complete       (cmd_complete),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .fetch_key          (fetch_key),
    .fetch_hold         (fetch_hold),
    .fetch_match        (fetch_match),
    .fetch_has_data     (fetch_has_data),
    .fetch_desc         (fetch_desc),
    .fetch_written      (fetch_written),
    .fetch_cached       (fetch_cached),
    .fetch_way          (fetch_way),
    .start_fill_request (start_fill_request),
    .fill_allocated     (background_valid | fill_alloc),
    .prio_request       (prio_request),
    .prio_bank          (prio_bank),
    .prio_set           (prio_set),
    .prio_tag           (prio_tag),
    .prio_grant         (prio_grant),
    .bank_write         (bank_write),
    .prio_result_valid  (prio_result_valid),
    .prio_hit           (check_hit[prio_bank]),
    .prio_way           (check_way[prio_bank]),
    .prio_parity_error  (check_parity_error[prio_bank]),
    .prio_desc          (prio_desc),
    .prio_corrected     (prio_corrected),
    .prio_uncorrectable (prio_uncorrectable),
    .line_write_valid   (rmw_write),
    .line_write_key     (rmw_key),
    .line_write_cached  (rmw_cached),
    .line_write_way     (rmw_way),
    .line_query_bank    (rmw_bank),
    .line_query_set     (rmw_set),
    .line_query_ways    (rmw_slot_line),
    .commit_request     (commit_request),
    .commit_cached      (commit_cached),
    .commit_key         (commit_key),
    .commit_way         (commit_way),
    .commit_desc        (commit_desc),
    .commit_grant       (commit_grant),
    .wb_valid           (wb_valid),
    .wb_slot            (wb_slot),
    .wb_decoder         (wb_decoder),
    .wb_page            (wb_page),
    .wb_desc            (wb_desc),
    .wb_ack_valid       (wb_ack_valid),
    .wb_ack_slot        (wb_ack_slot),
    .slot_blocking      (slot_blocking),
    .slot_source        (slot_source),
    .slot_desc          (slot_desc),
    .alloc_valid        (slot_alloc_valid),
    .alloc_slot         (slot_alloc_slot),
    .alloc_key          (slot_alloc_key),
    .parked_dependent   (slot_dependent),
    .slot_free_now      (slot_free_now),
    .near_inflight_next (near_inflight_next),
    .far_inflight_next  (far_inflight_next),
    .near_sent          (near_sent),
    .far_sent           (far_sent),
    .ev_done_ignored    (ev_done_ignored),
    .ev_corrected       (fetch_corrected),
    .ev_uncorrectable   (fetch_uncorrectable),
    .ev_parity          (fetch_parity),
    .log_valid          (fetch_log_valid),
    .log_class          (fetch_log_class),
    .log_decoder        (fetch_log_decoder),
    .log_page           (fetch_log_page)
  );

  // parking buffer
  gtr_park_buffer #(
    .PARK_DEPTH(PARK_DEPTH),
    .KEY_W     (KEY_W)
  ) u_park_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_key      (head_key),
    .lookup_any      (park_any),
    .full            (park_is_full),
    .park_valid      (park_valid),
    .park_opcode     (head_info.opcode),
    .park_tag        (head_info.tag),
    .park_host       (head_info.host),
    .park_offset     (head_info.offset),
    .park_fill       (park_fill),
    .park_slot       (park_slot),
    .park_needs_fill (park_needs_fill),
    .fill_alloc_valid(background_valid),
    .fill_alloc_index(background_index),
    .fill_alloc_key  (background_key),
    .slot_alloc_valid(slot_alloc_valid),
    .slot_alloc_index(slot_alloc_slot),
    .slot_alloc_key  (slot_alloc_key),
    .fill_free_now   (fill_free_now),
    .slot_free_now   (slot_free_now),
    .fill_waiting    (fill_waiting),
    .fill_ready      (fill_ready),
    .fill_desc       (fill_entry_desc),
    .slot_blocking   (slot_blocking),
    .slot_source     (slot_source),
    .slot_desc       (slot_desc),
    .near_almost_full(near_almost_full),
    .far_almost_full (far_almost_full),
    .release_valid   (release_valid),
    .release_opcode  (release_opcode),
    .release_tag     (release_tag),
    .release_host    (release_host),
    .release_offset  (release_offset),
    .release_key     (release_key),
    .release_desc    (release_desc),
    .release_reject  (release_reject),
    .release_far     (release_far),
    .fill_dependent  (fill_dependent),
    .slot_dependent  (slot_dependent),
    .pickup_request  (pickup_request),
    .pickup_key      (pickup_key)
  );

  assign park_full = park_is_full;

  // set the STATUS bits from both sources in their own cycle
  // Only the counters take the merger's held pulse. A held pulse that reached
  // STATUS one cycle late could set a bit again just after software cleared it.
  assign status_ecc_corrected = decision_corrected | fetch_corrected;
  assign status_ecc_uncorrectable = decision_uncorrectable | fetch_uncorrectable;
  assign status_tag_parity = decision_parity | fetch_parity;

  // merge the error events of the decision and of START's reads for the counters
  gtr_event_merge u_corrected_merge (
    .clk   (clk),
    .rst_n (rst_n),
    .first (decision_corrected),
    .second(fetch_corrected),
    .event_out(ev_ecc_corrected)
  );

  gtr_event_merge u_uncorrectable_merge (
    .clk   (clk),
    .rst_n (rst_n),
    .first (decision_uncorrectable),
    .second(fetch_uncorrectable),
    .event_out(ev_ecc_uncorrectable)
  );

  gtr_event_merge u_parity_merge (
    .clk   (clk),
    .rst_n (rst_n),
    .first (decision_parity),
    .second(fetch_parity),
    .event_out(ev_tag_parity)
  );

  assign log_valid = decision_log_valid | fetch_log_valid;
  assign log_class = decision_log_valid ? decision_log_class : fetch_log_class;
  assign log_decoder = decision_log_valid ? decision_log_decoder : fetch_log_decoder;
  assign log_page = decision_log_valid ? decision_log_page : fetch_log_page;

endmodule
