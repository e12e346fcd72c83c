package trm_pkg;

  // sizing
  localparam int CONTEXTS = 512;
  localparam int SETS = CONTEXTS / 2;
  localparam int SET_BITS = $clog2(SETS);
  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam int BANKS = CONTEXTS / 256;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int DOMAINS = 8;
  localparam int FUNCTIONS = 8;
  localparam int SLOTS = 32;
  localparam int SLOT_COUNT = 30;
  localparam int SLOT_BITS = 5;
  localparam int SLOT_ROWS = 4;
  localparam int QUEUE_DEPTH = 32;
  localparam int COUNT_BITS = 11;
  localparam int TAG_BITS = 14;
  localparam int GEN_BITS = 4;
  localparam int CHUNK_BITS = 5;

  localparam int REQ_HDR_BITS = 160;
  localparam int CPL_HDR_BITS = 128;
  localparam int DATA_BITS = 512;
  localparam int DATA_BYTES = DATA_BITS / 8;

  // request header fields (dword n occupies bits 32n+31 to 32n)
  localparam int REQ_LEN_LSB = 0;
  localparam int REQ_RID_LSB = 48;
  localparam int REQ_TAG_LSB = 32;
  localparam int REQ_ADDR_LSB = 98;
  localparam int REQ_FBE_LSB = 128;
  localparam int REQ_LBE_LSB = 132;

  // completion header fields
  localparam int CPL_LEN_LSB = 0;
  localparam int CPL_DATA_BIT = 30;
  localparam int CPL_RID_LSB = 48;
  localparam int CPL_TAG_LSB = 32;
  localparam int CPL_BCOUNT_LSB = 64;
  localparam int CPL_STATUS_LSB = 77;
  localparam int CPL_CID_LSB = 80;
  localparam int CPL_LADDR_LSB = 96;

  // ring commands
  localparam logic [1:0] RING_IDLE = 2'b00;
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_RESP = 2'b11;

  // ring register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BRIDGE = 8'h04;
  localparam logic [7:0] REG_FUNC_MAP = 8'h08;
  localparam logic [7:0] REG_ORDER_EN = 8'h0c;
  localparam logic [7:0] REG_ORDER_SLOTS = 8'h10;
  localparam logic [7:0] REG_HOLDOFF = 8'h14;
  localparam logic [7:0] REG_QUOTA0 = 8'h20;
  localparam logic [7:0] REG_STATUS = 8'h40;
  localparam logic [7:0] REG_UNEXPECTED = 8'h44;
  localparam logic [7:0] REG_HOLDOFF_DROPPED = 8'h48;
  localparam logic [7:0] REG_ERROR_CPL = 8'h4c;

  localparam logic [31:0] ID_VALUE = 32'h5452_4d01;
  localparam logic [15:0] HOLDOFF_DEFAULT = 16'd50000;
  localparam logic [10:0] QUOTA_DEFAULT = 11'd128;
  localparam logic [5:0] ORDER_SLOTS_DEFAULT = 6'd32;
  localparam logic [5:0] ORDER_SLOTS_MIN = 6'd17;

  // configuration held by the ring node and shadowed in the core
  typedef struct packed {
    logic [7:0] bus;
    logic [4:0] device;
    logic [DOMAINS-1:0][2:0] func_map;
    logic [DOMAINS-1:0] order_en;
    logic [5:0] order_slots;
    logic [15:0] holdoff;
    logic [DOMAINS-1:0][COUNT_BITS-1:0] quota;
  } cfg_t;

  // event counts and state sent from the core to the ring node
  typedef struct packed {
    logic holdoff_active;
    logic [31:0] unexpected;
    logic [31:0] holdoff_dropped;
    logic [31:0] error_cpl;
  } status_t;

  // context table word
  typedef struct packed {
    logic spare;
    logic ordered;
    logic [2:0] domain;
    logic [7:0] addr;
    logic [12:0] byte_count;
    logic [TAG_BITS-1:0] tag;
    logic [15:0] requester;
    logic [7:0] key;
  } ctx_entry_t;

  function automatic cfg_t cfg_default();
    cfg_t cfg;
    cfg.bus = '0;
    cfg.device = '0;
    cfg.func_map = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    cfg.quota = {DOMAINS{QUOTA_DEFAULT}};
    cfg.order_en = '0;
    cfg.order_slots = ORDER_SLOTS_DEFAULT;
    cfg.holdoff = HOLDOFF_DEFAULT;
    return cfg;
  endfunction

  // set mixing: spreads the 4-bit generation of each function over the set index
  function automatic logic [SET_BITS-1:0] set_mix(input logic [2:0] func, input logic [GEN_BITS-1:0] gen);
    logic [6:0] m;
    logic [8:0] mixed;
    m = {func, gen};
    mixed = {m, m[6:5]} ^ {m[1:0], m};
    return mixed[SET_BITS-1:0];
  endfunction

  // context number to table position: bank bits are the low bits
  function automatic logic way_of(input logic [CTX_BITS-1:0] ctx);
    return ctx[1];
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [CTX_BITS-1:0] ctx);
    return {ctx[CTX_BITS-1:2], ctx[0]};
  endfunction

  function automatic logic [CTX_BITS-1:0] ctx_of(input logic way, input logic [SET_BITS-1:0] set);
    return {set[SET_BITS-1:1], way, set[0]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [2:0] func, input logic [GEN_BITS-1:0] gen,
                                                 input logic way, input logic [SET_BITS-1:0] set);
    logic [TAG_BITS-1:0] tag;
    tag = '0;
    tag[TAG_BITS-1 -: GEN_BITS] = gen;
    tag[SET_BITS] = way;
    tag[SET_BITS-1:0] = set ^ set_mix(func, gen);
    return tag;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of_tag(input logic [2:0] func, input logic [TAG_BITS-1:0] tag);
    return tag[SET_BITS-1:0] ^ set_mix(func, tag[TAG_BITS-1 -: GEN_BITS]);
  endfunction

  function automatic logic [7:0] key_of(input logic [2:0] func, input logic [TAG_BITS-1:0] tag);
    return {func, tag[TAG_BITS-1 -: GEN_BITS], tag[SET_BITS]};
  endfunction

  // request size in bytes, 1 to 4096; length 0 means 1024 dwords
  function automatic logic [12:0] req_bytes(input logic [9:0] length);
    return (length == 10'd0) ? 13'd4096 : {1'b0, length, 2'b00};
  endfunction

  // 256-byte chunks spanned by a request, 1 to 17
  function automatic logic [CHUNK_BITS-1:0] req_chunks(input logic [7:0] addr, input logic [12:0] bytes);
    logic [13:0] last;
    last = 14'(addr) + 14'(bytes) - 14'd1;
    return CHUNK_BITS'(last[13:8] + 6'd1);
  endfunction

endpackage
