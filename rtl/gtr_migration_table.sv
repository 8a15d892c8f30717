// Migration table

module gtr_migration_table
  import gtr_pkg::*;
#(
  parameter int KEY_W = DECODER_W + PAGE_W,
  parameter int COUNT_W = 4,
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS),
  localparam int PAGE_TAG_W = PAGE_W - SET_W
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // live lookup at the decision edge
  input  logic [KEY_W-1:0]                  lookup_key,
  input  logic [HOST_W-1:0]                 lookup_host,
  output logic [SLOTS-1:0]                  lookup_match,
  output logic                              lookup_blocking,
  output logic                              lookup_source,
  output logic [DESC_W-1:0]                 lookup_desc,
  output logic                              lookup_allowed,
  output logic                              lookup_far,

  // commands
  input  logic                              cmd_valid,
  input  logic                              cmd_taken,
  input  logic [31:0]                       cmd_data,
  output logic                              cmd_complete,
  input  logic                              done_valid,
  input  logic [ENTRY_W-1:0]                done_slot,

  // descriptor fetch through the fill table
  output logic [KEY_W-1:0]                  fetch_key,
  output logic                              fetch_hold,
  input  logic                              fetch_match,
  input  logic                              fetch_has_data,
  input  logic [DESC_W-1:0]                 fetch_desc,
  input  logic                              fetch_written,
  input  logic                              fetch_cached,
  input  logic                              fetch_way,
  output logic                              start_fill_request,
  input  logic                              fill_allocated,

  // priority read of the bank
  output logic                              prio_request,
  output logic [DECODER_W-1:0]              prio_bank,
  output logic [SET_W-1:0]                  prio_set,
  output logic [PAGE_TAG_W-1:0]             prio_tag,
  input  logic                              prio_grant,
  input  logic [DECODERS-1:0]               bank_write,
  input  logic                              prio_result_valid,
  input  logic                              prio_hit,
  input  logic                              prio_way,
  input  logic                              prio_parity_error,
  input  logic [DESC_W-1:0]                 prio_desc,
  input  logic                              prio_corrected,
  input  logic                              prio_uncorrectable,

  // lines written by fills
  input  logic                              line_write_valid,
  input  logic [KEY_W-1:0]                  line_write_key,
  input  logic                              line_write_cached,
  input  logic                              line_write_way,
  input  logic [DECODER_W-1:0]              line_query_bank,
  input  logic [SET_W-1:0]                  line_query_set,
  output logic [1:0]                        line_query_ways,

  // cache write of a commit
  output logic                              commit_request,
  output logic                              commit_cached,
  output logic [KEY_W-1:0]                  commit_key,
  output logic                              commit_way,
  output logic [DESC_W-1:0]                 commit_desc,
  input  logic                              commit_grant,

  // write-backs
  output logic                              wb_valid,
  output logic [ENTRY_W-1:0]                wb_slot,
  output logic [DECODER_W-1:0]              wb_decoder,
  output logic [PAGE_W-1:0]                 wb_page,
  output logic [DESC_W-1:0]                 wb_desc,
  input  logic                              wb_ack_valid,
  input  logic [ENTRY_W-1:0]                wb_ack_slot,

  // slot state for the parking buffer
  output logic [SLOTS-1:0]                  slot_blocking,
  output logic [SLOTS-1:0]                  slot_source,
  output logic [SLOTS-1:0][DESC_W-1:0]      slot_desc,
  output logic                              alloc_valid,
  output logic [ENTRY_W-1:0]                alloc_slot,
  output logic [KEY_W-1:0]                  alloc_key,
  input  logic [SLOTS-1:0]                  parked_dependent,
  output logic [SLOTS-1:0]                  slot_free_now,

  // requests between the decision and the tier pins
  input  logic [COUNT_W-1:0]                near_inflight_next,
  input  logic [COUNT_W-1:0]                far_inflight_next,
  input  logic                              near_sent,
  input  logic                              far_sent,

  // events
  output logic                              ev_done_ignored,
  output logic                              ev_corrected,
  output logic                              ev_uncorrectable,
  output logic                              ev_parity,
  output logic                              log_valid,
  output logic [2:0]                        log_class,
  output logic [DECODER_W-1:0]              log_decoder,
  output logic [PAGE_W-1:0]                 log_page
);

  typedef enum logic [2:0] {
    SLOT_FREE      = 3'd0,
    SLOT_FETCH     = 3'd1,
    SLOT_HELD      = 3'd2,
    SLOT_STARTED   = 3'd3,
    SLOT_COMMITTED = 3'd4,
    SLOT_ABORTED   = 3'd5
  } slot_state_t;

  slot_state_t [SLOTS-1:0]               state;
  logic [SLOTS-1:0][KEY_W-1:0]           key;
  logic [SLOTS-1:0][DESC_W-1:0]          desc;
  logic [SLOTS-1:0][FRAME_W-1:0]         frame;
  logic [SLOTS-1:0]                      frame_valid;
  logic [SLOTS-1:0]                      tier;
  logic [SLOTS-1:0]                      line_known;
  logic [SLOTS-1:0]                      line_cached;
  logic [SLOTS-1:0]                      line_way;
  logic [SLOTS-1:0]                      commit_granted;
  logic [SLOTS-1:0]                      wb_acked;
  logic [SLOTS-1:0][DESC_W-1:0]          new_desc;
  logic [SLOTS-1:0]                      held;

  logic [1:0]                            command;
  logic [ENTRY_W-1:0]                    command_slot;
  logic [KEY_W-1:0]                      command_key;
  logic                                  page_has_slot;
  logic                                  frame_now;
  logic                                  start_now;
  logic                                  start_ignored;
  logic                                  abort_now;
  logic                                  start_ready;
  logic                                  start_ok;
  logic [SLOTS-1:0]                      commit_vector;
  logic [SLOTS-1:0]                      source_now;
  logic [SLOTS-1:0][DESC_W-1:0]          source_desc;
  logic [SLOTS-1:0]                      entry_allowed;
  logic [SLOTS-1:0]                      entry_far;
  logic [KEY_W-1:0]                      active_key;
  logic [SLOTS-1:0]                      same_set;
  logic                                  fetch_same_set;
  logic [1:0]                            fetch_ways;
  logic                                  fetch_match_before;
  logic                                  fetching;
  logic                                  fill_allocated_before;
  logic                                  start_done;
  logic                                  commit_now;
  logic                                  done_ignored;

  logic                                  active;
  logic [ENTRY_W-1:0]                    active_slot;
  logic                                  need_fill;
  logic                                  read_in_flight;
  logic [1:0]                            read_age;
  logic                                  read_written;
  logic                                  read_capture;
  logic                                  read_result;
  logic                                  result_hit;
  logic                                  result_way;
  logic                                  result_parity_error;
  logic [DESC_W-1:0]                     result_desc;
  logic                                  result_corrected;
  logic                                  result_uncorrectable;
  logic                                  read_discard;
  logic                                  take_fill;
  logic                                  take_read;
  logic                                  read_miss;
  logic [COUNT_W-1:0]                    drain_near;
  logic [COUNT_W-1:0]                    drain_far;
  logic                                  drained;

  logic [SLOTS-1:0]                      commit_pending;
  logic                                  commit_any;
  logic [ENTRY_W-1:0]                    commit_index;

  // decode the command at the head of the port
  assign command = cmd_data[31:30];
  assign command_slot = cmd_data[29:27];
  assign command_key = cmd_data[26:2];

  always_comb begin
    page_has_slot = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (held[s] && (key[s] == command_key)) begin
        page_has_slot = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_held
    assign held[s] = (state[s] != SLOT_FREE);
  end

  // A FRAME or START waits while its slot is held, and a START also while
  // its page holds another slot. A START without a FRAME is taken and
  // ignored. START allocates its slot while it is offered, and completes
  // once the slot holds the descriptor and the page has drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
    end else begin
      start_ok <= cmd_valid & (command == MIG_START) & ~active & ~held[command_slot] & frame_valid[command_slot] & ~page_has_slot;
    end
  end

  // Allocate one cycle after the checks. A START that passed them cannot
  // be transferred before it allocates, so the register still holds it.
  assign start_now = start_ok & cmd_valid & ~active;
  assign start_ignored = (command == MIG_START) & ~active & ~held[command_slot] & ~frame_valid[command_slot];
  assign start_ready = active & (state[active_slot] == SLOT_HELD) & drained;

  always_comb begin
    case (command)
      MIG_FRAME: cmd_complete = ~held[command_slot];
      MIG_START: cmd_complete = start_ignored | start_ready;
      default: cmd_complete = 1'b1;
    endcase
  end

  // apply a command at the edge after its transfer
  assign frame_now = cmd_taken & (command == MIG_FRAME);
  assign start_done = cmd_taken & (command == MIG_START) & active;
  assign abort_now = cmd_taken & (command == MIG_ABORT) & (state[command_slot] == SLOT_STARTED) & ~(commit_now & (done_slot == command_slot));

  // commit on a done for a started slot, else count it
  assign commit_now = done_valid & (state[done_slot] == SLOT_STARTED);
  assign done_ignored = done_valid & ~commit_now;

  assign alloc_valid = start_now;
  assign alloc_slot = command_slot;
  assign alloc_key = command_key;

  // Match the page at the decision, with this cycle's START and commit. Each
  // slot's access check runs beside its compare.
  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign new_desc[s] = {14'd0, desc[s][41:28], tier[s], frame[s]};
    assign lookup_match[s] = (held[s] & (key[s] == lookup_key)) | (start_now & (command_slot == ENTRY_W'(s)) & (command_key == lookup_key));
    assign commit_vector[s] = commit_now & (done_slot == ENTRY_W'(s));
    assign source_now[s] = commit_vector[s] | (state[s] == SLOT_COMMITTED) | (state[s] == SLOT_ABORTED);
    assign source_desc[s] = commit_vector[s] ? new_desc[s] : desc[s];

    gtr_access_check u_access (
      .state  (source_desc[s][41:40]),
      .owner  (source_desc[s][39:28]),
      .tier   (source_desc[s][27]),
      .host   (lookup_host),
      .allowed(entry_allowed[s]),
      .far    (entry_far[s])
    );
  end

  assign lookup_blocking = |(lookup_match & ~source_now);
  assign lookup_source = |(lookup_match & source_now);
  assign lookup_allowed = |(lookup_match & source_now & entry_allowed);
  assign lookup_far = |(lookup_match & source_now & entry_far);

  always_comb begin
    lookup_desc = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_desc = lookup_desc | (source_desc[s] & {DESC_W{lookup_match[s] & source_now[s]}});
    end
  end

  // fetch the descriptor of the active START
  assign fetch_key = active_key;
  assign fetch_hold = fetching;
  assign take_fill = fetch_hold & fetch_match & fetch_has_data;

  // Ask for a fill entry from registered state. After any allocation the
  // request waits a cycle, so the page's new entry is seen first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_match_before <= 1'b0;
      fill_allocated_before <= 1'b0;
    end else begin
      fetch_match_before <= fetch_match;
      fill_allocated_before <= fill_allocated;
    end
  end

  assign start_fill_request = fetch_hold & need_fill & ~fetch_match_before & ~fill_allocated_before;
  assign prio_request = fetch_hold & ~fetch_match & ~need_fill & ~read_in_flight;
  assign prio_bank = active_key[KEY_W-1:PAGE_W];
  assign prio_set = active_key[SET_W-1:0];
  assign prio_tag = active_key[PAGE_W-1:SET_W];

  // Register the read's result in the bank check stage, and use it in the
  // next cycle only if no write reached its bank since the read, so the line
  // it found is still the page's when the slot records it.
  assign read_capture = read_in_flight & (read_age == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_result <= 1'b0;
    end else begin
      read_result <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      result_hit <= prio_hit;
      result_way <= prio_way;
      result_parity_error <= prio_parity_error;
      result_desc <= prio_desc;
      result_corrected <= prio_corrected;
      result_uncorrectable <= prio_uncorrectable;
    end
  end

  assign read_discard = read_written | bank_write[prio_bank];
  assign take_read = read_result & ~read_discard & result_hit & ~result_uncorrectable & ~fetch_match;
  assign read_miss = read_result & ~read_discard & ~take_read & ~fetch_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      read_age <= '0;
      read_written <= 1'b0;
      need_fill <= 1'b0;
    end else begin
      if (prio_request && prio_grant) begin
        read_in_flight <= 1'b1;
        read_age <= '0;
        read_written <= 1'b0;
      end else if (read_in_flight) begin
        if (read_age != 2'd3) begin
          read_age <= read_age + 2'd1;
        end
        read_written <= read_written | bank_write[prio_bank];
        if (read_result) begin
          read_in_flight <= 1'b0;
        end
      end
      if (start_now) begin
        need_fill <= 1'b0;
      end else if (read_miss) begin
        need_fill <= 1'b1;
      end
    end
  end

  // check that the priority read's result comes in the third cycle
  priority_result_timing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_capture |-> prio_result_valid);

  // check that the fetch flag follows the active slot's state
  fetch_state: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fetching == (active && (state[active_slot] == SLOT_FETCH)));

  // drain requests that were past the decision when the slot was allocated
  assign drained = (drain_near == '0) & (drain_far == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetching <= 1'b0;
      active_slot <= '0;
      active_key <= '0;
      drain_near <= '0;
      drain_far <= '0;
    end else if (start_now) begin
      active <= 1'b1;
      fetching <= 1'b1;
      active_slot <= command_slot;
      active_key <= command_key;
      drain_near <= near_inflight_next;
      drain_far <= far_inflight_next;
    end else begin
      if (start_done) begin
        active <= 1'b0;
      end
      if (take_fill || take_read) begin
        fetching <= 1'b0;
      end
      if (near_sent && (drain_near != '0)) begin
        drain_near <= drain_near - 1'b1;
      end
      if (far_sent && (drain_far != '0)) begin
        drain_far <= drain_far - 1'b1;
      end
    end
  end

  // Pick the lowest committed slot whose commit has not passed the bank
  // ports. A page that is not cached takes its turn too and writes nothing,
  // so the requests that read the bank before the commit still see it.
  for (genvar s = 0; s < SLOTS; s++) begin : g_commit
    assign commit_pending[s] = (state[s] == SLOT_COMMITTED) & line_known[s] & ~commit_granted[s];
  end

  assign commit_any = |commit_pending;

  always_comb begin
    commit_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (commit_pending[s]) begin
        commit_index = ENTRY_W'(s);
      end
    end
  end

  assign commit_request = commit_any;
  assign commit_cached = line_cached[commit_index];
  assign commit_key = key[commit_index];
  assign commit_way = line_way[commit_index];
  assign commit_desc = desc[commit_index];

  // Report the slot lines of the set that a fill writes. The set compare
  // is registered: the fill's set is loaded two cycles before its write,
  // and a slot's line is recorded no earlier than one edge after START
  // allocates it. The active START's compare takes its page from the
  // allocation edge.
  for (genvar s = 0; s < SLOTS; s++) begin : g_line
    always_ff @(posedge clk) begin
      same_set[s] <= (key[s][KEY_W-1:PAGE_W] == line_query_bank) & (key[s][SET_W-1:0] == line_query_set);
    end
  end

  always_ff @(posedge clk) begin
    fetch_same_set <= ((start_now ? command_key[KEY_W-1:PAGE_W] : active_key[KEY_W-1:PAGE_W]) == line_query_bank) & ((start_now ? command_key[SET_W-1:0] : active_key[SET_W-1:0]) == line_query_set);
  end

  // Until the active START records its line, keep the way that its page's
  // written fill entry holds, or both ways while its read may still hit.
  always_comb begin
    fetch_ways = '0;
    if (fetching && fetch_same_set) begin
      if (!fetch_match) begin
        fetch_ways = need_fill ? 2'b00 : 2'b11;
      end else if (fetch_written && fetch_cached) begin
        fetch_ways[fetch_way] = 1'b1;
      end
    end
  end

  always_comb begin
    line_query_ways = fetch_ways;
    for (int s = 0; s < SLOTS; s++) begin
      line_query_ways[0] = line_query_ways[0] | (held[s] & line_known[s] & line_cached[s] & same_set[s] & ~line_way[s]);
      line_query_ways[1] = line_query_ways[1] | (held[s] & line_known[s] & line_cached[s] & same_set[s] & line_way[s]);
    end
  end

  // state for the parking buffer
  for (genvar s = 0; s < SLOTS; s++) begin : g_state_out
    assign slot_blocking[s] = (state[s] == SLOT_FETCH) | (state[s] == SLOT_HELD) | (state[s] == SLOT_STARTED);
    assign slot_source[s] = (state[s] == SLOT_COMMITTED) | (state[s] == SLOT_ABORTED);
  end

  assign slot_desc = desc;

  // Free a committed slot once its write-back is acknowledged and its commit
  // has passed the bank ports, and an aborted one at once; either only when
  // no parked request still needs its descriptor.
  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    logic committed_done;

    assign committed_done = (state[s] == SLOT_COMMITTED) & commit_granted[s] & wb_acked[s];
    assign slot_free_now[s] = (committed_done | (state[s] == SLOT_ABORTED)) & ~parked_dependent[s];
  end

  // slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic start_here;
    logic take_here;
    logic commit_here;
    logic abort_here;
    logic line_here;
    logic gate_enable;
    logic gclk;
    logic [FRAME_W-1:0] frame_q;
    logic [KEY_W-1:0] key_q;
    logic tier_q;
    logic [DESC_W-1:0] desc_q;
    logic line_cached_q;
    logic line_way_q;

    assign start_here = start_now & (command_slot == ENTRY_W'(s));
    assign take_here = (take_fill | take_read) & (active_slot == ENTRY_W'(s));
    assign commit_here = commit_now & (done_slot == ENTRY_W'(s));
    assign abort_here = abort_now & (command_slot == ENTRY_W'(s));
    assign line_here = line_write_valid & held[s] & ~line_known[s] & (line_write_key == key[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= SLOT_FREE;
        frame_valid[s] <= 1'b0;
        line_known[s] <= 1'b0;
        commit_granted[s] <= 1'b0;
        wb_acked[s] <= 1'b0;
      end else begin
        if (start_here) begin
          state[s] <= SLOT_FETCH;
          frame_valid[s] <= 1'b0;
          line_known[s] <= 1'b0;
          commit_granted[s] <= 1'b0;
          wb_acked[s] <= 1'b0;
        end else if (slot_free_now[s]) begin
          state[s] <= SLOT_FREE;
        end else begin
          if (take_here) begin
            state[s] <= SLOT_HELD;
          end
          if (start_done && (active_slot == ENTRY_W'(s))) begin
            state[s] <= SLOT_STARTED;
          end
          if (commit_here) begin
            state[s] <= SLOT_COMMITTED;
          end
          if (abort_here) begin
            state[s] <= SLOT_ABORTED;
          end
          if (take_here && take_read) begin
            line_known[s] <= 1'b1;
          end else if (take_here && fetch_written) begin
            line_known[s] <= 1'b1;
          end else if (line_here) begin
            line_known[s] <= 1'b1;
          end
          if (commit_grant && commit_any && (commit_index == ENTRY_W'(s))) begin
            commit_granted[s] <= 1'b1;
          end
          if (wb_ack_valid && (wb_ack_slot == ENTRY_W'(s)) && (state[s] == SLOT_COMMITTED)) begin
            wb_acked[s] <= 1'b1;
          end
        end
        if (frame_now && (command_slot == ENTRY_W'(s))) begin
          frame_valid[s] <= 1'b1;
        end
      end
    end

    // page, frame, descriptor and line
    assign gate_enable = start_here | take_here | commit_here | line_here | (frame_now & (command_slot == ENTRY_W'(s))) | ~rst_n;

    gtr_clock_gate u_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        frame_q <= '0;
      end else if (frame_now && (command_slot == ENTRY_W'(s))) begin
        frame_q <= cmd_data[FRAME_W-1:0];
      end
      if (start_here) begin
        key_q <= command_key;
        tier_q <= cmd_data[1];
      end
      if (take_here) begin
        desc_q <= take_read ? result_desc : fetch_desc;
      end
      // take the line from the read or the written fill, else from a tag write in this cycle
      if (take_here && (take_read || fetch_written)) begin
        line_cached_q <= take_read ? 1'b1 : fetch_cached;
        line_way_q <= take_read ? result_way : fetch_way;
      end else if (line_here) begin
        line_cached_q <= line_write_cached;
        line_way_q <= line_write_way;
      end
      if (commit_here) begin
        desc_q <= new_desc[s];
      end
    end

    assign frame[s] = frame_q;
    assign key[s] = key_q;
    assign tier[s] = tier_q;
    assign desc[s] = desc_q;
    assign line_cached[s] = line_cached_q;
    assign line_way[s] = line_way_q;
  end

  // send the write-back in the cycle after the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      wb_slot <= done_slot;
      wb_decoder <= key[done_slot][KEY_W-1:PAGE_W];
      wb_page <= key[done_slot][PAGE_W-1:0];
      wb_desc <= new_desc[done_slot];
    end
  end

  // count ignored dones and errors seen by the priority read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_done_ignored <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_parity <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      ev_done_ignored <= done_ignored;
      ev_corrected <= read_result & ~read_discard & result_hit & result_corrected;
      ev_uncorrectable <= read_result & ~read_discard & result_hit & result_uncorrectable;
      ev_parity <= read_result & ~read_discard & result_parity_error;
      log_valid <= read_result & ~read_discard & ((result_hit & (result_corrected | result_uncorrectable)) | result_parity_error);
    end
  end

  always_ff @(posedge clk) begin
    if (read_result) begin
      log_class <= (result_hit && result_uncorrectable) ? ERROR_ECC_UNCORRECTABLE : ((result_hit && result_corrected) ? ERROR_ECC_CORRECTED : ERROR_TAG_PARITY);
      log_decoder <= prio_bank;
      log_page <= active_key[PAGE_W-1:0];
    end
  end

  // check that a page holds one slot at most
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    for (genvar t = s + 1; t < SLOTS; t++) begin : g_pair
      one_slot_per_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(held[s] && held[t] && (key[s] == key[t])));
    end
  end

  // check that the slot's line is known before its commit is written
  commit_after_line: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) commit_request |-> line_known[commit_index]);

endmodule
