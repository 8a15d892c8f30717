// Coesite-GTR reference model

`timescale 1ns / 1ps

package gtr_ref_pkg;

  // sets per decoder bank, 512 for coesite_gtr_512
`ifdef GTR_SETS_512
  localparam int SETS = 512;
`else
  localparam int SETS = 256;
`endif

  // error classes of the error log
  localparam int CLASS_NONE = 0;
  localparam int CLASS_ECC_CORRECTED = 1;
  localparam int CLASS_ECC_UNCORRECTABLE = 2;
  localparam int CLASS_TAG_PARITY = 3;
  localparam int CLASS_WINDOW = 4;
  localparam int CLASS_RANGE = 5;
  localparam int CLASS_POSITION = 6;
  localparam int CLASS_ACCESS = 7;

  localparam bit [3:0] NOACC = 4'hF;

  // register addresses
  localparam bit [7:0] ADDR_STATUS = 8'h10;
  localparam bit [7:0] ADDR_ECC_CORRECTED_COUNT = 8'h11;
  localparam bit [7:0] ADDR_ECC_UNCORRECTABLE_COUNT = 8'h12;
  localparam bit [7:0] ADDR_TAG_PARITY_COUNT = 8'h13;
  localparam bit [7:0] ADDR_REJECTED_COUNT = 8'h14;
  localparam bit [7:0] ADDR_DONE_IGNORED_COUNT = 8'h15;
  localparam bit [7:0] ADDR_ERROR_LOG = 8'h16;
  localparam bit [7:0] ADDR_ECC_INJECT = 8'h17;
  localparam bit [7:0] ADDR_ID = 8'h18;
  localparam bit [31:0] ID_VALUE = 32'h4754_5231;

  // status bits
  localparam int STATUS_CFG_OVERFLOW = 0;
  localparam int STATUS_ECC_CORRECTED = 1;
  localparam int STATUS_ECC_UNCORRECTABLE = 2;
  localparam int STATUS_TAG_PARITY = 3;
  localparam int STATUS_REJECTED = 4;
  localparam int STATUS_DONE_IGNORED = 5;
  localparam int STATUS_BAD_FLIT = 6;
  localparam int STATUS_STALE_ANSWER = 7;
  localparam int STATUS_READY = 8;

  // NoC flit kinds
  localparam bit [3:0] FLIT_FILL_REQ = 4'd1;
  localparam bit [3:0] FLIT_WB_HEAD = 4'd2;
  localparam bit [3:0] FLIT_WB_DATA = 4'd3;
  localparam bit [3:0] FLIT_CFG_RSP = 4'd4;
  localparam bit [3:0] FLIT_FILL_DATA = 4'd1;
  localparam bit [3:0] FLIT_WB_ACK = 4'd2;
  localparam bit [3:0] FLIT_CFG_REQ = 4'd3;

  // migration commands
  localparam bit [1:0] CMD_NOP = 2'd0;
  localparam bit [1:0] CMD_FRAME = 2'd1;
  localparam bit [1:0] CMD_START = 2'd2;
  localparam bit [1:0] CMD_ABORT = 2'd3;

  // descriptor states
  localparam bit [1:0] STATE_UNMAPPED = 2'd0;
  localparam bit [1:0] STATE_PRIVATE = 2'd1;
  localparam bit [1:0] STATE_SHARED = 2'd2;
  localparam bit [1:0] STATE_RESERVED = 2'd3;

  // one decoder as programmed
  typedef struct packed {
    bit enable;
    bit [3:0] ways_code;
    bit [2:0] granularity_code;
    bit [3:0] position;
    bit [23:0] base;
    bit [23:0] limit;
  } decoder_t;

  // descriptor fields
  typedef struct packed {
    bit [26:0] frame;
    bit tier;
    bit [11:0] owner;
    bit [1:0] state;
  } descriptor_t;

  // outcome of the decode and strip stages
  typedef struct packed {
    bit window_miss;
    bit range_error;
    bit position_error;
    bit opcode_reject;
    bit [1:0] decoder;
    bit [22:0] page;
    bit [14:0] page_offset;
  } decode_t;

  // ways code to number of ways, 0 for an illegal code
  function automatic int ways_of(bit [3:0] code);
    case (code)
      4'd0: return 1;
      4'd1: return 2;
      4'd2: return 4;
      4'd3: return 8;
      4'd4: return 16;
      4'd8: return 3;
      4'd9: return 6;
      4'd10: return 12;
      default: return 0;
    endcase
  endfunction

  // granule size in bytes, 0 for an illegal code
  function automatic longint unsigned granule_bytes(bit [2:0] code);
    if (code == 3'd7)
      return 0;
    return longint'(256) << code;
  endfunction

  // decoder register images
  function automatic bit [31:0] ctrl_word(decoder_t d);
    return {12'b0, d.position, 5'b0, d.granularity_code, d.ways_code, 3'b0, d.enable};
  endfunction

  function automatic decoder_t decoder_from_regs(bit [31:0] ctrl, bit [31:0] base, bit [31:0] limit);
    decoder_t d;
    d.enable = ctrl[0];
    d.ways_code = ctrl[7:4];
    d.granularity_code = ctrl[10:8];
    d.position = ctrl[19:16];
    d.base = base[23:0];
    d.limit = limit[23:0];
    return d;
  endfunction

  // window match: the lowest-numbered enabled decoder with legal codes whose window holds the address
  function automatic int window_match(decoder_t decoders[4], bit [45:0] hpa_lines);
    longint unsigned top;
    top = longint'(hpa_lines) >> 22;
    for (int d = 0; d < 4; d++) begin
      if (!decoders[d].enable)
        continue;
      if (ways_of(decoders[d].ways_code) == 0 || granule_bytes(decoders[d].granularity_code) == 0)
        continue;
      if (top >= longint'(decoders[d].base) && top <= longint'(decoders[d].limit))
        return d;
    end
    return -1;
  endfunction

  // full decode of a host address, in bytes with ordinary division
  function automatic decode_t decode(decoder_t decoders[4], bit [3:0] opcode, bit [45:0] hpa_lines);
    decode_t r;
    int d;
    longint unsigned hpa;
    longint unsigned offset;
    longint unsigned granule;
    longint unsigned ways;
    longint unsigned chunk;
    longint unsigned dpa;
    r = '0;
    r.opcode_reject = (opcode == NOACC);
    d = window_match(decoders, hpa_lines);
    if (d < 0) begin
      r.window_miss = 1;
      return r;
    end
    r.decoder = d[1:0];
    hpa = longint'(hpa_lines) * 64;
    offset = hpa - (longint'(decoders[d].base) << 28);
    granule = granule_bytes(decoders[d].granularity_code);
    ways = longint'(ways_of(decoders[d].ways_code));
    chunk = offset / granule;
    r.position_error = ((chunk % ways) != longint'(decoders[d].position));
    dpa = (chunk / ways) * granule + (offset % granule);
    r.range_error = (dpa >= (longint'(1) << 44));
    r.page = dpa[43:21];
    r.page_offset = dpa[20:6];
    return r;
  endfunction

  function automatic bit decode_rejects(decode_t r);
    return r.window_miss || r.range_error || r.position_error || r.opcode_reject;
  endfunction

  // error class logged for a decode reject: window, position, range, opcode in that order
  function automatic int decode_class(decode_t r);
    if (r.window_miss)
      return CLASS_WINDOW;
    if (r.position_error)
      return CLASS_POSITION;
    if (r.range_error)
      return CLASS_RANGE;
    if (r.opcode_reject)
      return CLASS_ACCESS;
    return CLASS_NONE;
  endfunction

  // host address of a device line, the inverse of decode; -1 when outside the window
  function automatic longint hpa_lines_for(decoder_t dec, bit [22:0] page, bit [14:0] page_offset);
    longint unsigned dpa;
    longint unsigned granule;
    longint unsigned ways;
    longint unsigned chunk;
    longint unsigned hpa;
    granule = granule_bytes(dec.granularity_code);
    ways = longint'(ways_of(dec.ways_code));
    if (granule == 0 || ways == 0)
      return -1;
    dpa = (longint'(page) << 21) + (longint'(page_offset) << 6);
    chunk = (dpa / granule) * ways + longint'(dec.position);
    hpa = (longint'(dec.base) << 28) + chunk * granule + (dpa % granule);
    if ((hpa >> 28) > longint'(dec.limit) || (hpa >> 52) != 0)
      return -1;
    return longint'(hpa / 64);
  endfunction

  // descriptor packing
  function automatic bit [55:0] pack_descriptor(descriptor_t d);
    bit [55:0] w;
    w = '0;
    w[26:0] = d.frame;
    w[27] = d.tier;
    w[39:28] = d.owner;
    w[41:40] = d.state;
    return w;
  endfunction

  function automatic descriptor_t unpack_descriptor(bit [55:0] w);
    descriptor_t d;
    d.frame = w[26:0];
    d.tier = w[27];
    d.owner = w[39:28];
    d.state = w[41:40];
    return d;
  endfunction

  // access check at the decision
  function automatic bit access_allowed(descriptor_t d, bit [11:0] host);
    case (d.state)
      STATE_PRIVATE: return host == d.owner;
      STATE_SHARED: return 1;
      default: return 0;
    endcase
  endfunction

  // request words
  function automatic bit [95:0] m2s_word(bit [3:0] opcode, bit [15:0] tag, bit [11:0] host,
                                          bit [45:0] hpa_lines, bit [17:0] reserved);
    return {reserved, hpa_lines, host, tag, opcode};
  endfunction

  function automatic bit [95:0] tier_word(bit [3:0] opcode, bit [15:0] tag, bit [11:0] host,
                                           bit [41:0] device_lines, bit poison);
    return {21'b0, poison, device_lines, host, tag, opcode};
  endfunction

  function automatic bit [41:0] device_address(descriptor_t d, bit [14:0] page_offset);
    return {d.frame, page_offset};
  endfunction

  function automatic bit [95:0] reject_word(bit [15:0] tag, bit [11:0] host);
    return tier_word(NOACC, tag, host, 42'b0, 1'b1);
  endfunction

  // expected tier request of a request that passed decode; far is set when it leaves on the far port
  function automatic bit [95:0] remap_word(descriptor_t d, bit uncorrectable, bit [3:0] opcode,
                                            bit [15:0] tag, bit [11:0] host, bit [14:0] page_offset,
                                            output bit far);
    far = 0;
    if (uncorrectable || !access_allowed(d, host))
      return reject_word(tag, host);
    far = d.tier;
    return tier_word(opcode, tag, host, device_address(d, page_offset), 1'b0);
  endfunction

  // SEC-DED at the ports: one flipped bit is corrected, two are detected
  function automatic bit [63:0] injected_flips(bit [5:0] bit_index, bit double_error);
    bit [63:0] mask;
    mask = '0;
    mask[bit_index] = 1;
    if (double_error)
      mask[bit_index + 6'd1] = 1;
    return mask;
  endfunction

  function automatic int ecc_outcome(bit [63:0] flips);
    int n;
    n = $countones(flips);
    if (n == 0)
      return CLASS_NONE;
    if (n == 1)
      return CLASS_ECC_CORRECTED;
    return CLASS_ECC_UNCORRECTABLE;
  endfunction

  // ERROR_LOG word
  function automatic bit [27:0] log_word(int class_code, bit [1:0] decoder, bit [22:0] page);
    if (class_code == CLASS_WINDOW)
      return {23'b0, 2'b0, 3'(CLASS_WINDOW)};
    return {page, decoder, 3'(class_code)};
  endfunction

  // STATUS bits 1 to 4 that an error sets
  function automatic bit [4:1] error_bits(int class_code, bit corrected);
    bit [4:1] bits;
    bits = '0;
    case (class_code)
      CLASS_ECC_CORRECTED: bits[1] = 1;
      CLASS_ECC_UNCORRECTABLE: bits = 4'b1010;
      CLASS_TAG_PARITY: bits[3] = 1;
      default: bits[4] = 1;
    endcase
    if (corrected)
      bits[1] = 1;
    return bits;
  endfunction

  // ERROR_LOG and STATUS bits 1 to 4 over one period between core resets
  // The ports show each event only within a window of core cycles: an error between its request's decision
  // edge at the earliest and its tier transfer, a configuration access between its CFG_REQ and CFG_RSP
  // transfers. The period is judged at its end, when every error is known. A read passes when some order of
  // the events within their windows gives its value. A STATUS write opens the log when it leaves none of bits 1
  // to 4 set that were set before the cycle of its effect; where the windows leave that open, both outcomes
  // are allowed.
  class error_log_model;
    typedef struct {
      bit [27:0] value;
      bit [4:1] bits;
      longint lo;
      longint hi;
      bit optional;
    } error_t;

    typedef struct {
      int kind;
      bit [4:1] bits;
      bit [27:0] value;
      longint lo;
      longint hi;
    } access_t;

    localparam int ACCESS_CLEAR = 0;
    localparam int ACCESS_LOG = 1;
    localparam int ACCESS_STATUS = 2;

    localparam int OPENS_NO = 0;
    localparam int OPENS_YES = 1;
    localparam int OPENS_MAYBE = 2;

    bit [27:0] start_value;
    bit exact;
    error_t errors[$];
    access_t accesses[$];
    int log_reads = 0;
    int status_reads = 0;
    int clears = 0;
    int undecided_clears = 0;
    int steps = 0;

    function new();
      open(28'd0);
    endfunction

    // start a period with the value that ERROR_LOG holds and STATUS bits 1 to 4 clear
    function void open(bit [27:0] value);
      start_value = value;
      exact = 1;
      errors.delete();
      accesses.delete();
    endfunction

    // an error that may come from a core cycle in lo to hi; an optional one may not have happened at all
    function void error_seen(bit [27:0] value, bit [4:1] bits, longint lo, longint hi, bit optional = 0);
      error_t e;
      e.value = value;
      e.bits = bits;
      e.lo = lo;
      e.hi = hi;
      e.optional = optional;
      errors.push_back(e);
    endfunction

    function void add_access(int kind, bit [4:1] bits, bit [27:0] value, longint lo, longint hi);
      access_t a;
      a.kind = kind;
      a.bits = bits;
      a.value = value;
      a.lo = lo;
      a.hi = hi;
      accesses.push_back(a);
    endfunction

    // a STATUS write of 1s to the bits of a mask, taking effect in lo to hi
    function void clear(bit [4:1] mask, longint lo, longint hi);
      add_access(ACCESS_CLEAR, mask, 28'd0, lo, hi);
    endfunction

    function void read_log(bit [27:0] value, longint lo, longint hi);
      add_access(ACCESS_LOG, 4'd0, value, lo, hi);
    endfunction

    function void read_status(bit [4:1] bits, longint lo, longint hi);
      add_access(ACCESS_STATUS, bits, 28'd0, lo, hi);
    endfunction

    // the clear before an access that last cleared a bit, or -1 for the start of the period
    function int last_clear_of(int position, int b);
      for (int i = position - 1; i >= 0; i--)
        if (accesses[i].kind == ACCESS_CLEAR && accesses[i].bits[b])
          return i;
      return -1;
    endfunction

    function longint window_lo(int index);
      return index < 0 ? -1 : accesses[index].lo;
    endfunction

    function longint window_hi(int index);
      return index < 0 ? -1 : accesses[index].hi;
    endfunction

    // 1 when a bit is surely set before an event in lo to hi, 0 when surely clear, 2 when either
    function int bit_state(int position, int b, longint lo, longint hi);
      int previous;
      bit possible;
      previous = last_clear_of(position, b);
      possible = 0;
      foreach (errors[i]) begin
        if (!errors[i].bits[b])
          continue;
        if (!errors[i].optional && errors[i].lo >= window_hi(previous) && errors[i].hi < lo)
          return 1;
        if (errors[i].hi >= window_lo(previous) && errors[i].lo < hi)
          possible = 1;
      end
      return possible ? 2 : 0;
    endfunction

    // whether a clear opens the log
    function int opens(int index);
      bit [4:1] kept;
      bit undecided;
      kept = ~accesses[index].bits;
      undecided = 0;
      for (int b = 1; b <= 4; b++) begin
        int state;
        if (!kept[b])
          continue;
        state = bit_state(index, b, accesses[index].lo, accesses[index].hi);
        if (state == 1)
          return OPENS_NO;
        if (state == 2)
          undecided = 1;
      end
      return undecided ? OPENS_MAYBE : OPENS_YES;
    endfunction

    // an error surely at or after an opening in olo to ohi, and surely before an event in lo to hi
    function bit error_between(longint ohi, longint lo);
      foreach (errors[i])
        if (!errors[i].optional && errors[i].lo >= ohi && errors[i].hi < lo)
          return 1;
      return 0;
    endfunction

    // errors that can be the first at or after an opening and before an event in lo to hi
    function void first_after(longint olo, longint ohi, longint hi, ref bit allowed[bit [27:0]]);
      longint earliest;
      earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (errors[i])
        if (!errors[i].optional && errors[i].lo >= ohi && errors[i].hi < earliest)
          earliest = errors[i].hi;
      foreach (errors[i])
        if (errors[i].hi >= olo && errors[i].lo < hi && errors[i].lo <= earliest)
          allowed[errors[i].value] = 1;
    endfunction

    // values that ERROR_LOG can hold for an event in lo to hi, given the openings up to one of them
    function void possible(longint lo, longint hi, int opening, int opened[$], int state[$],
                           ref bit allowed[bit [27:0]]);
      longint olo;
      longint ohi;
      steps++;
      if (steps > 20000)
        return;
      olo = opening < 0 ? -1 : accesses[opened[opening]].lo;
      ohi = opening < 0 ? -1 : accesses[opened[opening]].hi;
      first_after(olo, ohi, hi, allowed);
      if (!error_between(ohi, lo)) begin
        if (opening < 0)
          allowed[start_value] = 1;
        else
          possible(olo, ohi, opening - 1, opened, state, allowed);
      end
      if (opening >= 0 && state[opening] == OPENS_MAYBE)
        possible(lo, hi, opening - 1, opened, state, allowed);
    endfunction

    function string value_list(bit allowed[bit [27:0]]);
      string text;
      int n;
      text = "";
      n = 0;
      foreach (allowed[v]) begin
        if (n < 6)
          text = {text, (n > 0) ? " " : "", $sformatf("%h", v)};
        n++;
      end
      if (n > 6)
        text = {text, $sformatf(" and %0d more", n - 6)};
      return n == 0 ? "none" : text;
    endfunction

    // the first fault of the period, or an empty string
    function string judge();
      int opened[$];
      int state[$];
      int last_read;
      int last_opening_at_read;
      string fault;
      fault = "";
      if (!exact)
        return "bench error: a STATUS write was lost in a NoC reset, so the period cannot be judged";
      last_read = -1;
      last_opening_at_read = -2;
      foreach (accesses[i]) begin
        case (accesses[i].kind)
          ACCESS_CLEAR: begin
            int outcome;
            clears++;
            outcome = opens(i);
            if (outcome == OPENS_MAYBE)
              undecided_clears++;
            if (outcome != OPENS_NO) begin
              opened.push_back(i);
              state.push_back(outcome);
            end
          end
          ACCESS_LOG: begin
            bit allowed[bit [27:0]];
            log_reads++;
            steps = 0;
            possible(accesses[i].lo, accesses[i].hi, opened.size() - 1, opened, state, allowed);
            if (steps > 20000 && fault == "") begin
              fault = $sformatf("ERROR_LOG read at core cycle %0d follows too many clears of either outcome to be judged",
                                accesses[i].lo);
            end else if (!allowed.exists(accesses[i].value) && fault == "") begin
              fault = $sformatf("ERROR_LOG read %h, requested at core cycle %0d and answered at %0d, can be only %s",
                                accesses[i].value, accesses[i].lo, accesses[i].hi, value_list(allowed));
            end
            // a change between two reads with no opening between them needs an open log at the first
            if (last_read >= 0 && last_opening_at_read == opened.size() - 1 && fault == "" &&
                accesses[last_read].value != accesses[i].value &&
                (opened.size() == 0 || state[opened.size() - 1] == OPENS_YES) &&
                error_between(opened.size() == 0 ? -1 : accesses[opened[opened.size() - 1]].hi, accesses[last_read].lo))
              fault = $sformatf("ERROR_LOG changed from %h (read at core cycle %0d) to %h (read at %0d) with no clear between and an error logged before the first read",
                                accesses[last_read].value, accesses[last_read].lo, accesses[i].value,
                                accesses[i].lo);
            last_read = i;
            last_opening_at_read = opened.size() - 1;
          end
          default: begin
            status_reads++;
            for (int b = 1; b <= 4; b++) begin
              int bit_now;
              bit_now = bit_state(i, b, accesses[i].lo, accesses[i].hi);
              if (fault == "" && bit_now != 2 && bit_now != int'(accesses[i].bits[b]))
                fault = $sformatf("STATUS bit %0d read %b, requested at core cycle %0d and answered at %0d, must be %0d",
                                  b, accesses[i].bits[b], accesses[i].lo, accesses[i].hi, bit_now);
            end
          end
        endcase
      end
      return fault;
    endfunction

    // STATUS bits 1 to 4 once every event has passed: set, and those that either order leaves open
    function void status_now(output bit [4:1] set, output bit [4:1] unsure);
      longint never;
      never = 64'h7FFF_FFFF_FFFF_FFFF;
      set = '0;
      unsure = '0;
      for (int b = 1; b <= 4; b++) begin
        int state;
        state = bit_state(accesses.size(), b, never, never);
        set[b] = (state == 1);
        unsure[b] = (state == 2);
      end
    endfunction
  endclass

  // page key {decoder, page}
  function automatic bit [24:0] page_key(bit [1:0] decoder, bit [22:0] page);
    return {decoder, page};
  endfunction

  // descriptor after a committed migration
  function automatic descriptor_t migrated(descriptor_t old, bit [26:0] frame, bit tier);
    descriptor_t d;
    d = old;
    d.frame = frame;
    d.tier = tier;
    return d;
  endfunction

  // migration command words
  function automatic bit [31:0] frame_command(int slot, bit [26:0] frame);
    return {CMD_FRAME, 3'(slot), frame};
  endfunction

  function automatic bit [31:0] start_command(int slot, bit [1:0] decoder, bit [22:0] page, bit tier);
    return {CMD_START, 3'(slot), decoder, page, tier, 1'b0};
  endfunction

  function automatic bit [31:0] abort_command(int slot);
    return {CMD_ABORT, 3'(slot), 27'b0};
  endfunction

  // NoC response flits
  function automatic bit [127:0] fill_data_flit(bit [3:0] generation, bit [2:0] entry, bit [1:0] decoder,
                                                 bit [22:0] page, bit [55:0] descriptor);
    return {FLIT_FILL_DATA, generation, entry, decoder, page, 36'b0, descriptor};
  endfunction

  function automatic bit [127:0] wb_ack_flit(bit [3:0] generation, bit [2:0] slot, bit [1:0] decoder,
                                              bit [22:0] page);
    return {FLIT_WB_ACK, generation, slot, decoder, page, 92'b0};
  endfunction

  function automatic bit [127:0] cfg_req_flit(bit [3:0] tag, bit write, bit [7:0] address, bit [31:0] data);
    return {FLIT_CFG_REQ, tag, write, address, 79'b0, data};
  endfunction

  // per-page descriptor and migration state
  class page_model;
    bit [55:0] memory[bit [24:0]];
    bit [55:0] committed[bit [24:0]];
    int unsigned salt;

    // slot table as the migration engine drives it
    bit [26:0] slot_frame[8];
    bit slot_frame_valid[8];
    bit slot_started[8];
    bit slot_committed[8];
    bit [24:0] slot_key[8];
    bit slot_tier[8];

    function new(int unsigned seed);
      salt = seed;
      for (int s = 0; s < 8; s++) begin
        slot_frame[s] = '0;
        slot_frame_valid[s] = 0;
        slot_started[s] = 0;
        slot_committed[s] = 0;
        slot_key[s] = '0;
        slot_tier[s] = 0;
      end
    endfunction

    // descriptor of a page never written, from a hash of the page
    function bit [55:0] initial_descriptor(bit [24:0] key);
      bit [63:0] h;
      descriptor_t d;
      h = {39'b0, key} ^ {32'b0, salt};
      h = h * 64'h9E37_79B9_7F4A_7C15;
      h = h ^ (h >> 29);
      h = h * 64'hBF58_476D_1CE4_E5B9;
      h = h ^ (h >> 32);
      d.frame = h[26:0];
      d.tier = h[27];
      d.owner = h[47:36];
      case (h[35:32])
        4'd0: d.state = STATE_UNMAPPED;
        4'd1: d.state = STATE_RESERVED;
        4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7: d.state = STATE_PRIVATE;
        default: d.state = STATE_SHARED;
      endcase
      // memory holds nonzero reserved bits, which the block must ignore and write back as zero
      return {h[63:50], pack_descriptor(d)[41:0]};
    endfunction

    // descriptor held by the NoC-side memory
    function bit [55:0] memory_descriptor(bit [24:0] key);
      if (memory.exists(key))
        return memory[key];
      return initial_descriptor(key);
    endfunction

    function void set_memory(bit [24:0] key, bit [55:0] w);
      memory[key] = w;
    endfunction

    // descriptor the block must use now: a committed one ahead of memory
    function descriptor_t current(bit [24:0] key);
      if (committed.exists(key))
        return unpack_descriptor(committed[key]);
      return unpack_descriptor(memory_descriptor(key));
    endfunction

    // slot of a page between START and done, or -1
    function int copying_slot(bit [24:0] key);
      for (int s = 0; s < 8; s++)
        if (slot_started[s] && !slot_committed[s] && slot_key[s] == key)
          return s;
      return -1;
    endfunction

    function void frame(int slot, bit [26:0] f);
      slot_frame[slot] = f;
      slot_frame_valid[slot] = 1;
    endfunction

    // START: a FRAME serves one START, and a START without one is ignored
    function bit start(int slot, bit [24:0] key, bit tier);
      if (!slot_frame_valid[slot])
        return 0;
      slot_frame_valid[slot] = 0;
      slot_started[slot] = 1;
      slot_committed[slot] = 0;
      slot_key[slot] = key;
      slot_tier[slot] = tier;
      return 1;
    endfunction

    // done: returns 1 when it commits, 0 when it is ignored
    function bit done(int slot);
      descriptor_t d;
      if (!slot_started[slot] || slot_committed[slot])
        return 0;
      d = migrated(current(slot_key[slot]), slot_frame[slot], slot_tier[slot]);
      committed[slot_key[slot]] = pack_descriptor(d);
      slot_committed[slot] = 1;
      return 1;
    endfunction

    // abort: the page keeps its old descriptor
    function void abort(int slot);
      if (slot_started[slot] && !slot_committed[slot])
        slot_started[slot] = 0;
    endfunction

    // write-back reaching memory
    // write-back reaching memory; a resend after a NoC reset repeats the stored word
    function bit write_back(bit [24:0] key, bit [55:0] w);
      bit match;
      if (committed.exists(key))
        match = (committed[key] == w);
      else
        match = (memory_descriptor(key) == w);
      memory[key] = w;
      return match;
    endfunction

    // write-back acknowledged: the slot is free again
    function void release_slot(int slot);
      if (slot_committed[slot] && committed.exists(slot_key[slot]))
        committed.delete(slot_key[slot]);
      slot_started[slot] = 0;
      slot_committed[slot] = 0;
    endfunction

    // core reset: the block forgets every slot that has not committed
    function void core_reset();
      for (int s = 0; s < 8; s++) begin
        slot_frame_valid[s] = 0;
        if (!slot_committed[s])
          slot_started[s] = 0;
      end
    endfunction

    // both resets at once: queued write-backs are lost as well
    function void full_reset();
      for (int s = 0; s < 8; s++) begin
        slot_frame_valid[s] = 0;
        slot_started[s] = 0;
        slot_committed[s] = 0;
      end
      committed.delete();
    endfunction
  endclass

  // descriptor cache of one block: two ways a set, one LRU bit a set pointing at the way used less recently
  class cache_model;
    bit [24:0] way_page[int][2];
    bit way_valid[int][2];
    bit lru[int];

    // decoder and set index, one bank a decoder
    function int set_of(bit [24:0] key);
      return int'(key[24:23]) * SETS + int'(key[22:0] % SETS);
    endfunction

    function void touch(int set);
      if (!lru.exists(set)) begin
        lru[set] = 0;
        way_valid[set][0] = 0;
        way_valid[set][1] = 0;
      end
    endfunction

    // way that holds the page, or -1
    function int lookup(bit [24:0] key);
      int set;
      set = set_of(key);
      touch(set);
      for (int w = 0; w < 2; w++)
        if (way_valid[set][w] && way_page[set][w] == key)
          return w;
      return -1;
    endfunction

    function void hit(bit [24:0] key);
      int w;
      w = lookup(key);
      if (w >= 0)
        lru[set_of(key)] = !w[0];
    endfunction

    // fill without migration slots: the way holding the page, an invalid way (the LRU one if both are), else LRU
    function int fill(bit [24:0] key);
      int set;
      int w;
      set = set_of(key);
      w = lookup(key);
      if (w < 0) begin
        if (!way_valid[set][0] && !way_valid[set][1])
          w = lru[set];
        else if (!way_valid[set][0])
          w = 0;
        else if (!way_valid[set][1])
          w = 1;
        else
          w = lru[set];
      end
      way_page[set][w] = key;
      way_valid[set][w] = 1;
      lru[set] = !w[0];
      return w;
    endfunction

    function void clear();
      lru.delete();
      way_page.delete();
      way_valid.delete();
    endfunction
  endclass

endpackage
