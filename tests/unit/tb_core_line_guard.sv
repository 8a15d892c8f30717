// Core unit test of the lines kept for a START

module tb_core_line_guard;

  import gtr_pkg::*;

  localparam int SETS = 256;
  localparam int SET_W = $clog2(SETS);
  localparam int KEY_W = DECODER_W + PAGE_W;
  localparam int TAG_WAY_W = PAGE_W - SET_W + 2;
  localparam int WATCHDOG = 30000;

  // kinds of case
  localparam int WRITTEN_ENTRY = 1;
  localparam int READ_HITS = 2;
  localparam int READ_MISSES = 3;

  typedef struct {
    logic [ENTRY_W-1:0] entry;
    logic [KEY_W-1:0]   key;
  } fill_plan_t;

  typedef struct {
    logic [31:0] word;
    int          not_before;
  } command_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;

  logic                 req_valid = 1'b0;
  logic                 req_ready;
  logic [OPCODE_W-1:0]  req_opcode = 4'h2;
  logic [TAG_W-1:0]     req_tag = '0;
  logic [HOST_W-1:0]    req_host = 12'h00A;
  logic [DECODER_W-1:0] req_decoder = '0;
  logic [PAGE_W-1:0]    req_page = '0;
  logic [OFFSET_W-1:0]  req_offset = '0;
  logic [2:0]           req_error = ERROR_NONE;

  logic                 rm_valid;
  logic [OPCODE_W-1:0]  rm_opcode;
  logic [TAG_W-1:0]     rm_tag;
  logic [HOST_W-1:0]    rm_host;
  logic [OFFSET_W-1:0]  rm_offset;
  logic [DESC_W-1:0]    rm_desc;
  logic                 rm_reject;
  logic                 far_almost_full = 1'b0;
  logic                 near_sent = 1'b0;
  logic                 far_sent = 1'b0;
  logic                 park_full;
  logic                 core_accept;

  logic                 fill_req_valid;
  logic [ENTRY_W-1:0]   fill_req_entry;
  logic [DECODER_W-1:0] fill_req_decoder;
  logic [PAGE_W-1:0]    fill_req_page;
  logic                 fill_rsp_valid = 1'b0;
  logic [ENTRY_W-1:0]   fill_rsp_entry = '0;
  logic [DECODER_W-1:0] fill_rsp_decoder = '0;
  logic [PAGE_W-1:0]    fill_rsp_page = '0;
  logic [DESC_W-1:0]    fill_rsp_desc = '0;

  logic                 wb_valid;
  logic [ENTRY_W-1:0]   wb_slot;
  logic [DECODER_W-1:0] wb_decoder;
  logic [PAGE_W-1:0]    wb_page;
  logic [DESC_W-1:0]    wb_desc;
  logic                 wb_ack_valid = 1'b0;
  logic [ENTRY_W-1:0]   wb_ack_slot = '0;

  logic                 mig_cmd_valid = 1'b0;
  logic                 mig_cmd_ready;
  logic [31:0]          mig_cmd_data = '0;
  logic                 mig_done_valid = 1'b0;
  logic [ENTRY_W-1:0]   mig_done_slot = '0;

  gtr_core #(
    .SETS(SETS)
  ) dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .req_valid               (req_valid),
    .req_ready               (req_ready),
    .req_opcode              (req_opcode),
    .req_tag                 (req_tag),
    .req_host                (req_host),
    .req_decoder             (req_decoder),
    .req_page                (req_page),
    .req_offset              (req_offset),
    .req_error               (req_error),
    .rm_valid                (rm_valid),
    .rm_opcode               (rm_opcode),
    .rm_tag                  (rm_tag),
    .rm_host                 (rm_host),
    .rm_offset               (rm_offset),
    .rm_desc                 (rm_desc),
    .rm_reject               (rm_reject),
    .near_almost_full        (1'b0),
    .far_almost_full         (far_almost_full),
    .near_sent               (near_sent),
    .far_sent                (far_sent),
    .park_full               (park_full),
    .core_accept             (core_accept),
    .fill_req_valid          (fill_req_valid),
    .fill_req_ready          (1'b1),
    .fill_req_entry          (fill_req_entry),
    .fill_req_decoder        (fill_req_decoder),
    .fill_req_page           (fill_req_page),
    .fill_rsp_valid          (fill_rsp_valid),
    .fill_rsp_entry          (fill_rsp_entry),
    .fill_rsp_decoder        (fill_rsp_decoder),
    .fill_rsp_page           (fill_rsp_page),
    .fill_rsp_desc           (fill_rsp_desc),
    .wb_valid                (wb_valid),
    .wb_slot                 (wb_slot),
    .wb_decoder              (wb_decoder),
    .wb_page                 (wb_page),
    .wb_desc                 (wb_desc),
    .wb_ack_valid            (wb_ack_valid),
    .wb_ack_slot             (wb_ack_slot),
    .noc_reissue             (1'b0),
    .noc_idle                (1'b1),
    .mig_cmd_valid           (mig_cmd_valid),
    .mig_cmd_ready           (mig_cmd_ready),
    .mig_cmd_data            (mig_cmd_data),
    .mig_done_valid          (mig_done_valid),
    .mig_done_slot           (mig_done_slot),
    .ecc_inject_arm          (1'b0),
    .ecc_inject_double       (1'b0),
    .ecc_inject_bit          (6'd0),
    .ecc_inject_tag          (1'b0),
    .ecc_inject_used         (),
    .ev_ecc_corrected        (),
    .ev_ecc_uncorrectable    (),
    .ev_tag_parity           (),
    .status_ecc_corrected    (),
    .status_ecc_uncorrectable(),
    .status_tag_parity       (),
    .ev_rejected             (),
    .ev_done_ignored         (),
    .log_valid               (),
    .log_class               (),
    .log_decoder             (),
    .log_page                ()
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int failures = 0;

  task automatic fail(input string message);
    if (failures < 30) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  function automatic string page_name(input logic [KEY_W-1:0] key);
    return $sformatf("%0d:%h", key[KEY_W-1:PAGE_W], key[PAGE_W-1:0]);
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      WRITTEN_ENTRY: return "written fill entry";
      READ_HITS: return "START read hits";
      READ_MISSES: return "START read misses";
      default: return "none";
    endcase
  endfunction

  // encode a descriptor with the (64,56) Hsiao code of the specification
  function automatic logic [63:0] encode(input logic [DESC_W-1:0] data);
    logic [7:0] check;
    int column;
    check = '0;
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (data[column]) begin
            check = check ^ (8'd1 << a) ^ (8'd1 << b) ^ (8'd1 << c);
          end
          column++;
        end
      end
    end
    return {check, data};
  endfunction

  // place pages by bank, set and tag
  function automatic logic [KEY_W-1:0] key_of(input int bank, input int set, input int tag);
    logic [PAGE_W-1:0] page;
    page = PAGE_W'(tag) << SET_W;
    page = page | PAGE_W'(set);
    return {DECODER_W'(bank), page};
  endfunction

  function automatic int bank_of(input logic [KEY_W-1:0] key);
    return int'(key[KEY_W-1:PAGE_W]);
  endfunction

  function automatic int set_of(input logic [KEY_W-1:0] key);
    return int'(key[SET_W-1:0]);
  endfunction

  // Give a page a shared descriptor on the named tier, so the tier port of
  // its requests is known.
  function automatic logic [DESC_W-1:0] make_desc(input logic [KEY_W-1:0] key, input bit far);
    logic [31:0] hash;
    hash = 32'(key) * 32'h9E37_79B1;
    return {14'd0, STATE_SHARED, hash[31:20], far, hash[26:0] ^ 27'h2A5_5A5A};
  endfunction

  function automatic logic [FRAME_W-1:0] new_frame(input logic [KEY_W-1:0] key);
    logic [31:0] hash;
    hash = (32'(key) ^ 32'h0135_7531) * 32'h85EB_CA6B;
    return hash[31:5];
  endfunction

  // memory behind the NoC, with the write-backs it has taken
  logic [DESC_W-1:0] memory [logic [KEY_W-1:0]];

  function automatic logic [DESC_W-1:0] memory_desc(input logic [KEY_W-1:0] key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return make_desc(key, 1'b0);
  endfunction

  // report tier transfers a cycle after the remap register, as a port with ready held high
  always_ff @(posedge clk) begin
    near_sent <= rst_n & (rm_valid === 1'b1) & (rm_reject | ~rm_desc[27]);
    far_sent <= rst_n & (rm_valid === 1'b1) & ~rm_reject & rm_desc[27];
  end

  // The checks read these names inside the core, where the ports do not
  // show the outcome:
  //   dut.g_bank[b].u_bank macro pins ce_in, we_in, addr_in and wd_in
  //   dut.g_bank[b].u_bank.fill_cached and fill_way
  //   dut.rmw_write and rmw_key, for the fill in its tag write cycle
  //   dut.commit_grant and commit_key, for the commit at the bank ports
  //   dut.slot_alloc_valid, slot_alloc_slot, slot_alloc_key and slot_free_now
  //   dut.fetch_match in the cycle after the allocation, for a page with a fill entry
  //   dut.u_migration_table.line_known and need_fill, which end START's chance to hit
  //   dut.sweeping
  logic        tag_write [DECODERS];
  logic [7:0]  tag_addr [DECODERS];
  logic [33:0] tag_data [DECODERS];
  logic        way_write [DECODERS][2];
  logic [7:0]  way_addr [DECODERS][2];
  logic [63:0] way_data [DECODERS][2];
  logic        bank_cached [DECODERS];
  logic        bank_way [DECODERS];

  for (genvar b = 0; b < DECODERS; b++) begin : g_pins
    assign tag_write[b] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.ce_in
                          & dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.we_in;
    assign tag_addr[b] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.addr_in;
    assign tag_data[b] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.wd_in;
    assign way_write[b][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.ce_in
                             & dut.g_bank[b].u_bank.u_way0_ram.u_macro.we_in;
    assign way_addr[b][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.addr_in;
    assign way_data[b][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.wd_in;
    assign way_write[b][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.ce_in
                             & dut.g_bank[b].u_bank.u_way1_ram.u_macro.we_in;
    assign way_addr[b][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.addr_in;
    assign way_data[b][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.wd_in;
    assign bank_cached[b] = dut.g_bank[b].u_bank.fill_cached;
    assign bank_way[b] = dut.g_bank[b].u_bank.fill_way;
  end

  // tag words as written to the macros
  logic [33:0] shadow [DECODERS][SETS];

  initial begin
    for (int b = 0; b < DECODERS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        shadow[b][s] = '0;
      end
    end
  end

  // Return the page that a way of a tag word holds, or -1 if the way is
  // invalid or has a parity error.
  function automatic logic signed [KEY_W:0] way_page(input int bank, input int set, input int way);
    logic [TAG_WAY_W-1:0] bits;
    bits = shadow[bank][set][way * TAG_WAY_W +: TAG_WAY_W];
    if (!bits[TAG_WAY_W-2] || ^bits) begin
      return -1;
    end
    return {1'b0, DECODER_W'(bank), bits[TAG_WAY_W-3:0], SET_W'(set)};
  endfunction

  function automatic int way_of(input logic [KEY_W-1:0] key);
    for (int w = 0; w < 2; w++) begin
      if (way_page(bank_of(key), set_of(key), w) == {1'b0, key}) begin
        return w;
      end
    end
    return -1;
  endfunction

  // NoC and migration engine behind the core
  fill_plan_t         fill_plan [int];
  int                 done_plan [int];
  int                 ack_plan [int];
  bit                 held_keys [logic [KEY_W-1:0]];
  logic [ENTRY_W-1:0] held_entries [logic [KEY_W-1:0]];
  int                 fill_requests [logic [KEY_W-1:0]];
  command_t           commands[$];
  bit                 command_taken = 1'b0;
  int                 command_gap = 0;
  int                 start_offered_at = -1;

  // migrations, as the bench sees them
  logic [KEY_W-1:0]   slot_key [SLOTS];
  logic [DESC_W-1:0]  slot_desc [SLOTS];
  int                 guard_from [logic [KEY_W-1:0]];
  int                 alloc_at [logic [KEY_W-1:0]];
  bit                 by_read [logic [KEY_W-1:0]];
  int                 line_at [logic [KEY_W-1:0]];
  int                 miss_at [logic [KEY_W-1:0]];
  int                 commit_writes [logic [KEY_W-1:0]];
  int                 commit_way [logic [KEY_W-1:0]];
  int                 commit_grants [logic [KEY_W-1:0]];
  int                 alloc_pending_slot = -1;

  // fills, as the bench sees them
  int                 fill_at [logic [KEY_W-1:0]];
  bit                 fill_cached [logic [KEY_W-1:0]];
  int                 fill_way [logic [KEY_W-1:0]];
  bit                 fill_in_read [logic [KEY_W-1:0]];

  // requests in flight, and the descriptor that each page should give
  logic [KEY_W-1:0]   outstanding [int];
  logic [DESC_W-1:0]  current_desc [logic [KEY_W-1:0]];

  // Judge a fill's tag write. A fill of another page must not take a way
  // whose page holds a slot allocated before this cycle, nor be cached
  // while that page's START read may still hit.
  task automatic judge_fill(input int bank, input logic [KEY_W-1:0] key, input bit cached, input int way,
                            input bit in_read);
    logic signed [KEY_W:0] old_page;
    logic [KEY_W-1:0]      old_key;
    fill_at[key] = cycle;
    fill_cached[key] = cached;
    fill_way[key] = cached ? way : -1;
    fill_in_read[key] = in_read;
    if (!cached) begin
      return;
    end
    if (in_read) begin
      fail($sformatf("fill of page %s cached in way %0d while the START read of its set may still hit", page_name(key),
                     way));
    end
    old_page = way_page(bank, set_of(key), way);
    if (old_page >= 0) begin
      old_key = old_page[KEY_W-1:0];
      if (old_key != key && guard_from.exists(old_key) && guard_from[old_key] <= cycle) begin
        fail($sformatf("fill of page %s took way %0d of page %s, whose slot was allocated at cycle %0d", page_name(key),
                       way, page_name(old_key), alloc_at[old_key]));
      end
    end
  endtask

  // Judge a data write that comes with no fill: it is a commit, and the way
  // it writes must hold the committed page.
  task automatic judge_commit_write(input int bank, input int way, input int set, input logic [63:0] word);
    logic [KEY_W-1:0]      key;
    logic signed [KEY_W:0] page;
    int                    slot;
    key = dut.commit_key;
    if (dut.commit_grant !== 1'b1 || bank_of(key) != bank || set_of(key) != set) begin
      fail($sformatf("data word %h written to bank %0d set %0h way %0d with no fill and no commit of that set", word,
                     bank, set, way));
      return;
    end
    page = way_page(bank, set, way);
    if (page != {1'b0, key}) begin
      fail($sformatf("commit of page %s wrote way %0d of set %0h, which holds %s", page_name(key), way, set,
                     (page < 0) ? "no page" : page_name(page[KEY_W-1:0])));
    end
    slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_key[s] == key) begin
        slot = s;
      end
    end
    if (slot < 0 || word !== encode(slot_desc[slot])) begin
      fail($sformatf("commit of page %s wrote %h to way %0d", page_name(key), word, way));
    end
    commit_writes[key] = commit_writes.exists(key) ? commit_writes[key] + 1 : 1;
    commit_way[key] = way;
  endtask

  // Tell whether the active START of a page in this set may still hit with
  // its read: allocated before this cycle, fetched by a read, and neither
  // recorded a line nor missed.
  function automatic bit read_may_hit(input logic [KEY_W-1:0] key);
    foreach (alloc_at[started]) begin
      if (started != key && bank_of(started) == bank_of(key) && set_of(started) == set_of(key)
          && alloc_at[started] < cycle && by_read.exists(started) && by_read[started] && !line_at.exists(started)
          && !miss_at.exists(started)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // watch every edge
  always @(posedge clk) begin
    logic [KEY_W-1:0] key;
    logic [KEY_W-1:0] page;
    int               at;
    int               slot;
    bit               fill_here;
    int               data_way;
    int               data_count;
    if (rst_n === 1'b1) begin
      // take fill requests and answer three cycles later, unless the page is held
      if (fill_req_valid === 1'b1) begin
        key = {fill_req_decoder, fill_req_page};
        fill_requests[key] = fill_requests.exists(key) ? fill_requests[key] + 1 : 1;
        if (held_keys.exists(key)) begin
          held_keys.delete(key);
          held_entries[key] = fill_req_entry;
        end else begin
          at = cycle + 3;
          while (fill_plan.exists(at)) begin
            at++;
          end
          fill_plan[at] = '{entry: fill_req_entry, key: key};
        end
      end

      // take write-backs into memory and acknowledge them
      if (wb_valid === 1'b1) begin
        key = {wb_decoder, wb_page};
        if (key != slot_key[wb_slot] || wb_desc != slot_desc[wb_slot]) begin
          fail($sformatf("write-back of slot %0d for page %s with %h, expected page %s with %h", wb_slot,
                         page_name(key), wb_desc, page_name(slot_key[wb_slot]), slot_desc[wb_slot]));
        end
        memory[key] = wb_desc;
        current_desc[key] = wb_desc;
        at = cycle + 3;
        while (ack_plan.exists(at)) begin
          at++;
        end
        ack_plan[at] = int'(wb_slot);
      end

      // check what leaves for the tier ports
      if (rm_valid === 1'b1) begin
        if (!outstanding.exists(int'(rm_tag))) begin
          fail($sformatf("request with tag %h left, and none is outstanding", rm_tag));
        end else begin
          key = outstanding[int'(rm_tag)];
          outstanding.delete(int'(rm_tag));
          if (rm_reject !== 1'b0 || rm_desc !== current_desc[key]) begin
            fail($sformatf("request %h to page %s left with %h, reject %b, expected %h", rm_tag, page_name(key),
                           rm_desc, rm_reject, current_desc[key]));
          end
        end
      end

      // follow the START: allocation, fetch source, miss and recorded line
      if (alloc_pending_slot >= 0) begin
        page = slot_key[alloc_pending_slot];
        by_read[page] = (dut.fetch_match !== 1'b1);
        alloc_pending_slot = -1;
      end
      if (dut.slot_alloc_valid === 1'b1) begin
        slot = int'(dut.slot_alloc_slot);
        page = dut.slot_alloc_key;
        if (page != slot_key[slot]) begin
          fail($sformatf("slot %0d allocated for page %s, the bench started %s", slot, page_name(page),
                         page_name(slot_key[slot])));
        end
        alloc_at[page] = cycle;
        guard_from[page] = cycle + 1;
        alloc_pending_slot = slot;
      end
      foreach (alloc_at[started]) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_key[s] == started && guard_from.exists(started) && alloc_at[started] < cycle) begin
            if (!line_at.exists(started) && dut.u_migration_table.line_known[s] === 1'b1) begin
              line_at[started] = cycle;
            end
            if (!miss_at.exists(started) && !line_at.exists(started) && dut.u_migration_table.need_fill === 1'b1) begin
              miss_at[started] = cycle;
            end
          end
        end
      end

      // judge every macro write of this edge, with the tag words before it
      for (int b = 0; b < DECODERS; b++) begin
        fill_here = (dut.rmw_write === 1'b1) && (bank_of(dut.rmw_key) == b);
        data_way = -1;
        data_count = 0;
        for (int w = 0; w < 2; w++) begin
          if (way_write[b][w] === 1'b1 && !dut.sweeping) begin
            data_way = w;
            data_count++;
          end
        end
        if (data_count > 1) begin
          fail($sformatf("both ways of bank %0d written in one cycle", b));
        end
        if (fill_here) begin
          key = dut.rmw_key;
          if ((tag_write[b] === 1'b1) !== (bank_cached[b] === 1'b1) || (data_way >= 0) !== (bank_cached[b] === 1'b1)
              || ((data_way >= 0) && (data_way != int'(bank_way[b])))) begin
            fail($sformatf("fill of page %s: tag write %b, data way %0d, bank fill_cached %b fill_way %b disagree",
                           page_name(key), tag_write[b], data_way, bank_cached[b], bank_way[b]));
          end
          if (tag_write[b] === 1'b1 && int'(tag_addr[b]) != set_of(key)) begin
            fail($sformatf("fill of page %s wrote the tag word of set %0h", page_name(key), tag_addr[b]));
          end
          judge_fill(b, key, tag_write[b] === 1'b1, data_way, read_may_hit(key));
        end else if (data_way >= 0) begin
          judge_commit_write(b, data_way, int'(way_addr[b][data_way]), way_data[b][data_way]);
        end
        if (tag_write[b] === 1'b1 && !dut.sweeping) begin
          shadow[b][int'(tag_addr[b])] = tag_data[b];
          if (fill_here && way_of(dut.rmw_key) != data_way) begin
            fail($sformatf("tag word %h written for page %s does not hold it in way %0d", tag_data[b],
                           page_name(dut.rmw_key), data_way));
          end
        end
      end

      // note the commits at the bank ports, and the slots that free
      if (dut.commit_grant === 1'b1) begin
        key = dut.commit_key;
        commit_grants[key] = commit_grants.exists(key) ? commit_grants[key] + 1 : 1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (dut.slot_free_now[s] === 1'b1 && guard_from.exists(slot_key[s])) begin
          guard_from.delete(slot_key[s]);
        end
      end
    end
    cycle <= cycle + 1;
  end

  // drive planned answers, dones and acknowledgements for this cycle
  always @(negedge clk) begin
    fill_plan_t plan;
    fill_rsp_valid = 1'b0;
    mig_done_valid = 1'b0;
    wb_ack_valid = 1'b0;
    if (fill_plan.exists(cycle)) begin
      plan = fill_plan[cycle];
      fill_plan.delete(cycle);
      fill_rsp_valid = 1'b1;
      fill_rsp_entry = plan.entry;
      fill_rsp_decoder = plan.key[KEY_W-1:PAGE_W];
      fill_rsp_page = plan.key[PAGE_W-1:0];
      fill_rsp_desc = memory_desc(plan.key);
    end
    if (done_plan.exists(cycle)) begin
      mig_done_valid = 1'b1;
      mig_done_slot = ENTRY_W'(done_plan[cycle]);
      done_plan.delete(cycle);
    end
    if (ack_plan.exists(cycle)) begin
      wb_ack_valid = 1'b1;
      wb_ack_slot = ENTRY_W'(ack_plan[cycle]);
      ack_plan.delete(cycle);
    end
  end

  // Offer the queued migration commands one at a time, each from its
  // planned cycle until it is transferred.
  always @(posedge clk) begin
    if (mig_cmd_valid === 1'b1 && mig_cmd_ready === 1'b1) begin
      command_taken <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (command_taken) begin
      mig_cmd_valid = 1'b0;
      void'(commands.pop_front());
      command_taken = 1'b0;
      command_gap = 2;
    end else if (command_gap > 0) begin
      command_gap--;
    end else if (mig_cmd_valid !== 1'b1 && commands.size() != 0 && cycle >= commands[0].not_before) begin
      mig_cmd_valid = 1'b1;
      mig_cmd_data = commands[0].word;
      if (commands[0].word[31:30] == MIG_START) begin
        start_offered_at = cycle;
      end
    end
  end

  // stop a bench that hangs
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("tb_core_line_guard: FAIL, watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic wait_until(input int at);
    while (cycle < at) begin
      @(negedge clk);
    end
  endtask

  // send a request to a page from the strip stage
  task automatic send_request(input logic [KEY_W-1:0] key);
    int waited;
    @(negedge clk);
    req_valid = 1'b1;
    req_tag = req_tag + 1'b1;
    req_decoder = key[KEY_W-1:PAGE_W];
    req_page = key[PAGE_W-1:0];
    req_offset = OFFSET_W'(cycle);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("request to page %s not taken", page_name(key)));
    end else begin
      outstanding[int'(req_tag)] = key;
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // wait until every request sent has left
  task automatic wait_left(input string name);
    int waited;
    waited = 0;
    while (outstanding.size() != 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding.size() != 0) begin
      fail($sformatf("%s: %0d requests did not leave", name, outstanding.size()));
      outstanding.delete();
    end
  endtask

  // Miss on a page and hold its fill data until planned.
  task automatic hold_fill(input logic [KEY_W-1:0] key);
    int waited;
    held_keys[key] = 1'b1;
    send_request(key);
    waited = 0;
    while (!held_entries.exists(key) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!held_entries.exists(key)) begin
      fail($sformatf("no fill request for page %s", page_name(key)));
    end
  endtask

  task automatic plan_fill(input logic [KEY_W-1:0] key, input int at);
    if (!held_entries.exists(key) || fill_plan.exists(at) || at <= cycle) begin
      fail($sformatf("fill data of page %s cannot be planned for cycle %0d", page_name(key), at));
      return;
    end
    fill_plan[at] = '{entry: held_entries[key], key: key};
    held_entries.delete(key);
  endtask

  // wait until the held fill request of a page has come
  task automatic wait_fill_request(input logic [KEY_W-1:0] key);
    int waited;
    waited = 0;
    while (!held_entries.exists(key) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!held_entries.exists(key)) begin
      fail($sformatf("no fill request for page %s", page_name(key)));
    end
  endtask

  // wait until nothing planned or queued is left
  task automatic settle();
    int waited;
    waited = 0;
    while ((fill_plan.size() != 0 || done_plan.size() != 0 || ack_plan.size() != 0 || commands.size() != 0
            || mig_cmd_valid === 1'b1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("the NoC or the migration engine did not go idle");
    end
    repeat (16) @(negedge clk);
  endtask

  // Set a slot's frame and queue its START; the START is offered from the
  // given cycle. The new descriptor moves the page to the other tier.
  task automatic queue_migration(input int slot, input logic [KEY_W-1:0] key, input int start_at);
    logic [DESC_W-1:0]  old;
    logic [FRAME_W-1:0] frame;
    command_t           command;
    old = memory_desc(key);
    frame = new_frame(key);
    slot_key[slot] = key;
    slot_desc[slot] = {14'd0, old[41:28], ~old[27], frame};
    command.word = {MIG_FRAME, ENTRY_W'(slot), frame};
    command.not_before = 0;
    commands.push_back(command);
    command.word = {MIG_START, ENTRY_W'(slot), key, ~old[27], 1'b0};
    command.not_before = start_at;
    commands.push_back(command);
  endtask

  // wait for the START transfer, then send the done and let the slot free
  task automatic finish_migration(input int slot);
    int waited;
    waited = 0;
    while ((commands.size() != 0 || mig_cmd_valid === 1'b1) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("START of slot %0d for page %s not transferred", slot, page_name(slot_key[slot])));
      return;
    end
    done_plan[cycle + 4] = slot;
    settle();
    if (guard_from.exists(slot_key[slot])) begin
      fail($sformatf("slot %0d of page %s did not free after its done", slot, page_name(slot_key[slot])));
      guard_from.delete(slot_key[slot]);
    end
  endtask

  // new pages with their descriptors
  task automatic add_page(input logic [KEY_W-1:0] key, input bit far);
    memory[key] = make_desc(key, far);
    current_desc[key] = memory[key];
  endtask

  // fill and START latencies, measured once on a quiet core
  int fill_latency;
  int alloc_latency;

  // coverage of the sweeps, by offset
  bit entry_taken_before [int];
  bit entry_kept_after [int];
  bit hit_read_phase [int];
  bit hit_after_line [int];
  bit miss_read_phase [int];
  bit miss_after_read [int];

  // Run one case. Page A is migrated, pages B and C share its set, and page
  // P is filled so that its tag write lands offset cycles after A's
  // allocation.
  task automatic run_case(input int kind, input int number, input int offset);
    logic [KEY_W-1:0] page_a;
    logic [KEY_W-1:0] page_b;
    logic [KEY_W-1:0] page_p;
    logic [KEY_W-1:0] page_c;
    int               bank;
    int               set;
    int               slot;
    int               a_way;
    int               b_way;
    int               start_at;
    int               alloc_planned;
    int               seen;
    bit               p_cached;
    int               p_way;
    string            name;

    bank = number % DECODERS;
    set = 16 + number;
    slot = number % SLOTS;
    page_a = key_of(bank, set, 1);
    page_b = key_of(bank, set, 2);
    page_p = key_of(bank, set, 3);
    page_c = key_of(bank, set, 4);
    name = $sformatf("%s, P written %0d after the allocation", kind_name(kind), offset);
    add_page(page_a, kind == WRITTEN_ENTRY);
    add_page(page_b, 1'b0);
    add_page(page_p, 1'b0);

    // cache B, then A, then hit B so that A's way is the LRU way
    a_way = -1;
    if (kind != READ_MISSES) begin
      send_request(page_b);
      wait_left(name);
      if (kind == WRITTEN_ENTRY) begin
        far_almost_full = 1'b1;
      end
      send_request(page_a);
      if (kind == READ_HITS) begin
        wait_left(name);
      end
      repeat (12) @(negedge clk);
      send_request(page_b);
      repeat (12) @(negedge clk);
      a_way = way_of(page_a);
      if (a_way < 0 || way_of(page_b) != 1 - a_way) begin
        fail($sformatf("%s: set %0h does not hold pages A and B", name, set));
        far_almost_full = 1'b0;
        return;
      end
    end else begin
      // fill B, then C, so that B's way is the LRU way when A's read misses
      add_page(page_c, 1'b0);
      send_request(page_b);
      wait_left(name);
      send_request(page_c);
      wait_left(name);
      repeat (12) @(negedge clk);
      b_way = way_of(page_b);
      if (b_way < 0 || way_of(page_c) != 1 - b_way) begin
        fail($sformatf("%s: set %0h does not hold pages B and C", name, set));
        return;
      end
    end

    // hold P's fill; in a missing START, hold A's own fill too
    hold_fill(page_p);
    if (kind == READ_MISSES) begin
      held_keys[page_a] = 1'b1;
    end

    // offer START and plan P's fill data around its allocation
    start_at = cycle + 12;
    alloc_planned = start_at + alloc_latency;
    queue_migration(slot, page_a, start_at);
    plan_fill(page_p, alloc_planned + offset - fill_latency);
    wait_until(alloc_planned + 3);
    far_almost_full = 1'b0;
    if (!alloc_at.exists(page_a) || alloc_at[page_a] != alloc_planned) begin
      fail($sformatf("%s: START allocated at cycle %0d, planned %0d", name,
                     alloc_at.exists(page_a) ? alloc_at[page_a] : -1, alloc_planned));
    end
    if (!by_read.exists(page_a)) begin
      fail($sformatf("%s: no fetch source seen for A", name));
    end else if (by_read[page_a] != (kind != WRITTEN_ENTRY)) begin
      fail($sformatf("%s: START fetched %s, expected %s", name, by_read[page_a] ? "by a read" : "from a fill entry",
                     (kind != WRITTEN_ENTRY) ? "by a read" : "from a fill entry"));
    end

    // answer A's own fill after P's tag write
    if (kind == READ_MISSES) begin
      wait_fill_request(page_a);
      plan_fill(page_a, ((cycle > alloc_planned + offset) ? cycle : alloc_planned + offset) + 2);
    end
    finish_migration(slot);

    // judge the case
    if (!fill_at.exists(page_p)) begin
      fail($sformatf("%s: P's fill was never written", name));
      return;
    end
    seen = fill_at[page_p] - alloc_at[page_a];
    if (seen != offset) begin
      fail($sformatf("%s: P's tag write came %0d cycles after the allocation", name, seen));
    end
    if (!commit_grants.exists(page_a) || commit_grants[page_a] != 1) begin
      fail($sformatf("%s: A's commit had %0d turns at the bank ports, expected one", name,
                     commit_grants.exists(page_a) ? commit_grants[page_a] : 0));
    end
    case (kind)
      WRITTEN_ENTRY: begin
        if (seen <= 0 && fill_way[page_p] == a_way) begin
          entry_taken_before[seen] = 1'b1;
          if (commit_writes.exists(page_a)) begin
            fail($sformatf("%s: P took A's way before the allocation, and A's commit still wrote data", name));
          end
        end else begin
          if (seen > 0) begin
            entry_kept_after[seen] = 1'b1;
          end
          if (!fill_cached[page_p] || fill_way[page_p] != 1 - a_way) begin
            fail($sformatf("%s: P cached %0d in way %0d, expected way %0d in place of B", name, fill_cached[page_p],
                           fill_way[page_p], 1 - a_way));
          end
          if (!commit_writes.exists(page_a) || commit_writes[page_a] != 1 || commit_way[page_a] != a_way) begin
            fail($sformatf("%s: A's commit did not write way %0d once", name, a_way));
          end
        end
      end
      READ_HITS: begin
        if (fill_in_read[page_p]) begin
          hit_read_phase[seen] = 1'b1;
        end else if (seen > 0) begin
          hit_after_line[seen] = 1'b1;
          if (!fill_cached[page_p] || fill_way[page_p] != 1 - a_way) begin
            fail($sformatf("%s: P after A's line was recorded: cached %0d in way %0d, expected way %0d", name,
                           fill_cached[page_p], fill_way[page_p], 1 - a_way));
          end
        end
        if (!commit_writes.exists(page_a) || commit_writes[page_a] != 1) begin
          fail($sformatf("%s: A's commit wrote no data, though A is cached", name));
        end
      end
      default: begin
        if (fill_in_read[page_p]) begin
          miss_read_phase[seen] = 1'b1;
        end else if (miss_at.exists(page_a) && fill_at[page_p] >= miss_at[page_a]) begin
          miss_after_read[seen] = 1'b1;
          if (!fill_cached[page_p] || fill_way[page_p] != b_way) begin
            fail($sformatf("%s: P cached %0d in way %0d after A's read missed, expected the LRU way %0d", name,
                           fill_cached[page_p], fill_way[page_p], b_way));
          end
        end
        if (!fill_cached.exists(page_a) || !fill_cached[page_a]) begin
          fail($sformatf("%s: A's own fill was not cached", name));
        end
        if (!commit_writes.exists(page_a) || commit_writes[page_a] != 1 || commit_way[page_a] != fill_way[page_a]) begin
          fail($sformatf("%s: A's commit did not write the way of its own fill once", name));
        end
      end
    endcase

    // read every page back; an uncached P must miss again
    p_cached = fill_cached[page_p];
    p_way = fill_way[page_p];
    seen = fill_requests.exists(page_p) ? fill_requests[page_p] : 0;
    send_request(page_a);
    send_request(page_p);
    send_request(page_b);
    if (kind == READ_MISSES) begin
      send_request(page_c);
    end
    wait_left(name);
    settle();
    if (p_cached == (fill_requests[page_p] != seen)) begin
      fail($sformatf("%s: P cached %0d, and its later lookup sent %0d fill requests", name, p_cached,
                     fill_requests[page_p] - seen));
    end
    $display("tb_core_line_guard: %s: P %s, A's commit %s", name,
             p_cached ? $sformatf("cached in way %0d", p_way) : "not cached",
             commit_writes.exists(page_a) ? $sformatf("wrote way %0d", commit_way[page_a]) : "wrote no way");
  endtask

  initial begin
    logic [KEY_W-1:0] key;
    int               at;
    int               number;

    // reset, then wait for the tag sweep
    for (int s = 0; s < SLOTS; s++) begin
      slot_key[s] = '1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (core_accept !== 1'b1 && cycle < 600) begin
      @(negedge clk);
    end
    if (core_accept !== 1'b1) begin
      $display("tb_core_line_guard: FAIL, the core did not become ready after reset");
      $finish;
    end
    $display("tb_core_line_guard: ready after the tag sweep at cycle %0d", cycle);

    // measure the fill and START latencies on a page of a spare set
    key = key_of(0, 200, 1);
    add_page(key, 1'b0);
    hold_fill(key);
    at = cycle + 6;
    plan_fill(key, at);
    wait_left("latency");
    settle();
    fill_latency = fill_at.exists(key) ? fill_at[key] - at : -1;
    key = key_of(1, 201, 1);
    add_page(key, 1'b0);
    queue_migration(7, key, cycle + 4);
    finish_migration(7);
    alloc_latency = alloc_at.exists(key) ? alloc_at[key] - start_offered_at : -1;
    if (fill_latency < 1 || fill_latency > 8 || alloc_latency < 1 || alloc_latency > 8) begin
      $display("tb_core_line_guard: FAIL, fill latency %0d and allocation latency %0d cycles out of range",
               fill_latency, alloc_latency);
      $finish;
    end
    $display("tb_core_line_guard: fill data to tag write %0d cycles, START offered to allocation %0d cycles",
             fill_latency, alloc_latency);

    // sweep P's tag write around A's allocation
    number = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      run_case(WRITTEN_ENTRY, number, offset);
      number++;
    end
    for (int offset = -2; offset <= 9; offset++) begin
      run_case(READ_HITS, number, offset);
      number++;
    end
    for (int offset = 1; offset <= 10; offset++) begin
      run_case(READ_MISSES, number, offset);
      number++;
    end

    // check that the sweeps reached both sides of each boundary
    if (entry_taken_before.size() == 0) begin
      fail("written fill entry: no fill before the allocation took A's way, so the sweep did not test the guard");
    end
    if (!entry_kept_after.exists(1) || !entry_kept_after.exists(2)) begin
      fail("written fill entry: the first two cycles after the allocation were not reached");
    end
    if (!hit_read_phase.exists(1) || hit_read_phase.size() < 3 || hit_after_line.size() == 0) begin
      fail("START read hits: fills did not land both while the read could hit and after the line was recorded");
    end
    if (!miss_read_phase.exists(1) || miss_after_read.size() == 0) begin
      fail("START read misses: fills did not land on both sides of the miss");
    end
    $display("tb_core_line_guard: written entry: offsets %0d taking A's way before the allocation, %0d kept after it",
             entry_taken_before.size(), entry_kept_after.size());
    $display("tb_core_line_guard: START read: %0d offsets while it could hit, %0d after the line, %0d during a missing read, %0d after the miss",
             hit_read_phase.size(), hit_after_line.size(), miss_read_phase.size(), miss_after_read.size());

    if (failures == 0) begin
      $display("tb_core_line_guard: PASS");
    end else begin
      $display("tb_core_line_guard: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
