// Decision stage and remap register

module gtr_decision
  import gtr_pkg::*;
#(
  parameter int KEY_W = DECODER_W + PAGE_W
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // request at the head of the decision stage
  input  logic                        head_valid,
  input  logic [OPCODE_W-1:0]         head_opcode,
  input  logic [TAG_W-1:0]            head_tag,
  input  logic [HOST_W-1:0]           head_host,
  input  logic [OFFSET_W-1:0]         head_offset,
  input  logic [KEY_W-1:0]            head_key,
  input  logic [2:0]                  head_error,
  input  logic                        head_hit,
  input  logic                        head_way,
  input  logic                        head_parity_error,
  input  logic                        head_corrected,
  input  logic                        head_uncorrectable,
  input  logic [DESC_W-1:0]           head_desc,
  input  logic                        head_unready,
  input  logic                        head_override,
  input  logic [DESC_W-1:0]           head_override_desc,

  // live page match
  input  logic                        fill_blocking,
  input  logic                        fill_source,
  input  logic [DESC_W-1:0]           fill_desc,
  input  logic                        fill_allowed,
  input  logic                        fill_far,
  input  logic [FILL_ENTRIES-1:0]     fill_match,
  input  logic                        fill_alloc_available,
  input  logic [ENTRY_W-1:0]          fill_alloc_index,
  input  logic                        slot_blocking,
  input  logic                        slot_source,
  input  logic [DESC_W-1:0]           slot_desc,
  input  logic                        slot_allowed,
  input  logic                        slot_far,
  input  logic [SLOTS-1:0]            slot_match,
  input  logic                        park_any,
  input  logic                        park_full,

  // release from the parking buffer
  input  logic                        release_valid,
  input  logic [OPCODE_W-1:0]         release_opcode,
  input  logic [TAG_W-1:0]            release_tag,
  input  logic [HOST_W-1:0]           release_host,
  input  logic [OFFSET_W-1:0]         release_offset,
  input  logic [KEY_W-1:0]            release_key,
  input  logic [DESC_W-1:0]           release_desc,
  input  logic                        release_reject,
  input  logic                        release_far,

  input  logic                        near_almost_full,
  input  logic                        far_almost_full,

  // outcome
  output logic                        fire,
  output logic                        park_valid,
  output logic [FILL_ENTRIES-1:0]     park_fill,
  output logic [SLOTS-1:0]            park_slot,
  output logic                        park_needs_fill,
  output logic                        fill_alloc,
  output logic                        lru_valid,
  output logic                        lru_way,
  output logic                        load_near,
  output logic                        load_far,

  // remap stage
  output logic                        rm_valid,
  output logic [OPCODE_W-1:0]         rm_opcode,
  output logic [TAG_W-1:0]            rm_tag,
  output logic [HOST_W-1:0]           rm_host,
  output logic [OFFSET_W-1:0]         rm_offset,
  output logic [DESC_W-1:0]           rm_desc,
  output logic                        rm_reject,

  // events
  output logic                        ev_corrected,
  output logic                        ev_uncorrectable,
  output logic                        ev_parity,
  output logic                        ev_rejected,
  output logic                        log_valid,
  output logic [2:0]                  log_class,
  output logic [DECODER_W-1:0]        log_decoder,
  output logic [PAGE_W-1:0]           log_page
);

  logic                 faulted;
  logic                 must_park;
  logic                 from_slot;
  logic                 from_fill;
  logic                 from_override;
  logic                 from_cache;
  logic                 use_cache;
  logic                 miss;
  logic                 park;
  logic                 unready;
  logic [DESC_W-1:0]    desc;
  logic                 override_allowed;
  logic                 override_far;
  logic                 cache_allowed;
  logic                 cache_far;
  logic                 allowed;
  logic                 far;
  logic                 ecc_reject;
  logic                 reject;
  logic                 stall;
  logic                 go;
  logic                 load;
  logic                 load_enable;
  logic                 load_gclk;
  logic [2:0]           reject_class;

  // Park while the page has parked requests, an unfinished migration or a
  // fill waiting for data. Otherwise take the descriptor from the slot, the
  // fill, a cache write since the read, or the read itself, in that order.
  assign faulted = (head_error != ERROR_NONE);
  assign must_park = ~faulted & (park_any | slot_blocking | fill_blocking);
  assign from_slot = slot_source;
  assign from_fill = ~slot_source & fill_source;
  assign from_override = ~slot_source & ~fill_source & head_override;
  assign from_cache = ~slot_source & ~fill_source & ~head_override;
  assign use_cache = ~faulted & ~must_park & from_cache & head_hit;
  assign miss = ~faulted & ~must_park & from_cache & ~head_hit;
  assign park = must_park | miss;

  // A read with a nonzero syndrome waits one cycle in the queue, where it
  // is stored corrected, so the correction stays off the decision's path.
  assign unready = use_cache & head_unready;

  always_comb begin
    if (from_slot) begin
      desc = slot_desc;
    end else if (from_fill) begin
      desc = fill_desc;
    end else if (from_override) begin
      desc = head_override_desc;
    end else begin
      desc = head_desc;
    end
  end

  gtr_access_check u_override_access (
    .state  (head_override_desc[41:40]),
    .owner  (head_override_desc[39:28]),
    .tier   (head_override_desc[27]),
    .host   (head_host),
    .allowed(override_allowed),
    .far    (override_far)
  );

  gtr_access_check u_cache_access (
    .state  (head_desc[41:40]),
    .owner  (head_desc[39:28]),
    .tier   (head_desc[27]),
    .host   (head_host),
    .allowed(cache_allowed),
    .far    (cache_far)
  );

  // take the access check of the descriptor's source
  assign allowed = (from_slot & slot_allowed) | (from_fill & fill_allowed) | (from_override & override_allowed) | (from_cache & cache_allowed & ~head_uncorrectable);
  assign far = (from_slot & slot_far) | (from_fill & fill_far) | (from_override & override_far) | (from_cache & cache_far & ~head_uncorrectable);
  assign ecc_reject = use_cache & head_uncorrectable;
  assign reject = faulted | ~allowed;

  // Stall for a release, for a park into a full buffer, for a full queue
  // at the request's tier port, or for a correction.
  always_comb begin
    if (release_valid || unready) begin
      stall = 1'b1;
    end else if (park) begin
      stall = park_full;
    end else if (!faulted && far) begin
      stall = far_almost_full;
    end else begin
      stall = near_almost_full;
    end
  end

  assign fire = head_valid & ~stall;
  assign go = fire & ~park;
  assign park_valid = fire & park;
  assign fill_alloc = fire & miss & fill_alloc_available;
  assign park_needs_fill = miss & ~fill_alloc_available;
  assign park_slot = slot_match;

  always_comb begin
    park_fill = fill_match;
    if (miss && fill_alloc_available) begin
      park_fill[fill_alloc_index] = 1'b1;
    end
  end

  // make the hit way the most recent one
  assign lru_valid = fire & use_cache;
  assign lru_way = head_way;

  // load the remap register with a release, else with the decided request
  assign load = release_valid | go;
  assign load_near = release_valid ? ~release_far : (go & (faulted | ~far));
  assign load_far = release_valid ? release_far : (go & ~faulted & far);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rm_valid <= 1'b0;
    end else begin
      rm_valid <= load;
    end
  end

  assign load_enable = load | ~rst_n;

  gtr_clock_gate u_load_gate (
    .clk    (clk),
    .enable (load_enable),
    .scan_en(scan_en),
    .gclk   (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (release_valid) begin
      rm_opcode <= release_opcode;
      rm_tag <= release_tag;
      rm_host <= release_host;
      rm_offset <= release_offset;
      rm_desc <= release_desc;
      rm_reject <= release_reject;
    end else begin
      rm_opcode <= head_opcode;
      rm_tag <= head_tag;
      rm_host <= head_host;
      rm_offset <= head_offset;
      rm_desc <= desc;
      rm_reject <= reject;
    end
  end

  // count and log errors
  always_comb begin
    if (faulted) begin
      reject_class = head_error;
    end else if (ecc_reject) begin
      reject_class = ERROR_ECC_UNCORRECTABLE;
    end else begin
      reject_class = ERROR_ACCESS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_parity <= 1'b0;
      ev_rejected <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      ev_corrected <= fire & use_cache & head_corrected;
      ev_uncorrectable <= fire & ecc_reject;
      ev_parity <= fire & miss & head_parity_error;
      ev_rejected <= release_valid ? release_reject : (go & reject);
      log_valid <= release_valid ? release_reject : (go & reject) | (fire & use_cache & head_corrected) | (fire & miss & head_parity_error);
    end
  end

  // The logged fields do not depend on the late fire; only log_valid does.
  always_ff @(posedge clk) begin
    if (release_valid) begin
      log_class <= ERROR_ACCESS;
      log_decoder <= release_key[KEY_W-1:PAGE_W];
      log_page <= release_key[PAGE_W-1:0];
    end else if (reject && (faulted || head_hit || !from_cache)) begin
      log_class <= reject_class;
      log_decoder <= (head_error == ERROR_WINDOW) ? '0 : head_key[KEY_W-1:PAGE_W];
      log_page <= (head_error == ERROR_WINDOW) ? '0 : head_key[PAGE_W-1:0];
    end else begin
      log_class <= (head_hit && head_corrected) ? ERROR_ECC_CORRECTED : ERROR_TAG_PARITY;
      log_decoder <= head_key[KEY_W-1:PAGE_W];
      log_page <= head_key[PAGE_W-1:0];
    end
  end

endmodule
