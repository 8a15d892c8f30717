// Coesite-GTR shared definitions

package gtr_pkg;

  // request fields
  localparam int OPCODE_W = 4;
  localparam int TAG_W = 16;
  localparam int HOST_W = 12;
  localparam int HPA_W = 46;
  localparam int OFFSET_W = 15;
  localparam int DEVADDR_W = 42;

  // pages, sets and descriptors
  localparam int DECODERS = 4;
  localparam int DECODER_W = 2;
  localparam int PAGE_W = 23;
  localparam int FRAME_W = 27;
  localparam int DESC_W = 56;
  localparam int CHECK_W = 8;
  localparam int WORD_W = 64;

  // tables and NoC
  localparam int FILL_ENTRIES = 8;
  localparam int SLOTS = 8;
  localparam int ENTRY_W = 3;
  localparam int GEN_W = 4;
  localparam int CFG_TAG_W = 4;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  localparam logic [OPCODE_W-1:0] OPCODE_NOACC = 4'hF;

  // descriptor states
  localparam logic [1:0] STATE_UNMAPPED = 2'd0;
  localparam logic [1:0] STATE_PRIVATE = 2'd1;
  localparam logic [1:0] STATE_SHARED = 2'd2;
  localparam logic [1:0] STATE_RESERVED = 2'd3;

  // error classes, also the ERROR_LOG class field
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_ECC_CORRECTED = 3'd1;
  localparam logic [2:0] ERROR_ECC_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] ERROR_TAG_PARITY = 3'd3;
  localparam logic [2:0] ERROR_WINDOW = 3'd4;
  localparam logic [2:0] ERROR_RANGE = 3'd5;
  localparam logic [2:0] ERROR_POSITION = 3'd6;
  localparam logic [2:0] ERROR_ACCESS = 3'd7;

  // migration commands
  localparam logic [1:0] MIG_NOP = 2'd0;
  localparam logic [1:0] MIG_FRAME = 2'd1;
  localparam logic [1:0] MIG_START = 2'd2;
  localparam logic [1:0] MIG_ABORT = 2'd3;

  // NoC request flit kinds
  localparam logic [3:0] NOC_FILL_REQ = 4'd1;
  localparam logic [3:0] NOC_WB_HEAD = 4'd2;
  localparam logic [3:0] NOC_WB_DATA = 4'd3;
  localparam logic [3:0] NOC_CFG_RSP = 4'd4;

  // NoC response flit kinds
  localparam logic [3:0] NOC_FILL_DATA = 4'd1;
  localparam logic [3:0] NOC_WB_ACK = 4'd2;
  localparam logic [3:0] NOC_CFG_REQ = 4'd3;

  // register addresses
  localparam logic [7:0] REG_DEC_CTRL = 8'h00;
  localparam logic [7:0] REG_DEC_BASE = 8'h01;
  localparam logic [7:0] REG_DEC_LIMIT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ECC_CORRECTED_COUNT = 8'h11;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE_COUNT = 8'h12;
  localparam logic [7:0] REG_TAG_PARITY_COUNT = 8'h13;
  localparam logic [7:0] REG_REJECTED_COUNT = 8'h14;
  localparam logic [7:0] REG_DONE_IGNORED_COUNT = 8'h15;
  localparam logic [7:0] REG_ERROR_LOG = 8'h16;
  localparam logic [7:0] REG_ECC_INJECT = 8'h17;
  localparam logic [7:0] REG_ID = 8'h18;
  localparam logic [31:0] BLOCK_ID = 32'h4754_5231;

  // M2S request word
  typedef struct packed {
    logic [17:0] reserved;
    logic [HPA_W-1:0] hpa;
    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0] tag;
    logic [OPCODE_W-1:0] opcode;
  } m2s_req_t;

  // tier request word
  typedef struct packed {
    logic [20:0] zero;
    logic poison;
    logic [DEVADDR_W-1:0] devaddr;
    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0] tag;
    logic [OPCODE_W-1:0] opcode;
  } tier_req_t;

  // ownership descriptor
  typedef struct packed {
    logic [13:0] reserved;
    logic [1:0] state;
    logic [HOST_W-1:0] owner;
    logic tier;
    logic [FRAME_W-1:0] frame;
  } desc_t;

  // migration command word
  typedef struct packed {
    logic [1:0] command;
    logic [ENTRY_W-1:0] slot;
    logic [FRAME_W-1:0] argument;
  } mig_cmd_t;

endpackage
