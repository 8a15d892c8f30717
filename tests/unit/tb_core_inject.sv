// Core error injection unit test

module tb_core_inject
  import gtr_pkg::*;
#(
  parameter int SETS = 256
);

  localparam int SET_W = $clog2(SETS);
  localparam int KEY_W = DECODER_W + PAGE_W;
  localparam int TAG_WAY_W = PAGE_W - SET_W + 2;
  localparam int HALVES = SETS / 256;
  localparam int WATCHDOG = 40000;

  // kinds of cache write
  localparam int FILL = 0;
  localparam int COMMIT = 1;

  // meetings of a fill and a commit while inject_active, the first six required
  localparam int SAME_CACHED = 0;
  localparam int SAME_UNCACHED = 1;
  localparam int CACHED_ALONE = 2;
  localparam int UNCACHED_ALONE = 3;
  localparam int FILL_THEN_COMMIT = 4;
  localparam int COMMIT_THEN_FILL = 5;
  localparam int FILL_THEN_OTHER_BANK = 6;
  localparam int COMMIT_ALONE = 7;
  localparam int CLASSES = 8;
  localparam int TAG = CLASSES;
  localparam int REQUIRED = 6;

  typedef struct {
    int                kind;
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    bit                cached;
    int                data_writes;
    int                tag_writes;
    bit                closed;
  } write_item_t;

  typedef struct {
    int          item;
    bit          on_tag;
    logic [63:0] difference;
    int          cycle;
  } error_t;

  typedef struct {
    logic [ENTRY_W-1:0] entry;
    logic [KEY_W-1:0]   key;
  } fill_plan_t;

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

  logic                 ecc_inject_arm;
  logic                 ecc_inject_double;
  logic [5:0]           ecc_inject_bit;
  logic                 ecc_inject_tag;
  logic                 ecc_inject_used;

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
    .far_almost_full         (1'b0),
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
    .ecc_inject_arm          (ecc_inject_arm),
    .ecc_inject_double       (ecc_inject_double),
    .ecc_inject_bit          (ecc_inject_bit),
    .ecc_inject_tag          (ecc_inject_tag),
    .ecc_inject_used         (ecc_inject_used),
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
    if (failures < 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  function automatic string bench_name();
    if (SETS == 256) begin
      return "tb_core_inject";
    end
    return "tb_core_inject_512";
  endfunction

  function automatic string write_name(input int kind, input bit on_tag);
    string name;
    name = (kind == FILL) ? "fill" : "commit";
    return on_tag ? {name, " tag word"} : {name, " data word"};
  endfunction

  function automatic string page_name(input logic [KEY_W-1:0] key);
    return $sformatf("%0d:%h", key[KEY_W-1:PAGE_W], key[PAGE_W-1:0]);
  endfunction

  function automatic string class_name(input int which);
    if (which >= TAG) begin
      return {"tag bit set, ", class_name(which - TAG)};
    end
    case (which)
      SAME_CACHED: return "same cycle, commit and cached fill";
      SAME_UNCACHED: return "same cycle, commit and uncached fill";
      CACHED_ALONE: return "same cycle, cached fill alone";
      UNCACHED_ALONE: return "same cycle, uncached fill alone";
      FILL_THEN_COMMIT: return "fill in C, commit to the same bank in C+1";
      COMMIT_THEN_FILL: return "commit in C, cached fill in C+1";
      FILL_THEN_OTHER_BANK: return "fill in C, commit to another bank in C+1";
      COMMIT_ALONE: return "commit alone";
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

  // Decode a stored word: 0 clean, 1 single-bit error at error_bit, 2 uncorrectable.
  function automatic int decode(input logic [63:0] word, output int error_bit);
    logic [7:0] syndrome;
    logic [63:0] recoded;
    int column;
    recoded = encode(word[DESC_W-1:0]);
    syndrome = word[63:56] ^ recoded[63:56];
    error_bit = -1;
    if (syndrome == 8'd0) begin
      return 0;
    end
    for (int j = 0; j < 8; j++) begin
      if (syndrome == (8'd1 << j)) begin
        error_bit = DESC_W + j;
        return 1;
      end
    end
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          if (syndrome == ((8'd1 << a) | (8'd1 << b) | (8'd1 << c))) begin
            error_bit = column;
            return 1;
          end
          column++;
        end
      end
    end
    return 2;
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

  // Give every case its own sets. With 512 sets, odd ones use the high half.
  function automatic int case_set(input int number);
    return ((SETS == 512) && (number % 2 == 1)) ? 256 + 8 * number : 8 * number;
  endfunction

  // memory behind the NoC, with the write-backs it has taken
  logic [DESC_W-1:0] memory [logic [KEY_W-1:0]];

  function automatic logic [DESC_W-1:0] memory_desc(input logic [KEY_W-1:0] key);
    logic [31:0] hash;
    if (memory.exists(key)) begin
      return memory[key];
    end
    hash = 32'(key) * 32'h9E37_79B1;
    return {14'd0, STATE_SHARED, hash[31:20], hash[13], hash[26:0] ^ 27'h2A5_5A5A};
  endfunction

  function automatic logic [FRAME_W-1:0] new_frame(input logic [KEY_W-1:0] key);
    logic [31:0] hash;
    hash = (32'(key) ^ 32'h0135_7531) * 32'h85EB_CA6B;
    return hash[31:5];
  endfunction

  // hold ECC_INJECT as the configuration registers do
  // A write sets all fields; arm clears one edge after the use flag unless a
  // write comes in that cycle.
  logic       inject_write = 1'b0;
  logic [8:0] inject_value = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject_arm <= 1'b0;
      ecc_inject_double <= 1'b0;
      ecc_inject_bit <= '0;
      ecc_inject_tag <= 1'b0;
    end else if (inject_write) begin
      ecc_inject_arm <= inject_value[0];
      ecc_inject_double <= inject_value[1];
      ecc_inject_bit <= inject_value[7:2];
      ecc_inject_tag <= inject_value[8];
    end else if (ecc_inject_used) begin
      ecc_inject_arm <= 1'b0;
    end
  end

  // report tier transfers a cycle after the remap register, as a port with ready held high
  always_ff @(posedge clk) begin
    near_sent <= rst_n & (rm_valid === 1'b1) & (rm_reject | ~rm_desc[27]);
    far_sent <= rst_n & (rm_valid === 1'b1) & ~rm_reject & rm_desc[27];
  end

  // macro pins of every bank and half
  logic        tag_write [DECODERS][2];
  logic [7:0]  tag_addr [DECODERS][2];
  logic [33:0] tag_data [DECODERS][2];
  logic        way_write [DECODERS][2][2];
  logic [7:0]  way_addr [DECODERS][2][2];
  logic [63:0] way_data [DECODERS][2][2];

  for (genvar b = 0; b < DECODERS; b++) begin : g_pins
    if (SETS == 256) begin : g_one_half
      assign tag_write[b][0] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.ce_in
                               & dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.we_in;
      assign tag_addr[b][0] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.addr_in;
      assign tag_data[b][0] = dut.g_bank[b].u_bank.g_tag34.u_tag_ram.u_macro.wd_in;
      assign tag_write[b][1] = 1'b0;
      assign tag_addr[b][1] = '0;
      assign tag_data[b][1] = '0;
      assign way_write[b][1][0] = 1'b0;
      assign way_write[b][1][1] = 1'b0;
      assign way_addr[b][1][0] = '0;
      assign way_addr[b][1][1] = '0;
      assign way_data[b][1][0] = '0;
      assign way_data[b][1][1] = '0;
    end else begin : g_two_halves
      assign tag_write[b][0] = dut.g_bank[b].u_bank.g_tag32.u_tag_ram.u_macro.ce_in
                               & dut.g_bank[b].u_bank.g_tag32.u_tag_ram.u_macro.we_in;
      assign tag_addr[b][0] = dut.g_bank[b].u_bank.g_tag32.u_tag_ram.u_macro.addr_in;
      assign tag_data[b][0] = {2'b00, dut.g_bank[b].u_bank.g_tag32.u_tag_ram.u_macro.wd_in};
      assign tag_write[b][1] = dut.g_bank[b].u_bank.g_high.u_tag_ram.u_macro.ce_in
                               & dut.g_bank[b].u_bank.g_high.u_tag_ram.u_macro.we_in;
      assign tag_addr[b][1] = dut.g_bank[b].u_bank.g_high.u_tag_ram.u_macro.addr_in;
      assign tag_data[b][1] = {2'b00, dut.g_bank[b].u_bank.g_high.u_tag_ram.u_macro.wd_in};
      assign way_write[b][1][0] = dut.g_bank[b].u_bank.g_high.u_way0_ram.u_macro.ce_in
                                  & dut.g_bank[b].u_bank.g_high.u_way0_ram.u_macro.we_in;
      assign way_addr[b][1][0] = dut.g_bank[b].u_bank.g_high.u_way0_ram.u_macro.addr_in;
      assign way_data[b][1][0] = dut.g_bank[b].u_bank.g_high.u_way0_ram.u_macro.wd_in;
      assign way_write[b][1][1] = dut.g_bank[b].u_bank.g_high.u_way1_ram.u_macro.ce_in
                                  & dut.g_bank[b].u_bank.g_high.u_way1_ram.u_macro.we_in;
      assign way_addr[b][1][1] = dut.g_bank[b].u_bank.g_high.u_way1_ram.u_macro.addr_in;
      assign way_data[b][1][1] = dut.g_bank[b].u_bank.g_high.u_way1_ram.u_macro.wd_in;
    end
    assign way_write[b][0][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.ce_in
                                & dut.g_bank[b].u_bank.u_way0_ram.u_macro.we_in;
    assign way_addr[b][0][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.addr_in;
    assign way_data[b][0][0] = dut.g_bank[b].u_bank.u_way0_ram.u_macro.wd_in;
    assign way_write[b][0][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.ce_in
                                & dut.g_bank[b].u_bank.u_way1_ram.u_macro.we_in;
    assign way_addr[b][0][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.addr_in;
    assign way_data[b][0][1] = dut.g_bank[b].u_bank.u_way1_ram.u_macro.wd_in;
  end

  // cache writes that the bench expects, and the errors written in the open case
  write_item_t       items[$];
  error_t            errors[$];
  bit                case_open = 1'b0;
  int                used_pulses = 0;
  bit [2*CLASSES-1:0] classes_seen = '0;
  bit [2*CLASSES-1:0] classes_reached = '0;
  logic [33:0]       shadow [DECODERS][SETS];

  initial begin
    for (int b = 0; b < DECODERS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        shadow[b][s] = '0;
      end
    end
  end

  function automatic logic [63:0] mask_of(input bit double_error, input int error_bit);
    logic [63:0] mask;
    mask = 64'd1 << error_bit;
    if (double_error) begin
      mask = mask | (64'd1 << 6'(error_bit + 1));
    end
    return mask;
  endfunction

  function automatic logic [63:0] inject_mask();
    return mask_of(ecc_inject_double, int'(ecc_inject_bit));
  endfunction

  task automatic add_item(input int kind, input logic [KEY_W-1:0] key, input logic [DESC_W-1:0] desc, input bit cached);
    write_item_t item;
    item.kind = kind;
    item.key = key;
    item.desc = desc;
    item.cached = cached;
    item.data_writes = 0;
    item.tag_writes = 0;
    item.closed = 1'b0;
    items.push_back(item);
  endtask

  task automatic record_error(input int item, input bit on_tag, input logic [63:0] difference);
    error_t error;
    error.item = item;
    error.on_tag = on_tag;
    error.difference = difference;
    error.cycle = cycle;
    if (!case_open) begin
      fail($sformatf("%s of page %s written with an error while ECC_INJECT was not armed",
                     write_name(items[item].kind, on_tag), page_name(items[item].key)));
    end
    errors.push_back(error);
  endtask

  // Judge a data word by the descriptor of the one open fill or commit of its
  // bank and set that it is within two bits of.
  task automatic judge_data_write(input int bank, input int set, input int way, input logic [63:0] word);
    int          found;
    int          candidates;
    int          status;
    int          error_bit;
    logic [63:0] difference;
    if (^word === 1'bx) begin
      fail($sformatf("data word %h with unknown bits written to bank %0d set %0h way %0d", word, bank, set, way));
      return;
    end
    found = -1;
    candidates = 0;
    for (int i = 0; i < items.size(); i++) begin
      if (!items[i].closed && bank_of(items[i].key) == bank && set_of(items[i].key) == set
          && $countones(word ^ encode(items[i].desc)) <= 2) begin
        found = i;
        candidates++;
      end
    end
    if (candidates != 1) begin
      fail($sformatf("data word %h written to bank %0d set %0h way %0d is near %0d open fills or commits, not one",
                     word, bank, set, way, candidates));
      return;
    end
    items[found].data_writes++;
    if (!items[found].cached) begin
      fail($sformatf("fill of page %s, which its bank cannot cache, wrote data to way %0d", page_name(items[found].key),
                     way));
    end
    difference = word ^ encode(items[found].desc);
    status = decode(word, error_bit);
    if ($countones(difference) == 1 && !(status == 1 && difference == (64'd1 << error_bit))) begin
      fail($sformatf("single-bit error %h in the word of page %s not decoded as that bit", difference,
                     page_name(items[found].key)));
    end
    if ($countones(difference) == 2 && status != 2) begin
      fail($sformatf("double-bit error %h in the word of page %s not decoded as uncorrectable", difference,
                     page_name(items[found].key)));
    end
    if (difference != 64'd0) begin
      record_error(found, 1'b0, difference);
    end
  endtask

  // Judge a tag word by the way that it changed, which must be the new way
  // of an open fill of that set. A zero word is the sweep.
  task automatic judge_tag_write(input int bank, input int set, input logic [33:0] word);
    logic [33:0]           previous;
    logic [TAG_WAY_W-1:0]  way_bits;
    logic [TAG_WAY_W-1:0]  old_bits;
    logic [TAG_WAY_W-3:0]  tag;
    int                    found;
    if (^word === 1'bx) begin
      fail($sformatf("tag word %h with unknown bits written to bank %0d set %0h", word, bank, set));
      return;
    end
    previous = shadow[bank][set];
    shadow[bank][set] = word;
    if (word == '0) begin
      return;
    end
    for (int w = 0; w < 2; w++) begin
      way_bits = word[w * TAG_WAY_W +: TAG_WAY_W];
      old_bits = previous[w * TAG_WAY_W +: TAG_WAY_W];
      tag = way_bits[TAG_WAY_W-3:0];
      if (way_bits[TAG_WAY_W-2] && way_bits != old_bits) begin
        found = -1;
        for (int i = 0; i < items.size(); i++) begin
          if (!items[i].closed && items[i].kind == FILL && bank_of(items[i].key) == bank && set_of(items[i].key) == set
              && items[i].key[PAGE_W-1:SET_W] == tag) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("tag word %h written to bank %0d set %0h with way %0d new and no open fill of its page", word,
                         bank, set, w));
        end else begin
          items[found].tag_writes++;
          if (!items[found].cached) begin
            fail($sformatf("fill of page %s, which its bank cannot cache, wrote its tag word",
                           page_name(items[found].key)));
          end
          if (^way_bits) begin
            record_error(found, 1'b1, 64'(way_bits));
          end
        end
      end
    end
  endtask

  // NoC and migration engine behind the core
  fill_plan_t         fill_plan [int];
  int                 done_plan [int];
  int                 ack_plan [int];
  bit                 held_keys [logic [KEY_W-1:0]];
  logic [ENTRY_W-1:0] held_entries [logic [KEY_W-1:0]];
  bit                 uncached_keys [logic [KEY_W-1:0]];
  int                 fill_written_at [logic [KEY_W-1:0]];
  int                 commit_written_at [logic [KEY_W-1:0]];
  logic [KEY_W-1:0]   slot_key [SLOTS];
  logic [DESC_W-1:0]  slot_desc [SLOTS];

  // meetings of the last three cycles, index 0 the newest
  bit fill_seen [3];
  bit cached_seen [3];
  int fill_bank_seen [3];
  bit commit_seen [3];
  int commit_bank_seen [3];
  bit active_seen [3];
  bit tag_seen [3];

  task automatic note_class(input int which);
    int index;
    index = tag_seen[1] ? TAG + which : which;
    classes_seen[index] = 1'b1;
    if (!classes_reached[index]) begin
      $display("%s: reached %s at cycle %0d", bench_name(), class_name(index), cycle - 1);
    end
    classes_reached[index] = 1'b1;
  endtask

  // Classify the cycle before this one from the core's fill write and commit
  // grant, seen with the cycles around it.
  task automatic classify();
    bit no_commit_near;
    if (!active_seen[1]) begin
      return;
    end
    no_commit_near = !commit_seen[0] && !commit_seen[1] && !commit_seen[2];
    if (fill_seen[1] && commit_seen[1]) begin
      note_class(cached_seen[1] ? SAME_CACHED : SAME_UNCACHED);
    end
    if (fill_seen[1] && no_commit_near && !fill_seen[0] && !fill_seen[2]) begin
      note_class(cached_seen[1] ? CACHED_ALONE : UNCACHED_ALONE);
    end
    if (fill_seen[1] && cached_seen[1] && !commit_seen[1] && commit_seen[0]) begin
      note_class(commit_bank_seen[0] == fill_bank_seen[1] ? FILL_THEN_COMMIT : FILL_THEN_OTHER_BANK);
    end
    if (commit_seen[1] && !fill_seen[1] && fill_seen[0] && cached_seen[0]) begin
      note_class(COMMIT_THEN_FILL);
    end
    if (commit_seen[1] && !fill_seen[0] && !fill_seen[1] && !fill_seen[2]) begin
      note_class(COMMIT_ALONE);
    end
  endtask

  // watch every edge
  always @(posedge clk) begin
    logic [KEY_W-1:0] key;
    int               at;
    if (rst_n === 1'b1) begin
      // take fill requests and answer three cycles later, unless the page is held
      if (fill_req_valid === 1'b1) begin
        key = {fill_req_decoder, fill_req_page};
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
        at = cycle + 3;
        while (ack_plan.exists(at)) begin
          at++;
        end
        ack_plan[at] = int'(wb_slot);
      end

      // judge every macro write of this edge
      for (int b = 0; b < DECODERS; b++) begin
        for (int h = 0; h < HALVES; h++) begin
          if (tag_write[b][h] === 1'b1) begin
            judge_tag_write(b, h * 256 + int'(tag_addr[b][h]), tag_data[b][h]);
          end
          for (int w = 0; w < 2; w++) begin
            if (way_write[b][h][w] === 1'b1) begin
              judge_data_write(b, h * 256 + int'(way_addr[b][h][w]), w, way_data[b][h][w]);
            end
          end
        end
      end

      // note the core's fill writes and commit grants
      if (dut.rmw_write === 1'b1) begin
        fill_written_at[dut.rmw_key] = cycle;
      end
      if (dut.commit_grant === 1'b1) begin
        commit_written_at[dut.commit_key] = cycle;
      end
      for (int i = 2; i > 0; i--) begin
        fill_seen[i] = fill_seen[i-1];
        cached_seen[i] = cached_seen[i-1];
        fill_bank_seen[i] = fill_bank_seen[i-1];
        commit_seen[i] = commit_seen[i-1];
        commit_bank_seen[i] = commit_bank_seen[i-1];
        active_seen[i] = active_seen[i-1];
        tag_seen[i] = tag_seen[i-1];
      end
      fill_seen[0] = (dut.rmw_write === 1'b1);
      cached_seen[0] = (dut.rmw_cached === 1'b1);
      fill_bank_seen[0] = int'(dut.rmw_bank);
      commit_seen[0] = (dut.commit_grant === 1'b1);
      commit_bank_seen[0] = int'(dut.commit_key[KEY_W-1:PAGE_W]);
      active_seen[0] = (ecc_inject_arm === 1'b1) && (ecc_inject_used === 1'b0);
      tag_seen[0] = (ecc_inject_tag === 1'b1);
      classify();

      if (ecc_inject_used === 1'b1) begin
        used_pulses++;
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
      add_item(FILL, plan.key, fill_rsp_desc, !uncached_keys.exists(plan.key));
    end
    if (done_plan.exists(cycle)) begin
      mig_done_valid = 1'b1;
      mig_done_slot = ENTRY_W'(done_plan[cycle]);
      add_item(COMMIT, slot_key[done_plan[cycle]], slot_desc[done_plan[cycle]], 1'b1);
      done_plan.delete(cycle);
    end
    if (ack_plan.exists(cycle)) begin
      wb_ack_valid = 1'b1;
      wb_ack_slot = ENTRY_W'(ack_plan[cycle]);
      ack_plan.delete(cycle);
    end
  end

  // stop a bench that hangs
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("%s: FAIL, watchdog at cycle %0d", bench_name(), cycle);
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
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // offer a migration command until it is transferred
  task automatic migration_command(input logic [31:0] word);
    int waited;
    @(negedge clk);
    mig_cmd_valid = 1'b1;
    mig_cmd_data = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (mig_cmd_ready !== 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("migration command %h not taken", word));
    end
    @(negedge clk);
    mig_cmd_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // start a migration of a page to a new frame on the other tier
  task automatic start_migration(input int slot, input logic [KEY_W-1:0] key);
    logic [DESC_W-1:0]  old;
    logic [FRAME_W-1:0] frame;
    old = memory_desc(key);
    frame = new_frame(key);
    migration_command({MIG_FRAME, ENTRY_W'(slot), frame});
    slot_key[slot] = key;
    slot_desc[slot] = {14'd0, old[41:28], ~old[27], frame};
    migration_command({MIG_START, ENTRY_W'(slot), key, ~old[27], 1'b0});
  endtask

  // Miss on a page and hold its fill data until planned. A page that the
  // bench has made uncacheable is named, so that a write from it fails.
  task automatic hold_fill(input logic [KEY_W-1:0] key, input bit cacheable);
    int waited;
    held_keys[key] = 1'b1;
    if (!cacheable) begin
      uncached_keys[key] = 1'b1;
    end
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
    if (!held_entries.exists(key) || fill_plan.exists(at)) begin
      fail($sformatf("fill data of page %s cannot be planned for cycle %0d", page_name(key), at));
      return;
    end
    fill_plan[at] = '{entry: held_entries[key], key: key};
    held_entries.delete(key);
  endtask

  task automatic plan_done(input int slot, input int at);
    if (done_plan.exists(at)) begin
      fail($sformatf("done of slot %0d cannot be planned for cycle %0d", slot, at));
      return;
    end
    done_plan[at] = slot;
  endtask

  // Wait until nothing planned is left, then check every open write: a
  // cacheable fill writes its data and tag words once, an uncacheable one
  // writes neither, and a commit writes its data word once.
  task automatic settle();
    int waited;
    waited = 0;
    while ((fill_plan.size() != 0 || done_plan.size() != 0 || ack_plan.size() != 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (16) @(negedge clk);
    for (int i = 0; i < items.size(); i++) begin
      if (!items[i].closed) begin
        if (items[i].kind == FILL && items[i].cached && (items[i].data_writes != 1 || items[i].tag_writes != 1)) begin
          fail($sformatf("fill of page %s wrote %0d data and %0d tag words, expected one of each",
                         page_name(items[i].key), items[i].data_writes, items[i].tag_writes));
        end
        if (items[i].kind == FILL && !items[i].cached && (items[i].data_writes != 0 || items[i].tag_writes != 0)) begin
          fail($sformatf("uncacheable fill of page %s wrote %0d data and %0d tag words", page_name(items[i].key),
                         items[i].data_writes, items[i].tag_writes));
        end
        if (items[i].kind == COMMIT && items[i].data_writes != 1) begin
          fail($sformatf("commit of page %s wrote %0d data words, expected one", page_name(items[i].key),
                         items[i].data_writes));
        end
        items[i].closed = 1'b1;
      end
    end
  endtask

  // write ECC_INJECT in the given cycle and open a case there
  task automatic arm_at(input int at, input bit tag, input bit double_error, input int error_bit);
    wait_until(at);
    inject_write = 1'b1;
    inject_value = {tag, 6'(error_bit), double_error, 1'b1};
    errors.delete();
    used_pulses = 0;
    classes_seen = '0;
    case_open = 1'b1;
    @(negedge clk);
    inject_write = 1'b0;
  endtask

  task automatic disarm();
    @(negedge clk);
    inject_write = 1'b1;
    inject_value = '0;
    @(negedge clk);
    inject_write = 1'b0;
  endtask

  // check that the arm has put nothing anywhere yet and is still set
  task automatic expect_still_armed(input string name);
    if (errors.size() != 0 || used_pulses != 0 || ecc_inject_arm !== 1'b1) begin
      fail($sformatf("%s: %0d errors written and %0d use pulses, arm %b, expected none and arm still set", name,
                     errors.size(), used_pulses, ecc_inject_arm));
    end
  endtask

  // Close a case: exactly one write carries the error, the one named, with
  // the bits of ECC_INJECT, and arm has cleared after one use.
  task automatic close_case(input string name, input int reached, input int kind, input logic [KEY_W-1:0] key,
                            input bit on_tag);
    error_t error;
    string  where;
    settle();
    case_open = 1'b0;
    where = $sformatf("%s of page %s", write_name(kind, on_tag), page_name(key));
    if (!classes_seen[reached]) begin
      fail($sformatf("%s: the case did not produce '%s'", name, class_name(reached)));
    end
    if (errors.size() != 1) begin
      fail($sformatf("%s: %0d writes carry the error, expected one, the %s", name, errors.size(), where));
      foreach (errors[i]) begin
        $display("    %s of page %s in cycle %0d, bits %h", write_name(items[errors[i].item].kind, errors[i].on_tag),
                 page_name(items[errors[i].item].key), errors[i].cycle, errors[i].difference);
      end
    end else begin
      error = errors[0];
      if (items[error.item].kind != kind || items[error.item].key != key || error.on_tag != on_tag) begin
        fail($sformatf("%s: the error went to the %s of page %s, expected the %s", name,
                       write_name(items[error.item].kind, error.on_tag), page_name(items[error.item].key), where));
      end else if (!on_tag && error.difference != inject_mask()) begin
        fail($sformatf("%s: bits %h inverted, ECC_INJECT names %h", name, error.difference, inject_mask()));
      end else begin
        $display("%s: %s: the %s carries the inverted bits, cycle %0d", bench_name(), name, where, error.cycle);
      end
    end
    if (used_pulses != 1 || ecc_inject_arm !== 1'b0) begin
      fail($sformatf("%s: %0d use pulses and arm %b after the case, expected one pulse and arm clear", name,
                     used_pulses, ecc_inject_arm));
      disarm();
    end
  endtask

  // fill and commit latencies, measured once on a quiet core
  int fill_latency;
  int commit_latency;

  // Run one arm: the fill's write cycle is C and the commit's C plus
  // commit_offset. Either may be left out.
  task automatic meet(input bit has_fill, input logic [KEY_W-1:0] fill_key, input bit has_commit, input int slot,
                      input int commit_offset, input bit tag, input bit double_error, input int error_bit,
                      output int meeting);
    meeting = cycle + 16;
    arm_at(meeting - 6, tag, double_error, error_bit);
    if (has_fill) begin
      plan_fill(fill_key, meeting - fill_latency);
    end
    if (has_commit) begin
      plan_done(slot, meeting + commit_offset - commit_latency);
    end
  endtask

  initial begin
    logic [KEY_W-1:0] fill_key;
    logic [KEY_W-1:0] other_key;
    logic [KEY_W-1:0] slot_page [SLOTS];
    int               meeting;
    int               at;
    int               uncached_set;
    string            message;

    for (int i = 0; i < 3; i++) begin
      fill_seen[i] = 1'b0;
      commit_seen[i] = 1'b0;
      active_seen[i] = 1'b0;
    end

    // reset, then wait for the tag sweep
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (core_accept !== 1'b1 && cycle < 600) begin
      @(negedge clk);
    end
    if (core_accept !== 1'b1) begin
      $display("%s: FAIL, the core did not become ready after reset", bench_name());
      $finish;
    end
    $display("%s: %0d sets, ready after the tag sweep at cycle %0d", bench_name(), SETS, cycle);

    // measure a fill's and a commit's latency with ECC_INJECT clear
    fill_key = key_of(0, case_set(1), 1);
    hold_fill(fill_key, 1'b1);
    at = cycle + 6;
    plan_fill(fill_key, at);
    settle();
    fill_latency = fill_written_at.exists(fill_key) ? fill_written_at[fill_key] - at : -1;
    slot_page[0] = key_of(1, case_set(2), 1);
    start_migration(0, slot_page[0]);
    settle();
    at = cycle + 6;
    plan_done(0, at);
    settle();
    commit_latency = commit_written_at.exists(slot_page[0]) ? commit_written_at[slot_page[0]] - at : -1;
    if (fill_latency < 1 || fill_latency > 8 || commit_latency < 1 || commit_latency > 8) begin
      $display("%s: FAIL, fill latency %0d and commit latency %0d cycles out of range", bench_name(), fill_latency,
               commit_latency);
      $finish;
    end
    $display("%s: fill data to tag write %0d cycles, done to commit write %0d cycles", bench_name(), fill_latency,
             commit_latency);

    // commit and cached fill in one cycle: the commit takes the error
    slot_page[1] = key_of(1, case_set(3), 1);
    start_migration(1, slot_page[1]);
    fill_key = key_of(0, case_set(4), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 1, 0, 1'b0, 1'b0, 5, meeting);
    close_case("commit and cached fill", SAME_CACHED, COMMIT, slot_page[1], 1'b0);

    // make a set of bank 2 that caches nothing: both ways hold slot lines
    uncached_set = case_set(5);
    slot_page[2] = key_of(2, uncached_set, 1);
    slot_page[3] = key_of(2, uncached_set, 2);
    start_migration(2, slot_page[2]);
    start_migration(3, slot_page[3]);
    settle();
    $display("%s: slots 2 and 3 started on two pages of bank 2 set %0h", bench_name(), uncached_set);

    // commit and uncached fill in one cycle: the commit takes the error
    slot_page[4] = key_of(3, case_set(6), 1);
    start_migration(4, slot_page[4]);
    fill_key = key_of(2, uncached_set, 3);
    hold_fill(fill_key, 1'b0);
    settle();
    meet(1'b1, fill_key, 1'b1, 4, 0, 1'b0, 1'b1, 63, meeting);
    close_case("commit and uncached fill", SAME_UNCACHED, COMMIT, slot_page[4], 1'b0);

    // uncached fill alone: no write, arm stays for the next cached fill
    fill_key = key_of(2, uncached_set, 4);
    other_key = key_of(1, case_set(7), 1);
    hold_fill(fill_key, 1'b0);
    hold_fill(other_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b0, 0, 0, 1'b0, 1'b0, 20, meeting);
    wait_until(meeting + 8);
    expect_still_armed("uncached fill alone");
    plan_fill(other_key, cycle + 6);
    close_case("uncached fill alone, then a cached fill", UNCACHED_ALONE, FILL, other_key, 1'b0);

    // tag injection with a commit and an uncached fill: neither consumes it,
    // and the next cached fill takes the parity flip
    slot_page[5] = key_of(0, case_set(8), 1);
    start_migration(5, slot_page[5]);
    fill_key = key_of(2, uncached_set, 5);
    other_key = key_of(3, case_set(9), 1);
    hold_fill(fill_key, 1'b0);
    hold_fill(other_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 5, 0, 1'b1, 1'b0, 0, meeting);
    wait_until(meeting + 8);
    expect_still_armed("tag with commit and uncached fill");
    plan_fill(other_key, cycle + 6);
    close_case("tag with commit and uncached fill, then a cached fill", TAG + SAME_UNCACHED, FILL, other_key, 1'b1);

    // free the slots of the uncacheable set
    plan_done(2, cycle + 4);
    plan_done(3, cycle + 8);
    settle();

    // fill in C, commit to the same bank in C+1: the fill takes the error
    slot_page[6] = key_of(1, case_set(10), 1);
    start_migration(6, slot_page[6]);
    fill_key = key_of(1, case_set(11), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 6, 0, 1'b0, 1'b1, 31, meeting);
    close_case("fill, then a commit to its bank", FILL_THEN_COMMIT, FILL, fill_key, 1'b0);
    if (commit_written_at[slot_page[6]] != fill_written_at[fill_key] + 1) begin
      fail("the commit to the filled bank was not written in the cycle after the fill");
    end

    // fill in C, commit to another bank in C+1: the fill takes the error
    slot_page[7] = key_of(3, case_set(12), 1);
    start_migration(7, slot_page[7]);
    fill_key = key_of(2, case_set(13), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 7, 1, 1'b0, 1'b0, 47, meeting);
    close_case("fill, then a commit to another bank", FILL_THEN_OTHER_BANK, FILL, fill_key, 1'b0);

    // commit in C, fill in C+1: the commit takes the error
    slot_page[0] = key_of(0, case_set(14), 1);
    start_migration(0, slot_page[0]);
    fill_key = key_of(3, case_set(15), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 0, -1, 1'b0, 1'b1, 55, meeting);
    close_case("commit, then a fill", COMMIT_THEN_FILL, COMMIT, slot_page[0], 1'b0);

    // cached fill alone, on a check bit
    fill_key = key_of(3, case_set(16), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b0, 0, 0, 1'b0, 1'b0, 60, meeting);
    close_case("cached fill alone", CACHED_ALONE, FILL, fill_key, 1'b0);

    // commit alone
    slot_page[1] = key_of(2, case_set(17), 1);
    start_migration(1, slot_page[1]);
    settle();
    meet(1'b0, fill_key, 1'b1, 1, 0, 1'b0, 1'b0, 40, meeting);
    close_case("commit alone", COMMIT_ALONE, COMMIT, slot_page[1], 1'b0);

    // tag injection with a commit and a cached fill: the fill's tag word takes it
    slot_page[4] = key_of(2, case_set(18), 1);
    start_migration(4, slot_page[4]);
    fill_key = key_of(0, case_set(19), 1);
    hold_fill(fill_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 4, 0, 1'b1, 1'b0, 0, meeting);
    close_case("tag with commit and cached fill", TAG + SAME_CACHED, FILL, fill_key, 1'b1);

    // Write ECC_INJECT again in the use cycle of a fill. The commit to the
    // bank in that cycle stays clean, and the next cached fill takes the new bits.
    slot_page[7] = key_of(3, case_set(20), 1);
    start_migration(7, slot_page[7]);
    fill_key = key_of(3, case_set(21), 1);
    other_key = key_of(0, case_set(22), 1);
    hold_fill(fill_key, 1'b1);
    hold_fill(other_key, 1'b1);
    settle();
    meet(1'b1, fill_key, 1'b1, 7, 0, 1'b0, 1'b0, 12, meeting);
    wait_until(meeting + 1);
    if (ecc_inject_used !== 1'b1) begin
      fail("rewrite in the use cycle: the fill set no use flag in the cycle after it");
    end
    inject_write = 1'b1;
    inject_value = {1'b0, 6'd33, 1'b1, 1'b1};
    @(negedge clk);
    inject_write = 1'b0;
    plan_fill(other_key, cycle + 8);
    settle();
    case_open = 1'b0;
    if (!classes_seen[FILL_THEN_COMMIT]) begin
      fail("rewrite in the use cycle: the case did not produce a fill and then a commit to its bank");
    end
    if (errors.size() != 2 || used_pulses != 2 || ecc_inject_arm !== 1'b0
        || items[errors[0].item].key != fill_key || errors[0].difference != mask_of(1'b0, 12)
        || items[errors[1].item].key != other_key || errors[1].difference != mask_of(1'b1, 33)) begin
      message = $sformatf("rewrite in the use cycle: %0d errors and %0d use pulses", errors.size(), used_pulses);
      fail($sformatf("%s, expected bit 12 in the fill of page %s and bits 33 and 34 in the fill of page %s", message,
                     page_name(fill_key), page_name(other_key)));
      foreach (errors[i]) begin
        $display("    %s of page %s in cycle %0d, bits %h", write_name(items[errors[i].item].kind, errors[i].on_tag),
                 page_name(items[errors[i].item].key), errors[i].cycle, errors[i].difference);
      end
      disarm();
    end else begin
      $display("%s: rewrite in the use cycle: the fills of pages %s and %s carry one arm's bits each, the commit none",
               bench_name(), page_name(fill_key), page_name(other_key));
    end

    // list the required cases that were not reached
    for (int c = 0; c < REQUIRED; c++) begin
      if (!classes_reached[c]) begin
        fail($sformatf("required case not reached: %s", class_name(c)));
      end
    end

    if (failures == 0) begin
      $display("%s: PASS", bench_name());
    end else begin
      $display("%s: FAIL, %0d errors", bench_name(), failures);
    end
    $finish;
  end

endmodule

module tb_core_inject_512;

  tb_core_inject #(
    .SETS(512)
  ) u_bench ();

endmodule
