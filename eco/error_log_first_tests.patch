--- a/design.json
+++ b/design.json
@@ -86,7 +86,8 @@
       "+test=reset_noc",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=findings"
+      "+test=findings",
+      "+test=error_log"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/gtr_bench_pkg.sv
+++ b/tb/gtr_bench_pkg.sv
@@ -168,6 +168,19 @@
     // pages whose cached descriptor holds an uncorrectable error
     bit uncorrectable_page[bit [24:0]];
 
+    // ERROR_LOG under the first-error rule, judged in the random runs
+    error_log_model log_model = new();
+    bit log_model_on = 0;
+
+    function void judge_log_model(string where, bit lost);
+      string fault;
+      if (!log_model_on)
+        return;
+      fault = log_model.judge(lost);
+      if (fault != "")
+        fail({where, ": ", fault});
+    endfunction
+
     // ---------------------------------------------------------------------------------------------
     // scoreboard of M2S requests
 
@@ -203,6 +216,7 @@
     bit tag_busy[int];
     int next_tag = 0;
     longint accepted_count = 0;
+    longint last_accepted = 0;
     longint delivered_count = 0;
     longint near_count = 0;
     longint far_count = 0;
@@ -251,6 +265,7 @@
       r.hpa = word[77:32];
       r.decoded = decode(decoders, r.opcode, r.hpa);
       r.accepted = cycle;
+      last_accepted = cycle;
       r.free_at_accept = free_cycles;
       r.measure = measure;
       if (outstanding.exists(int'(r.tag)))
@@ -274,6 +289,15 @@
                        w[74], w[95:75]);
     endfunction
 
+    // ERROR_LOG word of a rejected request
+    function bit [27:0] rejection_log(request_t r);
+      bit [24:0] key;
+      if (decode_rejects(r.decoded))
+        return log_word(decode_class(r.decoded), r.decoded.decoder, r.decoded.page);
+      key = page_key(r.decoded.decoder, r.decoded.page);
+      return log_word(uncorrectable_page.exists(key) ? CLASS_ECC_UNCORRECTABLE : CLASS_ACCESS, key[24:23], key[22:0]);
+    endfunction
+
     function void check_tier(bit far_port, bit [95:0] word);
       int tag;
       request_t r;
@@ -332,6 +356,7 @@
       if (expected[3:0] == NOACC) begin
         expected_rejected++;
         seen_rejected = 1;
+        log_model.error_seen(rejection_log(r), r.accepted, cycle);
       end
       last_latency = cycle - r.accepted;
       if (r.measure) begin
@@ -495,6 +520,8 @@
     endfunction
 
     function void core_reset_acted();
+      judge_log_model("core reset", outstanding.size() != 0);
+      log_model.open(28'd0, 1);
       outstanding.delete();
       page_order.delete();
       foreach (tag_busy[t]) begin
@@ -774,6 +801,7 @@
     bit [31:0] cfg_rdata[16];
     bit cfg_ok[16];
     int cfg_wait[16] = '{default: 0};
+    longint cfg_issued[16];
     int longest_cfg_wait = 0;
 
     // count the NoC cycles in which each accepted configuration request could have been answered
@@ -911,6 +939,8 @@
             cfg_done[t] = 1;
             cfg_ok[t] = f[47];
             cfg_rdata[t] = f[31:0];
+            if (!cfg_is_write[t] && cfg_address[t] == ADDR_ERROR_LOG && f[47] && !cfg_orphan[t])
+              log_model.read(f[27:0], cfg_issued[t]);
           end
         end
         default: fail($sformatf("NoC request flit of unknown kind: %h", f));
@@ -927,6 +957,7 @@
               open++;
           cfg_sent[a.index] = 1;
           cfg_wait[a.index] = 0;
+          cfg_issued[a.index] = cycle;
           if (open >= 4) begin
             cfg_drop_expected[a.index] = 1;
             expect_cfg_overflow = 1;
@@ -1573,6 +1604,7 @@
     // clear the sticky bits that write 1 to clear
     task clear_status();
       cfg_write(ADDR_STATUS, 32'h0000_00FE);
+      log_model.exact = 0;
       seen_tag_parity = 0;
       seen_rejected = 0;
       seen_ecc_corrected = 0;
@@ -2430,7 +2462,7 @@
       drain("range errors");
       send_word(4'd1, 12'd0, 46'((longint'(1) << 38) + 64'h12345), 0);
       drain("range errors");
-      expect_error_log(CLASS_RANGE, 2'd0, 23'(64'h12345 >> 15), 1, "range error");
+      expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "range error");
 
       begin_scenario("error_log", "ERROR_LOG for window, position, access and opcode rejects");
       setup_standard_decoders();
@@ -2449,7 +2481,7 @@
           fail("bench error: position sample does not miss");
         send_word(4'd2, 12'd1, hpa[45:0], 0);
         drain("position mismatch");
-        expect_error_log(CLASS_POSITION, 2'd1, r.page, 1, "position mismatch");
+        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "position mismatch");
       end
       begin
         bit [24:0] key;
@@ -2459,11 +2491,11 @@
           key = fresh_page(2, 77);
         send_key(key, 0);
         drain("owner mismatch");
-        expect_error_log(CLASS_ACCESS, key[24:23], key[22:0], 1, "owner mismatch");
+        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "owner mismatch");
         hpa = hpa_of(int'(key[24:23]), key[22:0], 15'h3);
         send_word(NOACC, host_for(key, 1), hpa[45:0], 0);
         drain("host opcode 4'hF");
-        expect_error_log(CLASS_ACCESS, key[24:23], key[22:0], 1, "host opcode 4'hF");
+        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "host opcode 4'hF");
       end
       begin
         bit [24:0] key;
@@ -2472,7 +2504,7 @@
           key = page_key(2'd3, 23'(78 + 256 * (200 + i)));
         send_key(key, 100);
         drain("unmapped page");
-        expect_error_log(CLASS_ACCESS, key[24:23], key[22:0], 1, "unmapped page");
+        expect_error_log(CLASS_WINDOW, 2'd0, 23'd0, 1, "unmapped page");
       end
       check_counters("interleave");
     endtask
@@ -3295,6 +3327,7 @@
       bit [24:0] clean[$];
       bit [24:0] a;
       bit [24:0] b;
+      bit [24:0] first;
       int bits[$];
       watchdog_cycles = 150000;
       setup_standard_decoders();
@@ -3311,6 +3344,8 @@
       end
       foreach (bits[i]) begin
         a = fresh_page(i % 4, 120 + i % 50);
+        if (i == 0)
+          first = a;
         inject(6'(bits[i]), 0);
         send_key(a, 100);
         drain("single error fill");
@@ -3327,8 +3362,7 @@
           expected_ecc_corrected++;
           seen_ecc_corrected = 1;
         end
-        expect_error_log(current_state(a) == STATE_PRIVATE ? CLASS_ACCESS : CLASS_ECC_CORRECTED, a[24:23], a[22:0], 1,
-                         "corrected error, then the access check");
+        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "corrected error, then the access check");
       end
       expect_register(ADDR_ECC_CORRECTED_COUNT, 32'hFFFF, expected_ecc_corrected, "ECC_CORRECTED_COUNT");
 
@@ -3345,7 +3379,7 @@
           expected_ecc_uncorrectable++;
           seen_ecc_uncorrectable = 1;
         end
-        expect_error_log(CLASS_ECC_UNCORRECTABLE, a[24:23], a[22:0], 1, "uncorrectable error");
+        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "uncorrectable error");
       end
       expect_register(ADDR_ECC_UNCORRECTABLE_COUNT, 32'hFFFF, expected_ecc_uncorrectable, "ECC_UNCORRECTABLE_COUNT");
 
@@ -3391,12 +3425,12 @@
           expected_ecc_uncorrectable++;
           seen_ecc_uncorrectable = 1;
           expect_fills(a, fills + 1, "START read with an uncorrectable error fetches by a fill");
-          expect_error_log(CLASS_ECC_UNCORRECTABLE, a[24:23], a[22:0], 1, "START read uncorrectable");
+          expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "START read uncorrectable");
         end else begin
           expected_ecc_corrected++;
           seen_ecc_corrected = 1;
           expect_fills(a, fills, "START read with a corrected error");
-          expect_error_log(CLASS_ECC_CORRECTED, a[24:23], a[22:0], 1, "START read corrected");
+          expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "START read corrected");
         end
         wait_core(20);
         mig_done(2 + i);
@@ -3457,7 +3491,7 @@
         expected_tag_parity++;
         seen_tag_parity = 1;
         expect_fills(a, 2, "a tag parity error is taken as a miss");
-        expect_error_log(CLASS_TAG_PARITY, a[24:23], a[22:0], 1, "tag parity error");
+        expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "tag parity error");
         send_key(a, 100);
         drain("after the refill");
         expect_fills(a, 2, "the refill clears the parity error");
