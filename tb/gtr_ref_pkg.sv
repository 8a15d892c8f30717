// Coesite-GTR reference model

`timescale 1ns / 1ps

package gtr_ref_pkg;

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

endpackage
