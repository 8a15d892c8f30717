// Coesite-GTR testbench environment

`timescale 1ns / 1ps

package gtr_bench_pkg;

  import gtr_ref_pkg::*;

  // parking depth of the default build, for bounds only
  localparam int PARK_DEPTH_DEFAULT = 12;

  // cycles of the hit after the clear is posted, and of START after the hit, swept in the error log run
  localparam int FR1_HIT_FIRST = -10;
  localparam int FR1_HIT_LAST = 0;
  localparam int FR1_START_FIRST = -2;
  localparam int FR1_START_LAST = 2;

  // answer kinds on the NoC response channel
  localparam int ANSWER_FILL = 1;
  localparam int ANSWER_ACK = 2;
  localparam int ANSWER_CFG = 3;
  localparam int ANSWER_OTHER = 4;

  // ready policies of the sinks
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // response limits, in cycles in which the bench holds back nothing that the response can wait for
  // A request counts cycles with both resets released, every ready input high and nothing pending at the NoC
  // model, the migration engine or the done pin. It then waits only for those ahead of it: at most 20 parked
  // (the largest PARK_DEPTH), about 12 in the pipeline and 10 in the tier ports, each leaving within a
  // three-cycle release, about 140 cycles in all.
  localparam int REQUEST_FREE_LIMIT = 500;
  // A command on mig_cmd counts those cycles, the engine's own commands and copies aside, while its slot and
  // page are free, and completes after START's allocation, a priority read and the tier ports' drain.
  localparam int COMMAND_FREE_LIMIT = 500;
  // A configuration request is served after at most three others, with two crossings each, and its response
  // gives way only to the flits of 8 fill entries and 8 slots, one pair each per answer round trip, so it is
  // answered within about 160 NoC cycles in which noc_req_ready is high and both resets are released.
  localparam int CONFIG_FREE_LIMIT = 600;
  // A commit's write-back waits only for the write-back data and fill requests ahead of it in the outbound
  // order, at most one pair for each of 8 slots and one flit for each of 8 fill entries per answer round trip,
  // so it leaves within about 100 NoC cycles in which noc_req_ready is high and the NoC reset is released.
  localparam int WRITEBACK_FREE_LIMIT = 600;

  class gtr_bench;

    virtual gtr_bench_if vif;

    // run settings
    string test_name = "workload";
    int unsigned seed = 1;
    int core_period_ps = 1111;
    int noc_period_ps = 1250;
    longint watchdog_cycles = 400000;
    bit started = 0;

    function new(virtual gtr_bench_if bus, int core_period);
      vif = bus;
      core_period_ps = core_period;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // random numbers, errors and the end of a run

    int unsigned random_state = 32'h2545_F491;
    int errors = 0;
    longint cycle = 0;
    longint noc_cycle = 0;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int n);
      if (n <= 1)
        return 0;
      return int'(random32() % n);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    bit finishing = 0;

    // End the run once. The simulator still completes the current time step after
    // $finish, so later mismatches in that step must not print a second verdict.
    function void finish_run();
      if (finishing)
        return;
      finishing = 1;
      if (errors == 0) begin
        $display("[%0d] run %s finished, %0d core cycles", cycle, test_name, cycle);
        $display("BENCH PASS");
      end else begin
        $display("[%0d] run %s finished with %0d mismatches", cycle, test_name, errors);
        $display("BENCH FAIL");
      end
      $finish(0);
    endfunction

    function void fail(string message);
      if (finishing)
        return;
      errors++;
      $display("MISMATCH [%0d core, %0t] %s: %s", cycle, $realtime, scenario, message);
      if (errors >= 25)
        finish_run();
    endfunction

    // end the run at a fault that stops the block, as every later step would wait out its limit
    function void fail_stop(string message);
      fail(message);
      finish_run();
    endfunction

    // events of one page, printed when +trace_page=KEY names it
    bit trace_on = 0;
    bit [24:0] trace_key = '0;

    function void trace(bit [24:0] key, string message);
      if (trace_on && key == trace_key)
        $display("TRACE [%0d core, %0d noc] decoder %0d page %h: %s", cycle, noc_cycle, key[24:23], key[22:0], message);
    endfunction

    function void note(string message);
      $display("[%0d] %s: %s", cycle, scenario, message);
    endfunction

    string scenario = "power-up";

    function void begin_scenario(string name, string covers);
      scenario = name;
      $display("[%0d] scenario %s (%s)", cycle, name, covers);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // reference state: decoders as programmed, pages, expected counts

    page_model model = new(32'h0005_EED1);
    cache_model cache = new();
    bit [31:0] dec_ctrl[4] = '{default: '0};
    bit [31:0] dec_base[4] = '{default: '0};
    bit [31:0] dec_limit[4] = '{default: '0};

    function void current_decoders(output decoder_t decoders[4]);
      for (int d = 0; d < 4; d++)
        decoders[d] = decoder_from_regs(dec_ctrl[d], dec_base[d], dec_limit[d]);
    endfunction

    int expected_rejected = 0;
    int expected_ecc_corrected = 0;
    int expected_ecc_uncorrectable = 0;
    int expected_done_ignored = 0;
    int expected_tag_parity = 0;
    bit seen_tag_parity = 0;
    bit seen_rejected = 0;
    bit seen_ecc_corrected = 0;
    bit seen_ecc_uncorrectable = 0;
    bit seen_done_ignored = 0;
    bit seen_bad_flit = 0;
    bit seen_stale = 0;
    bit expect_cfg_overflow = 0;

    // pages whose cached descriptor holds an uncorrectable error
    bit uncorrectable_page[bit [24:0]];

    // ERROR_LOG and STATUS bits 1 to 4 through every clear, judged in the random runs
    error_log_model log_model = new();
    bit log_model_on = 0;

    function void judge_log_model(string where);
      string fault;
      if (!log_model_on)
        return;
      fault = log_model.judge();
      note($sformatf("ERROR_LOG model at %s: %0d errors in the period, %0d STATUS clears (%0d with either outcome), %0d ERROR_LOG and %0d STATUS reads judged in the run",
                     where, log_model.errors.size(), log_model.clears, log_model.undecided_clears, log_model.log_reads,
                     log_model.status_reads));
      if (fault != "")
        fail({where, ": ", fault});
    endfunction

    // pages of the random runs that ECC_INJECT gave an error: corrected for requests accepted after a core
    // cycle, or a tag parity error for one probe request
    longint corrected_from[bit [24:0]];
    int parity_probe[bit [24:0]];
    bit [24:0] inject_keys[$];
    bit [24:0] parity_pending[$];
    int injections = 0;

    // add the error that a request dropped by a core reset may have made before it
    function void note_lost_error(request_t r);
      bit [24:0] key;
      bit corrected;
      bit far;
      bit [95:0] w;
      bit [27:0] value;
      value = rejection_log(r);
      if (decode_rejects(r.decoded)) begin
        log_model.error_seen(value, error_bits(int'(value[2:0]), 0), r.accepted + 6, cycle, 1);
        return;
      end
      key = page_key(r.decoded.decoder, r.decoded.page);
      corrected = corrected_from.exists(key) && r.accepted > corrected_from[key];
      w = remap_word(model.current(key), uncorrectable_page.exists(key), r.opcode, r.tag, r.host,
                     r.decoded.page_offset, far);
      if (w[3:0] == NOACC)
        log_model.error_seen(value, error_bits(int'(value[2:0]), corrected), r.accepted + 6, cycle, 1);
      else if (corrected)
        log_model.error_seen(log_word(CLASS_ECC_CORRECTED, key[24:23], key[22:0]), 4'b0001, r.accepted + 6, cycle, 1);
      if (parity_probe.exists(key) && parity_probe[key] == int'(r.tag))
        log_model.error_seen(log_word(CLASS_TAG_PARITY, key[24:23], key[22:0]), 4'b0100, r.accepted + 6, cycle, 1);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // scoreboard of M2S requests

    typedef struct {
      bit [15:0] tag;
      bit [3:0] opcode;
      bit [11:0] host;
      bit [45:0] hpa;
      decode_t decoded;
      longint accepted;
      longint free_at_accept;
      bit measure;
    } request_t;

    typedef struct {
      int tag;
      longint accepted;
    } arrival_t;

    typedef struct {
      bit [95:0] word;
      bit measure;
    } host_item_t;

    host_item_t host_queue[$];
    int host_gap_percent = 0;
    bit host_hold = 0;
    bit hold_valid_in_reset = 0;
    bit present_in_reset = 0;
    request_t outstanding[int];
    arrival_t arrivals[$];
    int page_order[bit [24:0]][$];
    bit tag_busy[int];
    int next_tag = 0;
    longint accepted_count = 0;
    longint last_accepted = 0;
    longint delivered_count = 0;
    longint near_count = 0;
    longint far_count = 0;

    // outputs per page, for timing checks
    int page_outputs[bit [24:0]];

    // last tier request of each page, its port and its latency
    bit [95:0] page_last_word[bit [24:0]];
    bit page_last_far[bit [24:0]];
    longint page_last_latency[bit [24:0]];

    // latency of the request that left last, in core edges
    longint last_latency = 0;

    // latencies of requests rejected at the decoders, while watched
    bit reject_watch = 0;
    longint reject_latencies[$];

    // workload measurement
    longint measured_hits = 0;
    longint latency_max = 0;
    longint latency_min = 0;
    realtime window_first = 0;
    realtime window_last = 0;

    // tier sinks
    int near_policy = READY_HIGH;
    int far_policy = READY_HIGH;
    int near_ready_percent = 50;
    int far_ready_percent = 50;

    function int allocate_tag();
      for (int i = 0; i < 65536; i++) begin
        int t;
        t = next_tag;
        next_tag = (next_tag + 1) % 65536;
        if (!tag_busy.exists(t)) begin
          tag_busy[t] = 1;
          return t;
        end
      end
      fail("no free request tag");
      return 0;
    endfunction

    function void accept_request(bit [95:0] word, bit measure);
      request_t r;
      decoder_t decoders[4];
      bit [24:0] key;
      current_decoders(decoders);
      r.opcode = word[3:0];
      r.tag = word[19:4];
      r.host = word[31:20];
      r.hpa = word[77:32];
      r.decoded = decode(decoders, r.opcode, r.hpa);
      r.accepted = cycle;
      last_accepted = cycle;
      r.free_at_accept = free_cycles;
      r.measure = measure;
      if (outstanding.exists(int'(r.tag)))
        fail($sformatf("bench reused tag %h", r.tag));
      outstanding[int'(r.tag)] = r;
      arrivals.push_back('{int'(r.tag), cycle});
      accepted_count++;
      if (!decode_rejects(r.decoded)) begin
        key = page_key(r.decoded.decoder, r.decoded.page);
        page_order[key].push_back(int'(r.tag));
        trace(key, $sformatf("accepted tag %h", r.tag));
      end
    endfunction

    function string port_name(bit far_port);
      return far_port ? "far" : "near";
    endfunction

    function string word_text(bit [95:0] w);
      return $sformatf("op %h tag %h host %h dev %h poison %b rsvd %h", w[3:0], w[19:4], w[31:20], w[73:32],
                       w[74], w[95:75]);
    endfunction

    // ERROR_LOG word of a rejected request
    function bit [27:0] rejection_log(request_t r);
      bit [24:0] key;
      if (decode_rejects(r.decoded))
        return log_word(decode_class(r.decoded), r.decoded.decoder, r.decoded.page);
      key = page_key(r.decoded.decoder, r.decoded.page);
      return log_word(uncorrectable_page.exists(key) ? CLASS_ECC_UNCORRECTABLE : CLASS_ACCESS, key[24:23], key[22:0]);
    endfunction

    function void check_tier(bit far_port, bit [95:0] word);
      int tag;
      bit corrected;
      request_t r;
      bit [95:0] expected;
      bit expected_far;
      bit [24:0] key;
      int position;
      tag = int'(word[19:4]);
      delivered_count++;
      if (far_port)
        far_count++;
      else
        near_count++;
      if (!outstanding.exists(tag)) begin
        fail($sformatf("%s port sent a request with no outstanding M2S request: %s", port_name(far_port),
                       word_text(word)));
        return;
      end
      r = outstanding[tag];
      if (decode_rejects(r.decoded)) begin
        expected = reject_word(r.tag, r.host);
        expected_far = 0;
      end else begin
        key = page_key(r.decoded.decoder, r.decoded.page);
        trace(key, $sformatf("%s port sent tag %h (%s)", port_name(far_port), r.tag, word_text(word)));
        position = -1;
        for (int i = 0; i < page_order[key].size() && position < 0; i++)
          if (page_order[key][i] == tag)
            position = i;
        expected = remap_word(model.current(key), uncorrectable_page.exists(key), r.opcode, r.tag, r.host,
                              r.decoded.page_offset, expected_far);
        for (int i = 0; i < position; i++) begin
          request_t older;
          bit [95:0] older_word;
          bit older_far;
          older = outstanding[page_order[key][i]];
          older_word = remap_word(model.current(key), uncorrectable_page.exists(key), older.opcode, older.tag,
                                  older.host, older.decoded.page_offset, older_far);
          if ((expected[3:0] != NOACC && older_word[3:0] != NOACC) || older_far == expected_far) begin
            fail($sformatf("tag %h to decoder %0d page %h left on the %s port ahead of older tag %h (accepted at %0d)",
                           r.tag, r.decoded.decoder, r.decoded.page, port_name(far_port), older.tag, older.accepted));
            break;
          end
        end
        if (position >= 0)
          page_order[key].delete(position);
        if (model.copying_slot(key) >= 0)
          fail($sformatf("tag %h to decoder %0d page %h left while slot %0d copies the page", r.tag,
                         r.decoded.decoder, r.decoded.page, model.copying_slot(key)));
        page_outputs[key] = page_outputs.exists(key) ? page_outputs[key] + 1 : 1;
        page_last_word[key] = word;
        page_last_far[key] = far_port;
        page_last_latency[key] = cycle - r.accepted;
      end
      if (expected_far != far_port || expected !== word)
        fail($sformatf("tag %h (hpa %h, accepted at %0d): %s port sent %s, expected %s port %s", r.tag, r.hpa,
                       r.accepted, port_name(far_port), word_text(word), port_name(expected_far),
                       word_text(expected)));

      // count the errors of ECC_INJECT pages
      corrected = 0;
      if (!decode_rejects(r.decoded)) begin
        if (corrected_from.exists(key) && r.accepted > corrected_from[key]) begin
          corrected = 1;
          expected_ecc_corrected++;
          seen_ecc_corrected = 1;
        end
        if (parity_probe.exists(key) && parity_probe[key] == tag) begin
          expected_tag_parity++;
          seen_tag_parity = 1;
          parity_probe.delete(key);
          inject_keys.push_back(key);
          if (log_model_on)
            log_model.error_seen(log_word(CLASS_TAG_PARITY, key[24:23], key[22:0]), 4'b0100, r.accepted + 6, cycle);
        end
      end
      if (expected[3:0] == NOACC) begin
        bit [27:0] value;
        expected_rejected++;
        seen_rejected = 1;
        value = rejection_log(r);
        if (log_model_on)
          log_model.error_seen(value, error_bits(int'(value[2:0]), corrected), r.accepted + 6, cycle);
      end else if (corrected && log_model_on) begin
        log_model.error_seen(log_word(CLASS_ECC_CORRECTED, key[24:23], key[22:0]), 4'b0001, r.accepted + 6, cycle);
      end
      last_latency = cycle - r.accepted;
      if (reject_watch && decode_rejects(r.decoded))
        reject_latencies.push_back(cycle - r.accepted);
      if (r.measure) begin
        longint latency;
        latency = cycle - r.accepted;
        if (measured_hits == 0) begin
          window_first = $realtime;
          latency_min = latency;
        end
        window_last = $realtime;
        measured_hits++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end
      outstanding.delete(tag);
      tag_busy.delete(tag);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // migration engine

    bit [31:0] mig_queue[$];
    int mig_gap_percent = 0;
    int done_queue[$];
    longint mig_transfers = 0;
    longint mig_posted = 0;

    function void migration_transfer(bit [31:0] word);
      int slot;
      bit [24:0] key;
      slot = int'(word[29:27]);
      key = word[26:2];
      if (word[31:30] == CMD_START)
        trace(key, $sformatf("START slot %0d accepted", slot));
      if (word[31:30] == CMD_ABORT)
        trace(model.slot_key[slot], $sformatf("ABORT slot %0d accepted", slot));
      if (word[31:30] == CMD_FRAME || word[31:30] == CMD_START) begin
        if (model.slot_started[slot] || model.slot_committed[slot])
          fail($sformatf("%s for slot %0d accepted while the slot is still allocated",
                         word[31:30] == CMD_FRAME ? "FRAME" : "START", slot));
      end
      case (word[31:30])
        CMD_FRAME: begin
          model.frame(slot, word[26:0]);
        end
        CMD_START: begin
          for (int s = 0; s < 8; s++)
            if (s != slot && (model.slot_started[s] || model.slot_committed[s]) && model.slot_key[s] == key)
              fail($sformatf("START for slot %0d accepted while slot %0d holds the same page", slot, s));
          if (word[0] != 0)
            fail("bench sent a START with bit 0 set");
          if (!model.start(slot, key, word[1]))
            note($sformatf("START for slot %0d without a FRAME is ignored", slot));
        end
        CMD_ABORT: begin
          model.abort(slot);
        end
        default: ;
      endcase
    endfunction

    // ---------------------------------------------------------------------------------------------
    // core clock domain: host driver, tier sinks, migration port and their monitors

    int core_reset_edges = 0;
    longint core_release_edges = 1000000;
    bit core_release_request = 0;
    bit core_watch = 0;
    bit block_ready = 0;
    int core_epoch = 0;
    bit both_reset = 0;
    longint ready_rise_cycle = 0;
    longint last_mig_transfer = -10;
    bit near_waiting = 0;
    bit far_waiting = 0;
    bit [95:0] near_held;
    bit [95:0] far_held;
    bit noc_waiting = 0;
    bit [63:0] noc_held;
    longint core_release_cycle = 0;

    // core cycles in which the bench holds nothing that a request may wait for
    longint free_cycles = 0;
    longint longest_free_wait = 0;

    function bit ports_free();
      if (!vif.core_rst_n || !vif.noc_rst_n || !block_ready || noc_release_edges < 16)
        return 0;
      if (vif.near_req_ready !== 1'b1 || vif.far_req_ready !== 1'b1 || vif.noc_req_ready !== 1'b1)
        return 0;
      if (presenting || answers.size() != 0 || open_fills() != 0 || done_queue.size() != 0)
        return 0;
      return 1;
    endfunction

    function bit nothing_held();
      if (!ports_free() || mig_queue.size() != 0)
        return 0;
      for (int s = 0; s < 8; s++)
        if (model.slot_started[s] && !model.slot_committed[s])
          return 0;
      return 1;
    endfunction

    // FRAME and START wait while their slot is held, and START while its page holds another slot
    function bit command_free(bit [31:0] word);
      int slot;
      slot = int'(word[29:27]);
      if (!ports_free())
        return 0;
      if (word[31:30] == CMD_FRAME || word[31:30] == CMD_START)
        if (model.slot_started[slot] || model.slot_committed[slot])
          return 0;
      if (word[31:30] == CMD_START)
        for (int s = 0; s < 8; s++)
          if ((model.slot_started[s] || model.slot_committed[s]) && model.slot_key[s] == word[26:2])
            return 0;
      return 1;
    endfunction

    longint command_wait = 0;
    longint longest_command_wait = 0;

    function void check_command_limit(bit transfer);
      if (transfer || !vif.mig_cmd_valid) begin
        command_wait = 0;
        return;
      end
      if (!command_free(vif.mig_cmd_data))
        return;
      command_wait++;
      if (command_wait > longest_command_wait)
        longest_command_wait = command_wait;
      if (command_wait > COMMAND_FREE_LIMIT)
        fail_stop($sformatf("migration command %h (slot %0d) has not been accepted after %0d cycles with nothing held",
                            vif.mig_cmd_data, vif.mig_cmd_data[29:27], command_wait));
    endfunction

    // the oldest request has waited longest, as free cycles only add up
    function void check_request_limit();
      request_t r;
      longint waited;
      forever begin
        if (arrivals.size() == 0)
          return;
        if (outstanding.exists(arrivals[0].tag)) begin
          r = outstanding[arrivals[0].tag];
          if (r.accepted == arrivals[0].accepted)
            break;
        end
        void'(arrivals.pop_front());
      end
      waited = free_cycles - r.free_at_accept;
      if (waited > longest_free_wait)
        longest_free_wait = waited;
      if (waited > REQUEST_FREE_LIMIT)
        fail_stop($sformatf("tag %h (hpa %h, decoder %0d page %h, accepted at %0d) has not left after %0d cycles with nothing held",
                            r.tag, r.hpa, r.decoded.decoder, r.decoded.page, r.accepted, waited));
    endfunction

    function void core_reset_acted();
      if (log_model_on)
        foreach (outstanding[t])
          note_lost_error(outstanding[t]);
      judge_log_model("core reset");
      log_model.open(28'd0);
      corrected_from.delete();
      parity_probe.delete();
      parity_pending.delete();
      outstanding.delete();
      page_order.delete();
      foreach (tag_busy[t]) begin
        bit queued;
        queued = 0;
        foreach (host_queue[i])
          if (int'(host_queue[i].word[19:4]) == t)
            queued = 1;
        if (!queued)
          tag_busy.delete(t);
      end
      if (both_reset)
        model.full_reset();
      else
        model.core_reset();
      for (int d = 0; d < 4; d++) begin
        dec_ctrl[d] = '0;
        dec_base[d] = '0;
        dec_limit[d] = '0;
      end
      uncorrectable_page.delete();
      cache.clear();
      for (int t = 0; t < 16; t++)
        if (cfg_sent[t] && !cfg_done[t])
          cfg_orphan[t] = 1;
      expected_rejected = 0;
      expected_ecc_corrected = 0;
      expected_ecc_uncorrectable = 0;
      expected_done_ignored = 0;
      expected_tag_parity = 0;
      seen_tag_parity = 0;
      seen_rejected = 0;
      seen_ecc_corrected = 0;
      seen_ecc_uncorrectable = 0;
      seen_done_ignored = 0;
      seen_bad_flit = 0;
      seen_stale = 0;
      block_ready = 0;
    endfunction

    // core clock edge: host driver, tier sinks, migration port and their monitors
    task core_edge();
      bit m2s_transfer;
      bit mig_transfer;
      cycle++;
      if (started && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
        finish_run();
      end

      // track the core reset pin
      if (!vif.core_rst_n) begin
        core_reset_edges++;
        core_release_edges = 0;
        if (core_reset_edges == 4 && core_watch)
          core_reset_acted();
        if (core_reset_edges >= 4)
          core_watch = 1;
      end else begin
        core_reset_edges = 0;
        if (core_release_edges < 1000000)
          core_release_edges++;
      end

      // sample transfers made at this edge
      m2s_transfer = core_watch && vif.m2s_req_valid && (vif.m2s_req_ready === 1'b1);
      mig_transfer = core_watch && vif.mig_cmd_valid && (vif.mig_cmd_ready === 1'b1);
      if (core_watch) begin
        if (m2s_transfer) begin
          accept_request(vif.m2s_req_data, host_queue.size() > 0 ? host_queue[0].measure : 1'b0);
          if (host_queue.size() > 0)
            void'(host_queue.pop_front());
        end
        if (vif.near_req_valid === 1'b1 && vif.near_req_ready)
          check_tier(0, vif.near_req_data);
        if (vif.far_req_valid === 1'b1 && vif.far_req_ready)
          check_tier(1, vif.far_req_data);
        if (mig_transfer) begin
          migration_transfer(vif.mig_cmd_data);
          void'(mig_queue.pop_front());
          mig_transfers++;
        end
        if (vif.mig_done_valid) begin
          trace(model.slot_key[int'(vif.mig_done_slot)], $sformatf("done slot %0d", vif.mig_done_slot));
          if (block_ready && vif.core_rst_n) begin
            if (!model.done(int'(vif.mig_done_slot))) begin
              expected_done_ignored++;
              seen_done_ignored = 1;
            end else begin
              wb_due[int'(vif.mig_done_slot)] = 1;
              wb_wait[int'(vif.mig_done_slot)] = 0;
            end
          end
        end

        // check the ports held in reset and during the sweep, from the first edge in test mode
        if (!vif.core_rst_n && (core_reset_edges >= 4 || (vif.test_mode && core_reset_edges >= 2))) begin
          if (vif.m2s_req_ready !== 1'b0)
            fail("m2s_req_ready is not low in core reset");
          if (vif.mig_cmd_ready !== 1'b0)
            fail("mig_cmd_ready is not low in core reset");
          if (vif.near_req_valid !== 1'b0 || vif.far_req_valid !== 1'b0)
            fail("a tier valid is not low in core reset");
        end
        if (vif.core_rst_n && core_release_edges >= 1 && core_release_edges <= 256) begin
          if (vif.m2s_req_ready !== 1'b0)
            fail($sformatf("m2s_req_ready rose %0d cycles after the core reset, before the tag sweep can end",
                           core_release_edges));
          if (vif.mig_cmd_ready !== 1'b0)
            fail($sformatf("mig_cmd_ready rose %0d cycles after the core reset, before the tag sweep can end",
                           core_release_edges));
        end
        // a valid output stays high with its data until the transfer, outside reset
        if (vif.core_rst_n && core_release_edges > 4) begin
          if (near_waiting && (vif.near_req_valid !== 1'b1 || vif.near_req_data !== near_held))
            fail($sformatf("near_req_valid or data changed before the transfer (%s)", word_text(near_held)));
          if (far_waiting && (vif.far_req_valid !== 1'b1 || vif.far_req_data !== far_held))
            fail($sformatf("far_req_valid or data changed before the transfer (%s)", word_text(far_held)));
        end
        if (mig_transfer) begin
          if (cycle - last_mig_transfer < 3)
            fail($sformatf("mig_cmd took two commands %0d cycles apart", cycle - last_mig_transfer));
          last_mig_transfer = cycle;
        end
        if (vif.core_rst_n && (vif.m2s_req_ready === 1'bx || vif.near_req_valid === 1'bx || vif.far_req_valid === 1'bx ||
                           vif.mig_cmd_ready === 1'bx))
          fail("a control output is unknown after reset");
        if (vif.core_rst_n && !block_ready && vif.m2s_req_ready === 1'b1) begin
          block_ready = 1;
          ready_rise_cycle = cycle;
        end
        if (nothing_held())
          free_cycles++;
        check_request_limit();
        check_command_limit(mig_transfer);
      end

      near_waiting = vif.core_rst_n && vif.near_req_valid === 1'b1 && vif.near_req_ready !== 1'b1;
      near_held = vif.near_req_data;
      far_waiting = vif.core_rst_n && vif.far_req_valid === 1'b1 && vif.far_req_ready !== 1'b1;
      far_held = vif.far_req_data;

      // release the core reset at this edge when asked, with the host able to present at once
      if (core_release_request) begin
        vif.core_rst_n <= 1;
        core_release_request = 0;
        core_release_cycle = cycle;
      end

      // drive the host
      if (!(vif.m2s_req_valid && !m2s_transfer)) begin
        if (host_queue.size() > 0 && !host_hold && !chance(host_gap_percent)) begin
          vif.m2s_req_valid <= 1;
          vif.m2s_req_data <= host_queue[0].word;
        end else begin
          vif.m2s_req_valid <= 0;
        end
      end else if (host_hold && !vif.core_rst_n && !hold_valid_in_reset) begin
        vif.m2s_req_valid <= 0;
      end

      // drive the tier sinks
      case (near_policy)
        READY_LOW: vif.near_req_ready <= 0;
        READY_HIGH: vif.near_req_ready <= 1;
        default: vif.near_req_ready <= chance(near_ready_percent);
      endcase
      case (far_policy)
        READY_LOW: vif.far_req_ready <= 0;
        READY_HIGH: vif.far_req_ready <= 1;
        default: vif.far_req_ready <= chance(far_ready_percent);
      endcase

      // drive the migration engine
      if (!(vif.mig_cmd_valid && !mig_transfer)) begin
        if (mig_queue.size() > 0 && (present_in_reset || !(host_hold && !vif.core_rst_n)) && !chance(mig_gap_percent)) begin
          vif.mig_cmd_valid <= 1;
          vif.mig_cmd_data <= mig_queue[0];
        end else begin
          vif.mig_cmd_valid <= 0;
        end
      end else if (host_hold && !vif.core_rst_n && !hold_valid_in_reset) begin
        vif.mig_cmd_valid <= 0;
      end
      if (done_queue.size() > 0) begin
        vif.mig_done_valid <= 1;
        vif.mig_done_slot <= 3'(done_queue.pop_front());
      end else begin
        vif.mig_done_valid <= 0;
      end
    endtask


    // ---------------------------------------------------------------------------------------------
    // NoC side: descriptor memory, write-backs and configuration requests

    typedef struct {
      bit [127:0] flit;
      longint due;
      int kind;
      int index;
      bit [24:0] key;
      int epoch;
      bit stale;
      longint shown;
    } answer_t;

    answer_t answers[$];
    answer_t presented;
    bit presenting = 0;
    int fill_delay_min = 4;
    int fill_delay_max = 40;
    int ack_delay_min = 4;
    int ack_delay_max = 40;
    bit fill_hold = 0;
    bit held_pages[bit [24:0]];
    bit [24:0] fill_sequence[$];
    bit ack_hold[8] = '{default: 0};
    bit answer_shuffle = 1;
    int rsp_gap_percent = 0;
    int noc_ready_policy = READY_HIGH;
    int noc_ready_percent = 70;
    int noc_ready_pulses = 0;
    int noc_reset_edges = 0;
    longint noc_release_edges = 1000000;
    bit noc_release_request = 0;
    bit noc_watch = 0;
    int keep_stale_on_noc_reset = 0;

    // transfers on the response channel while watched: NoC cycle, kind and cycles waited at the pins
    bit rsp_watch = 0;
    longint rsp_watch_cycles[$];
    int rsp_watch_kinds[$];
    longint rsp_watch_waits[$];

    // fill requests as the memory sees them
    bit fill_open[8] = '{default: 0};
    bit [24:0] fill_open_key[8];
    bit [3:0] fill_open_generation[8];
    int fill_count[bit [24:0]];
    int fills_total = 0;
    realtime fill_delivered[bit [24:0]];

    // write-backs
    bit wb_expect_data = 0;
    bit [3:0] wb_head_generation;
    bit [2:0] wb_head_slot;
    bit [24:0] wb_head_key;
    int wb_count[8] = '{default: 0};
    int wbs_total = 0;
    bit wb_due[8] = '{default: 0};
    int wb_wait[8] = '{default: 0};
    int longest_wb_wait = 0;

    // count the NoC cycles in which each committed write-back not yet sent could have left
    function void check_writeback_limit();
      if (!vif.noc_rst_n || noc_release_edges <= 16 || vif.noc_req_ready !== 1'b1)
        return;
      for (int s = 0; s < 8; s++) begin
        if (!wb_due[s] || !model.slot_committed[s])
          continue;
        wb_wait[s]++;
        if (wb_wait[s] > longest_wb_wait)
          longest_wb_wait = wb_wait[s];
        if (wb_wait[s] > WRITEBACK_FREE_LIMIT)
          fail_stop($sformatf("the write-back of slot %0d (decoder %0d page %h) has not left after %0d NoC cycles with noc_req_ready high",
                              s, model.slot_key[s][24:23], model.slot_key[s][22:0], wb_wait[s]));
      end
    endfunction

    // generation: 0 after both resets, one more at every NoC reset alone
    bit [3:0] generation = 0;

    // configuration requests by tag
    bit cfg_busy[16] = '{default: 0};
    bit cfg_done[16] = '{default: 0};
    bit cfg_cancelled[16] = '{default: 0};
    bit cfg_drop_expected[16] = '{default: 0};
    bit cfg_sent[16] = '{default: 0};
    bit cfg_orphan[16] = '{default: 0};
    int cfg_order[$];
    int cfg_next_tag = 0;
    bit cfg_is_write[16];
    bit [7:0] cfg_address[16];
    bit [31:0] cfg_data[16];
    bit [31:0] cfg_rdata[16];
    bit cfg_ok[16];
    int cfg_wait[16] = '{default: 0};
    longint cfg_issued[16];
    int longest_cfg_wait = 0;

    // count the NoC cycles in which each accepted configuration request could have been answered
    function void check_config_limit();
      string kind;
      if (!vif.noc_rst_n || !vif.core_rst_n || noc_release_edges <= 16 || core_release_edges <= 8 ||
          vif.noc_req_ready !== 1'b1)
        return;
      for (int t = 0; t < 16; t++) begin
        if (!cfg_sent[t] || cfg_done[t] || cfg_drop_expected[t])
          continue;
        cfg_wait[t]++;
        if (cfg_wait[t] > longest_cfg_wait)
          longest_cfg_wait = cfg_wait[t];
        kind = cfg_is_write[t] ? "write" : "read";
        if (cfg_wait[t] > CONFIG_FREE_LIMIT)
          fail_stop($sformatf("configuration request %0d (%s of address %h) has no CFG_RSP after %0d NoC cycles with noc_req_ready high",
                              t, kind, cfg_address[t], cfg_wait[t]));
      end
    endfunction

    function bit known_address(bit [7:0] address);
      return address <= 8'h18;
    endfunction

    function void schedule_answer(bit [127:0] flit, int kind, int index, bit [24:0] key, int delay);
      answer_t a;
      a.flit = flit;
      a.due = noc_cycle + delay;
      a.kind = kind;
      a.index = index;
      a.key = key;
      a.epoch = core_epoch;
      a.stale = 0;
      answers.push_back(a);
    endfunction

    function void check_generation(bit [3:0] g, string what);
      if (g != generation)
        fail($sformatf("%s carries generation %0d, expected %0d", what, g, generation));
    endfunction

    function void request_flit(bit [63:0] f);
      bit [3:0] kind;
      bit [24:0] key;
      int entry;
      int slot;
      kind = f[63:60];
      if (wb_expect_data && kind != FLIT_WB_DATA) begin
        fail($sformatf("flit %h follows a WB_HEAD instead of its WB_DATA", f));
        wb_expect_data = 0;
      end
      case (kind)
        FLIT_FILL_REQ: begin
          entry = int'(f[55:53]);
          key = f[52:28];
          check_generation(f[59:56], "FILL_REQ");
          if (f[27:0] != 0)
            fail($sformatf("FILL_REQ %h has nonzero low bits", f));
          if (fill_open[entry] && fill_open_generation[entry] == f[59:56])
            fail($sformatf("FILL_REQ reuses fill entry %0d before its answer", entry));
          for (int e = 0; e < 8; e++)
            if (e != entry && fill_open[e] && fill_open_key[e] == key && fill_open_generation[e] == f[59:56])
              fail($sformatf("second FILL_REQ for decoder %0d page %h while entry %0d has its fill out", key[24:23],
                             key[22:0], e));
          if (model.committed.exists(key))
            fail($sformatf("FILL_REQ for decoder %0d page %h before its write-back is acknowledged", key[24:23],
                           key[22:0]));
          fill_open[entry] = 1;
          fill_open_key[entry] = key;
          fill_open_generation[entry] = f[59:56];
          fill_count[key] = fill_count.exists(key) ? fill_count[key] + 1 : 1;
          trace(key, $sformatf("FILL_REQ entry %0d generation %0d", entry, f[59:56]));
          fills_total++;
          fill_sequence.push_back(key);
          schedule_answer(fill_data_flit(f[59:56], 3'(entry), key[24:23], key[22:0], model.memory_descriptor(key)),
                          ANSWER_FILL, entry, key, random_range(fill_delay_min, fill_delay_max));
        end
        FLIT_WB_HEAD: begin
          check_generation(f[59:56], "WB_HEAD");
          if (f[27:0] != 0)
            fail($sformatf("WB_HEAD %h has nonzero low bits", f));
          wb_expect_data = 1;
          wb_head_generation = f[59:56];
          wb_head_slot = f[55:53];
          wb_head_key = f[52:28];
        end
        FLIT_WB_DATA: begin
          if (!wb_expect_data) begin
            fail($sformatf("WB_DATA %h without a WB_HEAD", f));
          end else begin
            slot = int'(wb_head_slot);
            wb_expect_data = 0;
            if (f[59:56] != wb_head_generation)
              fail("WB_DATA generation differs from its WB_HEAD");
            if (!(model.slot_committed[slot] && model.slot_key[slot] == wb_head_key) &&
                !model.committed.exists(wb_head_key) && model.memory_descriptor(wb_head_key) != f[55:0])
              fail($sformatf("write-back of slot %0d decoder %0d page %h that no commit explains", slot,
                             wb_head_key[24:23], wb_head_key[22:0]));
            if (!model.write_back(wb_head_key, f[55:0]))
              fail($sformatf("write-back of slot %0d decoder %0d page %h carries %h", slot, wb_head_key[24:23],
                             wb_head_key[22:0], f[55:0]));
            wb_count[slot]++;
            wbs_total++;
            wb_due[slot] = 0;
            schedule_answer(wb_ack_flit(wb_head_generation, 3'(slot), wb_head_key[24:23], wb_head_key[22:0]),
                            ANSWER_ACK, slot, wb_head_key, random_range(ack_delay_min, ack_delay_max));
          end
        end
        FLIT_CFG_RSP: begin
          int t;
          t = int'(f[59:56]);
          if (!cfg_busy[t] || cfg_done[t]) begin
            fail($sformatf("CFG_RSP %h for configuration tag %0d with no request", f, t));
          end else begin
            if (cfg_drop_expected[t])
              fail($sformatf("configuration request %0d beyond the fourth was answered", t));
            else if (cfg_order.size() == 0 || cfg_order[0] != t)
              fail($sformatf("CFG_RSP for tag %0d is not for the oldest configuration request", t));
            foreach (cfg_order[i])
              if (cfg_order[i] == t) begin
                cfg_order.delete(i);
                break;
              end
            if (f[55:48] != cfg_address[t])
              fail($sformatf("CFG_RSP tag %0d names address %h, request was %h", t, f[55:48], cfg_address[t]));
            if (f[46:32] != 0)
              fail($sformatf("CFG_RSP %h has nonzero bits 46:32", f));
            if (known_address(cfg_address[t]) && !f[47] && !cfg_orphan[t])
              fail($sformatf("CFG_RSP for known address %h has ok low", cfg_address[t]));
            if (!known_address(cfg_address[t]) && f[47])
              fail($sformatf("CFG_RSP for unknown address %h has ok high", cfg_address[t]));
            if ((cfg_is_write[t] || !f[47]) && f[31:0] != 0)
              fail($sformatf("CFG_RSP %h for a write or an unknown address has nonzero data", f));
            cfg_done[t] = 1;
            cfg_ok[t] = f[47];
            cfg_rdata[t] = f[31:0];
            if (log_model_on && f[47] && !cfg_orphan[t]) begin
              if (!cfg_is_write[t] && cfg_address[t] == ADDR_ERROR_LOG)
                log_model.read_log(f[27:0], cfg_issued[t], cycle);
              if (!cfg_is_write[t] && cfg_address[t] == ADDR_STATUS)
                log_model.read_status(f[4:1], cfg_issued[t], cycle);
              if (cfg_is_write[t] && cfg_address[t] == ADDR_STATUS)
                log_model.clear(cfg_data[t][4:1], cfg_issued[t], cycle);
            end
          end
        end
        default: fail($sformatf("NoC request flit of unknown kind: %h", f));
      endcase
    endfunction

    function void answer_delivered(answer_t a);
      int open;
      case (a.kind)
        ANSWER_CFG: begin
          open = 0;
          for (int t = 0; t < 16; t++)
            if (t != a.index && cfg_sent[t] && !cfg_done[t] && !cfg_drop_expected[t])
              open++;
          cfg_sent[a.index] = 1;
          cfg_wait[a.index] = 0;
          cfg_issued[a.index] = cycle;
          if (open >= 4) begin
            cfg_drop_expected[a.index] = 1;
            expect_cfg_overflow = 1;
          end else begin
            cfg_order.push_back(a.index);
          end
        end
        ANSWER_FILL: begin
          if (fill_open[a.index] && fill_open_key[a.index] == a.key)
            fill_open[a.index] = 0;
          trace(a.key, $sformatf("FILL_DATA entry %0d delivered%s", a.index, a.stale ? " (stale)" : ""));
          if (a.stale && a.epoch == core_epoch)
            seen_stale = 1;
          fill_delivered[a.key] = $realtime;
        end
        ANSWER_ACK: begin
          if (a.stale)
            seen_stale = 1;
          if (!a.stale)
            model.release_slot(a.index);
        end
        default: ;
      endcase
    endfunction

    // pick the next answer that is due, in order or shuffled
    function int next_answer();
      int candidates[$];
      foreach (answers[i]) begin
        if (answers[i].due > noc_cycle)
          continue;
        if (answers[i].kind == ANSWER_FILL && (fill_hold || held_pages.exists(answers[i].key)) && !answers[i].stale)
          continue;
        if (answers[i].kind == ANSWER_ACK && ack_hold[answers[i].index] && !answers[i].stale)
          continue;
        candidates.push_back(i);
        if (!answer_shuffle)
          break;
      end
      if (candidates.size() == 0)
        return -1;
      return candidates[random_below(candidates.size())];
    endfunction

    function void noc_reset_acted();
      answer_t kept[$];
      int keep;
      keep = keep_stale_on_noc_reset;
      foreach (answers[i]) begin
        if ((answers[i].kind == ANSWER_FILL || answers[i].kind == ANSWER_ACK) && keep > 0) begin
          answer_t a;
          a = answers[i];
          a.stale = 1;
          a.due = 0;
          if (a.kind == ANSWER_FILL)
            a.flit[26:0] = ~a.flit[26:0];
          kept.push_back(a);
          keep--;
        end
      end
      answers = kept;
      presenting = 0;
      for (int e = 0; e < 8; e++)
        fill_open[e] = 0;
      wb_expect_data = 0;
      for (int t = 0; t < 16; t++) begin
        if (cfg_busy[t] && !cfg_done[t]) begin
          if (log_model_on && cfg_is_write[t] && cfg_address[t] == ADDR_STATUS)
            log_model.exact = 0;
          cfg_cancelled[t] = 1;
          cfg_done[t] = 1;
        end
        cfg_sent[t] = 0;
      end
      cfg_order.delete();
      generation = both_reset ? 4'd0 : generation + 4'd1;
      expect_cfg_overflow = 0;
      for (int s = 0; s < 8; s++) begin
        wb_due[s] = model.slot_committed[s];
        wb_wait[s] = 0;
      end
    endfunction

    // NoC clock edge: descriptor memory, configuration requests and their monitors
    task noc_edge();
      bit rsp_transfer;
      bit release_now;
      bit running;
      noc_cycle++;

      // track the NoC reset pin
      if (!vif.noc_rst_n) begin
        noc_reset_edges++;
        noc_release_edges = 0;
        if (noc_reset_edges == 4 && noc_watch)
          noc_reset_acted();
        if (noc_reset_edges >= 4)
          noc_watch = 1;
      end else begin
        noc_reset_edges = 0;
        if (noc_release_edges < 1000000)
          noc_release_edges++;
      end

      // sample transfers made at this edge
      rsp_transfer = noc_watch && vif.noc_rsp_valid && (vif.noc_rsp_ready === 1'b1);
      if (noc_watch) begin
        if (vif.noc_req_valid === 1'b1 && vif.noc_req_ready)
          request_flit(vif.noc_req_data);
        if (rsp_transfer) begin
          if (rsp_watch) begin
            rsp_watch_cycles.push_back(noc_cycle);
            rsp_watch_kinds.push_back(presented.kind);
            rsp_watch_waits.push_back(noc_cycle - presented.shown - 1);
          end
          answer_delivered(presented);
          presenting = 0;
        end
        if (!vif.noc_rst_n && (noc_reset_edges >= 4 || (vif.test_mode && noc_reset_edges >= 2))) begin
          if (vif.noc_rsp_ready !== 1'b0)
            fail("noc_rsp_ready is not low in NoC reset");
          if (vif.noc_req_valid !== 1'b0)
            fail("noc_req_valid is not low in NoC reset");
        end
        if (vif.noc_rst_n && noc_release_edges > 4 && noc_waiting &&
            (vif.noc_req_valid !== 1'b1 || vif.noc_req_data !== noc_held))
          fail($sformatf("noc_req_valid or data changed before the transfer (%h)", noc_held));
        if (vif.noc_rst_n && noc_release_edges > 8 && vif.noc_rsp_ready !== 1'b1)
          fail("noc_rsp_ready is low outside a NoC reset");
        if (vif.noc_rst_n && (vif.noc_req_valid === 1'bx || vif.noc_rsp_ready === 1'bx))
          fail("a NoC control output is unknown after reset");
        check_config_limit();
        check_writeback_limit();
      end

      noc_waiting = vif.noc_rst_n && vif.noc_req_valid === 1'b1 && vif.noc_req_ready !== 1'b1;
      noc_held = vif.noc_req_data;

      // release the NoC reset at this edge when asked, with an answer presented at once
      release_now = noc_release_request;
      if (release_now) begin
        vif.noc_rst_n <= 1;
        noc_release_request = 0;
      end
      running = vif.noc_rst_n || release_now;

      // present answers
      if (!presenting && running && !chance(rsp_gap_percent)) begin
        int i;
        i = next_answer();
        if (i >= 0) begin
          presented = answers[i];
          presented.shown = noc_cycle;
          answers.delete(i);
          if (presented.kind == ANSWER_FILL && presented.epoch != core_epoch && !presented.stale) begin
            presented.flit[26:0] = ~presented.flit[26:0];
            presented.stale = 1;
          end
          presenting = 1;
        end
      end
      if (presenting && running) begin
        vif.noc_rsp_valid <= 1;
        vif.noc_rsp_data <= presented.flit;
      end else begin
        vif.noc_rsp_valid <= 0;
      end

      // drive the request channel sink
      if (noc_ready_pulses > 0) begin
        vif.noc_req_ready <= 1;
        noc_ready_pulses--;
      end else begin
        case (noc_ready_policy)
          READY_LOW: vif.noc_req_ready <= 0;
          READY_HIGH: vif.noc_req_ready <= 1;
          default: vif.noc_req_ready <= chance(noc_ready_percent);
        endcase
      end
    endtask


    // ---------------------------------------------------------------------------------------------
    // waits

    task wait_core(int n);
      repeat (n) @(posedge vif.core_clk);
    endtask

    task wait_noc(int n);
      repeat (n) @(posedge vif.noc_clk);
    endtask

    // wait until every request has left
    task drain(string what, int limit = 20000);
      longint start;
      start = cycle;
      while ((host_queue.size() != 0 || vif.m2s_req_valid || outstanding.size() != 0) && cycle - start < limit)
        @(posedge vif.core_clk);
      if (host_queue.size() != 0 || outstanding.size() != 0) begin
        int shown;
        fail($sformatf("%s: %0d request(s) still queued at the host and %0d outstanding after %0d cycles", what,
                       host_queue.size(), outstanding.size(), limit));
        shown = 0;
        foreach (outstanding[t]) begin
          if (shown < 6)
            $display("    tag %h accepted at %0d, decoder %0d page %h, rejected at decode %b", t,
                     outstanding[t].accepted, outstanding[t].decoded.decoder, outstanding[t].decoded.page,
                     decode_rejects(outstanding[t].decoded));
          shown++;
        end
        outstanding.delete();
        page_order.delete();
        tag_busy.delete();
        host_queue.delete();
      end
    endtask

    // wait until the memory has answered every fill and write-back
    task drain_noc(string what, int limit = 20000);
      longint start;
      bit busy;
      start = cycle;
      do begin
        busy = presenting || (answers.size() != 0) || wb_expect_data;
        for (int e = 0; e < 8; e++)
          busy |= fill_open[e];
        for (int s = 0; s < 8; s++)
          busy |= model.slot_committed[s];
        if (busy)
          @(posedge vif.core_clk);
      end while (busy && cycle - start < limit);
      if (busy)
        fail($sformatf("%s: NoC traffic still open after %0d cycles (%0d answers queued)", what, limit,
                       answers.size()));
      wait_core(16);
    endtask

    // with nothing outstanding on the NoC, READY comes 256 to 270 cycles after the release
    function void check_ready_time(string what);
      if (ready_rise_cycle - core_release_cycle < 256 || ready_rise_cycle - core_release_cycle > 270)
        fail($sformatf("%s: m2s_req_ready rose %0d cycles after the core reset release, not 256 to 270", what,
                       ready_rise_cycle - core_release_cycle));
    endfunction

    task wait_block_ready(int limit = 6000);
      longint start;
      start = cycle;
      while (!block_ready && cycle - start < limit)
        @(posedge vif.core_clk);
      if (!block_ready)
        fail($sformatf("m2s_req_ready did not rise within %0d cycles", limit));
    endtask

    // ---------------------------------------------------------------------------------------------
    // configuration over the NoC

    // put a configuration request on the response channel without waiting for its answer
    function void post_cfg(int tag, bit write, bit [7:0] address, bit [31:0] data, bit front = 0);
      answer_t a;
      cfg_busy[tag] = 1;
      cfg_next_tag = (tag + 1) % 16;
      cfg_done[tag] = 0;
      cfg_sent[tag] = 0;
      cfg_orphan[tag] = 0;
      cfg_cancelled[tag] = 0;
      cfg_drop_expected[tag] = 0;
      cfg_is_write[tag] = write;
      cfg_address[tag] = address;
      cfg_data[tag] = data;
      a.flit = cfg_req_flit(4'(tag), write, address, write ? data : 32'b0);
      a.due = noc_cycle;
      a.kind = ANSWER_CFG;
      a.index = tag;
      a.key = '0;
      a.epoch = core_epoch;
      a.stale = 0;
      if (front)
        answers.push_front(a);
      else
        answers.push_back(a);
    endfunction

    function void free_cfg(int tag);
      cfg_busy[tag] = 0;
      cfg_sent[tag] = 0;
      cfg_drop_expected[tag] = 0;
    endfunction

    // five reads with noc_req_ready low: four are answered once it rises, the fifth to arrive is dropped
    task five_cfg_reads(int first_tag, bit [7:0] address);
      int dropped;
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int t = 0; t < 5; t++)
        post_cfg(first_tag + t, 0, address, 32'b0);
      wait_noc(80);
      noc_ready_policy = READY_HIGH;
      wait_noc(300);
      dropped = 0;
      for (int t = first_tag; t < first_tag + 5; t++) begin
        if (!cfg_sent[t])
          fail($sformatf("configuration request %0d was not accepted", t));
        if (cfg_drop_expected[t])
          dropped++;
        else if (!cfg_done[t])
          fail($sformatf("configuration request %0d of the first four got no answer", t));
        else if (address == ADDR_ID && cfg_rdata[t] != ID_VALUE)
          fail($sformatf("configuration request %0d read %h", t, cfg_rdata[t]));
      end
      if (dropped != 1)
        fail($sformatf("%0d of five configuration requests counted as beyond the fourth", dropped));
      for (int t = first_tag; t < first_tag + 5; t++)
        free_cfg(t);
    endtask

    // Offer a configuration read, a flit of unknown kind and the held fill data of a page in consecutive NoC
    // cycles, and check that each is taken in the cycle it is offered.
    task offer_three_flits(int tag, bit [24:0] key, string what);
      int expected_kinds[3];
      expected_kinds = '{ANSWER_CFG, ANSWER_OTHER, ANSWER_FILL};
      answer_shuffle = 0;
      rsp_gap_percent = 0;
      rsp_watch_cycles.delete();
      rsp_watch_kinds.delete();
      rsp_watch_waits.delete();
      rsp_watch = 1;
      post_cfg(tag, 0, ADDR_ID, 32'b0);
      schedule_answer({4'd11, 124'h0F1F0}, ANSWER_OTHER, 0, '0, 0);
      answer_last(key);
      fill_hold = 0;
      wait_noc(12);
      rsp_watch = 0;
      answer_shuffle = 1;
      begin
        string text;
        text = "";
        foreach (rsp_watch_cycles[i])
          text = {text, $sformatf(" %0d (waited %0d)", rsp_watch_cycles[i], rsp_watch_waits[i])};
        note($sformatf("%s: taken at NoC cycles%s", what, text));
      end
      if (rsp_watch_cycles.size() != 3) begin
        fail($sformatf("%s: %0d of three flits offered back to back were taken within 12 NoC cycles", what,
                       rsp_watch_cycles.size()));
        return;
      end
      for (int i = 0; i < 3; i++) begin
        if (rsp_watch_kinds[i] != expected_kinds[i])
          fail($sformatf("bench error: %s: flit %0d taken was of answer kind %0d", what, i, rsp_watch_kinds[i]));
        if (rsp_watch_waits[i] != 0)
          fail($sformatf("%s: flit %0d of three waited %0d NoC cycles with noc_rsp_valid high", what, i,
                         rsp_watch_waits[i]));
        if (i > 0 && rsp_watch_cycles[i] != rsp_watch_cycles[i - 1] + 1)
          fail($sformatf("%s: flits %0d and %0d were taken %0d NoC cycles apart", what, i - 1, i,
                         rsp_watch_cycles[i] - rsp_watch_cycles[i - 1]));
      end
    endtask

    task cfg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata,
                              output bit ok);
      int tag;
      int open;
      longint start;
      tag = -1;
      start = noc_cycle;
      while (tag < 0) begin
        open = 0;
        for (int t = 0; t < 16; t++)
          if (cfg_busy[t] && !cfg_drop_expected[t])
            open++;
        if (open < 4)
          for (int i = 0; i < 16 && tag < 0; i++)
            if (!cfg_busy[(cfg_next_tag + i) % 16])
              tag = (cfg_next_tag + i) % 16;
        if (tag < 0) begin
          @(posedge vif.noc_clk);
          if (noc_cycle - start > 20000) begin
            fail("no configuration tag came free");
            rdata = 0;
            ok = 0;
            return;
          end
        end
      end
      post_cfg(tag, write, address, data);
      start = noc_cycle;
      while (!cfg_done[tag] && noc_cycle - start < 8000)
        @(posedge vif.noc_clk);
      if (!cfg_done[tag])
        fail($sformatf("no CFG_RSP for %s of address %h within 8000 NoC cycles", write ? "write" : "read", address));
      rdata = cfg_rdata[tag];
      ok = cfg_ok[tag];
      if (cfg_cancelled[tag]) begin
        rdata = 0;
        ok = 0;
      end
      if (write && cfg_done[tag] && !cfg_cancelled[tag] && address < 8'h10) begin
        case (address[1:0])
          2'd0: dec_ctrl[address[3:2]] = data & 32'h000F_07F1;
          2'd1: dec_base[address[3:2]] = data & 32'h00FF_FFFF;
          2'd2: dec_limit[address[3:2]] = data & 32'h00FF_FFFF;
          default: ;
        endcase
      end
      cfg_busy[tag] = 0;
    endtask

    task cfg_write(bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      bit ok;
      cfg_access(1, address, data, unused, ok);
    endtask

    task cfg_read(bit [7:0] address, output bit [31:0] data);
      bit ok;
      cfg_access(0, address, 32'b0, data, ok);
    endtask

    task expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
      bit [31:0] data;
      cfg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    function decoder_t make_decoder(bit enable, bit [3:0] ways_code, bit [2:0] granularity_code,
                                              bit [3:0] position, bit [23:0] base, bit [23:0] limit);
      decoder_t d;
      d.enable = enable;
      d.ways_code = ways_code;
      d.granularity_code = granularity_code;
      d.position = position;
      d.base = base;
      d.limit = limit;
      return d;
    endfunction

    task program_decoder(int d, decoder_t setting);
      decoder_t off;
      off = setting;
      off.enable = 0;
      cfg_write(8'(4 * d), ctrl_word(off));
      cfg_write(8'(4 * d + 1), {8'b0, setting.base});
      cfg_write(8'(4 * d + 2), {8'b0, setting.limit});
      cfg_write(8'(4 * d), ctrl_word(setting));
    endtask

    task disable_decoder(int d);
      cfg_write(8'(4 * d), 32'b0);
    endtask

    // four windows with 1, 3, 12 and 16 ways
    function decoder_t standard_decoder(int d);
      case (d)
        0: return make_decoder(1, 4'd0, 3'd0, 4'd0, 24'h000010, 24'h00100F);
        1: return make_decoder(1, 4'd8, 3'd2, 4'd2, 24'h002000, 24'h002FFF);
        2: return make_decoder(1, 4'd10, 3'd4, 4'd7, 24'h010000, 24'h01FFFF);
        default: return make_decoder(1, 4'd4, 3'd6, 4'd15, 24'h040000, 24'h0BFFFF);
      endcase
    endfunction

    task setup_standard_decoders();
      for (int d = 0; d < 4; d++)
        program_decoder(d, standard_decoder(d));
    endtask

    // ---------------------------------------------------------------------------------------------
    // request generation

    function void send_word(bit [3:0] opcode, bit [11:0] host, bit [45:0] hpa, bit measure);
      host_item_t item;
      int tag;
      tag = allocate_tag();
      item.word = m2s_word(opcode, 16'(tag), host, hpa, 18'(random32()));
      item.measure = measure;
      host_queue.push_back(item);
    endfunction

    // drop requests the host has not sent, as its link goes down with the reset
    function void flush_host();
      while (host_queue.size() > (vif.m2s_req_valid ? 1 : 0)) begin
        tag_busy.delete(int'(host_queue[host_queue.size() - 1].word[19:4]));
        void'(host_queue.pop_back());
      end
    endfunction

    function bit [3:0] random_opcode();
      return 4'(random_below(15));
    endfunction

    // host that the page lets through, or a different one when asked
    function bit [11:0] host_for(bit [24:0] key, bit allowed);
      descriptor_t d;
      d = model.current(key);
      if (d.state == STATE_PRIVATE)
        return allowed ? d.owner : d.owner ^ 12'(random_range(1, 4095));
      return 12'(random32());
    endfunction

    function bit current_tier(bit [24:0] key);
      descriptor_t d;
      d = model.current(key);
      return d.tier;
    endfunction

    function bit [26:0] current_frame(bit [24:0] key);
      descriptor_t d;
      d = model.current(key);
      return d.frame;
    endfunction

    function bit [1:0] current_state(bit [24:0] key);
      descriptor_t d;
      d = model.current(key);
      return d.state;
    endfunction

    function bit page_accessible(bit [24:0] key);
      descriptor_t d;
      d = model.current(key);
      return d.state == STATE_PRIVATE || d.state == STATE_SHARED;
    endfunction

    // host address of a device line; a decoder that a core reset cleared is taken as the standard one
    function longint hpa_of(int d, bit [22:0] page, bit [14:0] offset);
      decoder_t decoders[4];
      current_decoders(decoders);
      if (!decoders[d].enable)
        return hpa_lines_for(standard_decoder(d), page, offset);
      return hpa_lines_for(decoders[d], page, offset);
    endfunction

    function void send_page(int d, bit [22:0] page, int allowed_percent = 95, bit measure = 0);
      longint hpa;
      bit [24:0] key;
      key = page_key(2'(d), page);
      hpa = hpa_of(d, page, 15'(random32()));
      if (hpa < 0) begin
        fail($sformatf("bench asked for decoder %0d page %h outside its window", d, page));
        return;
      end
      send_word(random_opcode(), host_for(key, chance(allowed_percent)), hpa[45:0], measure);
    endfunction

    // the first and the last line of a page both decode inside its window
    function bit page_in_window(bit [24:0] key);
      return hpa_of(int'(key[24:23]), key[22:0], 15'd0) >= 0 && hpa_of(int'(key[24:23]), key[22:0], 15'h7FFF) >= 0;
    endfunction

    function void send_key(bit [24:0] key, int allowed_percent = 95);
      send_page(int'(key[24:23]), key[22:0], allowed_percent);
    endfunction

    // requests with opcode 4'hF to a page, which the decoders reject
    function void send_rejects(bit [24:0] key, int count);
      longint hpa;
      for (int i = 0; i < count; i++) begin
        hpa = hpa_of(int'(key[24:23]), key[22:0], 15'(random32()));
        send_word(NOACC, 12'(random32()), hpa[45:0], 0);
      end
    endfunction

    function int count_fills(bit [24:0] key);
      return fill_count.exists(key) ? fill_count[key] : 0;
    endfunction

    function int outputs_of(bit [24:0] key);
      return page_outputs.exists(key) ? page_outputs[key] : 0;
    endfunction

    // first accessible page at or above a page number, keeping its set
    function bit [22:0] accessible_page(int d, int page, int step = SETS);
      for (int i = 0; i < 64; i++)
        if (page_accessible(page_key(2'(d), 23'(page + i * step))))
          return 23'(page + i * step);
      return 23'(page);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // migration engine tasks

    task mig_send(bit [31:0] word, int limit = 4000);
      longint ticket;
      longint start;
      ticket = mig_posted;
      mig_posted++;
      mig_queue.push_back(word);
      start = cycle;
      while (mig_transfers <= ticket && cycle - start < limit)
        @(posedge vif.core_clk);
      if (mig_transfers <= ticket)
        fail($sformatf("migration command %h not accepted within %0d cycles", word, limit));
    endtask

    function void mig_post(bit [31:0] word);
      mig_posted++;
      mig_queue.push_back(word);
    endfunction

    task mig_wait_all(int limit = 4000);
      longint start;
      start = cycle;
      while (mig_transfers < mig_posted && cycle - start < limit)
        @(posedge vif.core_clk);
      if (mig_transfers < mig_posted)
        fail($sformatf("%0d migration command(s) not accepted within %0d cycles", mig_posted - mig_transfers, limit));
    endtask

    task mig_done(int slot);
      done_queue.push_back(slot);
      wait_core(2);
    endtask

    // full migration of one page
    task migrate(int slot, bit [24:0] key, bit [26:0] frame, bit tier, int copy_cycles);
      mig_send(frame_command(slot, frame));
      mig_send(start_command(slot, key[24:23], key[22:0], tier));
      wait_core(copy_cycles);
      mig_done(slot);
    endtask

    // ---------------------------------------------------------------------------------------------
    // resets

    task assert_core_reset(int cycles, bit with_noc = 0);
      @(posedge vif.core_clk);
      #(real'(random_range(50, core_period_ps - 50)) / 1000.0);
      host_hold = 1;
      flush_host();
      core_epoch++;
      both_reset = with_noc;
      vif.core_rst_n = 0;
      if (with_noc)
        vif.noc_rst_n = 0;
      wait_core(cycles);
    endtask

    // release at a core edge; the host presents in the first cycle after it
    task release_core_reset(bit with_noc = 0, bit present = 1);
      @(negedge vif.core_clk);
      core_release_request = 1;
      if (with_noc)
        noc_release_request = 1;
      host_hold = !present;
      @(posedge vif.core_clk);
      #0.01;
      both_reset = 0;
    endtask

    task assert_noc_reset(int cycles);
      @(posedge vif.noc_clk);
      #(real'(random_range(50, noc_period_ps - 50)) / 1000.0);
      vif.noc_rst_n = 0;
      wait_noc(cycles);
    endtask

    task release_noc_reset();
      @(negedge vif.noc_clk);
      noc_release_request = 1;
      @(posedge vif.noc_clk);
      #0.01;
    endtask

    // ---------------------------------------------------------------------------------------------
    // counters and status

    task check_counters(string where, bit [4:1] unsure = 4'b0);
      bit [31:0] status;
      note($sformatf("reading counters and status (%s)", where));
      expect_register(ADDR_REJECTED_COUNT, 32'hFFFF, (expected_rejected > 65535) ? 65535 : expected_rejected,
                      {where, ": REJECTED_COUNT"});
      expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected, {where, ": ECC_CORRECTED_COUNT"});
      expect_register(ADDR_ECC_UNCORRECTABLE_COUNT, 32'hFFFF, expected_ecc_uncorrectable,
                      {where, ": ECC_UNCORRECTABLE_COUNT"});
      expect_register(ADDR_TAG_PARITY_COUNT, 32'hFFFF, expected_tag_parity, {where, ": TAG_PARITY_COUNT"});
      expect_register(ADDR_DONE_IGNORED_COUNT, 32'hFFFF, expected_done_ignored, {where, ": DONE_IGNORED_COUNT"});
      cfg_read(ADDR_STATUS, status);
      if (!status[STATUS_READY])
        fail($sformatf("%s: STATUS %h has READY low", where, status));
      if (!unsure[STATUS_REJECTED] && status[STATUS_REJECTED] != seen_rejected)
        fail($sformatf("%s: STATUS.REJECTED is %b, expected %b", where, status[STATUS_REJECTED], seen_rejected));
      if (!unsure[STATUS_ECC_CORRECTED] && status[STATUS_ECC_CORRECTED] != seen_ecc_corrected)
        fail($sformatf("%s: STATUS.ECC_CORRECTED is %b, expected %b", where, status[STATUS_ECC_CORRECTED],
                       seen_ecc_corrected));
      if (!unsure[STATUS_ECC_UNCORRECTABLE] && status[STATUS_ECC_UNCORRECTABLE] != seen_ecc_uncorrectable)
        fail($sformatf("%s: STATUS.ECC_UNCORRECTABLE is %b, expected %b", where, status[STATUS_ECC_UNCORRECTABLE],
                       seen_ecc_uncorrectable));
      if (!unsure[STATUS_TAG_PARITY] && status[STATUS_TAG_PARITY] != seen_tag_parity)
        fail($sformatf("%s: STATUS.TAG_PARITY is %b, expected %b", where, status[STATUS_TAG_PARITY], seen_tag_parity));
      if (status[STATUS_DONE_IGNORED] != seen_done_ignored)
        fail($sformatf("%s: STATUS.DONE_IGNORED is %b, expected %b", where, status[STATUS_DONE_IGNORED],
                       seen_done_ignored));
      if (status[STATUS_BAD_FLIT] != seen_bad_flit)
        fail($sformatf("%s: STATUS.BAD_FLIT is %b, expected %b", where, status[STATUS_BAD_FLIT], seen_bad_flit));
      if (status[STATUS_STALE_ANSWER] != seen_stale)
        fail($sformatf("%s: STATUS.STALE_ANSWER is %b, expected %b", where, status[STATUS_STALE_ANSWER], seen_stale));
      if (status[STATUS_CFG_OVERFLOW] != expect_cfg_overflow)
        fail($sformatf("%s: STATUS.CFG_OVERFLOW is %b, expected %b", where, status[STATUS_CFG_OVERFLOW],
                       expect_cfg_overflow));
      if (status[31:9] != 0)
        fail($sformatf("%s: STATUS %h has bits above 8 set", where, status));
    endtask

    // clear the sticky bits that write 1 to clear
    task clear_status();
      cfg_write(ADDR_STATUS, 32'h0000_00FE);
      seen_tag_parity = 0;
      seen_rejected = 0;
      seen_ecc_corrected = 0;
      seen_ecc_uncorrectable = 0;
      seen_done_ignored = 0;
      seen_bad_flit = 0;
      seen_stale = 0;
    endtask

    task expect_error_log(int class_code, bit [1:0] decoder, bit [22:0] page, bit check_page, string what);
      bit [31:0] log;
      cfg_read(ADDR_ERROR_LOG, log);
      if (log[2:0] != class_code[2:0] || (check_page && (log[4:3] != decoder || log[27:5] != page)))
        fail($sformatf("%s: ERROR_LOG %h (class %0d decoder %0d page %h), expected class %0d decoder %0d page %h",
                       what, log, log[2:0], log[4:3], log[27:5], class_code, decoder, page));
    endtask

    // ---------------------------------------------------------------------------------------------
    // traffic helpers

    bit [24:0] warm_pages[$];

    // one request to each page, so that later requests hit
    task warm(bit [24:0] keys[$], string what);
      foreach (keys[i])
        send_key(keys[i], 100);
      drain(what);
    endtask

    // pages of distinct sets in every decoder, all accessible, taking the halves in turn at 512 sets
    function void pick_warm_pages(int per_decoder, int first_set);
      warm_pages.delete();
      for (int d = 0; d < 4; d++) begin
        int found;
        found = 0;
        for (int s = first_set; s < 256 && found < per_decoder; s++) begin
          bit [24:0] key;
          key = page_key(2'(d), 23'(set_in_half(s, s % 2)));
          if (page_accessible(key)) begin
            warm_pages.push_back(key);
            found++;
          end
        end
      end
    endfunction

    // random requests over a set of pages
    function void random_traffic(bit [24:0] keys[$], int count, int allowed_percent = 90);
      for (int i = 0; i < count; i++)
        send_key(keys[random_below(keys.size())], allowed_percent);
    endfunction

    // one allowed request whose latency and tier transfer are measured
    int measured_sent = 0;

    function void send_measured(bit [24:0] key);
      longint hpa;
      hpa = hpa_of(int'(key[24:23]), key[22:0], 15'(random32()));
      send_word(random_opcode(), host_for(key, 1), hpa[45:0], 1);
      measured_sent++;
    endfunction

    // queue measured requests to one page and present them back to back
    task start_stream(bit [24:0] key, int count);
      measured_sent = 0;
      measured_hits = 0;
      latency_min = 0;
      latency_max = 0;
      host_gap_percent = 0;
      host_hold = 1;
      for (int i = 0; i < count; i++)
        send_measured(key);
      wait_core(2);
      host_hold = 0;
    endtask

    // wait for the measured requests alone, while others may stay held
    task wait_stream(string what, int limit = 4000);
      longint start;
      start = cycle;
      while (measured_hits < measured_sent && cycle - start < limit)
        @(posedge vif.core_clk);
      if (measured_hits < measured_sent)
        fail($sformatf("%s: %0d of %0d measured requests left within %0d cycles", what, measured_hits, measured_sent,
                       limit));
    endtask

    // the measured requests all took one latency and left one per cycle, so each read its bank in turn
    function void check_stream(int latency, string what);
      real window_ns;
      window_ns = (window_last - window_first) + real'(core_period_ps) / 1000.0;
      if (latency_min != latency || latency_max != latency ||
          window_ns > real'(measured_hits) * real'(core_period_ps) / 1000.0 + 0.001)
        fail($sformatf("%s: %0d hits took %0d to %0d edges over %0.3f ns, not %0d edges one per cycle", what,
                       measured_hits, latency_min, latency_max, window_ns, latency));
    endfunction

    // ---------------------------------------------------------------------------------------------
    // runs

    // wait for a condition on the bench state, polled each core cycle
    task wait_fills(bit [24:0] key, int count, int limit, string what);
      longint start;
      start = cycle;
      while (count_fills(key) < count && cycle - start < limit)
        @(posedge vif.core_clk);
      if (count_fills(key) < count)
        fail($sformatf("%s: no FILL_REQ for decoder %0d page %h within %0d cycles", what, key[24:23], key[22:0],
                       limit));
    endtask

    task wait_outputs(bit [24:0] key, int count, int limit, string what);
      longint start;
      start = cycle;
      while (outputs_of(key) < count && cycle - start < limit)
        @(posedge vif.core_clk);
      if (outputs_of(key) < count)
        fail($sformatf("%s: %0d of %0d requests to decoder %0d page %h left within %0d cycles", what, outputs_of(key),
                       count, key[24:23], key[22:0], limit));
    endtask

    task expect_fills(bit [24:0] key, int count, string what);
      if (count_fills(key) != count)
        fail($sformatf("%s: decoder %0d page %h had %0d fills, expected %0d", what, key[24:23], key[22:0],
                       count_fills(key), count));
    endtask

    function int open_fills();
      int n;
      n = 0;
      for (int e = 0; e < 8; e++)
        n += fill_open[e];
      return n;
    endfunction

    // move the queued answer of a page behind every other
    function void answer_last(bit [24:0] key);
      answer_t moved[$];
      for (int i = answers.size() - 1; i >= 0; i--)
        if (answers[i].kind == ANSWER_FILL && answers[i].key == key) begin
          moved.push_back(answers[i]);
          answers.delete(i);
        end
      foreach (moved[i])
        answers.push_back(moved[i]);
    endfunction

    // wait until vif.m2s_req_ready has stayed low for a number of cycles
    task wait_m2s_blocked(int cycles, int limit, string what);
      longint start;
      int low;
      start = cycle;
      low = 0;
      while (low < cycles && cycle - start < limit) begin
        @(posedge vif.core_clk);
        low = (vif.m2s_req_ready === 1'b0 && host_queue.size() > 0) ? low + 1 : 0;
      end
      if (low < cycles)
        fail($sformatf("%s: m2s_req_ready did not stay low", what));
    endtask

    // one request alone: hit or miss as the cache model predicts
    task probe(bit [24:0] key, string what);
      int predicted;
      int fills;
      predicted = cache.lookup(key);
      fills = count_fills(key);
      send_key(key, 100);
      drain(what);
      if (predicted >= 0 && count_fills(key) != fills)
        fail($sformatf("%s: decoder %0d page %h missed, expected a hit in way %0d", what, key[24:23], key[22:0],
                       predicted));
      if (predicted < 0 && count_fills(key) != fills + 1)
        fail($sformatf("%s: decoder %0d page %h hit, expected a miss", what, key[24:23], key[22:0]));
      if (predicted >= 0 && last_latency != 8)
        fail($sformatf("%s: a lone hit took %0d edges, expected 8", what, last_latency));
      if (predicted >= 0)
        cache.hit(key);
      else
        void'(cache.fill(key));
    endtask

    // many sets at once, one request in flight a set, each hit or miss as the cache model predicts
    task probe_sets(bit [24:0] pages[$], int per_set, int total, string what);
      int lanes;
      bit busy[$];
      bit [24:0] lane_key[$];
      int lane_fills[$];
      int lane_outputs[$];
      int lane_prediction[$];
      int issued;
      int finished;
      longint start;
      lanes = pages.size() / per_set;
      for (int l = 0; l < lanes; l++) begin
        busy.push_back(0);
        lane_key.push_back('0);
        lane_fills.push_back(0);
        lane_outputs.push_back(0);
        lane_prediction.push_back(0);
      end
      issued = 0;
      finished = 0;
      start = cycle;
      while (finished < total && cycle - start < 200000) begin
        for (int l = 0; l < lanes; l++) begin
          if (busy[l] && outputs_of(lane_key[l]) > lane_outputs[l]) begin
            if (lane_prediction[l] >= 0 && count_fills(lane_key[l]) != lane_fills[l])
              fail($sformatf("%s: decoder %0d page %h missed, expected a hit in way %0d", what, lane_key[l][24:23],
                             lane_key[l][22:0], lane_prediction[l]));
            if (lane_prediction[l] < 0 && count_fills(lane_key[l]) != lane_fills[l] + 1)
              fail($sformatf("%s: decoder %0d page %h hit, expected a miss", what, lane_key[l][24:23],
                             lane_key[l][22:0]));
            if (lane_prediction[l] >= 0)
              cache.hit(lane_key[l]);
            else
              void'(cache.fill(lane_key[l]));
            busy[l] = 0;
            finished++;
          end
          if (!busy[l] && issued < total && chance(50)) begin
            lane_key[l] = pages[l * per_set + random_below(per_set)];
            lane_prediction[l] = cache.lookup(lane_key[l]);
            lane_fills[l] = count_fills(lane_key[l]);
            lane_outputs[l] = outputs_of(lane_key[l]);
            send_key(lane_key[l], 100);
            busy[l] = 1;
            issued++;
          end
        end
        @(posedge vif.core_clk);
      end
      if (finished < total)
        fail($sformatf("%s: %0d of %0d probes finished", what, finished, total));
    endtask

    // a private page no request has touched yet
    function bit [24:0] fresh_private_page(int d, int set);
      bit [24:0] key;
      for (int i = 0; i < 64; i++) begin
        key = fresh_page(d, set);
        if (current_state(key) == STATE_PRIVATE)
          return key;
      end
      return key;
    endfunction

    // a page no request has touched yet, in a given decoder and set
    int fresh_tag_next = 40;

    // Wrap the fresh tags inside decoder 1's window, which holds 174,762 pages of the standard decoders. At
    // 512 sets a long run reaches the wrap, and the pages that it filled before are then skipped.
    localparam int FRESH_TAGS = 174000 / SETS;

    function bit [24:0] fresh_page(int d, int set);
      for (int i = 0; i < 200; i++) begin
        bit [24:0] key;
        key = page_key(2'(d), 23'(set + SETS * (fresh_tag_next % FRESH_TAGS)));
        fresh_tag_next++;
        if (page_accessible(key) && count_fills(key) == 0)
          return key;
      end
      return page_key(2'(d), 23'(set + SETS * (fresh_tag_next % FRESH_TAGS)));
    endfunction

    // fresh page whose descriptor frame has one bit set
    function bit [24:0] fresh_page_frame_bit(int d, int set, int frame_bit);
      bit [24:0] key;
      bit [26:0] frame;
      for (int i = 0; i < 64; i++) begin
        key = fresh_page(d, set);
        frame = current_frame(key);
        if (frame[frame_bit])
          return key;
      end
      fail($sformatf("bench error: no fresh page in decoder %0d set %0d with frame bit %0d set", d, set, frame_bit));
      return key;
    endfunction

    // set with a low index in the half that page[8] names, the index itself at 256 sets
    function int set_in_half(int set, bit half);
      return SETS > 256 ? set + 256 * half : set;
    endfunction

    // fresh page with a given page[8], which is the half at 512 sets and the lowest tag bit at 256
    function bit [24:0] fresh_page_bit8(int d, int set, bit bit8);
      bit [24:0] key;
      for (int i = 0; i < 64; i++) begin
        key = fresh_page(d, set_in_half(set, bit8));
        if (key[8] == bit8)
          return key;
      end
      return key;
    endfunction

    // fresh accessible page with page[8] clear, and its twin with page[8] set
    function void fresh_twins(int d, int set, output bit [24:0] low, output bit [24:0] high);
      for (int i = 0; i < 64; i++) begin
        low = fresh_page_bit8(d, set, 0);
        high = low | 25'h100;
        if (page_accessible(high) && count_fills(high) == 0 && page_in_window(high))
          return;
      end
      fail($sformatf("bench error: no fresh accessible twin pages in decoder %0d set %0d", d, set));
    endfunction

    // ---------------------------------------------------------------------------------------------
    // workload: sustained hits, latency and throughput

    task run_workload();
      bit [24:0] keys[$];
      int hits_wanted;
      int fills_before;
      real window_ns;
      real throughput;
      watchdog_cycles = 80000;
      hits_wanted = 4000;

      begin_scenario("workload_setup", "four decoders with 1, 3, 12 and 16 ways");
      setup_standard_decoders();
      pick_warm_pages(48, 0);
      keys = warm_pages;

      begin_scenario("workload_warm", "one miss per page");
      fill_delay_min = 4;
      fill_delay_max = 30;
      host_gap_percent = 0;
      warm(keys, "warm-up");
      drain_noc("warm-up");

      begin_scenario("workload_hits", "sustained hits at one per cycle, DR-8");
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      fills_before = fills_total;
      host_hold = 1;
      for (int i = 0; i < hits_wanted; i++) begin
        host_item_t item;
        bit [24:0] key;
        longint hpa;
        key = keys[random_below(keys.size())];
        hpa = hpa_of(int'(key[24:23]), key[22:0], 15'(random32()));
        send_word(random_opcode(), host_for(key, 1), hpa[45:0], 1);
      end
      wait_core(2);
      host_hold = 0;
      drain("hit stream");
      if (fills_total != fills_before)
        fail($sformatf("%0d fills during the hit stream", fills_total - fills_before));
      if (measured_hits != hits_wanted)
        fail($sformatf("%0d of %0d measured hits left", measured_hits, hits_wanted));
      window_ns = (window_last - window_first) + real'(core_period_ps) / 1000.0;
      throughput = 64.0 * real'(measured_hits) / window_ns;
      note($sformatf("%0d hits in %0.3f ns, latency %0d to %0d cycles", measured_hits, window_ns, latency_min,
                     latency_max));
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      $display("FIGURE hit_throughput_gbps %0.3f", throughput);
      $display("FIGURE hit_window_start_ns %0.3f", window_first);
      $display("FIGURE hit_window_end_ns %0.3f", window_last);
      if (latency_max > 9)
        fail($sformatf("hit latency %0d cycles exceeds 9", latency_max));
      if (window_ns > real'(measured_hits) * real'(core_period_ps) / 1000.0 + 0.001)
        fail("the hit stream had a bubble: hits are not one per cycle");

      begin_scenario("workload_mixed", "misses, set conflicts and a migration after the window");
      host_gap_percent = 10;
      fill_delay_min = 10;
      fill_delay_max = 80;
      for (int i = 0; i < 24; i++)
        keys.push_back(page_key(2'(i % 4), 23'((i % 6) + 256 * (1 + i / 6))));
      random_traffic(keys, 1200);
      wait_core(200);
      migrate(0, keys[3], 27'h123_4567, 1, 60);
      random_traffic(keys, 300);
      drain("mixed traffic");
      drain_noc("mixed traffic");
      check_counters("workload");
    endtask

    // ---------------------------------------------------------------------------------------------
    // misses and fills

    // page cached in one way of every set of one parity, in every bank
    function void cached_pages(bit parity, int way, output bit [24:0] pages[$]);
      pages.delete();
      for (int d = 0; d < 4; d++)
        for (int set = int'(parity); set < SETS; set += 2) begin
          int index;
          index = d * SETS + set;
          if (!cache.way_valid.exists(index) || !cache.way_valid[index][way]) begin
            fail($sformatf("bench error: decoder %0d set %0d has no page in way %0d", d, set, way));
            continue;
          end
          pages.push_back(cache.way_page[index][way]);
        end
    endfunction

    // send one request to each page, then judge every hit and miss by the cache model
    task lru_round(bit [24:0] keys[$], string what);
      int predicted[$];
      int fills[$];
      note($sformatf("%s: one request to each of %0d pages", what, keys.size()));
      foreach (keys[i]) begin
        predicted.push_back(cache.lookup(keys[i]));
        fills.push_back(count_fills(keys[i]));
        send_key(keys[i], 100);
      end
      drain(what, 200000);
      foreach (keys[i]) begin
        bit [24:0] key;
        key = keys[i];
        if (predicted[i] >= 0 && count_fills(key) != fills[i])
          fail($sformatf("%s: decoder %0d page %h missed, expected a hit in way %0d", what, key[24:23], key[22:0],
                         predicted[i]));
        if (predicted[i] < 0 && count_fills(key) != fills[i] + 1)
          fail($sformatf("%s: decoder %0d page %h hit, expected a miss", what, key[24:23], key[22:0]));
        if (predicted[i] >= 0)
          cache.hit(key);
        else
          void'(cache.fill(key));
      end
    endtask

    task run_misses_fills();
      bit [24:0] a;
      bit [24:0] b;
      bit [24:0] c;
      bit [24:0] keys[$];
      longint start_count;
      watchdog_cycles = 150000;
      setup_standard_decoders();
      fill_delay_min = 10;
      fill_delay_max = 60;

      begin_scenario("dr1_back_to_back_misses", "DR-1: one fill for a run of misses to one page");
      host_gap_percent = 0;
      a = fresh_page(0, 11);
      for (int i = 0; i < 8; i++)
        send_key(a, 100);
      drain("back-to-back misses");
      expect_fills(a, 1, "back-to-back misses");

      begin_scenario("dr1_release_race", "DR-1: requests that reach the decision as their page is released");
      for (int round = 0; round < 8; round++) begin
        b = fresh_page(1, 20 + round);
        fill_hold = 1;
        for (int i = 0; i < 3; i++)
          send_key(b, 100);
        wait_fills(b, 1, 2000, "release race");
        wait_core(20);
        fill_hold = 0;
        while (!fill_delivered.exists(b))
          @(posedge vif.core_clk);
        wait_core(round);
        for (int i = 0; i < 3; i++)
          send_key(b, 100);
        wait_core(random_range(0, 6));
        send_key(b, 100);
        drain("release race");
        expect_fills(b, 1, "release race");
      end

      // Seven held fills take entries 0 to 6, so each page below takes entry 7 with a frame whose bit 23 is set.
      // With one request parked the entry frees soon after its tag write, and the offsets move the later
      // requests across the entry's stored descriptor, a tag write between bank read and decision, and the cache.
      begin_scenario("release_race_last_entry", "requests sent 0 to 15 cycles after the fill data of a page in the last fill entry leave with its descriptor and send no second fill");
      begin
        bit [24:0] held[$];
        for (int i = 0; i < 7; i++) begin
          held.push_back(fresh_page(i % 4, 40 + i));
          held_pages[held[i]] = 1;
          send_key(held[i], 100);
          wait_fills(held[i], 1, 2000, "last fill entry");
        end
        for (int offset = 0; offset < 16; offset++) begin
          b = fresh_page_frame_bit(offset % 4, 48 + offset, 23);
          held_pages[b] = 1;
          send_key(b, 100);
          wait_fills(b, 1, 2000, "last fill entry");
          if (!fill_open[7] || fill_open_key[7] != b)
            fail($sformatf("bench error: decoder %0d page %h did not take fill entry 7", b[24:23], b[22:0]));
          wait_core(20);
          held_pages.delete(b);
          while (!fill_delivered.exists(b))
            @(posedge vif.core_clk);
          wait_core(offset);
          send_key(b, 100);
          send_key(b, 100);
          wait_outputs(b, 3, 2000, "last fill entry");
          expect_fills(b, 1, $sformatf("last fill entry, requests %0d cycles after the fill data", offset));
          wait_core(10);
        end
        note("releasing the seven held fills");
        foreach (held[i])
          held_pages.delete(held[i]);
        drain("last fill entry");
        drain_noc("last fill entry");
      end

      begin_scenario("dr2_same_set_misses", "DR-2: two misses in one set answered in reverse order, then LRU");
      a = fresh_page(2, 37);
      b = fresh_page(2, 37);
      c = fresh_page(2, 37);
      fill_hold = 1;
      send_key(a, 100);
      send_key(b, 100);
      wait_fills(a, 1, 2000, "same-set misses");
      wait_fills(b, 1, 2000, "same-set misses");
      wait_noc(80);
      answer_last(a);
      answer_shuffle = 0;
      fill_hold = 0;
      drain("same-set misses");
      answer_shuffle = 1;
      expect_fills(a, 1, "same-set misses");
      expect_fills(b, 1, "same-set misses");
      send_key(a, 100);
      drain("LRU");
      send_key(b, 100);
      drain("LRU");
      expect_fills(a, 1, "hit on the first way");
      expect_fills(b, 1, "hit on the second way");
      send_key(c, 100);
      drain("LRU");
      expect_fills(c, 1, "third page of the set");
      send_key(b, 100);
      drain("LRU");
      expect_fills(b, 1, "most recently used page kept");
      send_key(a, 100);
      drain("LRU");
      expect_fills(a, 2, "least recently used page evicted");
      send_key(b, 100);
      drain("LRU");
      expect_fills(b, 1, "most recently used page kept");
      send_key(c, 100);
      drain("LRU");
      expect_fills(c, 2, "least recently used page evicted");

      begin_scenario("dr3_fill_entry_exhaustion", "DR-3: ten misses with eight fill entries");
      keys.delete();
      for (int i = 0; i < 10; i++)
        keys.push_back(fresh_page(3, 100 + i));
      fill_hold = 1;
      foreach (keys[i])
        send_key(keys[i], 100);
      wait_core(400);
      if (open_fills() != 8)
        fail($sformatf("%0d fills out with ten pages missing, expected all 8 entries in use", open_fills()));
      for (int i = 8; i < 10; i++)
        for (int j = 0; j < 3; j++)
          send_key(keys[i], 100);
      wait_core(50);
      begin
        int first;
        first = fill_sequence.size();
        fill_hold = 0;
        drain("fill entry exhaustion");
        foreach (keys[i])
          expect_fills(keys[i], 1, "fill entry exhaustion");
        if (fill_sequence.size() != first + 2 || fill_sequence[first] != keys[8] || fill_sequence[first + 1] != keys[9])
          fail("the two pages parked without a fill did not get the freed entries in the order they waited");
      end

      begin_scenario("lru_rules", "LRU updated by hits and fills of its own set and bank only, one set in each eighth of the sets");
      for (int group = 0; group < 8; group++) begin
        bit [24:0] pa[4];
        bit [24:0] pb[4];
        bit [24:0] pc[4];
        bit [24:0] pd[4];
        int order[4];
        int set;
        set = group * (SETS / 8) + 7 + group;
        for (int i = 0; i < 4; i++)
          order[i] = (group + i) % 4;
        foreach (order[i]) begin
          pa[order[i]] = fresh_page(order[i], set);
          pb[order[i]] = fresh_page(order[i], set);
          pc[order[i]] = fresh_page(order[i], set);
          pd[order[i]] = fresh_page(order[i], set);
        end
        foreach (order[i]) begin
          send_key(pa[order[i]], 100);
          drain("LRU rules");
          send_key(pb[order[i]], 100);
          drain("LRU rules");
          send_key(pa[order[i]], 100);
          drain("LRU rules");
        end
        foreach (order[i]) begin
          send_key(pc[order[i]], 100);
          drain("LRU rules");
        end
        foreach (order[i]) begin
          send_key(pb[order[i]], 100);
          drain("LRU rules");
          expect_fills(pb[order[i]], 2, "page not hit since its fill was the LRU way");
        end
        foreach (order[i]) begin
          send_key(pd[order[i]], 100);
          drain("LRU rules");
        end
        foreach (order[i]) begin
          send_key(pd[order[i]], 100);
          drain("LRU rules");
          expect_fills(pd[order[i]], 1, "page just filled is kept");
          send_key(pc[order[i]], 100);
          drain("LRU rules");
          expect_fills(pc[order[i]], 2, "page filled before the last two fills evicted");
          expect_fills(pa[order[i]], 1, "LRU rules");
        end
      end

      begin_scenario("lru_random_sequence", "three pages in each of two sets of every bank and LRU group, one request in flight a set, each hit or miss as the cache model predicts");
      begin
        bit [24:0] pages[$];
        for (int d = 0; d < 4; d++)
          for (int group = 0; group < 8; group++)
            for (int k = 0; k < 2; k++)
              for (int i = 0; i < 3; i++)
                pages.push_back(fresh_page(d, (SETS / 8) * group + 28 + k));
        probe_sets(pages, 3, 1600, "LRU sequence");
      end

      begin_scenario("lru_one_at_a_time", "one request in the whole block at a time over three pages in each of four sets, each hit or miss as the cache model predicts");
      begin
        bit [24:0] pages[$];
        for (int d = 0; d < 4; d++)
          for (int i = 0; i < 3; i++)
            pages.push_back(fresh_page(d, (SETS / 8) * (2 * d + 1) + 26));
        for (int n = 0; n < 160; n++)
          probe(pages[random_below(pages.size())], "LRU one at a time");
      end

      begin_scenario("parking_full", "rule 2: a full parking buffer drops m2s_req_ready");
      a = fresh_page(0, 140);
      fill_hold = 1;
      start_count = accepted_count;
      for (int i = 0; i < 48; i++)
        send_key(a, 100);
      wait_m2s_blocked(60, 3000, "parking buffer full");
      note($sformatf("%0d requests accepted before m2s_req_ready fell", accepted_count - start_count));
      if (accepted_count - start_count < 12 || accepted_count - start_count > PARK_DEPTH_DEFAULT + 16)
        fail($sformatf("%0d requests accepted to one missing page before backpressure", accepted_count - start_count));
      fill_hold = 0;
      drain("parking buffer full");
      expect_fills(a, 1, "parking buffer full");

      // Hits need no parking entry, but m2s_req_ready must still stay low while the buffer is full.
      begin_scenario("parking_full_before_hits", "rule 2: a full parking buffer holds m2s_req_ready low for hits queued behind the misses");
      a = fresh_page(0, 143);
      b = fresh_page(1, 144);
      send_key(b, 100);
      drain("parking buffer full before hits");
      fill_hold = 1;
      start_count = accepted_count;
      for (int i = 0; i < PARK_DEPTH_DEFAULT; i++)
        send_key(a, 100);
      for (int i = 0; i < 40; i++)
        send_key(b, 100);
      wait_m2s_blocked(100, 3000, "parking buffer full before hits");
      note($sformatf("%0d requests accepted and %0d hits delivered before m2s_req_ready fell",
                     accepted_count - start_count, outputs_of(b) - 1));
      fill_hold = 0;
      drain("parking buffer full before hits");
      expect_fills(a, 1, "parking buffer full before hits");
      expect_fills(b, 1, "hits behind a full parking buffer");

      begin_scenario("dr4_release_against_hits", "DR-4: a release is not starved by a stream of hits");
      a = fresh_page(0, 150);
      b = fresh_page(1, 151);
      send_key(a, 100);
      drain("hit page warm-up");
      fill_hold = 1;
      for (int i = 0; i < 5; i++)
        send_key(b, 100);
      wait_fills(b, 1, 2000, "release against hits");
      host_hold = 1;
      for (int i = 0; i < 600; i++)
        send_key(a, 100);
      host_hold = 0;
      wait_core(100);
      fill_hold = 0;
      while (!fill_delivered.exists(b))
        @(posedge vif.core_clk);
      wait_outputs(b, 5, 150, "release against hits");
      if (host_queue.size() == 0)
        fail("the hit stream ended before the release could be judged");
      drain("release against hits");

      begin_scenario("case1_fill_entry_kept", "second-review case 1: parked requests keep their fill's descriptor");
      a = fresh_page(2, 160);
      near_policy = READY_LOW;
      far_policy = READY_LOW;
      for (int i = 0; i < 6; i++)
        send_key(a, 100);
      while (!fill_delivered.exists(a))
        @(posedge vif.core_clk);
      for (int i = 0; i < 10; i++)
        send_key(fresh_page(i % 4, 170 + i), 100);
      wait_core(400);
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      drain("fill entry kept");
      drain_noc("fill entry kept");

      begin_scenario("sr1_far_blocked_near_hits", "second-review case 1: far page parked behind a blocked far port while near hits pass");
      a = fresh_page_on(3, 163, 1);
      b = fresh_page_on(0, 164, 0);
      send_key(b, 100);
      drain("far blocked warm-up");
      far_policy = READY_LOW;
      for (int i = 0; i < 6; i++)
        send_key(a, 100);
      wait_fills(a, 1, 2000, "far blocked");
      for (int i = 0; i < 200; i++) begin
        send_key(b, 100);
        if (i % 20 == 0)
          send_key(fresh_page_on(i % 4, 165 + i / 20, 0), 100);
      end
      wait_core(600);
      far_policy = READY_HIGH;
      drain("far blocked");
      drain_noc("far blocked");

      begin_scenario("rejects_through_fills", "streams of rejected requests across the fill answer of an idle block: released ones and ones that meet the fill entry's data");
    fill_delay_min = 4;
    fill_delay_max = 16;
    host_gap_percent = 0;
    for (int i = 0; i < 16; i++) begin
      bit [24:0] key;
      for (int tries = 0; tries < 200; tries++) begin
        key = fresh_page(i % 4, 210 + i);
        if (current_state(key) != STATE_SHARED)
          break;
      end
      for (int k = 0; k < 40; k++)
        send_key(key, (k % 5 == 4 && current_state(key) == STATE_PRIVATE) ? 100 : 0);
      drain("rejects through fills");
      drain_noc("rejects through fills");
    end
    fill_delay_min = 10;
    fill_delay_max = 60;

    begin_scenario("random_misses", "misses answered out of order, pages passing each other");
      keys.delete();
      for (int d = 0; d < 4; d++)
        for (int s = 0; s < 6; s++)
          for (int t = 0; t < 3; t++)
            keys.push_back(page_key(2'(d), 23'(set_in_half(200 + s, s % 2) + SETS * (60 + t))));
      host_gap_percent = 20;
      fill_delay_min = 10;
      fill_delay_max = 200;
      near_policy = READY_RANDOM;
      far_policy = READY_RANDOM;
      near_ready_percent = 80;
      far_ready_percent = 80;
      random_traffic(keys, 2000, 85);
      drain("random misses", 60000);
      drain_noc("random misses");
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      check_counters("misses_fills");

      // Fill two other pages first, so that the set holds a known pair with a known LRU way whatever earlier
      // scenarios left in it.
      begin_scenario("bit8_twins", "two pages that differ only in page[8] share a set at 256 sets and take one set in each half at 512");
      host_gap_percent = 0;
      fill_delay_min = 6;
      fill_delay_max = 30;
      for (int d = 0; d < 4; d++) begin
        bit [24:0] older;
        bit [24:0] kept;
        bit [24:0] low;
        bit [24:0] high;
        int set;
        set = (d == 0) ? 0 : (d == 3) ? 255 : 77 * d;
        older = fresh_page_bit8(d, set, 0);
        kept = fresh_page_bit8(d, set, 0);
        fresh_twins(d, set, low, high);
        note($sformatf("decoder %0d: pages %h and %h beside twins %h and %h", d, older[22:0], kept[22:0], low[22:0],
                       high[22:0]));
        send_key(older, 100);
        drain("twins: first page of the set");
        send_key(kept, 100);
        drain("twins: second page of the set");
        send_key(low, 100);
        drain("twins: low twin");
        expect_fills(low, 1, "low twin misses");
        send_key(high, 100);
        drain("twins: high twin");
        expect_fills(high, 1, "high twin misses");
        send_key(low, 100);
        drain("twins: low twin again");
        expect_fills(low, 1, "low twin hits after the high twin's fill");
        send_key(high, 100);
        drain("twins: high twin again");
        expect_fills(high, 1, "high twin hits after its fill");
        send_key(kept, 100);
        drain("twins: second page again");
        expect_fills(kept, SETS > 256 ? 1 : 2,
                     SETS > 256 ? "the high twin went to the other half and left the set alone"
                                : "the high twin shared the set and evicted the LRU page");
      end

      begin_scenario("high_half_fills", "back-to-back misses, fills and hits of pages with page[8] set, beside their twins, in the first, last and other sets of every bank");
      begin
        bit [24:0] pages[$];
        int sets[5];
        sets = '{0, 1, 100, 254, 255};
        for (int d = 0; d < 4; d++)
          foreach (sets[i]) begin
            bit [24:0] low;
            bit [24:0] high;
            fresh_twins(d, sets[i] + (i == 2 ? d : 0), low, high);
            pages.push_back(high);
            pages.push_back(low);
          end
        foreach (pages[i])
          send_key(pages[i], 100);
        drain("high-half fills");
        drain_noc("high-half fills");
        foreach (pages[i])
          expect_fills(pages[i], 1, "first access of a high-half page or its twin");
        random_traffic(pages, 400, 100);
        drain("high-half hits");
        foreach (pages[i])
          expect_fills(pages[i], 1, "a high-half page and its twin both stay cached");
      end
      check_counters("misses_fills, high half");

      // Every set takes each step at once, so the hits of a step pass the LRU bits of every other set of the
      // group while those sets are in use. The first two fills leave pages A and B in the set whatever it held.
      begin_scenario("lru_every_set", "pages A, B, A, C, D, C in every set of every bank: the hit and each fill move the LRU way as the cache model predicts");
      fill_delay_min = 4;
      fill_delay_max = 12;
      begin
        bit [24:0] pages[$];
        bit [24:0] keys[$];
        int steps[6];
        steps = '{0, 1, 0, 2, 3, 2};
        for (int d = 0; d < 4; d++)
          for (int set = 0; set < SETS; set++)
            for (int k = 0; k < 4; k++)
              pages.push_back(fresh_page(d, set));
        foreach (steps[n]) begin
          keys.delete();
          for (int i = steps[n]; i < pages.size(); i += 4)
            keys.push_back(pages[i]);
          lru_round(keys, $sformatf("LRU of every set, step %0d", n));
        end
        drain_noc("LRU of every set");
      end

      // A hit writes the LRU bit of its own set alone, in a gated group of 32 sets. Hits of one way in every
      // set of one parity leave the other parity's sets with the opposite LRU way, so a miss there shows
      // which way it took.
      begin_scenario("lru_neighbour_hits", "way 1 hits in the even sets and way 0 hits in the odd sets of every bank, then a miss and a hit in each set of one parity after hits in the other");
      begin
        bit [24:0] keys[$];
        bit [24:0] even_hits[$];
        bit [24:0] odd_hits[$];
        cached_pages(0, 1, even_hits);
        cached_pages(1, 0, odd_hits);
        lru_round(even_hits, "LRU neighbours, way 1 hits in the even sets");
        lru_round(odd_hits, "LRU neighbours, way 0 hits in the odd sets");
        keys.delete();
        foreach (even_hits[i])
          keys.push_back(fresh_page(int'(even_hits[i][24:23]), int'(even_hits[i][22:0] % SETS)));
        lru_round(keys, "LRU neighbours, misses in the even sets");
        lru_round(even_hits, "LRU neighbours, way 1 hits again in the even sets");
        keys.delete();
        foreach (odd_hits[i])
          keys.push_back(fresh_page(int'(odd_hits[i][24:23]), int'(odd_hits[i][22:0] % SETS)));
        lru_round(keys, "LRU neighbours, misses in the odd sets");
        lru_round(odd_hits, "LRU neighbours, way 0 hits again in the odd sets");
        drain_noc("LRU neighbours");
      end
      check_counters("misses_fills, LRU of every set");
    endtask

    // ---------------------------------------------------------------------------------------------
    // decoders, interleave and registers

    task send_window_sample(int d, decoder_t dec, int pages);
      longint units;
      longint dpa_pages;
      int n;
      n = ways_of(dec.ways_code);
      units = longint'(dec.limit) - longint'(dec.base) + 1;
      dpa_pages = (units * 128) / n;
      if (dpa_pages > (longint'(1) << 23))
        dpa_pages = longint'(1) << 23;
      for (int i = 0; i < pages; i++) begin
        longint hpa;
        bit [22:0] page;
        page = 23'(longint'(random32()) % dpa_pages);
        hpa = hpa_of(d, page, 15'(random32()));
        if (hpa >= 0)
          send_word(random_opcode(), host_for(page_key(2'(d), page), 90), hpa[45:0], 0);
      end
      for (int i = 0; i < 4; i++) begin
        longint top;
        top = longint'(dec.base) + longint'(random32()) % units;
        send_word(random_opcode(), 12'(random_below(16)), 46'((top << 22) | (longint'(random32()) & 64'h3F_FFFF)), 0);
      end
      if (dec.base != 0)
        send_word(random_opcode(), 12'(random_below(16)), 46'((longint'(dec.base) << 22) - 1), 0);
      if (dec.limit != 24'hFFFFFF)
        send_word(random_opcode(), 12'(random_below(16)), 46'((longint'(dec.limit) + 1) << 22), 0);
      send_word(random_opcode(), 12'(random_below(16)), 46'(((longint'(dec.limit) + 1) << 22) - 1), 0);
    endtask

    task run_interleave();
      int codes[8];
      decoder_t dec;
      bit [31:0] data;
      bit ok;
      watchdog_cycles = 300000;
      codes = '{0, 1, 2, 3, 4, 8, 9, 10};
      fill_delay_min = 4;
      fill_delay_max = 20;

      begin_scenario("registers", "read-back masks, reserved and unknown addresses, ID");
      for (int d = 0; d < 4; d++) begin
        cfg_write(8'(4 * d), 32'hFFFF_FFFE);
        expect_register(8'(4 * d), 32'hFFFF_FFFF, 32'h000F_07F0, "DEC_CTRL read-back");
        cfg_write(8'(4 * d + 1), 32'hFFFF_FFFF);
        expect_register(8'(4 * d + 1), 32'hFFFF_FFFF, 32'h00FF_FFFF, "DEC_BASE read-back");
        cfg_write(8'(4 * d + 2), 32'hA5A5_A5A5);
        expect_register(8'(4 * d + 2), 32'hFFFF_FFFF, 32'h00A5_A5A5, "DEC_LIMIT read-back");
        cfg_write(8'(4 * d + 3), 32'hFFFF_FFFF);
        expect_register(8'(4 * d + 3), 32'hFFFF_FFFF, 32'h0, "reserved decoder word");
        data = random32();
        cfg_write(8'(4 * d + 1), data);
        expect_register(8'(4 * d + 1), 32'hFFFF_FFFF, data & 32'h00FF_FFFF, "DEC_BASE read-back");
        cfg_write(8'(4 * d), 32'h0);
      end
      cfg_access(0, 8'h20, 32'b0, data, ok);
      cfg_access(1, 8'h7F, 32'hFFFF_FFFF, data, ok);
      cfg_access(0, 8'hFF, 32'b0, data, ok);
      cfg_access(0, 8'h19, 32'b0, data, ok);
      cfg_write(ADDR_ID, 32'h0);
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
      cfg_write(ADDR_ECC_INJECT, 32'hFFFF_FFFE);
      expect_register(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0000_01FE, "ECC_INJECT read-back");
      cfg_write(ADDR_ECC_INJECT, 32'h0);
      expect_register(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0, "ECC_INJECT cleared");

      begin_scenario("register_isolation", "a write to one register changes no other");
      begin
        bit [7:0] addresses[$];
        bit [31:0] expected[bit [7:0]];
        for (int d = 0; d < 4; d++)
          for (int k = 0; k < 3; k++)
            addresses.push_back(8'(4 * d + k));
        addresses.push_back(ADDR_ECC_INJECT);
        for (int d = 0; d < 4; d++) begin
          expected[8'(4 * d)] = dec_ctrl[d];
          expected[8'(4 * d + 1)] = dec_base[d];
          expected[8'(4 * d + 2)] = dec_limit[d];
        end
        expected[ADDR_ECC_INJECT] = 0;
        for (int round = 0; round < 2; round++) begin
          foreach (addresses[i]) begin
            bit [31:0] value;
            bit [31:0] mask;
            value = random32();
            if (addresses[i] == ADDR_ECC_INJECT)
              value[0] = 0;
            if (addresses[i] < 8'h10 && addresses[i][1:0] == 2'd0)
              value[0] = 0;
            mask = (addresses[i] == ADDR_ECC_INJECT) ? 32'h1FF :
                   (addresses[i][1:0] == 2'd0) ? 32'h000F_07F1 : 32'h00FF_FFFF;
            cfg_write(addresses[i], value);
            expected[addresses[i]] = value & mask;
            foreach (addresses[j])
              expect_register(addresses[j], 32'hFFFF_FFFF, expected[addresses[j]], "register after a write to another");
          end
        end
        foreach (addresses[i])
          cfg_write(addresses[i], 32'b0);
      end

      begin_scenario("disabled_windows", "a disabled decoder matches nothing in its window");
      setup_standard_decoders();
      for (int d = 0; d < 4; d++) begin
        disable_decoder(d);
        for (int i = 0; i < 6; i++)
          send_page(d, 23'(random_below(4096)), 100);
        drain("disabled windows");
        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "request in the window of a disabled decoder");
        program_decoder(d, standard_decoder(d));
      end
      for (int d = 0; d < 4; d++)
        disable_decoder(d);

      begin_scenario("interleave_sweep", "every ways and granularity code, position and window misses");
      foreach (codes[c]) begin
        for (int g = 0; g < 7; g++) begin
          int n;
          bit [23:0] base;
          bit [23:0] span;
          n = ways_of(4'(codes[c]));
          base = 24'(random32() % 32'h00FF_0000);
          span = 24'(random_below(4) == 0 ? random_below(1 << 16) : random_below(64));
          dec = make_decoder(1, 4'(codes[c]), 3'(g), 4'(random_below(n)), base, base + span);
          program_decoder(0, dec);
          send_window_sample(0, dec, 8);
          drain("interleave sweep");
        end
        note($sformatf("ways code %0d (%0d ways) done", codes[c], ways_of(4'(codes[c]))));
      end

      begin_scenario("window_edges", "base and limit of every decoder with random window bits");
      for (int trial = 0; trial < 6; trial++) begin
        for (int d = 0; d < 4; d++) begin
          bit [23:0] base;
          bit [23:0] span;
          int code;
          int n;
          for (int e = 0; e < 4; e++)
            if (e != d && dec_ctrl[e][0])
              disable_decoder(e);
          code = codes[random_below(8)];
          n = ways_of(4'(code));
          base = 24'(1 + random32() % 32'h00FE_0000);
          span = 24'(random32() % 32'h0001_0000);
          dec = make_decoder(1, 4'(code), 3'(random_below(7)), 4'(random_below(n)), base, base + span);
          program_decoder(d, dec);
          send_word(random_opcode(), 12'(random32()), 46'((longint'(dec.base) << 22) - 1 - (longint'(random32()) & 64'hFF_FFFF)), 0);
          drain("window edges");
          expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "below the window base");
          send_word(random_opcode(), 12'(random32()), 46'(longint'(dec.base) << 22), 0);
          send_word(random_opcode(), 12'(random32()), 46'(((longint'(dec.limit) + 1) << 22) - 1), 0);
          drain("window edges");
          send_word(random_opcode(), 12'(random32()), 46'(((longint'(dec.limit) + 1) << 22) + (longint'(random32()) & 64'hFF_FFFF)), 0);
          drain("window edges");
          if (dec.limit != 24'hFFFFFF)
            expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "above the window limit");
          send_word(random_opcode(), 12'(random32()), 46'((longint'(dec.limit) << 22) | (longint'(random32()) & 64'h3F_FFFF)), 0);
          send_window_sample(d, dec, 3);
          drain("window edges");
        end
      end
      for (int d = 0; d < 4; d++)
        disable_decoder(d);

      begin_scenario("divide_by_three", "exact division for 3, 6 and 12 ways at chunk extremes");
      for (int c = 5; c < 8; c++) begin
        for (int g = 0; g < 7; g += 3) begin
          int n;
          longint top_chunk;
          n = ways_of(4'(codes[c]));
          dec = make_decoder(1, 4'(codes[c]), 3'(g), 4'(random_below(n)), 24'h0, 24'hFFFFFF);
          program_decoder(0, dec);
          top_chunk = longint'(1) << (44 - g);
          for (int i = 0; i < 24; i++) begin
            longint chunk;
            longint q;
            case (i % 8)
              0: chunk = top_chunk - 1 - random_below(3);
              1: chunk = (top_chunk / 3) * 3 + random_below(3) - 3;
              2: chunk = random_below(64);
              3: chunk = (longint'(random32()) << 12) % top_chunk;
              4: chunk = longint'(64'h5555_5555_5555) % top_chunk;
              5: chunk = longint'(64'hAAAA_AAAA_AAAA) % top_chunk;
              default: begin
                q = (longint'(random32()) % ((longint'(1) << (30 - g)) / n)) ;
                chunk = q * n + dec.position;
              end
            endcase
            if (i % 8 < 6 && chance(50))
              chunk = (chunk / n) * n + dec.position;
            if (chunk >= top_chunk || chunk < 0)
              chunk = top_chunk - 1;
            send_word(random_opcode(), 12'(random_below(16)),
                      46'((chunk << (2 + g)) | (longint'(random32()) & ((longint'(4) << g) - 1))), 0);
          end
          drain("divide by three");
        end
      end

      begin_scenario("window_priority", "lowest decoder wins, illegal codes, disabled decoders");
      program_decoder(0, make_decoder(1, 4'd0, 3'd1, 4'd0, 24'h000100, 24'h0001FF));
      program_decoder(1, make_decoder(1, 4'd1, 3'd0, 4'd1, 24'h000100, 24'h0003FF));
      program_decoder(2, make_decoder(1, 4'd2, 3'd3, 4'd2, 24'h000180, 24'h00027F));
      disable_decoder(3);
      for (int step = 0; step < 6; step++) begin
        case (step)
          1: program_decoder(0, make_decoder(1, 4'd5, 3'd1, 4'd0, 24'h000100, 24'h0001FF));
          2: program_decoder(0, make_decoder(1, 4'd0, 3'd7, 4'd0, 24'h000100, 24'h0001FF));
          3: disable_decoder(0);
          4: program_decoder(1, make_decoder(1, 4'd15, 3'd0, 4'd1, 24'h000100, 24'h0003FF));
          5: program_decoder(2, make_decoder(1, 4'd11, 3'd3, 4'd2, 24'h000180, 24'h00027F));
          default: ;
        endcase
        for (int i = 0; i < 12; i++) begin
          longint top;
          top = 24'h0000F0 + random_below(24'h000320);
          send_word(random_opcode(), 12'(random_below(16)), 46'((top << 22) | (longint'(random32()) & 64'h3F_FFFF)),
                    0);
        end
        drain("window priority");
      end

      begin_scenario("range_errors", "device addresses at and above 16 TiB");
      disable_decoder(1);
      disable_decoder(2);
      program_decoder(0, make_decoder(1, 4'd0, 3'd0, 4'd0, 24'h000000, 24'h01FFFF));
      send_word(4'd1, 12'd0, 46'((longint'(1) << 38) - 1), 0);
      send_word(4'd1, 12'd0, 46'((longint'(1) << 38)), 0);
      send_word(4'd1, 12'd0, 46'((longint'(1) << 38) + 1), 0);
      for (int i = 0; i < 8; i++)
        send_word(random_opcode(), 12'(random_below(16)), 46'((longint'(1) << 38) + (longint'(random32()) << 6)), 0);
      drain("range errors");
      send_word(4'd1, 12'd0, 46'((longint'(1) << 38) + 64'h12345), 0);
      drain("range errors");
      expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "range error");

      begin_scenario("error_log", "ERROR_LOG for window, position, access and opcode rejects");
      setup_standard_decoders();
      send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
      drain("window miss");
      expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "window miss");
      begin
        decoder_t decoders[4];
        decode_t r;
        longint hpa;
        current_decoders(decoders);
        hpa = hpa_lines_for(decoders[1], 23'h1234, 15'h11);
        hpa = hpa + 16;
        r = decode(decoders, 4'd2, hpa[45:0]);
        if (!r.position_error)
          fail("bench error: position sample does not miss");
        send_word(4'd2, 12'd1, hpa[45:0], 0);
        drain("position mismatch");
        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "position mismatch");
      end
      begin
        bit [24:0] key;
        longint hpa;
        key = fresh_page(2, 77);
        for (int i = 0; i < 400 && current_state(key) != STATE_PRIVATE; i++)
          key = fresh_page(2, 77);
        send_key(key, 0);
        drain("owner mismatch");
        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "owner mismatch");
        hpa = hpa_of(int'(key[24:23]), key[22:0], 15'h3);
        send_word(NOACC, host_for(key, 1), hpa[45:0], 0);
        drain("host opcode 4'hF");
        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "host opcode 4'hF");
      end
      begin
        bit [24:0] key;
        key = fresh_page(3, 78);
        for (int i = 0; i < 2000 && current_state(key) != STATE_UNMAPPED; i++)
          key = page_key(2'd3, 23'(78 + 256 * (200 + i)));
        send_key(key, 100);
        drain("unmapped page");
        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "unmapped page");
      end
      check_counters("interleave");
    endtask

    // ---------------------------------------------------------------------------------------------
    // migration

    task run_migration();
      bit [24:0] p;
      bit [24:0] q;
      bit [24:0] a;
      bit [24:0] b;
      bit [24:0] c;
      bit [24:0] keys[$];
      int fills_b;
      watchdog_cycles = 200000;
      setup_standard_decoders();
      fill_delay_min = 8;
      fill_delay_max = 50;

      begin_scenario("mig_basic", "FRAME, START and done with requests around each step");
      p = fresh_page(0, 30);
      send_key(p, 100);
      drain("migration warm-up");
      host_gap_percent = 40;
      for (int i = 0; i < 300; i++)
        send_key(p, 100);
      wait_core(40);
      mig_send(frame_command(0, 27'h0ABC_DEF));
      wait_core(random_range(0, 10));
      mig_send(start_command(0, p[24:23], p[22:0], ~current_tier(p)));
      wait_core(120);
      mig_done(0);
      drain("basic migration");
      drain_noc("basic migration");
      if (wb_count[0] != 1)
        fail($sformatf("%0d write-backs for slot 0, expected 1", wb_count[0]));
      if (current_frame(p) != 27'h0ABC_DEF)
        fail("bench error: migrated frame not in the model");
      for (int i = 0; i < 20; i++)
        send_key(p, 100);
      drain("after migration");

      begin_scenario("mig_uncached", "START on a page that misses fetches it by a fill");
      q = fresh_page(1, 31);
      host_gap_percent = 30;
      for (int i = 0; i < 60; i++)
        send_key(q, 100);
      mig_send(frame_command(1, 27'h000_1111));
      mig_send(start_command(1, q[24:23], q[22:0], 1));
      for (int i = 0; i < 30; i++)
        send_key(q, 100);
      wait_core(80);
      mig_done(1);
      drain("uncached START");
      drain_noc("uncached START");

      begin_scenario("mig_abort", "ABORT releases parked requests with the old descriptor");
      a = fresh_page(2, 32);
      send_key(a, 100);
      drain("abort warm-up");
      mig_send(frame_command(2, 27'h222_2222));
      mig_send(start_command(2, a[24:23], a[22:0], 0));
      for (int i = 0; i < 10; i++)
        send_key(a, 100);
      wait_core(100);
      if (outputs_of(a) != 1)
        fail("requests left while the page was copied");
      mig_send(abort_command(2));
      drain("abort");
      begin_scenario("done_unstarted", "done for an aborted slot and for a slot never started is ignored and counted");
      mig_done(2);
      mig_done(5);
      wait_core(20);
      for (int i = 0; i < 10; i++)
        send_key(a, 100);
      drain("after abort");
      if (current_frame(a) == 27'h222_2222)
        fail("bench error: aborted frame in the model");

      begin_scenario("case1_slot_reuse_after_abort", "second-review case 1: an aborted slot is kept for its parked requests");
      a = fresh_page(3, 33);
      b = fresh_page(3, 34);
      send_key(a, 100);
      send_key(b, 100);
      drain("slot reuse warm-up");
      near_policy = READY_LOW;
      far_policy = READY_LOW;
      mig_send(frame_command(3, 27'h333_0000));
      mig_send(start_command(3, a[24:23], a[22:0], 1));
      for (int i = 0; i < 6; i++)
        send_key(a, 100);
      wait_core(60);
      mig_send(abort_command(3));
      mig_post(frame_command(3, 27'h333_1111));
      mig_post(start_command(3, b[24:23], b[22:0], 0));
      wait_core(100);
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      mig_wait_all();
      for (int i = 0; i < 6; i++)
        send_key(b, 100);
      wait_core(60);
      mig_done(3);
      drain("slot reuse");
      drain_noc("slot reuse");

      begin_scenario("sr2_frame_to_held_slot", "second-review case 2: FRAME waits while its slot's write-back is unacknowledged");
      a = fresh_page(0, 35);
      send_key(a, 100);
      drain("held slot warm-up");
      ack_hold[4] = 1;
      migrate(4, a, 27'h444_4444, 0, 30);
      for (int i = 0; i < 8; i++)
        send_key(a, 100);
      drain("held slot");
      mig_post(frame_command(4, 27'h444_5555));
      for (int i = 0; i < 8; i++)
        send_key(a, 100);
      wait_core(300);
      if (mig_transfers != mig_posted)
        note("FRAME to the held slot waits, as it should");
      else
        fail("FRAME to a slot whose write-back is unacknowledged was accepted");
      ack_hold[4] = 0;
      mig_wait_all();
      b = fresh_page(0, 36);
      mig_send(start_command(4, b[24:23], b[22:0], 1));
      wait_core(20);
      mig_done(4);
      drain_noc("held slot");

      begin_scenario("case2_start_same_page", "second-review case 2: START waits while its page holds another slot");
      a = fresh_page(1, 37);
      send_key(a, 100);
      drain("same page warm-up");
      ack_hold[5] = 1;
      migrate(5, a, 27'h555_5555, 1, 20);
      mig_send(frame_command(6, 27'h666_6666));
      mig_post(start_command(6, a[24:23], a[22:0], 0));
      for (int i = 0; i < 8; i++)
        send_key(a, 100);
      wait_core(300);
      if (mig_transfers == mig_posted)
        fail("START accepted while its page holds another slot");
      ack_hold[5] = 0;
      mig_wait_all();
      for (int i = 0; i < 8; i++)
        send_key(a, 100);
      wait_core(40);
      mig_done(6);
      drain("same page");
      drain_noc("same page");

      begin_scenario("dr6_start_past_full_parking", "DR-6: START completes while the parking buffer is full");
      a = fresh_page(2, 38);
      b = fresh_page(2, 39);
      send_key(a, 100);
      send_key(b, 100);
      drain("DR-6 warm-up");
      mig_send(frame_command(0, 27'h000_0600));
      mig_send(start_command(0, a[24:23], a[22:0], 1));
      host_gap_percent = 0;
      for (int i = 0; i < 40; i++)
        send_key(a, 100);
      wait_m2s_blocked(40, 3000, "DR-6 parking");
      mig_send(frame_command(1, 27'h000_0601), 400);
      mig_send(start_command(1, b[24:23], b[22:0], 0), 400);
      mig_done(0);
      wait_core(30);
      mig_done(1);
      drain("DR-6");
      drain_noc("DR-6");

      begin_scenario("mig_way_choice", "a fill never evicts a page that holds a slot; no caching when both ways do");
      for (int d = 0; d < 4; d++) begin
        a = fresh_page(d, 41);
        b = fresh_page(d, 41);
        c = fresh_page(d, 41);
        send_key(a, 100);
        drain("way choice");
        send_key(b, 100);
        drain("way choice");
        mig_send(frame_command(2, 27'(32'h000_0700 + d)));
        mig_send(start_command(2, a[24:23], a[22:0], 0));
        send_key(b, 100);
        drain("way choice");
        fills_b = count_fills(b);
        send_key(c, 100);
        drain("way choice");
        send_key(c, 100);
        drain("way choice");
        expect_fills(c, 1, "a fill that takes the way without a slot is cached");
        send_key(b, 100);
        drain("way choice");
        expect_fills(b, fills_b + 1, "the fill took the way without a slot");
        mig_done(2);
        drain_noc("way choice");
      end
      a = fresh_page(3, 42);
      b = fresh_page(3, 42);
      c = fresh_page(3, 42);
      send_key(a, 100);
      send_key(b, 100);
      drain("both ways");
      mig_send(frame_command(3, 27'h000_0800));
      mig_send(start_command(3, a[24:23], a[22:0], 1));
      mig_send(frame_command(4, 27'h000_0801));
      mig_send(start_command(4, b[24:23], b[22:0], 0));
      send_key(c, 100);
      drain("both ways");
      send_key(c, 100);
      drain("both ways");
      expect_fills(c, 2, "no caching while both ways hold slots");
      mig_done(3);
      mig_done(4);
      drain_noc("both ways");

      begin_scenario("mig_fill_entry_way", "START takes the descriptor of an outstanding fill; the commit writes the way that fill chose");
      for (int k = 0; k < 8; k++) begin
        bit [24:0] others[$];
        b = fresh_page(k % 4, 43);
        send_key(b, 100);
        drain("fill entry way");
        a = fresh_page(k % 4, 43);
        fill_hold = 1;
        for (int i = 0; i < k; i++) begin
          others.push_back(fresh_page((k + i) % 4, 44 + i));
          send_key(others[i], 100);
        end
        wait_core(100);
        send_key(a, 100);
        send_key(a, 100);
        wait_fills(a, 1, 2000, "fill entry way");
        mig_send(frame_command(k, 27'(32'h0A00_000 + k)));
        mig_post(start_command(k, a[24:23], a[22:0], 1'(k)));
        wait_core(40);
        fill_hold = 0;
        mig_wait_all();
        wait_core(20);
        mig_done(k);
        drain("fill entry way");
        drain_noc("fill entry way");
        expect_fills(a, 1, "START shares the outstanding fill");
        for (int i = 0; i < 2; i++) begin
          send_key(b, 100);
          send_key(a, 100);
        end
        drain("fill entry way");
        expect_fills(b, 1, "the other way of the set kept its line");
      end

      begin_scenario("slot_line_tracking", "the line of a page under migration stays put while other fills pass through its set");
      for (int d = 0; d < 4; d++) begin
        bit [24:0] e;
        a = fresh_page(d, 45);
        b = fresh_page(d, 45);
        c = fresh_page(d, 45);
        e = fresh_page(d, 45);
        send_key(a, 100);
        drain("slot line");
        send_key(b, 100);
        drain("slot line");
        mig_send(frame_command(d, 27'(32'h0B00_000 + d)));
        mig_send(start_command(d, a[24:23], a[22:0], 1'(d)));
        send_key(c, 100);
        drain("slot line");
        send_key(e, 100);
        drain("slot line");
        send_key(c, 100);
        drain("slot line");
        mig_done(d);
        drain_noc("slot line");
        for (int i = 0; i < 2; i++) begin
          send_key(a, 100);
          send_key(c, 100);
        end
        drain("slot line");
        expect_fills(a, 1, "the migrating page's line survived the fills of its set");
      end

      begin_scenario("commit_before_fill_write", "done right after START while the page's own fill still waits for its tag write");
      for (int round = 0; round < 8; round++) begin
        bit [24:0] others[$];
        a = fresh_page(round % 4, 46);
        fill_hold = 1;
        for (int i = 0; i < 7; i++) begin
          if (i == round) begin
            send_key(a, 100);
            send_key(a, 100);
          end
          others.push_back(fresh_page(round % 4, 47 + i));
          send_key(others[i], 100);
        end
        if (round == 7) begin
          send_key(a, 100);
          send_key(a, 100);
        end
        wait_fills(a, 1, 2000, "commit before fill write");
        mig_send(frame_command(round % 8, 27'(32'h0C0F_000 + round)));
        mig_post(start_command(round % 8, a[24:23], a[22:0], 1'(round)));
        wait_core(30);
        answer_last(a);
        answer_shuffle = 0;
        fill_delay_min = 0;
        fill_delay_max = 0;
        fill_hold = 0;
        mig_wait_all();
        done_queue.push_back(round % 8);
        answer_shuffle = 1;
        fill_delay_min = 8;
        fill_delay_max = 50;
        drain("commit before fill write");
        drain_noc("commit before fill write");
        for (int i = 0; i < 3; i++)
          send_key(a, 100);
        drain("commit before fill write");
      end

      begin_scenario("slot_descriptor_access", "requests of wrong and right hosts while a committed slot supplies the descriptor");
      for (int slot = 0; slot < 8; slot++) begin
        a = fresh_private_page(slot % 4, 100 + slot);
        send_key(a, 100);
        drain("slot access warm-up");
        ack_hold[slot] = 1;
        migrate(slot, a, 27'(32'h05A0_000 + slot), ~current_tier(a), 20);
        wait_core(20);
        for (int i = 0; i < 6; i++)
          send_key(a, (i % 2) ? 100 : 0);
        drain("slot access");
        ack_hold[slot] = 0;
        drain_noc("slot access");
      end

      begin_scenario("start_waits_for_queued", "START does not complete while requests of its page wait in a tier output queue");
      for (int port = 0; port < 2; port++) begin
        a = fresh_page_on(port + 1, 110, 1'(port));
        send_key(a, 100);
        drain("START waits warm-up");
        if (port == 0)
          near_policy = READY_LOW;
        else
          far_policy = READY_LOW;
        for (int i = 0; i < 3; i++)
          send_key(a, 100);
        wait_core(40);
        mig_send(frame_command(port, 27'(32'h05B0_000 + port)));
        mig_post(start_command(port, a[24:23], a[22:0], 1'(port)));
        wait_core(150);
        if (mig_transfers == mig_posted)
          fail("START completed while requests of its page waited in a tier output queue");
        near_policy = READY_HIGH;
        far_policy = READY_HIGH;
        mig_wait_all();
        wait_core(20);
        mig_done(port);
        drain("START waits");
        drain_noc("START waits");
      end

      begin_scenario("start_read_against_fills", "START's read of a cached page while fills write the same bank sends no fill");
      for (int round = 0; round < 8; round++) begin
        bit [24:0] others[$];
        int fills;
        a = fresh_page(round % 4, 112);
        send_key(a, 100);
        drain("START read against fills");
        fills = count_fills(a);
        fill_hold = 1;
        for (int i = 0; i < 6; i++) begin
          others.push_back(fresh_page(round % 4, 113 + i));
          send_key(others[i], 100);
        end
        wait_core(100);
        mig_send(frame_command(round, 27'(32'h05C0_000 + round)));
        answer_shuffle = 0;
        fill_delay_min = 0;
        fill_delay_max = 0;
        fill_hold = 0;
        wait_core(4 + round * 2);
        mig_post(start_command(round, a[24:23], a[22:0], 1'(round)));
        mig_wait_all();
        answer_shuffle = 1;
        fill_delay_min = 8;
        fill_delay_max = 50;
        expect_fills(a, fills, "START of a cached page");
        wait_core(20);
        mig_done(round);
        drain("START read against fills");
        drain_noc("START read against fills");
      end

      begin_scenario("same_page_other_decoder", "a commit or a fill of one decoder's page while requests stream to the same page number of the other decoders");
      for (int round = 0; round < 8; round++) begin
        bit [24:0] same[4];
        int target;
        int page;
        target = round % 4;
        page = 0;
        for (int tries = 0; tries < 200; tries++) begin
          page = 120 + 256 * (300 + 7 * round + tries);
          if (page_accessible(page_key(2'd0, 23'(page))) && page_accessible(page_key(2'd1, 23'(page))) &&
              page_accessible(page_key(2'd2, 23'(page))) && page_accessible(page_key(2'd3, 23'(page))))
            break;
        end
        for (int d = 0; d < 4; d++)
          same[d] = page_key(2'(d), 23'(page));
        for (int d = 0; d < 4; d++)
          if (d != target)
            send_key(same[d], 100);
        drain("same page other decoder warm-up");
        if (round < 4) begin
          send_key(same[target], 100);
          drain("same page other decoder warm-up");
          mig_send(frame_command(target, 27'(32'h05D0_000 + round)));
          mig_send(start_command(target, same[target][24:23], same[target][22:0], 1'(round)));
        end
        host_gap_percent = 0;
        host_hold = 1;
        for (int i = 0; i < 120; i++)
          send_key(same[(i % 4 == 3) ? (target + 2) % 4 : target ^ 1], 100);
        host_hold = 0;
        wait_core(30 + 5 * round);
        if (round < 4)
          done_queue.push_back(target);
        else
          send_key(same[target], 100);
        drain("same page other decoder");
        drain_noc("same page other decoder");
      end

      begin_scenario("fill_beside_queued_requests", "a fill of a page whose key differs in one bit from requests held in the decision queue");
      begin
        int far_saved;
        int gap_saved;
        far_saved = far_policy;
        gap_saved = host_gap_percent;
        for (int bit_index = 0; bit_index < 25; bit_index++) begin
          bit [24:0] flip;
          bit possible;
          bit found;
          flip = 25'd1 << bit_index;

          // check that some window holds both pages of a pair; windows start at page 0
          possible = 0;
          for (int d = 0; d < 4; d++)
            if (bit_index < 23)
              possible |= page_in_window(page_key(2'(d), 23'(flip)));
            else
              possible |= page_in_window(page_key(2'(d), 23'd0)) && page_in_window(page_key(2'(d), 23'd0) ^ flip);
          if (!possible) begin
            note($sformatf("key bit %0d: no window holds two pages that differ in it, bit not tested", bit_index));
            continue;
          end

          // search low page numbers of set 90 in every decoder for a fresh pair with q on the far tier
          found = 0;
          for (int i = 0; i < 4 * 4096 && !found; i++) begin
            bit [24:0] low;
            low = page_key(2'((bit_index + i) % 4), 23'(90 + 256 * (i / 4))) & ~flip;
            q = (bit_index % 2 == 0) ? low : low | flip;
            p = q ^ flip;
            found = page_in_window(q) && page_in_window(p) && page_accessible(q) && page_accessible(p) &&
                    count_fills(q) == 0 && count_fills(p) == 0 && current_tier(q) == 1 &&
                    model.copying_slot(q) < 0 && model.copying_slot(p) < 0;
          end
          if (!found) begin
            fail($sformatf("key bit %0d: no fresh accessible page pair found inside the windows", bit_index));
            continue;
          end
          note($sformatf("key bit %0d: fill of decoder %0d page %h beside requests to decoder %0d page %h", bit_index,
                         p[24:23], p[22:0], q[24:23], q[22:0]));

          // cache q, then hold the fill of p
          send_key(q, 100);
          drain("fill beside queued requests");
          held_pages[p] = 1;
          send_key(p, 100);
          wait_fills(p, 1, 2000, "fill beside queued requests");

          // stall hits to q behind the far port, then let the fill of p in
          far_policy = READY_LOW;
          host_gap_percent = 0;
          for (int i = 0; i < 14; i++)
            send_key(q, 100);
          wait_core(60);
          held_pages.delete(p);
          wait_core(60);
          far_policy = far_saved;
          host_gap_percent = gap_saved;
          drain("fill beside queued requests");
        end
        drain_noc("fill beside queued requests");
      end

      begin_scenario("mig_all_slots", "eight slots at once with traffic, dones in random order, two aborts");
      keys.delete();
      for (int s = 0; s < 8; s++)
        keys.push_back(fresh_page(s % 4, 50 + s));
      host_gap_percent = 20;
      random_traffic(keys, 600);
      for (int s = 0; s < 8; s++) begin
        mig_send(frame_command(s, 27'(32'h0100_0000 + s)));
        mig_send(start_command(s, keys[s][24:23], keys[s][22:0], 1'(s)));
      end
      random_traffic(keys, 300);
      wait_core(200);
      mig_send(abort_command(6));
      for (int s = 7; s >= 0; s--)
        if (s != 6) begin
          if (s == 2)
            mig_send(abort_command(2));
          else
            done_queue.push_back(s);
          wait_core(random_range(0, 3));
        end
      random_traffic(keys, 300);
      drain("all slots");
      drain_noc("all slots");

      begin_scenario("mig_random_timing", "done on the edge of traffic to the page, random gaps");
      for (int round = 0; round < 12; round++) begin
        int slot;
        slot = round % 8;
        a = fresh_page(round % 4, 60 + round);
        keys.delete();
        keys.push_back(a);
        host_gap_percent = random_below(60);
        mig_gap_percent = random_below(50);
        random_traffic(keys, random_range(20, 80));
        wait_core(random_range(0, 30));
        mig_send(frame_command(slot, 27'(random32())));
        mig_send(start_command(slot, a[24:23], a[22:0], 1'(random32())));
        random_traffic(keys, random_range(5, 30));
        wait_core(random_range(0, 60));
        if (random_below(5) == 0)
          mig_send(abort_command(slot));
        else
          mig_done(slot);
        random_traffic(keys, random_range(5, 30));
        drain("random timing");
        drain_noc("random timing");
      end
      mig_gap_percent = 0;

      begin_scenario("commit_beside_stalled_decision", "requests that read the bank before a commit and reach the decision after their slot frees leave with the new descriptor, three rounds over the queue entries");
      begin
        bit [24:0] f;
        bit [24:0] n;
        longint accepted_before;
        int stall_at;

        // find the far hit that stalls the decision behind a held far port, which keeps
        // a near hit sent after it in the block
        host_gap_percent = 0;
        f = fresh_page_on(3, 96, 1);
        n = fresh_page_on(3, 95, 0);
        send_key(f, 100);
        send_key(n, 100);
        drain("commit beside a stalled decision");
        stall_at = 0;
        for (int count = 1; count <= 12 && stall_at == 0; count++) begin
          int near_before;
          near_before = outputs_of(n);
          far_policy = READY_LOW;
          for (int i = 0; i < count; i++)
            send_key(f, 100);
          send_key(n, 100);
          wait_core(60);
          if (outputs_of(n) == near_before)
            stall_at = count;
          far_policy = READY_HIGH;
          drain("commit beside a stalled decision");
        end
        if (stall_at == 0)
          fail("bench error: twelve far hits behind a held far port did not stall the decision");
        note($sformatf("far hit %0d stalls the decision", stall_at));

        // Each round queues the stalled hit and two requests of the page, three pushes,
        // so the page's requests meet every entry of the queue over three rounds.
        for (int round = 0; round < 3; round++) begin
          p = fresh_page_on(round, 97 + round, 0);
          send_key(p, 100);
          drain("commit beside a stalled decision");
          mig_send(frame_command(round, 27'(32'h0DC_0000 + round)));
          mig_send(start_command(round, p[24:23], p[22:0], 1));
          far_policy = READY_LOW;
          accepted_before = accepted_count;
          for (int i = 0; i < stall_at; i++)
            send_key(f, 100);
          send_key(p, 100);
          send_key(p, 100);
          wait_core(60);
          if (accepted_count - accepted_before != stall_at + 2)
            fail($sformatf("bench error: %0d of %0d requests taken before the done", accepted_count - accepted_before,
                           stall_at + 2));
          mig_done(round);
          drain_noc("commit beside a stalled decision");
          wait_core(30);
          far_policy = READY_HIGH;
          drain("commit beside a stalled decision");
          if (outputs_of(p) != 3)
            fail($sformatf("%0d requests to decoder %0d page %h left, expected 3", outputs_of(p), p[24:23], p[22:0]));
        end
      end

      // A request rejected at the decoders reads no bank, so a bank write or START read in its decoder's bank
      // must not hold it at the strip register. Back-to-back rejects then all leave with one latency.
      begin_scenario("mig_rejects_past_bank_port", "opcode 4'hF requests to a page's decoder stream past START's read and the commit's write of that bank, every one with the same latency");
      begin
        longint shortest;
        longint longest;
        c = fresh_page(3, 34);
        send_key(c, 100);
        drain("rejects past the bank port");
        host_gap_percent = 0;
        reject_latencies.delete();
        reject_watch = 1;
        mig_send(frame_command(4, 27'h044_4444));
        send_rejects(c, 60);
        mig_post(start_command(4, c[24:23], c[22:0], ~current_tier(c)));
        mig_wait_all();
        drain("rejects past START");
        send_rejects(c, 60);
        wait_core(12);
        mig_done(4);
        drain("rejects past the commit");
        drain_noc("rejects past the commit");
        reject_watch = 0;
        shortest = reject_latencies.min()[0];
        longest = reject_latencies.max()[0];
        note($sformatf("%0d rejects, latency %0d to %0d core edges", reject_latencies.size(), shortest, longest));
        if (reject_latencies.size() != 120 || shortest != longest)
          fail($sformatf("%0d rejects left with latencies of %0d to %0d core edges, expected 120 with one latency",
                         reject_latencies.size(), shortest, longest));
      end
      check_counters("migration");
    endtask

    // ---------------------------------------------------------------------------------------------
    // backpressure

    task run_backpressure();
      bit [24:0] keys[$];
      bit [24:0] a;
      bit [31:0] data;
      longint start_count;
      watchdog_cycles = 150000;
      setup_standard_decoders();
      pick_warm_pages(16, 0);
      keys = warm_pages;
      warm(keys, "backpressure warm-up");

      begin_scenario("tier_held", "each tier port held low and released, tier queue almost full");
      for (int port = 0; port < 2; port++) begin
        if (port == 0)
          near_policy = READY_LOW;
        else
          far_policy = READY_LOW;
        host_gap_percent = 0;
        random_traffic(keys, 400);
        wait_m2s_blocked(30, 3000, "tier held");
        wait_core(100);
        if (port == 0 && vif.near_req_valid !== 1'b1)
          fail("near_req_valid low while requests wait for the near port");
        if (port == 1 && vif.far_req_valid !== 1'b1)
          fail("far_req_valid low while requests wait for the far port");
        near_policy = READY_HIGH;
        far_policy = READY_HIGH;
        drain("tier held");
      end

      begin_scenario("tier_random", "random ready on both tiers, random host gaps");
      near_policy = READY_RANDOM;
      far_policy = READY_RANDOM;
      near_ready_percent = 30;
      far_ready_percent = 60;
      host_gap_percent = 30;
      random_traffic(keys, 800);
      drain("tier random");

      begin_scenario("tier_toggle", "ready toggling every other cycle with a full host");
      near_ready_percent = 50;
      far_ready_percent = 50;
      host_gap_percent = 0;
      random_traffic(keys, 800);
      drain("tier toggle");
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;

      begin_scenario("parking_and_tier_full", "parking buffer full behind a held tier");
      near_policy = READY_LOW;
      far_policy = READY_LOW;
      fill_hold = 1;
      a = fresh_page(1, 90);
      for (int i = 0; i < 30; i++)
        send_key(a, 100);
      random_traffic(keys, 60);
      wait_m2s_blocked(40, 4000, "parking and tier full");
      fill_hold = 0;
      wait_core(100);
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      drain("parking and tier full");

      begin_scenario("noc_request_held", "noc_req_ready low holds fills while hits to other pages go on");
      noc_ready_policy = READY_LOW;
      a = fresh_page(2, 91);
      for (int i = 0; i < 4; i++)
        send_key(a, 100);
      start_count = delivered_count;
      random_traffic(keys, 200);
      wait_core(400);
      if (count_fills(a) != 0)
        fail("a FILL_REQ left with noc_req_ready low");
      if (delivered_count - start_count < 150)
        fail($sformatf("only %0d hits left while noc_req_ready was low", delivered_count - start_count));
      noc_ready_policy = READY_RANDOM;
      noc_ready_percent = 20;
      drain("NoC request held");
      noc_ready_policy = READY_HIGH;

      begin_scenario("dr5_fifth_configuration", "DR-5: a fifth configuration request with noc_req_ready low");
      a = fresh_page(0, 92);
      fill_hold = 1;
      for (int i = 0; i < 4; i++)
        send_key(a, 100);
      wait_fills(a, 1, 2000, "fifth configuration");
      wait_noc(20);
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int t = 8; t < 13; t++)
        post_cfg(t, 0, ADDR_ID, 32'b0);
      wait_noc(60);
      fill_hold = 0;
      wait_outputs(a, 4, 600, "fill data behind five configuration requests");
      noc_ready_policy = READY_HIGH;
      wait_noc(300);
      begin
        int dropped;
        dropped = 0;
        for (int t = 8; t < 13; t++) begin
          if (!cfg_sent[t])
            fail($sformatf("configuration request %0d was not accepted", t));
          if (cfg_drop_expected[t])
            dropped++;
          else if (!cfg_done[t] || cfg_rdata[t] != ID_VALUE)
            fail($sformatf("configuration request %0d of the first four was not answered with the ID", t));
        end
        if (dropped != 1)
          fail($sformatf("%0d of five configuration requests counted as beyond the fourth", dropped));
        for (int t = 8; t < 13; t++)
          free_cfg(t);
      end
      drain("fifth configuration");

      begin_scenario("cfg_behind_full_outbound", "four configuration reads of different registers wait behind FILL_REQs that fill the outbound FIFO");
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int i = 0; i < 6; i++)
        send_key(fresh_page(i % 4, 93 + i), 100);
      wait_core(200);
      for (int t = 0; t < 4; t++)
        post_cfg(8 + t, 0, 8'(4 * t + 1 + (t % 2)), 32'b0);
      wait_core(200);
      noc_ready_policy = READY_HIGH;
      wait_noc(300);
      for (int t = 0; t < 4; t++) begin
        bit [31:0] expected;
        expected = (t % 2) ? dec_limit[t] : dec_base[t];
        if (!cfg_done[8 + t])
          fail($sformatf("configuration read %0d behind a full outbound FIFO got no answer", t));
        else if (cfg_rdata[8 + t] != expected)
          fail($sformatf("configuration read of address %h returned %h, expected %h", cfg_address[8 + t],
                         cfg_rdata[8 + t], expected));
        free_cfg(8 + t);
      end
      drain("configuration behind a full outbound FIFO");

      begin_scenario("fifth_configuration_behind_fills", "fills sent one at a time while four configuration requests wait: the count of outstanding requests follows the configuration responses only");
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int i = 0; i < 3; i++)
        send_key(fresh_page(i % 4, 99 + i), 100);
      wait_core(150);
      for (int t = 0; t < 4; t++)
        post_cfg(t, 0, ADDR_ID, 32'b0);
      wait_noc(60);
      for (int i = 0; i < 3; i++) begin
        noc_ready_pulses = 1;
        wait_noc(20);
      end
      post_cfg(4, 0, ADDR_ID, 32'b0);
      wait_noc(60);
      noc_ready_policy = READY_HIGH;
      wait_noc(300);
      begin
        int dropped;
        int answered;
        dropped = 0;
        answered = 0;
        for (int t = 0; t < 5; t++) begin
          if (cfg_drop_expected[t])
            dropped++;
          else if (cfg_done[t])
            answered++;
        end
        if (dropped + answered != 5)
          fail($sformatf("%0d of five configuration requests neither answered nor counted beyond the fourth",
                         5 - dropped - answered));
        for (int t = 0; t < 5; t++)
          free_cfg(t);
      end
      drain("fifth configuration behind fills");
      drain_noc("fifth configuration behind fills");

      begin_scenario("bad_flits", "flits of unknown kind are dropped and flagged");
      schedule_answer({4'd0, 124'h1234}, ANSWER_OTHER, 0, '0, 0);
      schedule_answer({4'd7, 124'h5678}, ANSWER_OTHER, 0, '0, 0);
      schedule_answer({4'd15, 124'h9ABC}, ANSWER_OTHER, 0, '0, 0);
      wait_noc(40);
      seen_bad_flit = 1;
      random_traffic(keys, 100);
      drain("bad flits");

      begin_scenario("noc_random", "random noc_req_ready and response gaps with misses");
      noc_ready_policy = READY_RANDOM;
      noc_ready_percent = 40;
      rsp_gap_percent = 50;
      host_gap_percent = 20;
      keys.delete();
      for (int i = 0; i < 20; i++)
        keys.push_back(page_key(2'(i % 4), 23'(100 + i + 256 * (70 + i % 3))));
      random_traffic(keys, 600);
      drain("NoC random", 40000);
      noc_ready_policy = READY_HIGH;
      rsp_gap_percent = 0;
      drain_noc("NoC random");
      check_counters("backpressure");
    endtask

    // ---------------------------------------------------------------------------------------------
    // SEC-DED

    task inject(bit [5:0] bit_index, bit double_error);
      cfg_write(ADDR_ECC_INJECT, {24'b0, bit_index, double_error, 1'b1});
      expect_register(ADDR_ECC_INJECT, 32'h0000_00FF, {24'b0, bit_index, double_error, 1'b1}, "ECC_INJECT armed");
    endtask

    task run_ecc();
      bit [24:0] clean[$];
      bit [24:0] a;
      bit [24:0] b;
      bit [24:0] first;
      int bits[$];
      watchdog_cycles = 150000;
      setup_standard_decoders();
      fill_delay_min = 6;
      fill_delay_max = 30;
      for (int i = 0; i < 64; i++)
        bits.push_back(i);

      begin_scenario("ecc_single_fill", "single-bit errors at each of the 64 bit positions written by a fill are corrected and counted");
      for (int d = 0; d < 4; d++) begin
        clean.push_back(fresh_page(d, 250));
        send_key(clean[d], 100);
        drain("clean pages");
      end
      foreach (bits[i]) begin
        a = fresh_page(i % 4, 120 + i % 50);
        if (i == 0)
          first = a;
        inject(6'(bits[i]), 0);
        send_key(a, 100);
        drain("single error fill");
        expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after use");
        for (int k = 0; k < 2; k++) begin
          send_key(clean[(i % 4) ^ (k + 1)], 100);
          drain("clean hit in another bank");
          if (last_latency != 8)
            fail($sformatf("a lone clean hit took %0d edges, expected 8", last_latency));
          send_key(a, k == 0 ? 100 : 0);
          drain("single error hit");
          if (last_latency != 9)
            fail($sformatf("a lone hit with a corrected error took %0d edges, expected 9", last_latency));
          expected_ecc_corrected++;
          seen_ecc_corrected = 1;
        end
        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "corrected error, then the access check");
      end
      expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected, "ECC_CORRECTED_COUNT");

      begin_scenario("ecc_double_fill", "double-bit errors written by a fill reject every hit");
      for (int i = 0; i < 6; i++) begin
        a = fresh_page(i % 4, 140 + i);
        inject(6'(i == 0 ? 63 : random_below(64)), 1);
        send_key(a, 100);
        drain("double error fill");
        uncorrectable_page[a] = 1;
        for (int k = 0; k < 2; k++) begin
          send_key(a, 100);
          drain("double error hit");
          expected_ecc_uncorrectable++;
          seen_ecc_uncorrectable = 1;
        end
        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "uncorrectable error");
      end
      expect_register(ADDR_ECC_UNCORRECTABLE_COUNT, 32'hFFFF, expected_ecc_uncorrectable, "ECC_UNCORRECTABLE_COUNT");

      begin_scenario("ecc_commit", "errors written by a migration commit; the write-back stays clean");
      for (int i = 0; i < 2; i++) begin
        a = fresh_page(2, 160 + i);
        send_key(a, 100);
        drain("commit warm-up");
        mig_send(frame_command(i, 27'(32'h0EC0 + i)));
        mig_send(start_command(i, a[24:23], a[22:0], 1'(i)));
        wait_core(20);
        inject(6'(7 + i * 20), 1'(i));
        mig_done(i);
        wait_core(40);
        drain_noc("commit injection");
        expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after a commit");
        if (i == 1)
          uncorrectable_page[a] = 1;
        for (int k = 0; k < 2; k++) begin
          send_key(a, 100);
          drain("commit injection hit");
          if (i == 1) begin
            expected_ecc_uncorrectable++;
            seen_ecc_uncorrectable = 1;
          end else begin
            expected_ecc_corrected++;
            seen_ecc_corrected = 1;
          end
        end
      end

      begin_scenario("ecc_start_read", "START's priority read meets a corrected and an uncorrectable error: counted, logged, fetched again");
      for (int i = 0; i < 2; i++) begin
        int fills;
        a = fresh_page(i + 1, 170 + i);
        inject(6'(11 + 30 * i), 1'(i));
        send_key(a, 100);
        drain("START read warm-up");
        fills = count_fills(a);
        mig_send(frame_command(2 + i, 27'(32'h0EC5_000 + i)));
        mig_send(start_command(2 + i, a[24:23], a[22:0], 1));
        if (i == 1) begin
          expected_ecc_uncorrectable++;
          seen_ecc_uncorrectable = 1;
          expect_fills(a, fills + 1, "START read with an uncorrectable error fetches by a fill");
          expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "START read uncorrectable");
        end else begin
          expected_ecc_corrected++;
          seen_ecc_corrected = 1;
          expect_fills(a, fills, "START read with a corrected error");
          expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "START read corrected");
        end
        wait_core(20);
        mig_done(2 + i);
        drain_noc("START read");
        send_key(a, 100);
        drain("START read");
      end

      begin_scenario("ecc_parked_hits", "hits that park behind a START neither use nor count the cached single-bit error");
      a = fresh_page(3, 183);
      inject(6'd21, 0);
      send_key(a, 100);
      drain("parked hits warm-up");
      mig_send(frame_command(0, 27'h0EC_8000));
      mig_send(start_command(0, a[24:23], a[22:0], 1));
      expected_ecc_corrected++;
      seen_ecc_corrected = 1;
      for (int i = 0; i < 3; i++)
        send_key(a, 100);
      wait_core(40);
      expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected,
                      "ECC_CORRECTED_COUNT with hits parked behind a START");
      mig_done(0);
      drain("parked hits");
      drain_noc("parked hits");

      begin_scenario("ecc_start_read_bits", "START's read corrects a single error at each of the 64 bit positions; the write-back shows the corrected descriptor");
      for (int i = 0; i < 64; i++) begin
        int bit_index;
        bit_index = i;
        a = fresh_private_page(i % 4, 190 + i % 60);
        inject(6'(bit_index), 0);
        send_key(a, 100);
        drain("START read bits warm-up");
        mig_send(frame_command(i % 8, 27'(32'h0EC6_000 + i)));
        mig_send(start_command(i % 8, a[24:23], a[22:0], 1'(i)));
        expected_ecc_corrected++;
        seen_ecc_corrected = 1;
        wait_core(10);
        mig_done(i % 8);
        drain_noc("START read bits");
        send_key(a, 100);
        send_key(a, 0);
        drain("START read bits");
      end

      begin_scenario("ecc_tag_parity", "DR-11: a tag parity error written by ECC_INJECT is a miss, counted and logged, and the refill clears it");
      for (int i = 0; i < 4; i++) begin
        a = fresh_page(i, 175 + i);
        cfg_write(ADDR_ECC_INJECT, 32'h0000_0101 | (32'(random_below(64)) << 2));
        expect_register(ADDR_ECC_INJECT, 32'h0000_0101, 32'h0000_0101, "ECC_INJECT armed for a tag");
        send_key(a, 100);
        drain("tag parity fill");
        expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after the tag fill");
        expect_fills(a, 1, "tag parity fill");
        send_key(a, 100);
        drain("tag parity miss");
        expected_tag_parity++;
        seen_tag_parity = 1;
        expect_fills(a, 2, "a tag parity error is taken as a miss");
        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "tag parity error");
        send_key(a, 100);
        drain("after the refill");
        expect_fills(a, 2, "the refill clears the parity error");

        // A hit on the refilled page does not look at the bad way, so miss on
        // another page of the set, which sees both ways.
        b = fresh_page(i, 175 + i);
        send_key(b, 100);
        drain("other page of the set");
        expect_fills(b, 1, "another page of the set after the refill");
        expect_register(ADDR_TAG_PARITY_COUNT, 32'hFFFF, expected_tag_parity,
                        "TAG_PARITY_COUNT after a miss beside the refilled page");
      end

      begin_scenario("ecc_tag_arm_across_commit", "a commit leaves a tag injection armed; START's read of the bad tag fetches by a fill");
      a = fresh_page(1, 180);
      b = fresh_page(2, 181);
      send_key(a, 100);
      drain("tag arm warm-up");
      cfg_write(ADDR_ECC_INJECT, 32'h0000_0101);
      migrate(4, a, 27'h0EC_7A60, 1, 20);
      drain_noc("tag arm commit");
      expect_register(ADDR_ECC_INJECT, 32'h0000_0101, 32'h0000_0101, "ECC_INJECT still armed after a commit");
      send_key(a, 100);
      drain("tag arm commit");
      send_key(b, 100);
      drain("tag arm fill");
      expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after the fill");
      mig_send(frame_command(5, 27'h0EC_7A61));
      mig_send(start_command(5, b[24:23], b[22:0], 0));
      expected_tag_parity++;
      seen_tag_parity = 1;
      expect_fills(b, 2, "START's read of a bad tag fetches by a fill");
      expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "tag parity on START's read");
      mig_done(5);
      drain_noc("tag arm START");
      send_key(b, 100);
      drain("tag arm START");
      expect_fills(b, 2, "START's fill cleared the bad tag");

      begin_scenario("ecc_events_same_cycle", "a START read error in a cycle of back-to-back rejected hits: every event counted");
      a = fresh_page(0, 185);
      b = fresh_page(1, 186);
      inject(6'd5, 1);
      send_key(a, 100);
      drain("same-cycle events");
      uncorrectable_page[a] = 1;
      inject(6'd9, 1);
      send_key(b, 100);
      drain("same-cycle events");
      mig_send(frame_command(6, 27'h0EC_E000));
      host_gap_percent = 0;
      host_hold = 1;
      for (int i = 0; i < 60; i++)
        send_key(a, 100);
      host_hold = 0;
      wait_core(20);
      mig_post(start_command(6, b[24:23], b[22:0], 1));
      mig_wait_all();
      drain("same-cycle events");
      expected_ecc_uncorrectable += 61;
      seen_ecc_uncorrectable = 1;
      mig_done(6);
      drain_noc("same-cycle events");
      expect_register(ADDR_ECC_UNCORRECTABLE_COUNT, 32'hFFFF, expected_ecc_uncorrectable,
                      "ECC_UNCORRECTABLE_COUNT with events in one cycle");

      begin_scenario("ecc_corrected_same_cycle", "a corrected START read in a cycle of back-to-back corrected hits: every event counted");
      a = fresh_page(2, 187);
      b = fresh_page(3, 188);
      inject(6'd3, 0);
      send_key(a, 100);
      drain("same-cycle corrections");
      inject(6'd17, 0);
      send_key(b, 100);
      drain("same-cycle corrections");
      mig_send(frame_command(7, 27'h0EC_E100));
      host_gap_percent = 0;
      host_hold = 1;
      for (int i = 0; i < 60; i++)
        send_key(a, 100);
      host_hold = 0;
      wait_core(20);
      mig_post(start_command(7, b[24:23], b[22:0], 0));
      mig_wait_all();
      drain("same-cycle corrections");
      expected_ecc_corrected += 61;
      seen_ecc_corrected = 1;
      mig_done(7);
      drain_noc("same-cycle corrections");
      expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected,
                      "ECC_CORRECTED_COUNT with events in one cycle");

      // Keep the decision busy with corrected hits, so the event of each START read meets one of the decision
      // and waits in the merger.
      begin_scenario("ecc_events_repeated", "three corrected START reads within one run of corrected hits: every event counted");
      begin
        bit [24:0] read_pages[$];
        a = fresh_page(0, 100);
        inject(6'd29, 0);
        send_key(a, 100);
        drain("repeated events");
        for (int i = 0; i < 3; i++) begin
          read_pages.push_back(fresh_page(1 + i, 101 + i));
          inject(6'(40 + i), 0);
          send_key(read_pages[i], 100);
          drain("repeated events");
          mig_send(frame_command(i, 27'(32'h0EC_F000 + i)));
        end
        start_stream(a, 160);
        wait_core(20);
        foreach (read_pages[i])
          mig_post(start_command(i, read_pages[i][24:23], read_pages[i][22:0], 1));
        mig_wait_all();
        if (host_queue.size() < 20)
          fail($sformatf("bench error: only %0d hits were left to send after the third START", host_queue.size()));
        wait_stream("repeated events");
        expected_ecc_corrected += 163;
        seen_ecc_corrected = 1;
        for (int i = 0; i < 3; i++)
          mig_send(abort_command(i));
        drain("repeated events");
        expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected,
                        "ECC_CORRECTED_COUNT with START reads among corrected hits");
      end

      begin_scenario("ecc_status_clear", "sticky bits clear on write 1, counters stay");
      check_counters("ecc before clear");
      clear_status();
      check_counters("ecc after clear");

      // The low-half twin of each page is cached clean first, so a lookup or capture that takes the wrong half
      // reads a clean word with the same tag.
      begin_scenario("ecc_high_half", "corrected, uncorrectable and tag parity errors written by ECC_INJECT into sets with page[8] set, beside clean twins");
      for (int d = 0; d < 4; d++) begin
        bit [24:0] low;
        bit [24:0] high;

        // corrected error
        fresh_twins(d, 10 + d, low, high);
        send_key(low, 100);
        drain("high-half corrected: twin");
        inject(6'(d == 0 ? 0 : random_below(64)), 0);
        send_key(high, 100);
        drain("high-half corrected: fill");
        if (d == 0)
          first = high;
        for (int k = 0; k < 2; k++) begin
          send_key(high, 100);
          drain("high-half corrected: hit");
          if (last_latency != 9)
            fail($sformatf("a lone high-half hit with a corrected error took %0d edges, expected 9", last_latency));
          expected_ecc_corrected++;
          seen_ecc_corrected = 1;
          send_key(low, 100);
          drain("high-half corrected: twin hit");
          if (last_latency != 8)
            fail($sformatf("a lone hit on the clean twin took %0d edges, expected 8", last_latency));
        end
        expect_fills(high, 1, "high-half page with a corrected error");
        expect_fills(low, 1, "clean twin of a high-half page");
        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "first corrected error in the high half");
        expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected, "ECC_CORRECTED_COUNT, high half");

        // uncorrectable error
        fresh_twins(d, 30 + d, low, high);
        send_key(low, 100);
        drain("high-half uncorrectable: twin");
        inject(6'(d == 0 ? 62 : random_below(63)), 1);
        send_key(high, 100);
        drain("high-half uncorrectable: fill");
        uncorrectable_page[high] = 1;
        for (int k = 0; k < 2; k++) begin
          send_key(high, 100);
          drain("high-half uncorrectable: hit");
          expected_ecc_uncorrectable++;
          seen_ecc_uncorrectable = 1;
          send_key(low, 100);
          drain("high-half uncorrectable: twin hit");
        end
        expect_fills(high, 1, "high-half page with an uncorrectable error");
        expect_fills(low, 1, "clean twin of a high-half page");
        expect_register(ADDR_ECC_UNCORRECTABLE_COUNT, 32'hFFFF, expected_ecc_uncorrectable,
                        "ECC_UNCORRECTABLE_COUNT, high half");

        // tag parity error
        fresh_twins(d, 50 + d, low, high);
        send_key(low, 100);
        drain("high-half tag parity: twin");
        cfg_write(ADDR_ECC_INJECT, 32'h0000_0101 | (32'(random_below(64)) << 2));
        send_key(high, 100);
        drain("high-half tag parity: fill");
        expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after a high-half tag fill");
        send_key(high, 100);
        drain("high-half tag parity: miss");
        expected_tag_parity++;
        seen_tag_parity = 1;
        expect_fills(high, 2, "a high-half tag parity error is taken as a miss");
        send_key(high, 100);
        drain("high-half tag parity: after the refill");
        expect_fills(high, 2, "the refill clears the high-half parity error");
        send_key(low, 100);
        drain("high-half tag parity: twin");
        expect_fills(low, 1, "clean twin of a high-half page with a tag parity error");
        expect_register(ADDR_TAG_PARITY_COUNT, 32'hFFFF, expected_tag_parity, "TAG_PARITY_COUNT, high half");
      end

      begin_scenario("start_read_high_half", "START's priority read of sets with page[8] set, beside cached twins: clean, corrected and uncorrectable; the write-back shows the descriptor read");
      for (int i = 0; i < 3; i++) begin
        bit [24:0] low;
        bit [24:0] high;
        int fills;
        fresh_twins(i + 1, 90 + 20 * i, low, high);
        send_key(low, 100);
        drain("high-half START: twin");
        if (i > 0)
          inject(6'(13 + 20 * i), 1'(i == 2));
        send_key(high, 100);
        drain("high-half START: fill");
        fills = count_fills(high);
        mig_send(frame_command(i, 27'(32'h0E5_1000 + i)));
        mig_send(start_command(i, high[24:23], high[22:0], 1'(i)));
        case (i)
          0: expect_fills(high, fills, "START's read of a clean high-half line hits");
          1: begin
            expected_ecc_corrected++;
            seen_ecc_corrected = 1;
            expect_fills(high, fills, "START's read of a high-half line with a corrected error hits");
          end
          default: begin
            expected_ecc_uncorrectable++;
            seen_ecc_uncorrectable = 1;
            expect_fills(high, fills + 1, "START's read of a high-half line with an uncorrectable error fetches by a fill");
          end
        endcase
        wait_core(20);
        mig_done(i);
        drain_noc("high-half START");
        send_key(high, 100);
        send_key(low, 100);
        drain("high-half START: hits after the commit");
        expect_fills(low, 1, "twin of a migrated high-half page");
      end
      check_counters("ecc, high half");
    endtask

    // ---------------------------------------------------------------------------------------------
    // core reset

    task run_reset_core();
      bit [24:0] keys[$];
      bit [24:0] a;
      bit [24:0] w;
      bit [24:0] first;
      longint release_cycle;
      int fills_before[bit [24:0]];
      watchdog_cycles = 200000;
      setup_standard_decoders();
      pick_warm_pages(8, 10);
      keys = warm_pages;
      warm(keys, "reset warm-up");

      begin_scenario("core_reset_mid_traffic", "reset alone in mid traffic: sweep, drain of answers sent before it, DR-7, DR-12");
      fill_delay_min = 60;
      fill_delay_max = 300;
      host_gap_percent = 10;
      for (int i = 0; i < 12; i++)
        keys.push_back(fresh_page(i % 4, set_in_half(180 + i, i % 2)));
      a = keys[keys.size() - 1];
      mig_send(frame_command(0, 27'h0C0_0001));
      mig_send(start_command(0, a[24:23], a[22:0], 1));
      random_traffic(keys, 400);
      wait_core(150);
      if (open_fills() == 0)
        fail("bench error: no fill out when the reset comes");
      fill_hold = 1;
      assert_core_reset(12);
      foreach (warm_pages[i])
        fills_before[warm_pages[i]] = count_fills(warm_pages[i]);
      done_queue.push_back(0);
      done_queue.push_back(3);
      wait_core(8);
      first = fresh_page(2, 199);
      send_key(first, 100);
      mig_post(frame_command(1, 27'h0C0_0002));
      release_core_reset();
      release_cycle = cycle;
      note("core reset released, host presents at once");
      setup_standard_decoders();
      while (cycle < release_cycle + 420)
        @(posedge vif.core_clk);
      expect_register(ADDR_STATUS, 32'h100, 32'h0, "STATUS.READY while answers to fills sent before the reset are held");
      if (vif.m2s_req_ready !== 1'b0)
        fail("m2s_req_ready rose while answers to fills sent before the reset are outstanding");
      fill_delay_min = 6;
      fill_delay_max = 40;
      fill_hold = 0;
      wait_block_ready();
      if (open_fills() != 0)
        fail("m2s_req_ready rose before every fill sent before the reset was answered");
      note($sformatf("READY %0d cycles after the release", cycle - release_cycle));
      mig_wait_all();
      drain("first access after the core reset");
      warm(warm_pages, "after core reset");
      foreach (warm_pages[i])
        expect_fills(warm_pages[i], fills_before[warm_pages[i]] + 1, "page cached before the reset misses after it");
      random_traffic(keys, 200);
      drain("after core reset");
      drain_noc("after core reset");
      check_counters("after core reset");

      begin_scenario("dr7_writeback_survives", "DR-7: a committed write-back waiting on noc_req_ready survives a core reset");
      w = keys[1];
      send_key(w, 100);
      drain("DR-7 warm-up");
      mig_send(frame_command(1, 27'h0D7_0007));
      mig_send(start_command(1, w[24:23], w[22:0], ~current_tier(w)));
      wait_core(30);
      noc_ready_policy = READY_LOW;
      wait_core(20);
      mig_done(1);
      wait_core(30);
      if (wb_count[1] != 0)
        fail("bench error: the write-back left with noc_req_ready low");
      assert_core_reset(10);
      release_core_reset();
      wait_core(700);
      if (vif.m2s_req_ready !== 1'b0)
        fail("m2s_req_ready rose while a write-back waits in the queue");
      noc_ready_policy = READY_HIGH;
      wait_block_ready();
      if (wb_count[1] == 0)
        fail("the committed write-back was lost in the core reset");
      setup_standard_decoders();
      for (int i = 0; i < 6; i++)
        send_key(w, 100);
      drain("DR-7");
      if (current_frame(w) != 27'h0D7_0007)
        fail("bench error: the model lost the committed frame");
      check_counters("DR-7");

      begin_scenario("core_reset_idle", "reset with the block idle, registers cleared, DR-10, first access in the first cycle after it");
      cfg_write(ADDR_ECC_INJECT, 32'h0000_00FC);
      drain_noc("idle reset");
      assert_core_reset(6);
      send_key(keys[2], 100);
      release_core_reset();
      for (int d = 0; d < 4; d++) begin
        expect_register(8'(4 * d), 32'hFFFF_FFFF, 32'h0, "DEC_CTRL after a core reset");
        expect_register(8'(4 * d + 1), 32'hFFFF_FFFF, 32'h0, "DEC_BASE after a core reset");
        expect_register(8'(4 * d + 2), 32'hFFFF_FFFF, 32'h0, "DEC_LIMIT after a core reset");
      end
      expect_register(ADDR_ECC_INJECT, 32'hFFFF_FFFF, 32'h0, "ECC_INJECT after a core reset");
      expect_register(ADDR_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after a core reset");
      wait_block_ready();
      check_ready_time("idle core reset");
      drain("idle reset");
      setup_standard_decoders();
      send_key(keys[3], 100);
      drain("idle reset");
      check_counters("idle reset");

      begin_scenario("ports_held_through_reset", "M2S and mig_cmd valid held through a core reset, five configuration reads waiting in it");
      setup_standard_decoders();
      hold_valid_in_reset = 1;
      host_gap_percent = 0;
      for (int i = 0; i < 40; i++)
        send_key(keys[i % 8], 100);
      mig_post(frame_command(5, 27'h0C5_0005));
      wait_core(10);
      assert_core_reset(40);
      for (int t = 0; t < 5; t++)
        post_cfg(t, 0, ADDR_ID, 32'b0);
      wait_core(60);
      release_core_reset();
      wait_block_ready();
      mig_wait_all();
      hold_valid_in_reset = 0;
      wait_core(200);
      begin
        int dropped;
        dropped = 0;
        for (int t = 0; t < 5; t++) begin
          if (!cfg_sent[t])
            fail($sformatf("configuration request %0d sent in core reset was not accepted", t));
          if (cfg_drop_expected[t])
            dropped++;
          else if (!cfg_done[t] || cfg_rdata[t] != ID_VALUE)
            fail($sformatf("configuration request %0d sent in core reset was not answered after it", t));
        end
        if (dropped != 1)
          fail($sformatf("%0d of five configuration requests sent in core reset counted beyond the fourth", dropped));
        for (int t = 0; t < 5; t++)
          free_cfg(t);
      end
      drain("held through reset");
      setup_standard_decoders();
      check_counters("held through reset");

      begin_scenario("reset_against_commands", "core reset asserted at each cycle around a migration command and a request");
      hold_valid_in_reset = 1;
      for (int offset = -3; offset < 6; offset++) begin
        setup_standard_decoders();
        wait_core(10);
        if (offset < 0) begin
          assert_core_reset(0);
          present_in_reset = 1;
          wait_core(3 + offset);
          mig_post(frame_command(7, 27'(32'h0C7_0000 + offset)));
          wait_core(8);
          present_in_reset = 0;
        end else begin
          mig_post(frame_command(7, 27'(32'h0C7_0000 + offset)));
          send_key(keys[offset], 100);
          wait_core(offset);
          assert_core_reset(6);
        end
        release_core_reset();
        wait_block_ready();
        mig_wait_all();
        drain("reset against commands");
      end
      hold_valid_in_reset = 0;
      setup_standard_decoders();

      begin_scenario("cfg_in_service_at_core_reset", "a configuration request held in service by a full outbound FIFO is answered with ok clear after a core reset");
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int i = 0; i < 6; i++)
        send_key(fresh_page(i % 4, 196 + i), 100);
      wait_core(200);
      post_cfg(14, 0, ADDR_ID, 32'b0);
      wait_core(100);
      assert_core_reset(8);
      release_core_reset();
      wait_core(50);
      noc_ready_policy = READY_HIGH;
      wait_block_ready();
      wait_noc(100);
      if (!cfg_done[14])
        fail("the configuration request in service at the core reset got no answer");
      else if (cfg_ok[14] || cfg_rdata[14] != 0)
        fail($sformatf("the configuration request in service at the core reset was answered ok %b data %h, expected ok clear and zero data",
                       cfg_ok[14], cfg_rdata[14]));
      free_cfg(14);
      setup_standard_decoders();
      drain("configuration in service");
      drain_noc("configuration in service");

      begin_scenario("fifth_configuration_in_core_reset", "FR-2: four configuration requests wait in a core reset, then a fifth, a flit of unknown kind and fill data offered in consecutive NoC cycles are each taken at once; CFG_OVERFLOW after the release");
      setup_standard_decoders();
      drain_noc("configuration queue in reset");
      a = fresh_page(1, 205);
      fill_hold = 1;
      send_key(a, 100);
      wait_fills(a, 1, 2000, "fill held over the core reset");
      wait_noc(8);
      assert_core_reset(8);
      for (int t = 0; t < 4; t++)
        post_cfg(t, 0, ADDR_ID, 32'b0);
      wait_noc(40);
      for (int t = 0; t < 4; t++)
        if (!cfg_sent[t])
          fail($sformatf("configuration request %0d was not taken in the core reset", t));
      offer_three_flits(4, a, "in core reset, four configuration requests waiting");
      wait_core(20);
      release_core_reset();
      wait_block_ready();
      wait_noc(100);
      begin
        for (int t = 0; t < 4; t++)
          if (!cfg_done[t] || cfg_rdata[t] != ID_VALUE)
            fail($sformatf("configuration request %0d that waited in the core reset was not answered with the ID", t));
        if (!cfg_drop_expected[4])
          fail("bench error: the fifth configuration request was not counted beyond the fourth");
        for (int t = 0; t < 5; t++)
          free_cfg(t);
      end
      expect_register(ADDR_STATUS, 32'h0000_0101, 32'h0000_0101, "CFG_OVERFLOW and READY after the release");

      // clear BAD_FLIT, which the unknown flit met only in the core reset and which is judged outside it below
      clear_status_bits(8'h40);
      setup_standard_decoders();
      check_counters("configuration queue in reset");

      begin_scenario("fifth_configuration_unknown_flit_and_fill", "FR-2 outside a reset: with four configuration responses held by noc_req_ready, a fifth request, a flit of unknown kind and fill data offered in consecutive NoC cycles are each taken at once; BAD_FLIT and CFG_OVERFLOW in STATUS");
      a = fresh_page(2, 206);
      fill_hold = 1;
      send_key(a, 100);
      wait_fills(a, 1, 2000, "fill held behind configuration responses");
      wait_noc(8);
      noc_ready_policy = READY_LOW;
      wait_noc(4);
      for (int t = 8; t < 12; t++)
        post_cfg(t, 0, ADDR_ID, 32'b0);
      wait_noc(60);
      offer_three_flits(12, a, "four configuration responses held by noc_req_ready");
      seen_bad_flit = 1;
      noc_ready_policy = READY_HIGH;
      wait_noc(300);
      begin
        for (int t = 8; t < 12; t++)
          if (!cfg_done[t] || cfg_rdata[t] != ID_VALUE)
            fail($sformatf("configuration request %0d held by noc_req_ready was not answered with the ID", t));
        if (!cfg_drop_expected[12])
          fail("bench error: the fifth configuration request was not counted beyond the fourth");
        for (int t = 8; t < 13; t++)
          free_cfg(t);
      end
      drain("fill behind configuration responses");
      expect_register(ADDR_STATUS, 32'h0000_0041, 32'h0000_0041, "BAD_FLIT and CFG_OVERFLOW");
      check_counters("fifth configuration request outside a reset");

      begin_scenario("sr3_noc_reset_during_core_drain", "second-review case 3: a write-back held over a core reset and then a NoC reset in its drain");
      w = keys[5];
      setup_standard_decoders();
      send_key(w, 100);
      drain("SR-3 warm-up");
      mig_send(frame_command(3, 27'h0C3_0003));
      mig_send(start_command(3, w[24:23], w[22:0], ~current_tier(w)));
      wait_core(30);
      noc_ready_policy = READY_LOW;
      wait_core(20);
      mig_done(3);
      wait_core(30);
      assert_core_reset(8);
      release_core_reset();
      wait_core(300);
      assert_noc_reset(6);
      release_noc_reset();
      wait_core(100);
      if (vif.m2s_req_ready !== 1'b0)
        fail("m2s_req_ready rose with a write-back still unsent");
      noc_ready_policy = READY_HIGH;
      wait_block_ready();
      if (wb_count[3] == 0)
        fail("the write-back was lost in the core reset and the NoC reset after it");
      setup_standard_decoders();
      for (int i = 0; i < 4; i++)
        send_key(w, 100);
      drain("SR-3");
      if (current_frame(w) != 27'h0C3_0003)
        fail("bench error: the model lost the committed frame");
      check_counters("SR-3");

      begin_scenario("both_resets", "both resets at once drop a queued write-back and clear the generation");
      w = keys[4];
      send_key(w, 100);
      drain("both resets warm-up");
      mig_send(frame_command(2, 27'h0B0_0006));
      mig_send(start_command(2, w[24:23], w[22:0], 0));
      wait_core(30);
      noc_ready_policy = READY_LOW;
      wait_core(10);
      mig_done(2);
      wait_core(30);
      random_traffic(keys, 50);
      assert_core_reset(10, 1);
      noc_ready_policy = READY_HIGH;
      release_core_reset(1);
      wait_block_ready();
      setup_standard_decoders();
      if (current_frame(w) == 27'h0B0_0006)
        fail("bench error: the model kept a write-back lost in both resets");
      wait_core(200);
      if (wb_count[2] != 0)
        fail("a write-back queued before both resets was sent after them");
      for (int i = 0; i < 4; i++)
        send_key(w, 100);
      drain("both resets");
      check_counters("both resets");

      // A tag word that the sweep leaves valid shows as a hit with no FILL_REQ.
      begin_scenario("core_reset_sweeps_every_set", "both ways of the first and last sets of each half and of other sets cached, all missing after an idle core reset, READY 256 to 270 cycles after the release");
      begin
        bit [24:0] pages[$];
        int sets[$];
        sets = '{0, 1, SETS / 4, SETS / 2 - 1, SETS / 2, SETS / 2 + 1, 3 * SETS / 4 + 5, SETS - 2, SETS - 1};
        for (int d = 0; d < 4; d++) begin
          int extra;
          extra = set_in_half(random_range(2, 60), d % 2);
          foreach (sets[i]) begin
            pages.push_back(fresh_page(d, sets[i]));
            pages.push_back(fresh_page(d, sets[i]));
          end
          pages.push_back(fresh_page(d, extra));
          pages.push_back(fresh_page(d, extra));
        end
        foreach (pages[i])
          send_key(pages[i], 100);
        drain("sweep: fills");
        foreach (pages[i])
          send_key(pages[i], 100);
        drain("sweep: hits before the reset");
        foreach (pages[i])
          expect_fills(pages[i], 1, "both ways of the set hit before the reset");
        drain_noc("sweep: before the reset");
        assert_core_reset(8);
        release_core_reset();
        wait_block_ready();
        check_ready_time("core reset after every set was filled");
        setup_standard_decoders();
        foreach (pages[i])
          send_key(pages[i], 100);
        drain("sweep: after the reset");
        foreach (pages[i])
          expect_fills(pages[i], 2, "a line cached before the core reset misses after it");
        drain_noc("sweep: after the reset");
        check_counters("sweep of every set");
      end
    endtask

    // ---------------------------------------------------------------------------------------------
    // NoC reset

    task run_reset_noc();
      bit [24:0] keys[$];
      bit [24:0] hot[$];
      bit [24:0] w;
      bit [31:0] data;
      longint start_count;
      watchdog_cycles = 200000;
      setup_standard_decoders();
      pick_warm_pages(6, 20);
      hot = warm_pages;
      warm(hot, "NoC reset warm-up");

      begin_scenario("noc_reset_mid_traffic", "NoC reset alone in mid traffic: reissued fills and write-backs, late answers of the old generation, second-review cases 5 and 6");
      for (int i = 0; i < 10; i++)
        keys.push_back(fresh_page(i % 4, set_in_half(200 + i, i % 2)));
      w = hot[0];
      ack_hold[0] = 1;
      migrate(0, w, 27'h0E0_0001, ~current_tier(w), 20);
      wait_core(40);
      if (wb_count[0] != 1)
        fail("write-back of slot 0 not seen before the NoC reset");
      fill_delay_min = 100;
      fill_delay_max = 300;
      host_gap_percent = 10;
      random_traffic(keys, 8);
      random_traffic(hot, 400);
      wait_core(200);
      keep_stale_on_noc_reset = 3;
      start_count = delivered_count;
      assert_noc_reset(10);
      ack_hold[0] = 0;
      wait_core(20);
      if (delivered_count == start_count)
        fail("no hits left while the NoC side was in reset");
      fill_delay_min = 6;
      fill_delay_max = 60;
      post_cfg(15, 0, ADDR_ID, 32'b0, 1);
      answer_shuffle = 0;
      release_noc_reset();
      note("NoC reset released, configuration request presented at once");
      wait_noc(400);
      answer_shuffle = 1;
      if (!cfg_done[15] || cfg_rdata[15] != ID_VALUE)
        fail("configuration request in the first cycle after the NoC reset not answered with the ID");
      free_cfg(15);
      keep_stale_on_noc_reset = 0;
      seen_stale = 1;
      drain("NoC reset", 40000);
      drain_noc("NoC reset");
      if (wb_count[0] < 2)
        fail("the unacknowledged write-back was not resent after the NoC reset");
      check_counters("after NoC reset");

      begin_scenario("stale_answers", "answers with a current generation but no outstanding request are dropped");
      w = fresh_page(1, 220);
      fill_hold = 1;
      send_key(w, 100);
      wait_fills(w, 1, 2000, "stale answers");
      wait_noc(10);
      for (int e = 0; e < 8; e++) begin
        if (fill_open[e]) begin
          schedule_answer(fill_data_flit(generation, 3'(e), fill_open_key[e][24:23], fill_open_key[e][22:0] ^ 23'h1,
                                         ~model.memory_descriptor(fill_open_key[e])), ANSWER_OTHER, 0, '0, 0);
          schedule_answer(fill_data_flit(generation, 3'(e + 1), fill_open_key[e][24:23], fill_open_key[e][22:0],
                                         ~model.memory_descriptor(fill_open_key[e])), ANSWER_OTHER, 0, '0, 0);
        end
      end
      schedule_answer(wb_ack_flit(generation, 3'd7, 2'd3, 23'h7FFFFF), ANSWER_OTHER, 0, '0, 0);
      wait_noc(60);
      fill_hold = 0;
      for (int i = 0; i < 3; i++)
        send_key(w, 100);
      drain("stale answers");
      seen_stale = 1;
      check_counters("stale answers");

      begin_scenario("overflow_cleared_by_noc_reset", "CFG_OVERFLOW is cleared only by the NoC reset");
      five_cfg_reads(0, ADDR_STATUS);
      expect_cfg_overflow = 1;
      clear_status();
      seen_stale = 0;
      expect_register(ADDR_STATUS, 32'h1, 32'h1, "CFG_OVERFLOW survives a write of 1");
      random_traffic(hot, 100);
      assert_noc_reset(6);
      release_noc_reset();
      wait_noc(20);
      expect_register(ADDR_STATUS, 32'h1, 32'h0, "CFG_OVERFLOW after the NoC reset");
      drain("overflow");

      begin_scenario("noc_reset_idle", "NoC reset with nothing outstanding, traffic right after");
      assert_noc_reset(5);
      release_noc_reset();
      random_traffic(keys, 100);
      drain("idle NoC reset");
      drain_noc("idle NoC reset");
      check_counters("NoC reset");

      begin_scenario("test_mode_resets", "test_mode high and scan_en low: each reset pin acts at the first edge, and misses and hits run after each reset");

      // change the static pin only while both resets are asserted
      assert_core_reset(6, 1);
      vif.test_mode <= 1;
      wait_core(2);
      release_core_reset(1);
      wait_block_ready();
      setup_standard_decoders();
      random_traffic(hot, 40);
      drain("test mode");

      // end the run if test mode upset the block, as every later step would wait out its limit
      if (errors > 0)
        finish_run();

      assert_core_reset(6);
      send_key(hot[0], 100);
      release_core_reset();
      wait_block_ready();
      check_ready_time("test mode core reset");
      drain("test mode core reset");
      setup_standard_decoders();
      keys.delete();
      for (int i = 0; i < 4; i++)
        keys.push_back(fresh_page(i, 40 + i));
      random_traffic(keys, 40);
      random_traffic(hot, 40);
      drain("test mode core reset");
      assert_noc_reset(5);
      release_noc_reset();
      for (int i = 0; i < 4; i++)
        keys.push_back(fresh_page(i, 44 + i));
      random_traffic(keys, 60);
      drain("test mode NoC reset");
      drain_noc("test mode NoC reset");
      check_counters("test mode");
      assert_core_reset(6, 1);
      vif.test_mode <= 0;
      wait_core(2);
      release_core_reset(1);
      wait_block_ready();
    endtask

    // ---------------------------------------------------------------------------------------------
    // mixed random run

    task run_random();
      bit [24:0] keys[$];
      longint stop;
      int slot_state[8];
      longint slot_due[8];
      watchdog_cycles = 250000;
      setup_standard_decoders();
      for (int i = 0; i < 40; i++)
        keys.push_back(page_key(2'(random_below(4)), 23'(random_below(12) + 256 * random_below(5))));
      for (int s = 0; s < 8; s++) begin
        slot_state[s] = 0;
        slot_due[s] = 0;
      end

      log_model_on = 1;
      log_model.open(28'd0);
      begin_scenario("random_mix", $sformatf("seed %0d: traffic, migrations, aborts, backpressure, STATUS clears, corrected and tag parity errors through ECC_INJECT", seed));
      stop = cycle + 30000;
      while (cycle < stop) begin
        host_gap_percent = random_below(50);
        near_policy = random_below(4) == 0 ? READY_RANDOM : READY_HIGH;
        far_policy = random_below(4) == 0 ? READY_RANDOM : READY_HIGH;
        near_ready_percent = random_range(20, 90);
        far_ready_percent = random_range(20, 90);
        noc_ready_policy = random_below(3) == 0 ? READY_RANDOM : READY_HIGH;
        noc_ready_percent = random_range(30, 90);
        fill_delay_min = random_range(2, 30);
        fill_delay_max = fill_delay_min + random_below(200);
        rsp_gap_percent = random_below(30);
        mig_gap_percent = random_below(40);
        random_traffic(keys, random_range(50, 300), 90);
        if (inject_keys.size() > 0 && chance(60))
          random_traffic(inject_keys, random_range(5, 40), 90);
        if (parity_pending.size() > 0 && chance(50)) begin
          bit [24:0] key;
          key = parity_pending.pop_front();
          send_key(key, 100);
          parity_probe[key] = int'(host_queue[host_queue.size() - 1].word[19:4]);
        end
        for (int s = 0; s < 8; s++) begin
          bit [24:0] key;
          bit busy;
          case (slot_state[s])
            0: if (chance(30) && mig_queue.size() == 0) begin
              key = keys[random_below(keys.size())];
              busy = 0;
              for (int t = 0; t < 8; t++)
                if ((model.slot_started[t] || model.slot_committed[t]) && model.slot_key[t] == key)
                  busy = 1;
              if (!busy && !model.slot_committed[s] && !model.slot_started[s]) begin
                mig_post(frame_command(s, 27'(random32())));
                mig_post(start_command(s, key[24:23], key[22:0], 1'(random32())));
                slot_state[s] = 1;
              end
            end
            1: if (mig_transfers == mig_posted) begin
              slot_state[s] = 2;
              slot_due[s] = cycle + random_range(10, 400);
            end
            default: if (cycle >= slot_due[s]) begin
              if (chance(15))
                mig_post(abort_command(s));
              else
                done_queue.push_back(s);
              if (chance(5)) begin
                int other;
                other = random_below(8);
                if (slot_state[other] == 0 && !model.slot_started[other])
                  done_queue.push_back(other);
              end
              slot_state[s] = 0;
            end
          endcase
        end
        // clear STATUS bits 1 to 4, all or some, and read ERROR_LOG and STATUS, with the traffic running
        repeat (random_range(1, 4)) begin
          bit [31:0] data;
          wait_core(random_range(0, 40));
          if (chance(70)) begin
            bit [7:0] mask;
            mask = chance(70) ? 8'h1E : 8'(random_range(1, 15) << 1);
            if (chance(30))
              mask[STATUS_CFG_OVERFLOW] = 1;
            cfg_write(ADDR_STATUS, {24'b0, mask});
          end
          wait_core(random_range(0, 40));
          if (chance(70))
            cfg_read(ADDR_ERROR_LOG, data);
          if (chance(40))
            cfg_read(ADDR_STATUS, data);
        end
        if (chance(10)) begin
          bit [31:0] data;
          cfg_read(8'(random_range(8'h10, 8'h18)), data);
        end
        wait_core(random_range(20, 200));

        // Arm ECC_INJECT with the block idle, so that the fill of a page of its own takes the error. Each such
        // page has a set of its own, which no other page of the run uses, so no fill evicts it later.
        if (chance(12)) begin
          bit [24:0] key;
          bit tag_error;
          tag_error = chance(40);
          mig_wait_all(20000);
          for (int t = 0; t < 8; t++)
            if (slot_state[t] != 0) begin
              done_queue.push_back(t);
              slot_state[t] = 0;
            end
          noc_ready_policy = READY_HIGH;
          drain("injection in the random run", 60000);
          drain_noc("injection in the random run");
          key = fresh_page(injections % 4, set_in_half(200 + injections % 50, injections % 2));
          injections++;
          if (tag_error)
            cfg_write(ADDR_ECC_INJECT, 32'h0000_0101 | (32'(random_below(64)) << 2));
          else
            inject(6'(random_below(64)), 0);
          send_key(key, 100);
          drain("injection fill in the random run");
          expect_register(ADDR_ECC_INJECT, 32'h1, 32'h0, "ECC_INJECT arm after its fill in the random run");
          if (tag_error)
            note($sformatf("tag parity error injected on decoder %0d page %h", key[24:23], key[22:0]));
          else
            note($sformatf("corrected error injected on decoder %0d page %h", key[24:23], key[22:0]));
          if (tag_error) begin
            parity_pending.push_back(key);
          end else begin
            corrected_from[key] = cycle;
            inject_keys.push_back(key);
          end
        end
        if (chance(5)) begin
          note("NoC reset");
          assert_noc_reset(random_range(5, 10));
          release_noc_reset();
        end
        if (chance(3)) begin
          note("core reset");
          assert_core_reset(random_range(5, 12));
          release_core_reset(0, 0);
          setup_standard_decoders();
          wait_block_ready();
          host_hold = 0;
          for (int t = 0; t < 8; t++)
            if (slot_state[t] == 2)
              slot_state[t] = 0;
        end
      end
      noc_ready_policy = READY_HIGH;
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      mig_wait_all(20000);
      for (int s = 0; s < 8; s++)
        if (slot_state[s] != 0)
          done_queue.push_back(s);
      drain("random mix", 60000);
      drain_noc("random mix");
      begin
        bit [31:0] data;
        bit [4:1] set;
        bit [4:1] unsure;
        log_model.status_now(set, unsure);
        seen_ecc_corrected = set[STATUS_ECC_CORRECTED];
        seen_ecc_uncorrectable = set[STATUS_ECC_UNCORRECTABLE];
        seen_tag_parity = set[STATUS_TAG_PARITY];
        seen_rejected = set[STATUS_REJECTED];
        check_counters("random", unsure);
        cfg_read(ADDR_ERROR_LOG, data);
        note($sformatf("ERROR_LOG %h at the end, %0d injections", data, injections));
        judge_log_model("end of the random run");
      end
    endtask


    // ---------------------------------------------------------------------------------------------
    // error log: the first error since STATUS bits 1 to 4 were last clear

    bit [24:0] corrected_pages[2];
    bit [24:0] uncorrectable_pages[2];
    bit [24:0] access_pages[2];
    int parity_uses = 0;

    // decoder 3 as one way over 32 TiB, so that its upper half gives range errors
    function decoder_t range_decoder();
      return make_decoder(1, 4'd0, 3'd0, 4'd0, 24'h100000, 24'h11FFFF);
    endfunction

    task expect_log(bit [27:0] value, string what);
      expect_error_log(int'(value[2:0]), value[4:3], value[27:5], 1, what);
    endtask

    task expect_error_bits(bit [4:1] bits, string what);
      expect_register(ADDR_STATUS, 32'h0000_001E, {27'b0, bits, 1'b0}, what);
    endtask

    // write 1 to some STATUS bits with the block idle
    task clear_status_bits(bit [7:0] bits);
      cfg_write(ADDR_STATUS, {24'b0, bits});
      if (bits[STATUS_ECC_CORRECTED])
        seen_ecc_corrected = 0;
      if (bits[STATUS_ECC_UNCORRECTABLE])
        seen_ecc_uncorrectable = 0;
      if (bits[STATUS_TAG_PARITY])
        seen_tag_parity = 0;
      if (bits[STATUS_REJECTED])
        seen_rejected = 0;
      if (bits[STATUS_DONE_IGNORED])
        seen_done_ignored = 0;
      if (bits[STATUS_BAD_FLIT])
        seen_bad_flit = 0;
      if (bits[STATUS_STALE_ANSWER])
        seen_stale = 0;
    endtask

    // host address of a position mismatch in decoder 1
    function longint position_error_hpa(bit [22:0] page, output bit [27:0] value);
      decoder_t decoders[4];
      decode_t r;
      longint hpa;
      current_decoders(decoders);
      hpa = hpa_lines_for(decoders[1], page, 15'h11) + 16;
      r = decode(decoders, 4'd2, hpa[45:0]);
      if (decode_class(r) != CLASS_POSITION)
        fail("bench error: the position sample does not miss its position");
      value = log_word(CLASS_POSITION, r.decoder, r.page);
      return hpa;
    endfunction

    // one error of a class, the page chosen by variant, with the block idle before and after
    task make_error(int class_code, int variant, output bit [27:0] value);
      bit [24:0] key;
      decoder_t decoders[4];
      decode_t r;
      longint hpa;
      current_decoders(decoders);
      case (class_code)
        CLASS_ECC_CORRECTED: begin
          key = corrected_pages[variant];
          send_key(key, 100);
          expected_ecc_corrected++;
          seen_ecc_corrected = 1;
        end
        CLASS_ECC_UNCORRECTABLE: begin
          key = uncorrectable_pages[variant];
          send_key(key, 100);
          expected_ecc_uncorrectable++;
          seen_ecc_uncorrectable = 1;
        end
        CLASS_TAG_PARITY: begin
          key = fresh_page(parity_uses % 4, 100 + parity_uses);
          parity_uses++;
          cfg_write(ADDR_ECC_INJECT, 32'h0000_0101 | (32'(random_below(64)) << 2));
          send_key(key, 100);
          drain("tag parity fill");
          send_key(key, 100);
          expected_tag_parity++;
          seen_tag_parity = 1;
        end
        CLASS_WINDOW: begin
          send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
        end
        CLASS_RANGE: begin
          hpa = (longint'(decoders[3].base) << 22) + (longint'(1) << 38) + (longint'(23'h1234 + 23'h111 * variant) << 15) +
                longint'(random_below(1 << 15));
          r = decode(decoders, 4'd1, hpa[45:0]);
          if (decode_class(r) != CLASS_RANGE)
            fail("bench error: the range sample is inside 16 TiB");
          key = page_key(r.decoder, r.page);
          send_word(4'd1, 12'd2, hpa[45:0], 0);
        end
        CLASS_POSITION: begin
          bit [27:0] position_value;
          hpa = position_error_hpa(23'(23'h321 + 23'h10 * variant), position_value);
          key = {position_value[4:3], position_value[27:5]};
          send_word(4'd2, 12'd3, hpa[45:0], 0);
        end
        default: begin
          key = access_pages[variant];
          send_key(key, 0);
        end
      endcase
      drain($sformatf("class %0d error", class_code));
      value = log_word(class_code, key[24:23], key[22:0]);
    endtask

    // back-to-back position mismatches, with a STATUS write posted a few cycles after the first is presented
    // With hit pages given, a hit to one of them follows each mismatch.
    task stream_with_clear(bit [7:0] clear_bits, int count, int delay, bit [24:0] hit_keys[$],
                           output bit [27:0] values[$]);
      real span_ns;
      values.delete();
      measured_sent = 0;
      measured_hits = 0;
      latency_min = 0;
      latency_max = 0;
      host_gap_percent = 0;
      host_hold = 1;
      for (int i = 0; i < count; i++) begin
        bit [27:0] value;
        longint hpa;
        hpa = position_error_hpa(23'(23'h400 + 2 * i), value);
        values.push_back(value);
        send_word(4'd2, 12'd4, hpa[45:0], 1);
        measured_sent++;
        if (hit_keys.size() > 0)
          send_measured(hit_keys[i % hit_keys.size()]);
      end
      @(posedge vif.core_clk);
      host_hold = 0;
      wait_core(delay);
      cfg_write(ADDR_STATUS, {24'b0, clear_bits});
      wait_stream("rejection stream");
      drain("rejection stream");

      // a gap anywhere from the M2S port to the near port would show as a latency or a gap at the port
      span_ns = (window_last - window_first) + real'(core_period_ps) / 1000.0;
      if (latency_min != latency_max || span_ns > real'(measured_sent) * real'(core_period_ps) / 1000.0 + 0.001)
        fail($sformatf("bench error: %0d requests took %0d to %0d edges over %0.3f ns, not one per cycle", measured_sent,
                       latency_min, latency_max, span_ns));
    endtask

    // position in a stream of the logged error, or -1
    function int logged_index(bit [27:0] values[$], bit [31:0] log);
      foreach (values[i])
        if (values[i] == log[27:0])
          return i;
      return -1;
    endfunction

    task run_error_log();
      bit [27:0] kept;
      bit [27:0] value;
      bit [27:0] first;
      bit [27:0] values[$];
      bit [31:0] data;
      bit [24:0] key;
      watchdog_cycles = 200000;
      setup_standard_decoders();
      program_decoder(3, range_decoder());
      fill_delay_min = 4;
      fill_delay_max = 24;

      begin_scenario("log_sources", "cached descriptors with a single-bit and a double-bit error, private pages for the access check");
      for (int v = 0; v < 2; v++) begin
        corrected_pages[v] = fresh_page(2 - v, 10 + v);
        inject(6'(3 + 20 * v), 0);
        send_key(corrected_pages[v], 100);
        drain("corrected page");
        uncorrectable_pages[v] = fresh_page(3 * v, 12 + v);
        inject(6'(5 + 20 * v), 1);
        send_key(uncorrectable_pages[v], 100);
        drain("uncorrectable page");
        uncorrectable_page[uncorrectable_pages[v]] = 1;
        access_pages[v] = fresh_private_page(3 - 3 * v, 14 + v);
        send_key(access_pages[v], 100);
        drain("private page");
      end
      expect_register(ADDR_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG before any error");
      check_counters("error sources");

      begin_scenario("log_overwritten_page", "software sees ECC_CORRECTED after a later window miss and still finds the corrected page in ERROR_LOG");
      clear_status_bits(8'h1E);
      make_error(CLASS_ECC_CORRECTED, 0, kept);
      make_error(CLASS_WINDOW, 0, value);
      expect_error_bits(4'b1001, "ECC_CORRECTED and REJECTED");
      expect_log(kept, "the page to refill after ECC_CORRECTED, with a window miss logged after it");
      check_counters("overwritten page");

      begin_scenario("log_clear_takes_next", "a clear of every set bit takes the next error; bits 5 to 7 leave ERROR_LOG open");
      clear_status_bits(8'h1E);
      expect_log(kept, "a STATUS clear leaves ERROR_LOG as it was");
      make_error(CLASS_POSITION, 0, first);
      expect_log(first, "first error after a clear of every set bit");
      make_error(CLASS_RANGE, 0, value);
      expect_log(first, "kept after a later range error");
      clear_status_bits(8'hFE);
      mig_done(6);
      schedule_answer({4'd9, 124'h2468}, ANSWER_OTHER, 0, '0, 0);
      wait_noc(40);
      seen_bad_flit = 1;
      expect_register(ADDR_STATUS, 32'h0000_00FE, 32'h0000_0060, "DONE_IGNORED and BAD_FLIT alone");
      make_error(CLASS_ACCESS, 0, first);
      expect_log(first, "logged with STATUS bits 5 and 6 set and bits 1 to 4 clear");
      check_counters("clear takes the next error");

      begin_scenario("log_first_of_each_class", "the first error of each class is kept against later errors of every class, which still count");
      for (int first_class = CLASS_ECC_CORRECTED; first_class <= CLASS_ACCESS; first_class++) begin
        clear_status_bits(8'h1E);
        make_error(first_class, 0, kept);
        expect_log(kept, $sformatf("first error, class %0d", first_class));
        for (int later = CLASS_ECC_CORRECTED; later <= CLASS_ACCESS; later++) begin
          make_error(later, 1, value);
          expect_log(kept, $sformatf("class %0d error kept after a class %0d error", first_class, later));
        end
        check_counters($sformatf("first error of class %0d", first_class));
      end

      begin_scenario("log_rejection_after_correction", "one request corrected and then rejected by the access check logs the rejection");
      key = fresh_private_page(0, 16);
      inject(6'd40, 0);
      send_key(key, 100);
      drain("private page with a corrected error");
      clear_status_bits(8'h1E);
      send_key(key, 0);
      drain("corrected and rejected");
      expected_ecc_corrected++;
      seen_ecc_corrected = 1;
      kept = log_word(CLASS_ACCESS, key[24:23], key[22:0]);
      expect_error_bits(4'b1001, "ECC_CORRECTED and REJECTED from one request");
      expect_log(kept, "rejection after a corrected error of the same request");
      make_error(CLASS_ECC_CORRECTED, 0, value);
      expect_log(kept, "rejection kept after a later corrected error");

      begin_scenario("log_partial_clear", "a clear that leaves one of STATUS bits 1 to 4 set keeps ERROR_LOG closed, for each bit; a later full clear opens it");
      for (int b = 1; b <= 4; b++) begin
        clear_status_bits(8'hFE);
        case (b)
          1: begin
            make_error(CLASS_ECC_CORRECTED, 0, first);
            make_error(CLASS_WINDOW, 0, value);
          end
          2: begin
            make_error(CLASS_ECC_UNCORRECTABLE, 0, first);
            make_error(CLASS_ECC_CORRECTED, 1, value);
          end
          3: begin
            make_error(CLASS_TAG_PARITY, 0, first);
            make_error(CLASS_WINDOW, 0, value);
          end
          default: begin
            make_error(CLASS_WINDOW, 0, first);
            make_error(CLASS_ECC_CORRECTED, 0, value);
          end
        endcase
        clear_status_bits(8'hE1 | (8'h1E & ~(8'h01 << b)));
        expect_error_bits(4'(1 << (b - 1)), $sformatf("STATUS bit %0d left set", b));
        make_error(CLASS_RANGE, b % 2, value);
        expect_log(first, $sformatf("not logged with STATUS bit %0d left set", b));
        clear_status_bits(8'hE1);
        make_error(CLASS_ACCESS, b % 2, value);
        expect_log(first, $sformatf("not logged after a clear of bits 0 and 5 to 7 with STATUS bit %0d set", b));
        clear_status_bits(8'h1E);
        make_error(CLASS_POSITION, b % 2, value);
        expect_log(value, $sformatf("logged after a full clear that follows a partial one, bit %0d", b));
        check_counters($sformatf("partial clear leaving bit %0d", b));
      end

      begin_scenario("log_clear_same_cycle", "a STATUS clear lands inside a run of rejections: a clear that leaves none of bits 1 to 4 set that were set before it logs the rejection of its own cycle, or the next one where it lands on a hit, and a clear that leaves a bit set logs nothing");
      // The clear reaches the registers about 22 requests into each run. Back to back, every cycle of the run
      // holds a rejection, so the rejection of the clear's own cycle must be logged. With a hit after each
      // rejection, the sweep of the clear's delay lands it on hits and on rejections, and either way a
      // rejection of the run must be logged.
      begin
        bit [24:0] no_hits[$];
        bit [24:0] hit_keys[$];
        int index;
        int opened;
        clear_status_bits(8'h1E);
        make_error(CLASS_ECC_CORRECTED, 0, kept);
        stream_with_clear(8'h12, 48, 24, no_hits, values);
        seen_ecc_corrected = 0;
        cfg_read(ADDR_ERROR_LOG, data);
        index = logged_index(values, data);
        note($sformatf("back to back: rejection %0d of %0d logged (-1: none)", index, values.size()));
        if (index == 0)
          fail("bench error: the clear reached STATUS before the run of rejections");
        else if (index < 0)
          fail($sformatf("ERROR_LOG %h after a clear of every set bit inside a run of back-to-back rejections, expected the rejection of the clear's own cycle",
                         data));
        expect_error_bits(4'b1000, "REJECTED set by the rejections from the clear's cycle on");

        for (int i = 0; i < 2; i++) begin
          hit_keys.push_back(fresh_page(2 * i, 30 + i));
          send_key(hit_keys[i], 100);
          drain("page for the hits between rejections");
        end
        opened = 0;
        for (int delay = 24; delay < 32; delay++) begin
          clear_status_bits(8'h1E);
          make_error(CLASS_ECC_CORRECTED, 0, kept);
          stream_with_clear(8'h12, 24, delay, hit_keys, values);
          seen_ecc_corrected = 0;
          cfg_read(ADDR_ERROR_LOG, data);
          index = logged_index(values, data);
          note($sformatf("hit after each rejection, clear posted after %0d cycles: rejection %0d of %0d logged (-1: none)",
                         delay, index, values.size()));
          if (index == 0 || index == values.size() - 1)
            fail($sformatf("bench error: the clear posted after %0d cycles reached STATUS at an end of the run", delay));
          else if (index > 0)
            opened++;
          else
            fail($sformatf("ERROR_LOG %h after a clear of every set bit inside a run of rejections and hits, expected a rejection of the run",
                           data));
          expect_error_bits(4'b1000, "REJECTED set by the run");
        end
        if (opened != 8)
          fail($sformatf("a rejection was logged in %0d of 8 clears that landed inside a run of rejections and hits",
                         opened));

        clear_status_bits(8'h1E);
        make_error(CLASS_ECC_CORRECTED, 0, kept);
        stream_with_clear(8'h10, 48, 24, no_hits, values);
        expect_log(kept, "a clear of REJECTED alone inside a run of rejections, ECC_CORRECTED left set");
        expect_error_bits(4'b1001, "ECC_CORRECTED left set, REJECTED set again");
      end
      check_counters("clear in the cycle of an error");

      begin_scenario("log_errors_before_clear", "FR-1: a corrected hit and START's corrected read swept around a STATUS clear of bits 1 to 4 with ERROR_LOG holding an earlier error; after it STATUS bit 1 is set only with one of the two errors logged");
      // The hit and START are placed in exact core cycles against a clear posted at a fixed phase of the NoC
      // clock, so the sweep takes the two errors through every cycle around the clear, the cycle in which they
      // meet included. The event merger holds the second error of that cycle for the counter.
      begin
        bit [24:0] start_page;
        bit [27:0] hit_value;
        bit [27:0] start_value;
        bit [27:0] earlier;
        int after_clear;
        int before_clear;
        string map;
        start_page = fresh_page(0, 20);
        inject(6'd33, 0);
        send_key(start_page, 100);
        drain("page with a corrected error for START");
        hit_value = log_word(CLASS_ECC_CORRECTED, corrected_pages[0][24:23], corrected_pages[0][22:0]);
        start_value = log_word(CLASS_ECC_CORRECTED, start_page[24:23], start_page[22:0]);
        after_clear = 0;
        before_clear = 0;
        for (int offset = FR1_START_FIRST; offset <= FR1_START_LAST; offset++) begin
          map = "";
          for (int hit_at = FR1_HIT_FIRST; hit_at <= FR1_HIT_LAST; hit_at++) begin
            int slot;
            bit [31:0] status;
            slot = (hit_at + 3 * offset + 64) % 8;
            clear_status_bits(8'h1E);
            make_error(CLASS_ECC_CORRECTED, 1, earlier);
            mig_send(frame_command(slot, 27'(32'h0F1_0000 + hit_at)));
            wait_core(4);

            // align to the NoC clock, then place the hit and START in core cycles after the clear is posted
            do begin
              @(posedge vif.noc_clk);
              #0.01;
            end while (noc_cycle % 4 != 0);
            @(posedge vif.core_clk);
            #0.01;
            host_hold = 1;
            send_key(corrected_pages[0], 100);
            for (int k = FR1_HIT_FIRST + FR1_START_FIRST; k <= FR1_HIT_LAST + FR1_START_LAST + 2; k++) begin
              if (k == 0)
                post_cfg(15, 1, ADDR_STATUS, 32'h0000_001E);
              if (k == hit_at)
                host_hold = 0;
              if (k == hit_at + offset)
                mig_post(start_command(slot, start_page[24:23], start_page[22:0], 1));
              @(posedge vif.core_clk);
              #0.01;
            end
            mig_wait_all();
            drain("hit and START around a clear");
            while (!cfg_done[15])
              @(posedge vif.noc_clk);
            free_cfg(15);
            expected_ecc_corrected += 2;

            cfg_read(ADDR_STATUS, status);
            cfg_read(ADDR_ERROR_LOG, data);
            if (status[4:1] == 4'b0001 && (data[27:0] == hit_value || data[27:0] == start_value)) begin
              after_clear++;
              map = {map, data[27:0] == hit_value ? "h" : "s"};
            end else if (status[4:1] == 4'b0000 && data[27:0] == earlier) begin
              before_clear++;
              map = {map, "."};
            end else begin
              map = {map, "x"};
              fail($sformatf("START %0d cycles after a hit presented %0d cycles after the clear was posted: STATUS %h and ERROR_LOG %h, expected bit 1 set with %h or %h logged, or bits 1 to 4 clear with %h kept",
                             offset, hit_at, status, data, hit_value, start_value, earlier));
            end
            mig_send(abort_command(slot));
          end
          note($sformatf("START %0d cycles after the hit, hit at %0d to %0d: %s (h, s: the hit's or START's error logged after the clear; .: both before it)",
                         offset, FR1_HIT_FIRST, FR1_HIT_LAST, map));
        end
        if (after_clear == 0 || before_clear == 0)
          fail($sformatf("bench error: the sweep did not take the errors across the clear (%0d after, %0d before)",
                         after_clear, before_clear));
        clear_status_bits(8'h1E);
        seen_ecc_corrected = 0;
        check_counters("errors around a clear");
      end

      begin_scenario("log_decision_and_fetch", "a rejection at the decision and START's read of a double-bit error as the first errors after a clear, START presented from six cycles before the request to six after");
      begin
        int winners[$];
        bit [27:0] decision_value;
        bit [27:0] fetch_value;
        decision_value = log_word(CLASS_WINDOW, 2'd0, 23'd0);

        // The ports do not show the cycle in which the two errors meet, so the sweep runs from START well ahead
        // to well behind and checks that ERROR_LOG follows the order of the two errors, with one change.
        for (int offset = -6; offset <= 6; offset++) begin
          int slot;
          int trial;
          trial = offset + 6;
          slot = trial % 8;
          key = fresh_page(2, 60 + trial);
          inject(6'(9 + trial), 1);
          send_key(key, 100);
          drain("page with a double-bit error for START");
          fetch_value = log_word(CLASS_ECC_UNCORRECTABLE, key[24:23], key[22:0]);
          mig_send(frame_command(slot, 27'(32'h0E10_000 + trial)));
          clear_status_bits(8'h1E);
          wait_core(4);
          @(posedge vif.core_clk);
          if (offset < 0) begin
            mig_post(start_command(slot, key[24:23], key[22:0], 1));
            wait_core(-offset);
            send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
          end else begin
            send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
            wait_core(offset);
            mig_post(start_command(slot, key[24:23], key[22:0], 1));
          end
          mig_wait_all();
          drain("decision and fetch");
          expected_ecc_uncorrectable++;
          seen_ecc_uncorrectable = 1;
          cfg_read(ADDR_ERROR_LOG, data);
          if (data[27:0] == decision_value)
            winners.push_back(0);
          else if (data[27:0] == fetch_value)
            winners.push_back(1);
          else
            fail($sformatf("ERROR_LOG %h with START %0d cycles after the request, expected the decision's %h or the fetch's %h",
                           data, offset, decision_value, fetch_value));
          expect_error_bits(4'b1010, "ECC_UNCORRECTABLE from START's read and REJECTED from the decision");
          wait_core(10);
          mig_done(slot);
          drain_noc("decision and fetch");
        end
        note($sformatf("ERROR_LOG took the fetch's error (1) or the decision's (0): %p", winners));
        foreach (winners[i])
          if (i > 0 && winners[i] > winners[i - 1])
            fail($sformatf("ERROR_LOG took the fetch's error with START %0d cycles after the request, and the decision's with START one cycle earlier",
                           i - 6));
        if (winners[0] != 1 || winners[winners.size() - 1] != 0)
          fail("bench error: the sweep did not cover both orders of the two errors");
        check_counters("decision and fetch");
      end

      begin_scenario("log_noc_reset", "a NoC reset clears neither ERROR_LOG nor STATUS bits 1 to 4: an error right after it is logged only if they were clear");
      clear_status_bits(8'h1E);
      make_error(CLASS_ECC_CORRECTED, 1, kept);
      make_error(CLASS_WINDOW, 0, value);
      assert_noc_reset(6);
      release_noc_reset();
      make_error(CLASS_POSITION, 0, value);
      wait_noc(20);
      expect_error_bits(4'b1001, "STATUS bits 1 to 4 over a NoC reset");
      expect_log(kept, "an error right after a NoC reset with ECC_CORRECTED and REJECTED set is not logged");
      clear_status_bits(8'h1E);
      assert_noc_reset(6);
      release_noc_reset();
      make_error(CLASS_RANGE, 1, first);
      wait_noc(20);
      expect_log(first, "the first error after a NoC reset with STATUS bits 1 to 4 clear");
      make_error(CLASS_ACCESS, 1, value);
      expect_log(first, "kept after a later error");
      drain_noc("NoC reset");
      check_counters("NoC reset");

      begin_scenario("log_core_reset", "a core reset clears ERROR_LOG and STATUS: the request held at the M2S port, a window miss as every decoder is disabled, is logged in the first cycle the port takes");
      clear_status_bits(8'h1E);
      make_error(CLASS_ECC_CORRECTED, 0, kept);
      make_error(CLASS_POSITION, 1, value);
      expect_log(kept, "before the core reset");
      assert_core_reset(6);
      send_word(4'd2, 12'd5, 46'(hpa_of(1, 23'h0777, 15'h21)), 0);
      release_core_reset();
      expect_register(ADDR_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after a core reset");
      expect_register(ADDR_STATUS, 32'h0000_00FE, 32'h0, "STATUS bits 1 to 7 after a core reset");
      wait_block_ready();
      drain("first request after the core reset");
      if (last_accepted != ready_rise_cycle)
        fail($sformatf("bench error: the held request transferred at cycle %0d, m2s_req_ready rose at %0d", last_accepted,
                       ready_rise_cycle));
      first = log_word(CLASS_WINDOW, 2'd0, 23'd0);
      expect_log(first, "the first error after a core reset, in the first cycle the M2S port takes");
      setup_standard_decoders();
      program_decoder(3, range_decoder());
      make_error(CLASS_RANGE, 0, value);
      expect_log(first, "kept after a later range error");
      make_error(CLASS_POSITION, 0, value);
      expect_log(first, "kept after a later position mismatch");
      check_counters("core reset");
    endtask

    // ---------------------------------------------------------------------------------------------
    // counterexamples of the protocol models

    // a fresh page whose descriptor is accessible and on a given tier
    function bit [24:0] fresh_page_on(int d, int set, bit tier);
      bit [24:0] key;
      for (int i = 0; i < 64; i++) begin
        key = fresh_page(d, set);
        if (current_tier(key) == tier)
          return key;
      end
      return key;
    endfunction

    task run_findings();
      bit [24:0] p;
      bit [24:0] h;
      bit [24:0] r;
      bit [24:0] keys[$];
      watchdog_cycles = 150000;
      setup_standard_decoders();
      fill_delay_min = 6;
      fill_delay_max = 30;

      // The bank of the last fill offers a way worked out from the tag word at its macro output. Hits on that
      // fill's page q read q's set in every cycle while the data of page p come, so the bank offers q's way, the
      // first of a fresh set. p is the second page of its own fresh set and takes the other way. START then takes
      // p's way from the written fill entry, and the commit writes that way.
      begin_scenario("fill_way_against_offered_way", "each fill entry records its page's way, not the way that another bank offers when the fill data come");
      for (int k = 0; k < 8; k++) begin
        bit [24:0] b;
        bit [24:0] q;
        bit [24:0] others[$];
        longint delivered;
        p = fresh_page_on(k % 4, 8 + k, 1);
        b = fresh_page(k % 4, 8 + k);
        q = fresh_page_on((k + 1) % 4, 16 + k, 0);
        h = fresh_page_on((k + 2) % 4, 24 + k, 1);
        if (current_tier(p) != 1 || current_tier(q) != 0 || current_tier(h) != 1)
          fail("bench error: no page on the wanted tier");
        note($sformatf("fill entry %0d: page %h after %h in its set, stream on %h, far port held by %h", k, p, b, q, h));
        send_key(b, 100);
        drain("offered way warm-up");
        send_key(h, 100);
        drain("offered way warm-up");
        send_key(q, 100);
        drain("offered way warm-up");
        wait_core(20);

        // hold k fills in the lower entries, so p takes entry k
        fill_hold = 1;
        for (int i = 0; i < k; i++) begin
          others.push_back(fresh_page((k + i) % 4, 32 + k * (k - 1) / 2 + i));
          send_key(others[i], 100);
        end
        send_key(p, 100);
        send_key(p, 100);
        wait_fills(p, 1, 2000, "offered way");
        if (!fill_open[k] || fill_open_key[k] != p)
          fail($sformatf("bench error: page %h did not take fill entry %0d", p, k));
        foreach (others[i])
          held_pages[others[i]] = 1;

        // fill the far port, so p's parked requests keep its entry
        far_policy = READY_LOW;
        for (int i = 0; i < 3; i++)
          send_key(h, 100);
        wait_core(30);

        // read q's set in every cycle while p's fill data come
        start_stream(q, 24);
        wait_core(12);
        fill_hold = 0;
        delivered = 0;
        while (delivered == 0 || cycle < delivered + 40) begin
          if (delivered == 0 && fill_delivered.exists(p))
            delivered = cycle;
          while (host_queue.size() < 8)
            send_measured(q);
          @(posedge vif.core_clk);
        end
        wait_stream("offered way stream");
        check_stream(8, "hits around the fill data");

        // START takes the descriptor and the way from the written entry
        mig_send(frame_command(k, 27'(32'h0F0_A000 + k)));
        mig_post(start_command(k, p[24:23], p[22:0], 0));
        wait_core(60);
        far_policy = READY_HIGH;
        mig_wait_all();
        wait_core(20);
        mig_done(k);
        held_pages.delete();
        drain("offered way");
        drain_noc("offered way");
        for (int i = 0; i < 2; i++) begin
          send_key(p, 100);
          send_key(b, 100);
        end
        drain("offered way after the commit");
        expect_fills(p, 1, "the commit wrote the migrated page's way");
        expect_fills(b, 1, "the other page of the set kept its line through the commit");
      end

      begin_scenario("finding1_fill_entry_after_commit", "model counterexample 1: a fill entry that outlives the commit, in each fill entry");
      for (int k = 0; k < 7; k++) begin
        bit [24:0] others[$];
        bit [24:0] b;
        bit [24:0] x;
        p = fresh_page_on(k % 4, 70, 1);
        b = fresh_page(k % 4, 70);
        h = fresh_page_on((k + 1) % 4, 71, 1);
        x = fresh_page_on((k + 2) % 4, 150 + k, 0);
        note($sformatf("fill entry %0d: page %h, same-set page %h, other fill %h", k, p, b, x));
        send_key(b, 100);
        send_key(h, 100);
        drain("finding 1 warm-up");

        // Finish the warm-up with a fill into the second way of a set in a bank that
        // this round leaves idle, then a hit on it. Until the page's fill data arrive,
        // that bank then offers way 0 for a fill, while the page takes way 1.
        if (k < 4) begin
          bit [24:0] q;
          q = fresh_page((k + 3) % 4, 230 + k);
          send_key(q, 100);
          drain("finding 1 idle bank");
          q = fresh_page((k + 3) % 4, 230 + k);
          send_key(q, 100);
          drain("finding 1 idle bank");
          send_key(q, 100);
          drain("finding 1 idle bank");
        end
        fill_hold = 1;
        for (int i = 0; i < k; i++) begin
          others.push_back(fresh_page((k + i) % 4, 60 + i));
          send_key(others[i], 100);
        end
        wait_core(100);
        send_key(p, 100);
        send_key(p, 100);
        wait_fills(p, 1, 2000, "finding 1");
        send_key(x, 100);
        wait_fills(x, 1, 2000, "finding 1");
        far_policy = READY_LOW;
        for (int i = 0; i < 10; i++)
          send_key(h, 100);
        wait_core(60);
        foreach (others[i])
          held_pages[others[i]] = 1;
        held_pages[x] = 1;
        fill_hold = 0;
        while (!fill_delivered.exists(p))
          @(posedge vif.core_clk);
        wait_core(30);
        held_pages.delete(x);
        while (!fill_delivered.exists(x))
          @(posedge vif.core_clk);
        wait_core(30);
        mig_send(frame_command(k, 27'(32'h0F1_0000 + k)));
        mig_post(start_command(k, p[24:23], p[22:0], 0));
        wait_core(100);
        far_policy = READY_HIGH;
        mig_wait_all();
        held_pages.delete();
        wait_core(50);
        mig_done(k);
        drain("finding 1");
        drain_noc("finding 1");
        for (int i = 0; i < 2; i++) begin
          send_key(p, 100);
          send_key(b, 100);
        end
        drain("finding 1 after the write-back");
        expect_fills(b, 1, "the other way of the set kept its line through the commit");
      end

      begin_scenario("finding3_entry_free_with_stalled_decision", "model counterexample 3: START waits for a fill entry behind a full parking buffer");
      keys.delete();
      for (int i = 0; i < 8; i++)
        keys.push_back(fresh_page(i % 4, 72 + i));
      p = fresh_page(2, 80);
      fill_hold = 1;
      foreach (keys[i])
        send_key(keys[i], 100);
      wait_core(200);
      mig_post(frame_command(1, 27'h0F3_0001));
      mig_post(start_command(1, p[24:23], p[22:0], 0));
      wait_core(20);
      host_gap_percent = 0;
      for (int i = 0; i < PARK_DEPTH_DEFAULT + 4; i++)
        send_key(p, 100);
      wait_core(300);
      fill_hold = 0;
      mig_wait_all();
      expect_fills(p, 1, "START fetch behind a full parking buffer");
      wait_core(30);
      mig_done(1);
      drain("finding 3");
      drain_noc("finding 3");

      begin_scenario("probe4_second_release_waits", "model probe 4: two misses to one page, the second release held by the tier port");
      for (int round = 0; round < 2; round++) begin
        p = fresh_page_on(3, 81 + round, 1'(round));
        send_key(p, 100);
        send_key(p, 100);
        if (round == 0)
          near_policy = READY_LOW;
        else
          far_policy = READY_LOW;
        wait_fills(p, 1, 2000, "probe 4");
        for (int i = 0; i < 9; i++)
          send_key(fresh_page(i % 4, 90 + i), 100);
        wait_core(400);
        near_policy = READY_HIGH;
        far_policy = READY_HIGH;
        drain("probe 4");
      end

      begin_scenario("probe23_miss_and_start_share_last_entry", "model planted fault 23 (DR-1): a miss and START race for the last fill entry");
      for (int offset = 0; offset < 8; offset++) begin
        int slot;
        slot = offset % 8;
        keys.delete();
        for (int i = 0; i < 7; i++)
          keys.push_back(fresh_page(i % 4, 100 + i));
        fill_hold = 1;
        foreach (keys[i])
          send_key(keys[i], 100);
        wait_core(150);
        mig_send(frame_command(slot, 27'(32'h0F23_000 + offset)));
        p = fresh_page(offset % 4, 110);
        r = fresh_page((offset + 1) % 4, 111);
        mig_post(start_command(slot, p[24:23], p[22:0], 1'(offset)));
        wait_core(offset);
        send_key(r, 100);
        send_key(r, 100);
        wait_core(200);
        fill_hold = 0;
        mig_wait_all();
        wait_core(20);
        mig_done(slot);
        drain("probe 23");
        drain_noc("probe 23");
        expect_fills(r, 1, "miss beside START for the last entry");
        expect_fills(p, 1, "START beside a miss for the last entry");
      end

      begin_scenario("probe24_releases_into_full_queue", "model planted fault 24: two releases while the tier queue is almost full");
      p = fresh_page_on(0, 120, 0);
      r = fresh_page_on(1, 121, 0);
      h = fresh_page_on(2, 122, 0);
      send_key(h, 100);
      drain("probe 24 warm-up");
      fill_hold = 1;
      for (int i = 0; i < 3; i++) begin
        send_key(p, 100);
        send_key(r, 100);
      end
      wait_fills(p, 1, 2000, "probe 24");
      wait_fills(r, 1, 2000, "probe 24");
      near_policy = READY_LOW;
      for (int i = 0; i < 6; i++)
        send_key(h, 100);
      wait_core(60);
      answer_shuffle = 0;
      fill_hold = 0;
      wait_core(200);
      answer_shuffle = 1;
      near_policy = READY_HIGH;
      drain("probe 24");

      begin_scenario("probe25_release_past_stalled_decision", "model planted fault 25: done releases a full parking buffer while the decision stalls");
      p = fresh_page(1, 123);
      send_key(p, 100);
      drain("probe 25 warm-up");
      mig_send(frame_command(2, 27'h0F2_5000));
      mig_send(start_command(2, p[24:23], p[22:0], 1));
      host_gap_percent = 0;
      for (int i = 0; i < PARK_DEPTH_DEFAULT + 24; i++)
        send_key(p, 100);
      wait_m2s_blocked(40, 3000, "probe 25");
      mig_done(2);
      drain("probe 25");
      drain_noc("probe 25");

      begin_scenario("probe26_freed_entry_to_start", "model planted fault 26 (DR-3): a freed fill entry goes to a waiting START first");
      keys.delete();
      for (int i = 0; i < 8; i++)
        keys.push_back(fresh_page(i % 4, 130 + i));
      r = fresh_page(0, 140);
      p = fresh_page(1, 141);
      foreach (keys[i])
        held_pages[keys[i]] = 1;
      held_pages[r] = 1;
      held_pages[p] = 1;
      foreach (keys[i])
        send_key(keys[i], 100);
      wait_core(150);
      send_key(r, 100);
      wait_core(60);
      mig_send(frame_command(3, 27'h0F2_6000));
      mig_post(start_command(3, p[24:23], p[22:0], 0));
      wait_core(100);
      begin
        int first;
        first = fill_sequence.size();
        held_pages.delete(keys[0]);
        wait_core(150);
        if (fill_sequence.size() <= first || fill_sequence[first] != p)
          fail("the first fill entry to free did not go to the waiting START");
        held_pages.delete(keys[1]);
        wait_core(150);
        if (fill_sequence.size() <= first + 1 || fill_sequence[first + 1] != r)
          fail("the second fill entry to free did not go to the page parked as needing a fill");
      end
      held_pages.delete();
      mig_wait_all();
      wait_core(20);
      mig_done(3);
      drain("probe 26");
      drain_noc("probe 26");
      check_counters("findings");
    endtask


    // ---------------------------------------------------------------------------------------------
    // stale descriptors and answers at the edges of the page tables

    // the last tier request of a page carried a given frame and tier, and was not rejected
    function void expect_last_descriptor(bit [24:0] key, bit [26:0] frame, bit tier, string what);
      bit [95:0] w;
      if (!page_last_word.exists(key)) begin
        fail($sformatf("%s: no request to decoder %0d page %h left", what, key[24:23], key[22:0]));
        return;
      end
      w = page_last_word[key];
      note($sformatf("%s: decoder %0d page %h left on the %s port with frame %h after %0d edges", what, key[24:23],
                     key[22:0], port_name(page_last_far[key]), w[73:47], page_last_latency[key]));
      if (w[3:0] == NOACC || w[73:47] != frame || page_last_far[key] != tier)
        fail($sformatf("%s: decoder %0d page %h left on the %s port with %s, expected frame %h on the %s port", what,
                       key[24:23], key[22:0], port_name(page_last_far[key]), word_text(w), frame, port_name(tier)));
    endfunction

    task wait_slot_free(int slot, int limit, string what);
      longint start;
      start = cycle;
      while ((model.slot_started[slot] || model.slot_committed[slot]) && cycle - start < limit)
        @(posedge vif.core_clk);
      if (model.slot_started[slot] || model.slot_committed[slot])
        fail($sformatf("%s: slot %0d not acknowledged within %0d cycles", what, slot, limit));
    endtask

    // A commit must write the way that holds its page when the commit comes. One way of the set is kept by a slot,
    // the moved page fills the other and keeps its fill entry for requests that the held far port leaves parked,
    // and a third page then replaces the moved page's line. START takes its descriptor from that fill entry, and
    // the commit must leave the third page's line alone.
    task run_stale_frame();
      watchdog_cycles = cycle + 120000;
      setup_standard_decoders();
      fill_delay_min = 6;
      fill_delay_max = 30;
      begin_scenario("commit_after_line_replaced", "a commit whose page lost its line to another fill leaves that page's line alone");
      for (int round = 0; round < 4; round++) begin
        bit [24:0] kept;
        bit [24:0] moved;
        bit [24:0] replacing;
        bit [26:0] frame;
        bit tier;
        int set;
        int d;
        d = round;
        set = 160 + round;
        kept = fresh_page(d, set);
        replacing = fresh_page_on(d, set, 0);

        // take a shared moved page, whose descriptor lets every host through and shows its frame at the port
        for (int i = 0; i < 16; i++) begin
          moved = fresh_page_on(d, set, 1);
          if (current_state(moved) == STATE_SHARED)
            break;
        end
        frame = 27'(32'h200 + round);
        tier = round[0];
        if (current_tier(moved) != 1 || current_tier(replacing) != 0)
          fail("bench error: no page on the wanted tier");
        note($sformatf("set %h of decoder %0d: kept page %h, moved page %h, replacing page %h, frame %h to the %s port",
                       set, d, kept[22:0], moved[22:0], replacing[22:0], frame, port_name(tier)));

        // keep one line in slot 0
        send_key(kept, 100);
        drain("slot page warm-up");
        mig_send(frame_command(0, 27'(32'h0D0_0000 + round)));
        mig_send(start_command(0, kept[24:23], kept[22:0], 0));

        // fill the moved page while the far port is held, so that its fill entry stays
        far_policy = READY_LOW;
        for (int i = 0; i < 10; i++)
          send_key(moved, 100);
        wait_fills(moved, 1, 2000, "migrated page");
        while (!fill_delivered.exists(moved))
          @(posedge vif.core_clk);
        wait_core(40);

        // replace the moved page's line, the request then waits behind the moved page's at the release
        send_key(replacing, 100);
        wait_fills(replacing, 1, 2000, "replacing page");
        while (!fill_delivered.exists(replacing))
          @(posedge vif.core_clk);
        wait_core(40);

        // migrate the moved page from its fill entry
        mig_send(frame_command(1, frame));
        mig_post(start_command(1, moved[24:23], moved[22:0], tier));
        wait_core(60);
        far_policy = READY_HIGH;
        mig_wait_all();
        wait_core(20);
        mig_done(1);
        wait_outputs(moved, 10, 2000, "migrated page");
        wait_outputs(replacing, 1, 2000, "replacing page");
        expect_last_descriptor(replacing, current_frame(replacing), current_tier(replacing),
                               "replacing page from its fill");
        wait_slot_free(1, 4000, "migrated page");

        // the replacing page keeps its own descriptor
        for (int i = 0; i < 3; i++) begin
          send_key(replacing, 100);
          drain("replacing page after the commit");
        end
        expect_last_descriptor(replacing, current_frame(replacing), current_tier(replacing),
                               "replacing page after the commit");
        for (int i = 0; i < 2; i++)
          send_key(moved, 100);
        drain("migrated page after the commit");
        expect_last_descriptor(moved, frame, tier, "migrated page after the commit");

        // end the slot of the kept page
        mig_send(abort_command(0));
        drain("slot page");
        drain_noc("commit after line replaced");
      end

      // START takes the moved page's line from its written fill entry near the cycle in which another page's fill
      // writes that way. The offset between the START command and that fill's data is swept, so that some round
      // meets the same edge.
      begin_scenario("start_at_fill_write", "START takes its line from a fill entry in the cycles around another page's fill write to that way");
      for (int round = 0; round < 30; round++) begin
        bit [24:0] moved;
        bit [24:0] cached;
        bit [24:0] incoming;
        bit [26:0] frame;
        int set;
        int d;
        int offset;
        d = round % 4;
        set = 200 + round;
        offset = round - 15;
        cached = fresh_page_on(d, set, 0);
        moved = fresh_page_on(d, set, 1);
        incoming = fresh_page_on(d, set, 0);
        frame = 27'(32'h0E0_0000 + round);

        // cache one page, then fill the moved page into the other way with its requests held by the far port
        send_key(cached, 100);
        drain("fill write warm-up");
        far_policy = READY_LOW;
        for (int i = 0; i < 10; i++)
          send_key(moved, 100);
        wait_fills(moved, 1, 2000, "fill write");
        while (!fill_delivered.exists(moved))
          @(posedge vif.core_clk);
        wait_core(40);

        // a hit leaves the moved page's way the LRU one, and the incoming page's fill is held
        send_key(cached, 100);
        wait_outputs(cached, 2, 2000, "fill write");
        held_pages[incoming] = 1;
        send_key(incoming, 100);
        wait_fills(incoming, 1, 2000, "fill write");
        wait_core(20);

        // START and the incoming fill data at the round's offset
        mig_send(frame_command(2, frame));
        if (offset < 0) begin
          held_pages.delete(incoming);
          wait_core(-offset);
          mig_post(start_command(2, moved[24:23], moved[22:0], 0));
        end else begin
          mig_post(start_command(2, moved[24:23], moved[22:0], 0));
          wait_core(offset);
          held_pages.delete(incoming);
        end
        wait_core(60);
        far_policy = READY_HIGH;
        mig_wait_all();
        wait_core(20);
        mig_done(2);
        wait_outputs(moved, 10, 2000, "fill write");
        wait_slot_free(2, 4000, "fill write");

        // the other pages keep their own descriptors
        for (int i = 0; i < 2; i++) begin
          send_key(incoming, 100);
          send_key(cached, 100);
        end
        drain("fill write after the commit");
        expect_last_descriptor(incoming, current_frame(incoming), current_tier(incoming),
                               $sformatf("incoming page at offset %0d", offset));
        expect_last_descriptor(cached, current_frame(cached), current_tier(cached),
                               $sformatf("cached page at offset %0d", offset));
        drain_noc("fill write");
      end
      check_counters("commit after line replaced");
    endtask

    // A request that read its bank before its page's commit and decides after it must use the new descriptor,
    // also when the commit writes no cache line. Pages C and B hold both ways of the set in slots, so A's fill
    // for START can't be cached. The request R to A waits in front of the decision, which a full parking buffer
    // holds, from before START until after the slot has freed.
    task run_uncached_commit();
      watchdog_cycles = cycle + 60000;
      setup_standard_decoders();
      fill_delay_min = 6;
      fill_delay_max = 30;
      begin_scenario("uncached_commit_behind_stall", "a request that read the bank before an uncached commit decides with the new descriptor");
      for (int round = 0; round < 4; round++) begin
        bit [24:0] a;
        bit [24:0] b;
        bit [24:0] c;
        bit [24:0] x[3];
        bit [26:0] frame;
        bit tier;
        int set;
        int d;
        longint accepted;
        d = round;
        set = 170 + round;
        c = fresh_page(d, set);
        a = fresh_page(d, set);
        b = fresh_page(d, set);
        for (int i = 0; i < 3; i++)
          x[i] = fresh_page((d + 1 + i) % 4, 180 + 3 * round + i);
        frame = 27'(32'h0A0_0300 + round);
        tier = ~current_tier(a);
        note($sformatf("set %h of decoder %0d: pages %h, %h (used last) and %h, frame %h to the %s port", set, d,
                       c[22:0], a[22:0], b[22:0], frame, port_name(tier)));

        // cache C, then A
        send_key(c, 100);
        drain("set warm-up");
        send_key(a, 100);
        drain("set warm-up");

        // fill the parking buffer with misses whose fills are held, one more stalls the decision, R follows
        foreach (x[i])
          held_pages[x[i]] = 1;
        host_gap_percent = 0;
        host_hold = 1;
        for (int i = 0; i < PARK_DEPTH_DEFAULT; i++)
          send_key(x[i % 3], 100);
        send_key(x[0], 100);
        send_key(a, 100);
        wait_core(2);
        host_hold = 0;
        wait_core(60);
        if (host_queue.size() != 0 || vif.m2s_req_ready !== 1'b0 || outputs_of(a) != 1)
          fail("bench error: the request to A was not taken in behind the full parking buffer");
        accepted = cycle;

        // C and B into slots, B's fill replaces A's line
        mig_send(frame_command(0, 27'(32'h0C0_0300 + round)));
        mig_send(start_command(0, c[24:23], c[22:0], 0));
        mig_send(frame_command(1, 27'(32'h0B0_0300 + round)));
        mig_send(start_command(1, b[24:23], b[22:0], 0));
        expect_fills(b, 1, "page B");

        // migrate A, whose fill can't be cached, and let its write-back be acknowledged
        mig_send(frame_command(2, frame));
        mig_send(start_command(2, a[24:23], a[22:0], tier));
        expect_fills(a, 2, "page A");
        wait_core(20);
        mig_done(2);
        wait_slot_free(2, 4000, "page A");
        wait_core(40);
        if (outputs_of(a) != 1)
          fail("bench error: the request to A left before the slot freed");

        // answer the held fills, so R reaches the decision
        held_pages.delete();
        wait_outputs(a, 2, 4000, "request behind the stall");
        note($sformatf("the request to A left %0d cycles after the slot was acknowledged", cycle - accepted));
        expect_last_descriptor(a, frame, tier, "request that read the bank before the commit");
        drain("stalled decision");

        // end the slots of C and B
        mig_send(abort_command(0));
        mig_send(abort_command(1));
        drain("uncached commit");
        drain_noc("uncached commit");
      end
      check_counters("uncached commit");
    endtask

    // write-backs survive a core reset, so an acknowledgement in the drain that matches none of them is stale
    task stale_ack_in_drain(int slot, bit noc_reset);
      bit [24:0] w;
      bit [24:0] stray;
      bit [31:0] status;
      longint release_cycle;
      w = fresh_page(slot % 4, 190 + slot);
      stray = fresh_page((slot + 1) % 4, 191 + slot);
      send_key(w, 100);
      drain("write-back warm-up");

      // commit with the acknowledgement held back
      ack_hold[slot] = 1;
      migrate(slot, w, 27'(32'h0DA_0000 + slot), ~current_tier(w), 20);
      wait_core(60);
      if (wb_count[slot] == 0)
        fail("bench error: the write-back did not leave");
      drain("write-back");

      // core reset of 5 cycles, READY then waits for the acknowledgement
      assert_core_reset(5);
      release_core_reset(0, 0);
      release_cycle = cycle;
      wait_core(300);
      if (vif.m2s_req_ready !== 1'b0)
        fail("m2s_req_ready rose while a write-back waits for its acknowledgement");
      if (noc_reset) begin
        keep_stale_on_noc_reset = 1;
        assert_noc_reset(5);
        ack_hold[slot] = 0;
        keep_stale_on_noc_reset = 0;
        release_noc_reset();
        note("NoC reset in the drain, the held acknowledgement follows with the old generation");
      end else begin
        schedule_answer(wb_ack_flit(generation, 3'((slot + 3) % 8), stray[24:23], stray[22:0]), ANSWER_OTHER, 0, '0, 0);
        wait_noc(40);
        note($sformatf("acknowledgement for slot %0d and decoder %0d page %h, which have no write-back, in the drain",
                       (slot + 3) % 8, stray[24:23], stray[22:0]));
        ack_hold[slot] = 0;
      end
      wait_block_ready();
      host_hold = 0;
      note($sformatf("READY %0d cycles after the release", cycle - release_cycle));
      if (wb_count[slot] < (noc_reset ? 2 : 1))
        fail("the write-back was not sent again after the NoC reset");
      cfg_read(ADDR_STATUS, status);
      if (!status[STATUS_STALE_ANSWER])
        fail($sformatf("STATUS %h has STALE_ANSWER clear after a stale acknowledgement in the drain", status));
      seen_stale = 1;
      setup_standard_decoders();
      for (int i = 0; i < 4; i++)
        send_key(w, 100);
      drain("after the drain");
      drain_noc("after the drain");
      check_counters("after the drain");
      clear_status();
    endtask

    task run_drain_ack();
      watchdog_cycles = cycle + 40000;
      setup_standard_decoders();
      fill_delay_min = 6;
      fill_delay_max = 30;
      begin_scenario("stray_ack_in_drain", "an acknowledgement that matches no write-back in the drain after a core reset is flagged");
      stale_ack_in_drain(2, 0);
      begin_scenario("old_ack_after_noc_reset_in_drain", "an acknowledgement of the old generation after a NoC reset in the drain is flagged");
      stale_ack_in_drain(6, 1);
    endtask

    // Random traffic on a few sets of one decoder, with migrations, held fill data and tier backpressure, so
    // that fills, START and commits often meet on one set. The reference model judges every tier request.
    task run_set_churn();
      bit [24:0] keys[$];
      longint stop;
      int slot_state[6];
      longint slot_due[6];
      int d;
      watchdog_cycles = cycle + 300000;
      setup_standard_decoders();
      d = int'(seed % 4);
      for (int s = 0; s < 3; s++)
        for (int i = 0; i < 4; i++)
          keys.push_back(fresh_page(d, 240 + s));
      for (int s = 0; s < 6; s++) begin
        slot_state[s] = 0;
        slot_due[s] = 0;
      end
      begin_scenario("set_churn", $sformatf("seed %0d: 12 pages in 3 sets of decoder %0d, migrations, held fill data, tier backpressure", seed, d));
      foreach (keys[i])
        note($sformatf("page %h, frame %h on the %s port", keys[i][22:0], current_frame(keys[i]),
                       port_name(current_tier(keys[i]))));
      stop = cycle + 25000;
      while (cycle < stop) begin
        host_gap_percent = random_below(60);
        near_policy = random_below(3) == 0 ? READY_RANDOM : (random_below(6) == 0 ? READY_LOW : READY_HIGH);
        far_policy = random_below(3) == 0 ? READY_RANDOM : (random_below(6) == 0 ? READY_LOW : READY_HIGH);
        near_ready_percent = random_range(10, 90);
        far_ready_percent = random_range(10, 90);
        fill_delay_min = random_range(2, 20);
        fill_delay_max = fill_delay_min + random_below(120);

        // hold the fill data of a page for a while, or let them go
        if (chance(30))
          held_pages[keys[random_below(keys.size())]] = 1;
        if (chance(40))
          held_pages.delete();
        random_traffic(keys, random_range(5, 40), 100);

        // migrate pages of the sets, end some by ABORT
        for (int s = 0; s < 6; s++) begin
          bit [24:0] key;
          bit busy;
          case (slot_state[s])
            0: if (chance(35) && mig_queue.size() == 0) begin
              key = keys[random_below(keys.size())];
              busy = 0;
              for (int t = 0; t < 8; t++)
                if ((model.slot_started[t] || model.slot_committed[t]) && model.slot_key[t] == key)
                  busy = 1;
              if (!busy && !model.slot_committed[s] && !model.slot_started[s]) begin
                mig_post(frame_command(s, 27'(random32())));
                mig_post(start_command(s, key[24:23], key[22:0], 1'(random32())));
                slot_state[s] = 1;
              end
            end
            1: if (mig_transfers == mig_posted) begin
              slot_state[s] = 2;
              slot_due[s] = cycle + random_range(5, 200);
            end
            default: if (cycle >= slot_due[s]) begin
              if (chance(15))
                mig_post(abort_command(s));
              else
                done_queue.push_back(s);
              slot_state[s] = 0;
            end
          endcase
        end
        wait_core(random_range(5, 120));
      end

      note($sformatf("%0d requests, %0d fills and %0d write-backs so far", accepted_count, fills_total, wbs_total));
      held_pages.delete();
      near_policy = READY_HIGH;
      far_policy = READY_HIGH;
      mig_wait_all(20000);
      for (int s = 0; s < 6; s++)
        if (slot_state[s] != 0)
          done_queue.push_back(s);
      drain("set churn", 60000);
      drain_noc("set churn");
      check_counters("set churn");
    endtask

    // ---------------------------------------------------------------------------------------------
    // main sequence

    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      if ($value$plusargs("trace_page=%h", trace_key))
        trace_on = 1;
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (random_state == 0)
        random_state = 1;
      $display("[0] run %s, seed %0d, core period %0d ps, NoC period %0d ps", test_name, seed, core_period_ps,
               noc_period_ps);

      // hold both resets from the start, then release them together
      vif.core_rst_n = 0;
      vif.noc_rst_n = 0;
      host_hold = 1;
      wait_core(1);
      started = 1;
      wait_core(24);
      begin_scenario("power-up", "both resets, tag sweep, READY");
      both_reset = 1;
      release_core_reset(1);
      wait_block_ready();
      note($sformatf("m2s_req_ready rose %0d cycles after the reset release", ready_rise_cycle - core_release_cycle));
      check_ready_time("power-up");
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID register");

      // run each test of a comma-separated list in turn
      begin
        string part;
        part = "";
        for (int i = 0; i <= test_name.len(); i++) begin
          if (i < test_name.len() && test_name[i] != ",") begin
            part = {part, string'(test_name[i])};
            continue;
          end
          case (part)
            "workload": run_workload();
            "misses_fills": run_misses_fills();
            "interleave": run_interleave();
            "migration": run_migration();
            "backpressure": run_backpressure();
            "ecc": run_ecc();
            "reset_core": run_reset_core();
            "reset_noc": run_reset_noc();
            "random": run_random();
            "findings": run_findings();
            "error_log": run_error_log();
            "stale_frame": run_stale_frame();
            "uncached_commit": run_uncached_commit();
            "drain_ack": run_drain_ack();
            "set_churn": run_set_churn();
            default: fail($sformatf("unknown test %s", part));
          endcase
          part = "";
        end
      end

      scenario = "end";
      drain("end of run");
      note($sformatf("%0d requests accepted, %0d delivered (%0d near, %0d far), %0d fills, %0d write-backs",
                     accepted_count, delivered_count, near_count, far_count, fills_total, wbs_total));
      note($sformatf("longest wait with nothing held: %0d core cycles for a request (limit %0d), %0d for a migration command (limit %0d), %0d NoC cycles for a configuration request (limit %0d), %0d for a write-back (limit %0d)",
                     longest_free_wait, REQUEST_FREE_LIMIT, longest_command_wait, COMMAND_FREE_LIMIT, longest_cfg_wait,
                     CONFIG_FREE_LIMIT, longest_wb_wait, WRITEBACK_FREE_LIMIT));
      finish_run();
    endtask

  endclass

endpackage