@@ -3491,7 +3525,7 @@
       expected_tag_parity++;
       seen_tag_parity = 1;
       expect_fills(b, 2, "START's read of a bad tag fetches by a fill");
-      expect_error_log(CLASS_TAG_PARITY, b[24:23], b[22:0], 1, "tag parity on START's read");
+      expect_error_log(CLASS_ECC_CORRECTED, first[24:23], first[22:0], 1, "tag parity on START's read");
       mig_done(5);
       drain_noc("tag arm START");
       send_key(b, 100);
@@ -4014,6 +4048,7 @@
         slot_due[s] = 0;
       end
 
+      log_model_on = 1;
       begin_scenario("random_mix", $sformatf("seed %0d: traffic, migrations, aborts, backpressure", seed));
       stop = cycle + 30000;
       while (cycle < stop) begin
@@ -4096,6 +4131,456 @@
       drain("random mix", 60000);
       drain_noc("random mix");
       check_counters("random");
+      begin
+        bit [31:0] data;
+        cfg_read(ADDR_ERROR_LOG, data);
+        note($sformatf("ERROR_LOG %h, %0d errors could have come first, %0d reads judged", data,
+                       log_model.candidates.size(), log_model.read_value.size()));
+        judge_log_model("end of the random run", 0);
+      end
+    endtask
+
+
+    // ---------------------------------------------------------------------------------------------
+    // error log: the first error since STATUS bits 1 to 4 were last clear
+
+    bit [24:0] corrected_pages[2];
+    bit [24:0] uncorrectable_pages[2];
+    bit [24:0] access_pages[2];
+    int parity_uses = 0;
+
+    // decoder 3 as one way over 32 TiB, so that its upper half gives range errors
+    function decoder_t range_decoder();
+      return make_decoder(1, 4'd0, 3'd0, 4'd0, 24'h100000, 24'h11FFFF);
+    endfunction
+
+    task expect_log(bit [27:0] value, string what);
+      expect_error_log(int'(value[2:0]), value[4:3], value[27:5], 1, what);
+    endtask
+
+    task expect_error_bits(bit [4:1] bits, string what);
+      expect_register(ADDR_STATUS, 32'h0000_001E, {27'b0, bits, 1'b0}, what);
+    endtask
+
+    // write 1 to some STATUS bits with the block idle
+    task clear_status_bits(bit [7:0] bits);
+      cfg_write(ADDR_STATUS, {24'b0, bits});
+      if (bits[STATUS_ECC_CORRECTED])
+        seen_ecc_corrected = 0;
+      if (bits[STATUS_ECC_UNCORRECTABLE])
+        seen_ecc_uncorrectable = 0;
+      if (bits[STATUS_TAG_PARITY])
+        seen_tag_parity = 0;
+      if (bits[STATUS_REJECTED])
+        seen_rejected = 0;
+      if (bits[STATUS_DONE_IGNORED])
+        seen_done_ignored = 0;
+      if (bits[STATUS_BAD_FLIT])
+        seen_bad_flit = 0;
+      if (bits[STATUS_STALE_ANSWER])
+        seen_stale = 0;
+    endtask
+
+    // host address of a position mismatch in decoder 1
+    function longint position_error_hpa(bit [22:0] page, output bit [27:0] value);
+      decoder_t decoders[4];
+      decode_t r;
+      longint hpa;
+      current_decoders(decoders);
+      hpa = hpa_lines_for(decoders[1], page, 15'h11) + 16;
+      r = decode(decoders, 4'd2, hpa[45:0]);
+      if (decode_class(r) != CLASS_POSITION)
+        fail("bench error: the position sample does not miss its position");
+      value = log_word(CLASS_POSITION, r.decoder, r.page);
+      return hpa;
+    endfunction
+
+    // one error of a class, the page chosen by variant, with the block idle before and after
+    task make_error(int class_code, int variant, output bit [27:0] value);
+      bit [24:0] key;
+      decoder_t decoders[4];
+      decode_t r;
+      longint hpa;
+      current_decoders(decoders);
+      case (class_code)
+        CLASS_ECC_CORRECTED: begin
+          key = corrected_pages[variant];
+          send_key(key, 100);
+          expected_ecc_corrected++;
+          seen_ecc_corrected = 1;
+        end
+        CLASS_ECC_UNCORRECTABLE: begin
+          key = uncorrectable_pages[variant];
+          send_key(key, 100);
+          expected_ecc_uncorrectable++;
+          seen_ecc_uncorrectable = 1;
+        end
+        CLASS_TAG_PARITY: begin
+          key = fresh_page(parity_uses % 4, 100 + parity_uses);
+          parity_uses++;
+          cfg_write(ADDR_ECC_INJECT, 32'h0000_0101 | (32'(random_below(64)) << 2));
+          send_key(key, 100);
+          drain("tag parity fill");
+          send_key(key, 100);
+          expected_tag_parity++;
+          seen_tag_parity = 1;
+        end
+        CLASS_WINDOW: begin
+          send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
+        end
+        CLASS_RANGE: begin
+          hpa = (longint'(decoders[3].base) << 22) + (longint'(1) << 38) + (longint'(23'h1234 + 23'h111 * variant) << 15) +
+                longint'(random_below(1 << 15));
+          r = decode(decoders, 4'd1, hpa[45:0]);
+          if (decode_class(r) != CLASS_RANGE)
+            fail("bench error: the range sample is inside 16 TiB");
+          key = page_key(r.decoder, r.page);
+          send_word(4'd1, 12'd2, hpa[45:0], 0);
+        end
+        CLASS_POSITION: begin
+          bit [27:0] position_value;
+          hpa = position_error_hpa(23'(23'h321 + 23'h10 * variant), position_value);
+          key = {position_value[4:3], position_value[27:5]};
+          send_word(4'd2, 12'd3, hpa[45:0], 0);
+        end
+        default: begin
+          key = access_pages[variant];
+          send_key(key, 0);
+        end
+      endcase
+      drain($sformatf("class %0d error", class_code));
+      value = log_word(class_code, key[24:23], key[22:0]);
+    endtask
+
+    // back-to-back position mismatches, with a STATUS write posted a few cycles after the first is presented
+    // With hit pages given, a hit to one of them follows each mismatch.
+    task stream_with_clear(bit [7:0] clear_bits, int count, int delay, bit [24:0] hit_keys[$],
+                           output bit [27:0] values[$]);
+      real span_ns;
+      values.delete();
+      measured_sent = 0;
+      measured_hits = 0;
+      latency_min = 0;
+      latency_max = 0;
+      host_gap_percent = 0;
+      host_hold = 1;
+      for (int i = 0; i < count; i++) begin
+        bit [27:0] value;
+        longint hpa;
+        hpa = position_error_hpa(23'(23'h400 + 2 * i), value);
+        values.push_back(value);
+        send_word(4'd2, 12'd4, hpa[45:0], 1);
+        measured_sent++;
+        if (hit_keys.size() > 0)
+          send_measured(hit_keys[i % hit_keys.size()]);
+      end
+      @(posedge vif.core_clk);
+      host_hold = 0;
+      wait_core(delay);
+      cfg_write(ADDR_STATUS, {24'b0, clear_bits});
+      wait_stream("rejection stream");
+      drain("rejection stream");
+
+      // a gap anywhere from the M2S port to the near port would show as a latency or a gap at the port
+      span_ns = (window_last - window_first) + real'(core_period_ps) / 1000.0;
+      if (latency_min != latency_max || span_ns > real'(measured_sent) * real'(core_period_ps) / 1000.0 + 0.001)
+        fail($sformatf("bench error: %0d requests took %0d to %0d edges over %0.3f ns, not one per cycle", measured_sent,
+                       latency_min, latency_max, span_ns));
+    endtask
+
+    // position in a stream of the logged error, or -1
+    function int logged_index(bit [27:0] values[$], bit [31:0] log);
+      foreach (values[i])
+        if (values[i] == log[27:0])
+          return i;
+      return -1;
+    endfunction
+
+    task run_error_log();
+      bit [27:0] kept;
+      bit [27:0] value;
+      bit [27:0] first;
+      bit [27:0] values[$];
+      bit [31:0] data;
+      bit [24:0] key;
+      watchdog_cycles = 200000;
+      setup_standard_decoders();
+      program_decoder(3, range_decoder());
+      fill_delay_min = 4;
+      fill_delay_max = 24;
+
+      begin_scenario("log_sources", "cached descriptors with a single-bit and a double-bit error, private pages for the access check");
+      for (int v = 0; v < 2; v++) begin
+        corrected_pages[v] = fresh_page(2 - v, 10 + v);
+        inject(6'(3 + 20 * v), 0);
+        send_key(corrected_pages[v], 100);
+        drain("corrected page");
+        uncorrectable_pages[v] = fresh_page(3 * v, 12 + v);
+        inject(6'(5 + 20 * v), 1);
+        send_key(uncorrectable_pages[v], 100);
+        drain("uncorrectable page");
+        uncorrectable_page[uncorrectable_pages[v]] = 1;
+        access_pages[v] = fresh_private_page(3 - 3 * v, 14 + v);
+        send_key(access_pages[v], 100);
+        drain("private page");
+      end
+      expect_register(ADDR_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG before any error");
+      check_counters("error sources");
+
+      begin_scenario("log_overwritten_page", "software sees ECC_CORRECTED after a later window miss and still finds the corrected page in ERROR_LOG");
+      clear_status_bits(8'h1E);
+      make_error(CLASS_ECC_CORRECTED, 0, kept);
+      make_error(CLASS_WINDOW, 0, value);
+      expect_error_bits(4'b1001, "ECC_CORRECTED and REJECTED");
+      expect_log(kept, "the page to refill after ECC_CORRECTED, with a window miss logged after it");
+      check_counters("overwritten page");
+
+      begin_scenario("log_clear_takes_next", "a clear of every set bit takes the next error; bits 5 to 7 leave ERROR_LOG open");
+      clear_status_bits(8'h1E);
+      expect_log(kept, "a STATUS clear leaves ERROR_LOG as it was");
+      make_error(CLASS_POSITION, 0, first);
+      expect_log(first, "first error after a clear of every set bit");
+      make_error(CLASS_RANGE, 0, value);
+      expect_log(first, "kept after a later range error");
+      clear_status_bits(8'hFE);
+      mig_done(6);
+      schedule_answer({4'd9, 124'h2468}, ANSWER_OTHER, 0, '0, 0);
+      wait_noc(40);
+      seen_bad_flit = 1;
+      expect_register(ADDR_STATUS, 32'h0000_00FE, 32'h0000_0060, "DONE_IGNORED and BAD_FLIT alone");
+      make_error(CLASS_ACCESS, 0, first);
+      expect_log(first, "logged with STATUS bits 5 and 6 set and bits 1 to 4 clear");
+      check_counters("clear takes the next error");
+
+      begin_scenario("log_first_of_each_class", "the first error of each class is kept against later errors of every class, which still count");
+      for (int first_class = CLASS_ECC_CORRECTED; first_class <= CLASS_ACCESS; first_class++) begin
+        clear_status_bits(8'h1E);
+        make_error(first_class, 0, kept);
+        expect_log(kept, $sformatf("first error, class %0d", first_class));
+        for (int later = CLASS_ECC_CORRECTED; later <= CLASS_ACCESS; later++) begin
+          make_error(later, 1, value);
+          expect_log(kept, $sformatf("class %0d error kept after a class %0d error", first_class, later));
+        end
+        check_counters($sformatf("first error of class %0d", first_class));
+      end
+
+      begin_scenario("log_rejection_after_correction", "one request corrected and then rejected by the access check logs the rejection");
+      key = fresh_private_page(0, 16);
+      inject(6'd40, 0);
+      send_key(key, 100);
+      drain("private page with a corrected error");
+      clear_status_bits(8'h1E);
+      send_key(key, 0);
+      drain("corrected and rejected");
+      expected_ecc_corrected++;
+      seen_ecc_corrected = 1;
+      kept = log_word(CLASS_ACCESS, key[24:23], key[22:0]);
+      expect_error_bits(4'b1001, "ECC_CORRECTED and REJECTED from one request");
+      expect_log(kept, "rejection after a corrected error of the same request");
+      make_error(CLASS_ECC_CORRECTED, 0, value);
+      expect_log(kept, "rejection kept after a later corrected error");
+
+      begin_scenario("log_partial_clear", "a clear that leaves one of STATUS bits 1 to 4 set keeps ERROR_LOG closed, for each bit; a later full clear opens it");
+      for (int b = 1; b <= 4; b++) begin
+        clear_status_bits(8'hFE);
+        case (b)
+          1: begin
+            make_error(CLASS_ECC_CORRECTED, 0, first);
+            make_error(CLASS_WINDOW, 0, value);
+          end
+          2: begin
+            make_error(CLASS_ECC_UNCORRECTABLE, 0, first);
+            make_error(CLASS_ECC_CORRECTED, 1, value);
+          end
+          3: begin
+            make_error(CLASS_TAG_PARITY, 0, first);
+            make_error(CLASS_WINDOW, 0, value);
+          end
+          default: begin
+            make_error(CLASS_WINDOW, 0, first);
+            make_error(CLASS_ECC_CORRECTED, 0, value);
+          end
+        endcase
+        clear_status_bits(8'hE1 | (8'h1E & ~(8'h01 << b)));
+        expect_error_bits(4'(1 << (b - 1)), $sformatf("STATUS bit %0d left set", b));
+        make_error(CLASS_RANGE, b % 2, value);
+        expect_log(first, $sformatf("not logged with STATUS bit %0d left set", b));
+        clear_status_bits(8'hE1);
+        make_error(CLASS_ACCESS, b % 2, value);
+        expect_log(first, $sformatf("not logged after a clear of bits 0 and 5 to 7 with STATUS bit %0d set", b));
+        clear_status_bits(8'h1E);
+        make_error(CLASS_POSITION, b % 2, value);
+        expect_log(value, $sformatf("logged after a full clear that follows a partial one, bit %0d", b));
+        check_counters($sformatf("partial clear leaving bit %0d", b));
+      end
+
+      begin_scenario("log_clear_same_cycle", "a STATUS clear lands inside a run of rejections: ERROR_LOG sees the bits from before the write, so the rejection of the clear's cycle is not logged and sets REJECTED again, the rejection after a clear that lands on a hit is logged, and a clear that leaves a bit set logs nothing");
+      // The clear reaches the registers about 22 requests into each run. Back to back, every cycle of the run
+      // holds a rejection, so none of the run may be logged. With a hit after each rejection, the sweep of the
+      // clear's delay lands it on hits and on rejections, and both outcomes must be seen.
+      begin
+        bit [24:0] no_hits[$];
+        bit [24:0] hit_keys[$];
+        int index;
+        int opened;
+        int closed;
+        clear_status_bits(8'h1E);
+        make_error(CLASS_ECC_CORRECTED, 0, kept);
+        stream_with_clear(8'h12, 48, 24, no_hits, values);
+        seen_ecc_corrected = 0;
+        cfg_read(ADDR_ERROR_LOG, data);
+        index = logged_index(values, data);
+        note($sformatf("back to back: rejection %0d of %0d logged (-1: none)", index, values.size()));
+        if (index == 0)
+          fail("bench error: the clear reached STATUS before the run of rejections");
+        expect_log(kept, "a clear of every set bit inside a run of back-to-back rejections");
+        expect_error_bits(4'b1000, "REJECTED set by the rejection of the clear's cycle");
+
+        for (int i = 0; i < 2; i++) begin
+          hit_keys.push_back(fresh_page(2 * i, 30 + i));
+          send_key(hit_keys[i], 100);
+          drain("page for the hits between rejections");
+        end
+        opened = 0;
+        closed = 0;
+        for (int delay = 24; delay < 32; delay++) begin
+          clear_status_bits(8'h1E);
+          make_error(CLASS_ECC_CORRECTED, 0, kept);
+          stream_with_clear(8'h12, 24, delay, hit_keys, values);
+          seen_ecc_corrected = 0;
+          cfg_read(ADDR_ERROR_LOG, data);
+          index = logged_index(values, data);
+          note($sformatf("hit after each rejection, clear posted after %0d cycles: rejection %0d of %0d logged (-1: none)",
+                         delay, index, values.size()));
+          if (index == 0 || index == values.size() - 1)
+            fail($sformatf("bench error: the clear posted after %0d cycles reached STATUS at an end of the run", delay));
+          else if (index > 0)
+            opened++;
+          else if (data[27:0] == kept)
+            closed++;
+          else
+            fail($sformatf("ERROR_LOG %h after a clear inside a run of rejections and hits, expected %h or a rejection of the run",
+                           data, kept));
+          expect_error_bits(4'b1000, "REJECTED set by the run");
+        end
+        if (closed == 0)
+          fail($sformatf("a rejection was logged in each of %0d clears that landed inside a run of rejections and hits, so the rejection of the clear's own cycle was logged",
+                         opened));
+        if (opened == 0)
+          fail("bench error, or a clear that opens ERROR_LOG later than the next cycle: no clear inside the run of rejections and hits logged the rejection after it");
+
+        clear_status_bits(8'h1E);
+        make_error(CLASS_ECC_CORRECTED, 0, kept);
+        stream_with_clear(8'h10, 48, 24, no_hits, values);
+        expect_log(kept, "a clear of REJECTED alone inside a run of rejections, ECC_CORRECTED left set");
+        expect_error_bits(4'b1001, "ECC_CORRECTED left set, REJECTED set again");
+      end
+      check_counters("clear in the cycle of an error");
+
+      begin_scenario("log_decision_and_fetch", "a rejection at the decision and START's read of a double-bit error as the first errors after a clear, START presented from six cycles before the request to six after");
+      begin
+        int winners[$];
+        bit [27:0] decision_value;
+        bit [27:0] fetch_value;
+        decision_value = log_word(CLASS_WINDOW, 2'd0, 23'd0);
+
+        // The ports do not show the cycle in which the two errors meet, so the sweep runs from START well ahead
+        // to well behind and checks that ERROR_LOG follows the order of the two errors, with one change.
+        for (int offset = -6; offset <= 6; offset++) begin
+          int slot;
+          int trial;
+          trial = offset + 6;
+          slot = trial % 8;
+          key = fresh_page(2, 60 + trial);
+          inject(6'(9 + trial), 1);
+          send_key(key, 100);
+          drain("page with a double-bit error for START");
+          fetch_value = log_word(CLASS_ECC_UNCORRECTABLE, key[24:23], key[22:0]);
+          mig_send(frame_command(slot, 27'(32'h0E10_000 + trial)));
+          clear_status_bits(8'h1E);
+          wait_core(4);
+          @(posedge vif.core_clk);
+          if (offset < 0) begin
+            mig_post(start_command(slot, key[24:23], key[22:0], 1));
+            wait_core(-offset);
+            send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
+          end else begin
+            send_word(4'd2, 12'd1, 46'h3F_FFFF_FFFF_FF, 0);
+            wait_core(offset);
+            mig_post(start_command(slot, key[24:23], key[22:0], 1));
+          end
+          mig_wait_all();
+          drain("decision and fetch");
+          expected_ecc_uncorrectable++;
+          seen_ecc_uncorrectable = 1;
+          cfg_read(ADDR_ERROR_LOG, data);
+          if (data[27:0] == decision_value)
+            winners.push_back(0);
+          else if (data[27:0] == fetch_value)
+            winners.push_back(1);
+          else
+            fail($sformatf("ERROR_LOG %h with START %0d cycles after the request, expected the decision's %h or the fetch's %h",
+                           data, offset, decision_value, fetch_value));
+          expect_error_bits(4'b1010, "ECC_UNCORRECTABLE from START's read and REJECTED from the decision");
+          wait_core(10);
+          mig_done(slot);
+          drain_noc("decision and fetch");
+        end
+        note($sformatf("ERROR_LOG took the fetch's error (1) or the decision's (0): %p", winners));
+        foreach (winners[i])
+          if (i > 0 && winners[i] > winners[i - 1])
+            fail($sformatf("ERROR_LOG took the fetch's error with START %0d cycles after the request, and the decision's with START one cycle earlier",
+                           i - 6));
+        if (winners[0] != 1 || winners[winners.size() - 1] != 0)
+          fail("bench error: the sweep did not cover both orders of the two errors");
+        check_counters("decision and fetch");
+      end
+
+      begin_scenario("log_noc_reset", "a NoC reset clears neither ERROR_LOG nor STATUS bits 1 to 4: an error right after it is logged only if they were clear");
+      clear_status_bits(8'h1E);
+      make_error(CLASS_ECC_CORRECTED, 1, kept);
+      make_error(CLASS_WINDOW, 0, value);
+      assert_noc_reset(6);
+      release_noc_reset();
+      make_error(CLASS_POSITION, 0, value);
+      wait_noc(20);
+      expect_error_bits(4'b1001, "STATUS bits 1 to 4 over a NoC reset");
+      expect_log(kept, "an error right after a NoC reset with ECC_CORRECTED and REJECTED set is not logged");
+      clear_status_bits(8'h1E);
+      assert_noc_reset(6);
+      release_noc_reset();
+      make_error(CLASS_RANGE, 1, first);
+      wait_noc(20);
+      expect_log(first, "the first error after a NoC reset with STATUS bits 1 to 4 clear");
+      make_error(CLASS_ACCESS, 1, value);
+      expect_log(first, "kept after a later error");
+      drain_noc("NoC reset");
+      check_counters("NoC reset");
+
+      begin_scenario("log_core_reset", "a core reset clears ERROR_LOG and STATUS: the request held at the M2S port, a window miss as every decoder is disabled, is logged in the first cycle the port takes");
+      clear_status_bits(8'h1E);
+      make_error(CLASS_ECC_CORRECTED, 0, kept);
+      make_error(CLASS_POSITION, 1, value);
+      expect_log(kept, "before the core reset");
+      assert_core_reset(6);
+      send_word(4'd2, 12'd5, 46'(hpa_of(1, 23'h0777, 15'h21)), 0);
+      release_core_reset();
+      expect_register(ADDR_ERROR_LOG, 32'hFFFF_FFFF, 32'h0, "ERROR_LOG after a core reset");
+      expect_register(ADDR_STATUS, 32'h0000_00FE, 32'h0, "STATUS bits 1 to 7 after a core reset");
+      wait_block_ready();
+      drain("first request after the core reset");
+      if (last_accepted != ready_rise_cycle)
+        fail($sformatf("bench error: the held request transferred at cycle %0d, m2s_req_ready rose at %0d", last_accepted,
+                       ready_rise_cycle));
+      first = log_word(CLASS_WINDOW, 2'd0, 23'd0);
+      expect_log(first, "the first error after a core reset, in the first cycle the M2S port takes");
+      setup_standard_decoders();
+      program_decoder(3, range_decoder());
+      make_error(CLASS_RANGE, 0, value);
+      expect_log(first, "kept after a later range error");
+      make_error(CLASS_POSITION, 0, value);
+      expect_log(first, "kept after a later position mismatch");
+      check_counters("core reset");
     endtask
 
     // ---------------------------------------------------------------------------------------------
@@ -4463,6 +4948,7 @@
         "reset_noc": run_reset_noc();
         "random": run_random();
         "findings": run_findings();
+        "error_log": run_error_log();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
--- a/tb/gtr_ref_pkg.sv
+++ b/tb/gtr_ref_pkg.sv
@@ -288,6 +288,86 @@
     return CLASS_ECC_UNCORRECTABLE;
   endfunction
 
+  // ERROR_LOG word
+  function automatic bit [27:0] log_word(int class_code, bit [1:0] decoder, bit [22:0] page);
+    if (class_code == CLASS_WINDOW)
+      return {23'b0, 2'b0, 3'(CLASS_WINDOW)};
+    return {page, decoder, 3'(class_code)};
+  endfunction
+
+  // ERROR_LOG keeps the first error logged while STATUS bits 1 to 4 were all clear
+  // The model sees errors at the tier ports, after their decision, so it keeps every error that may have come
+  // first: the first one seen and each one accepted before that one left. The reads are judged when the
+  // period ends, as a request can still be on its way at the read.
+  class error_log_model;
+    bit [27:0] held;
+    bit exact;
+    longint first_seen;
+    bit [27:0] candidates[$];
+    bit [27:0] read_value[$];
+    longint read_issued[$];
+
+    function new();
+      open(28'd0, 1);
+    endfunction
+
+    // start a period with the value that ERROR_LOG holds until the next error
+    function void open(bit [27:0] value, bit known);
+      held = value;
+      exact = known;
+      first_seen = -1;
+      candidates.delete();
+      read_value.delete();
+      read_issued.delete();
+    endfunction
+
+    // an error seen at a port, of a request accepted at a given cycle
+    function void error_seen(bit [27:0] value, longint accepted, longint now);
+      if (first_seen < 0) begin
+        first_seen = now;
+        candidates.push_back(value);
+      end else if (accepted < first_seen) begin
+        candidates.push_back(value);
+      end
+    endfunction
+
+    function void read(bit [27:0] value, longint issued);
+      read_value.push_back(value);
+      read_issued.push_back(issued);
+    endfunction
+
+    // the first fault of the period's reads, or an empty string; lost allows values of requests dropped unseen
+    function string judge(bit lost);
+      bit [27:0] kept;
+      bit have_kept;
+      bit known;
+      have_kept = 0;
+      if (!exact)
+        return "";
+      foreach (read_value[i]) begin
+        if (read_value[i] == held && !have_kept) begin
+          if (first_seen >= 0 && read_issued[i] > first_seen)
+            return $sformatf("ERROR_LOG read %h, requested at core cycle %0d, after an error had left at cycle %0d",
+                             read_value[i], read_issued[i], first_seen);
+          continue;
+        end
+        if (have_kept && read_value[i] != kept)
+          return $sformatf("ERROR_LOG changed from %h to %h while STATUS bits 1 to 4 stayed set", kept,
+                           read_value[i]);
+        kept = read_value[i];
+        have_kept = 1;
+        known = 0;
+        foreach (candidates[c])
+          if (candidates[c] == kept)
+            known = 1;
+        if (!known && !lost)
+          return $sformatf("ERROR_LOG read %h, which is none of the %0d errors that can have come first", kept,
+                           candidates.size());
+      end
+      return "";
+    endfunction
+  endclass
+
   // page key {decoder, page}
   function automatic bit [24:0] page_key(bit [1:0] decoder, bit [22:0] page);
     return {decoder, page};
--- a/tests/unit/tb_config_regs.sv
+++ b/tests/unit/tb_config_regs.sv
@@ -148,6 +148,68 @@
     events = '0;
   endtask
 
+  // log one error for a cycle, with the events of that cycle
+  task automatic log_error(input logic [27:0] value, input logic [6:0] which);
+    @(negedge clk);
+    log_valid = 1'b1;
+    {log_page, log_decoder, log_class} = value;
+    events = which;
+    @(negedge clk);
+    log_valid = 1'b0;
+    events = '0;
+  endtask
+
+  // write a register, with a logged error in the cycle of the write (lag 0) or in the next one (lag 1)
+  task automatic write_with_error(input logic [7:0] address, input logic [31:0] value, input logic [27:0] error,
+                                  input logic [6:0] which, input int lag);
+    @(negedge clk);
+    if (!req_ready) begin
+      fail("request not ready for a write beside an error");
+    end
+    req_valid = 1'b1;
+    req_write = 1'b1;
+    req_addr = address;
+    req_wdata = value;
+    if (lag == 0) begin
+      log_valid = 1'b1;
+      {log_page, log_decoder, log_class} = error;
+      events = which;
+    end
+    @(negedge clk);
+    req_valid = 1'b0;
+    log_valid = 1'b0;
+    events = '0;
+    if (lag == 1) begin
+      log_valid = 1'b1;
+      {log_page, log_decoder, log_class} = error;
+      events = which;
+      @(negedge clk);
+      log_valid = 1'b0;
+      events = '0;
+    end
+    rsp_ready = 1'b1;
+    @(negedge clk);
+    rsp_ready = 1'b0;
+  endtask
+
+  task automatic expect_log(input logic [27:0] value, input string what);
+    logic        ok;
+    logic [31:0] data;
+    access(1'b0, REG_ERROR_LOG, 32'd0, ok, data);
+    if (data != {4'd0, value}) begin
+      fail($sformatf("%s: ERROR_LOG %h, expected %h", what, data, value));
+    end
+  endtask
+
+  task automatic expect_error_bits(input logic [4:1] bits, input string what);
+    logic        ok;
+    logic [31:0] data;
+    access(1'b0, REG_STATUS, 32'd0, ok, data);
+    if (data[4:1] != bits) begin
+      fail($sformatf("%s: STATUS %h, expected bits 1 to 4 %b", what, data, bits));
+    end
+  endtask
+
   initial begin
     logic [31:0] ctrl [4];
     logic [31:0] base [4];
@@ -233,7 +295,7 @@
     repeat (3) @(negedge clk);
     expect_read(REG_STATUS, 32'h0000_0103, 1'b1);
 
-    // log an error
+    // log an error while ECC_CORRECTED is still set, which leaves the log as it was
     @(negedge clk);
     log_valid = 1'b1;
     log_class = 3'd6;
@@ -241,7 +303,7 @@
     log_page = 23'h5A_5A5A;
     @(negedge clk);
     log_valid = 1'b0;
-    expect_read(REG_ERROR_LOG, {4'd0, 23'h5A_5A5A, 2'd2, 3'd6}, 1'b1);
+    expect_read(REG_ERROR_LOG, 32'd0, 1'b1);
 
     // arm error injection, then use it
     write(REG_ECC_INJECT, 32'h0000_00D7);
@@ -266,6 +328,102 @@
     expect_read(REG_ECC_CORRECTED_COUNT, 32'd0, 1'b1);
     $display("tb_config_regs: reset done");
 
+    // keep the first error while STATUS bits 1 to 4 are set
+    write(REG_STATUS, 32'h0000_00FE);
+    log_error({23'h00_1111, 2'd1, 3'd1}, 7'b000_0001);
+    expect_log({23'h00_1111, 2'd1, 3'd1}, "first error");
+    log_error({23'h00_2222, 2'd0, 3'd4}, 7'b000_1000);
+    log_error({23'h00_3333, 2'd3, 3'd2}, 7'b000_1010);
+    expect_log({23'h00_1111, 2'd1, 3'd1}, "first error after two more");
+    expect_error_bits(4'b1011, "every error sets its bit");
+    expect_read(REG_REJECTED_COUNT, 32'd2, 1'b1);
+
+    // each of bits 1 to 4 alone closes the log, and its clear opens it
+    for (int b = 1; b <= 4; b++) begin
+      write(REG_STATUS, 32'h0000_00FE);
+      log_error({23'(b), 2'(b), 3'd5}, 7'd0);
+      expect_log({23'(b), 2'(b), 3'd5}, $sformatf("bits clear before bit %0d", b));
+      pulse_events(7'(1 << (b - 1)), 1);
+      log_error({23'(b + 16), 2'(b), 3'd6}, 7'd0);
+      expect_log({23'(b), 2'(b), 3'd5}, $sformatf("bit %0d alone set", b));
+      write(REG_STATUS, 32'(1 << b));
+      log_error({23'(b + 32), 2'(b), 3'd7}, 7'd0);
+      expect_log({23'(b + 32), 2'(b), 3'd7}, $sformatf("bit %0d cleared", b));
+    end
+
+    // bits 0 and 5 to 7 leave the log open
+    write(REG_STATUS, 32'h0000_00FE);
+    pulse_events(7'b111_0000, 1);
+    log_error({23'h00_4444, 2'd2, 3'd3}, 7'b000_0100);
+    expect_log({23'h00_4444, 2'd2, 3'd3}, "DONE_IGNORED, BAD_FLIT and STALE_ANSWER set");
+    $display("tb_config_regs: first error kept");
+
+    // a partial clear keeps the log closed, a full clear opens it
+    write(REG_STATUS, 32'h0000_00FE);
+    log_error({23'h00_5555, 2'd0, 3'd1}, 7'b000_0001);
+    log_error({23'h00_5556, 2'd0, 3'd4}, 7'b000_1000);
+    write(REG_STATUS, 32'h0000_0010);
+    log_error({23'h00_5557, 2'd1, 3'd6}, 7'b000_1000);
+    expect_log({23'h00_5555, 2'd0, 3'd1}, "REJECTED cleared, ECC_CORRECTED left");
+    write(REG_STATUS, 32'h0000_00E1);
+    log_error({23'h00_5558, 2'd1, 3'd7}, 7'b000_1000);
+    expect_log({23'h00_5555, 2'd0, 3'd1}, "bits 0 and 5 to 7 cleared");
+    write(REG_STATUS, 32'h0000_0002);
+    log_error({23'h00_5559, 2'd1, 3'd5}, 7'b000_1000);
+    expect_log({23'h00_5555, 2'd0, 3'd1}, "ECC_CORRECTED cleared, REJECTED set again");
+    write(REG_STATUS, 32'h0000_001E);
+    log_error({23'h00_555A, 2'd3, 3'd2}, 7'b000_1010);
+    expect_log({23'h00_555A, 2'd3, 3'd2}, "full clear after partial ones");
+    $display("tb_config_regs: partial clear done");
+
+    // clear in the cycle of an error: the log sees the bits from before the write
+    write(REG_STATUS, 32'h0000_00FE);
+    log_error({23'h00_6660, 2'd1, 3'd1}, 7'b000_0001);
+    log_error({23'h00_6661, 2'd1, 3'd4}, 7'b000_1000);
+    write_with_error(REG_STATUS, 32'h0000_0012, {23'h00_6662, 2'd2, 3'd6}, 7'b000_1000, 0);
+    expect_log({23'h00_6660, 2'd1, 3'd1}, "clear of every set bit in the cycle of an error");
+    expect_error_bits(4'b1000, "the error's own bit after a clear in its cycle");
+    log_error({23'h00_6663, 2'd0, 3'd1}, 7'b000_0001);
+    expect_log({23'h00_6660, 2'd1, 3'd1}, "closed by the bit of the error in the clear's cycle");
+    write_with_error(REG_STATUS, 32'h0000_0012, {23'h00_6664, 2'd3, 3'd5}, 7'b000_1000, 1);
+    expect_log({23'h00_6664, 2'd3, 3'd5}, "error in the cycle after a clear of every set bit");
+    expect_error_bits(4'b1000, "REJECTED from the error after the clear");
+    pulse_events(7'b000_0001, 1);
+    write_with_error(REG_STATUS, 32'h0000_0010, {23'h00_6665, 2'd3, 3'd6}, 7'b000_1000, 1);
+    expect_log({23'h00_6664, 2'd3, 3'd5}, "error in the cycle after a clear leaving ECC_CORRECTED");
+    write_with_error(REG_STATUS, 32'h0000_0010, {23'h00_6666, 2'd3, 3'd5}, 7'b000_1000, 0);
+    expect_log({23'h00_6664, 2'd3, 3'd5}, "clear leaving ECC_CORRECTED in the cycle of an error");
+    expect_error_bits(4'b1001, "ECC_CORRECTED left and REJECTED set again");
+    write_with_error(REG_STATUS, 32'h0000_001E, {23'h00_6667, 2'd0, 3'd3}, 7'b000_0100, 0);
+    expect_log({23'h00_6664, 2'd3, 3'd5}, "clear of bits 1 to 4, some not set, in the cycle of an error");
+    expect_error_bits(4'b0100, "TAG_PARITY after a clear in its cycle");
+    write(REG_STATUS, 32'h0000_0008);
+    write_with_error(REG_STATUS, 32'h0000_001E, {23'h00_6668, 2'd1, 3'd2}, 7'b000_1010, 0);
+    expect_log({23'h00_6668, 2'd1, 3'd2}, "clear of bits 1 to 4 in the cycle of an error, all clear before it");
+    expect_error_bits(4'b1010, "ECC_UNCORRECTABLE and REJECTED after a clear in their cycle");
+    write(REG_STATUS, 32'h0000_001E);
+    write_with_error(REG_STATUS, 32'h0000_00E0, {23'h00_6669, 2'd2, 3'd1}, 7'b000_0001, 0);
+    expect_log({23'h00_6669, 2'd2, 3'd1}, "clear of bits 5 to 7 in the cycle of an error, bits 1 to 4 clear");
+    write_with_error(REG_ECC_CORRECTED_COUNT, 32'h0000_001E, {23'h00_666A, 2'd2, 3'd7}, 7'b000_1000, 0);
+    expect_log({23'h00_6669, 2'd2, 3'd1}, "write of 1s to another register in the cycle of an error");
+    $display("tb_config_regs: clear in the cycle of an error done");
+
+    // reset with the log closed, then an error in the first cycle after it
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    log_valid = 1'b1;
+    {log_page, log_decoder, log_class} = {23'h00_7777, 2'd3, 3'd7};
+    events = 7'b000_1000;
+    @(negedge clk);
+    log_valid = 1'b0;
+    events = '0;
+    expect_log({23'h00_7777, 2'd3, 3'd7}, "first cycle after a reset");
+    log_error({23'h00_7778, 2'd3, 3'd4}, 7'b000_1000);
+    expect_log({23'h00_7777, 2'd3, 3'd7}, "kept after the first error after a reset");
+    $display("tb_config_regs: first error after a reset done");
+
     if (failures == 0) begin
       $display("tb_config_regs: PASS");
     end else begin
