package trm_ref_pkg;

  import trm_pkg::*;

  localparam int CHUNK_BYTES = 256;
  localparam int ROW_BYTES = 64;
  localparam int MAX_REQUEST_BYTES = 4096;
  localparam int HOLDOFF_UNIT = 1024;
  localparam logic [10:0] QUOTA_MAX = 11'd1024;
  localparam logic [5:0] ORDER_SLOTS_MAX = 6'd32;

  // ways the fabric model cuts a request into completions
  typedef enum int {
    SPLIT_RCB64,
    SPLIT_RCB128,
    SPLIT_FIXED64,
    SPLIT_FIXED128,
    SPLIT_CHUNK,
    SPLIT_LARGE,
    SPLIT_RANDOM,
    SPLIT_WHOLE
  } split_t;

  localparam int SPLIT_KINDS = 8;

  // request header fields

  function automatic logic [63:0] req_address(input logic [REQ_HDR_BITS-1:0] hdr);
    return {hdr[95:64], hdr[127:98], 2'b00};
  endfunction

  function automatic int req_size(input logic [REQ_HDR_BITS-1:0] hdr);
    return int'(req_bytes(hdr[REQ_LEN_LSB +: 10]));
  endfunction

  function automatic logic [REQ_HDR_BITS-1:0] make_req_hdr(input logic [63:0] address, input int bytes,
                                                           input logic [15:0] requester,
                                                           input logic [TAG_BITS-1:0] tag,
                                                           input logic [REQ_HDR_BITS-1:0] filler);
    logic [REQ_HDR_BITS-1:0] hdr;
    hdr = filler;
    hdr[REQ_LEN_LSB +: 10] = 10'(bytes / 4);
    hdr[REQ_RID_LSB +: 16] = requester;
    hdr[REQ_TAG_LSB +: TAG_BITS] = tag;
    hdr[95:64] = address[63:32];
    hdr[REQ_ADDR_LSB +: 30] = address[31:2];
    hdr[REQ_FBE_LSB +: 4] = 4'hf;
    hdr[REQ_LBE_LSB +: 4] = (bytes == 4) ? 4'h0 : 4'hf;
    return hdr;
  endfunction

  // the header that must leave on fab_req for a request
  function automatic logic [REQ_HDR_BITS-1:0] rewrite_req_hdr(input logic [REQ_HDR_BITS-1:0] hdr,
                                                              input logic [7:0] bus, input logic [4:0] device,
                                                              input logic [2:0] func,
                                                              input logic [TAG_BITS-1:0] tag);
    logic [REQ_HDR_BITS-1:0] out;
    out = hdr;
    out[REQ_RID_LSB +: 16] = {bus, device, func};
    out[REQ_TAG_LSB +: TAG_BITS] = tag;
    return out;
  endfunction

  // tags and contexts

  function automatic logic [GEN_BITS-1:0] tag_gen(input logic [TAG_BITS-1:0] tag);
    return tag[TAG_BITS-1 -: GEN_BITS];
  endfunction

  // the tag format is computed here from its definition, not with the design's
  // package functions, so that a fault in those functions shows at the ports
  localparam int WAY_BIT = $clog2(CONTEXTS) - 1;

  function automatic int set_mixing(input logic [2:0] func, input logic [GEN_BITS-1:0] gen);
    int m;
    int left;
    int right;
    m = int'({func, gen});
    left = (m << 2) | (m >> 5);
    right = ((m & 3) << 7) | m;
    return (left ^ right) % (CONTEXTS / 2);
  endfunction

  function automatic int context_number(input int way, input int set);
    return (set >> 1) * 4 + way * 2 + set % 2;
  endfunction

  function automatic logic [TAG_BITS-1:0] context_tag(input logic [2:0] func, input logic [GEN_BITS-1:0] gen,
                                                      input int ctx);
    int way;
    int set;
    way = (ctx >> 1) % 2;
    set = (ctx >> 2) * 2 + ctx % 2;
    return TAG_BITS'(int'(gen) * 1024 + way * (1 << WAY_BIT) + (set ^ set_mixing(func, gen)));
  endfunction

  function automatic int tag_context(input logic [2:0] func, input logic [TAG_BITS-1:0] tag);
    int way;
    int set;
    way = (int'(tag) >> WAY_BIT) % 2;
    set = (int'(tag) % (CONTEXTS / 2)) ^ set_mixing(func, tag_gen(tag));
    return context_number(way, set);
  endfunction

  // a tag is well formed when it is exactly the tag of the context that it names
  function automatic bit tag_well_formed(input logic [2:0] func, input logic [TAG_BITS-1:0] tag);
    return context_tag(func, tag_gen(tag), tag_context(func, tag)) == tag;
  endfunction

  // completion headers

  function automatic logic [12:0] encode_byte_count(input int remaining);
    return (remaining >= MAX_REQUEST_BYTES) ? 13'd0 : 13'(remaining);
  endfunction

  function automatic int decode_byte_count(input logic [12:0] value);
    return (value == 13'd0) ? MAX_REQUEST_BYTES : int'(value);
  endfunction

  function automatic logic [CPL_HDR_BITS-1:0] make_cpl_hdr(input logic [CPL_HDR_BITS-1:0] filler,
                                                           input logic [15:0] requester,
                                                           input logic [TAG_BITS-1:0] tag,
                                                           input int bytes, input int remaining,
                                                           input logic [2:0] status,
                                                           input logic [15:0] completer,
                                                           input logic [6:0] lower_address);
    logic [CPL_HDR_BITS-1:0] hdr;
    hdr = filler;
    hdr[CPL_LEN_LSB +: 10] = 10'(bytes / 4);
    hdr[CPL_DATA_BIT] = (bytes > 0);
    hdr[CPL_RID_LSB +: 16] = requester;
    hdr[CPL_TAG_LSB +: TAG_BITS] = tag;
    hdr[CPL_BCOUNT_LSB +: 13] = encode_byte_count(remaining);
    hdr[CPL_STATUS_LSB +: 3] = status;
    hdr[CPL_CID_LSB +: 16] = completer;
    hdr[CPL_LADDR_LSB +: 7] = lower_address;
    return hdr;
  endfunction

  // host header: the source completion's pass-through bits with the original requester put back
  function automatic logic [CPL_HDR_BITS-1:0] host_cpl_hdr(input logic [CPL_HDR_BITS-1:0] source,
                                                           input logic [15:0] requester,
                                                           input logic [TAG_BITS-1:0] tag,
                                                           input logic [63:0] address,
                                                           input int request_bytes, input int offset,
                                                           input int bytes, input logic [2:0] status);
    logic [63:0] start;
    start = address + 64'(offset);
    return make_cpl_hdr(source, requester, tag, bytes, request_bytes - offset, status,
                        source[CPL_CID_LSB +: 16], start[6:0]);
  endfunction

  function automatic int cpl_bytes(input logic [CPL_HDR_BITS-1:0] hdr);
    int dwords;
    if (!hdr[CPL_DATA_BIT]) return 0;
    dwords = int'(hdr[CPL_LEN_LSB +: 10]);
    return (dwords == 0) ? 4096 : dwords * 4;
  endfunction

  // chunks and rows

  function automatic int chunk_count(input logic [63:0] address, input int bytes);
    return int'(req_chunks(address[7:0], 13'(bytes)));
  endfunction

  // offset where the chunk that holds byte offset ends, clipped to the request
  function automatic int chunk_limit(input logic [63:0] address, input int bytes, input int offset);
    int first;
    int edge_offset;
    first = int'(address[11:0]) + offset;
    edge_offset = ((first / CHUNK_BYTES) + 1) * CHUNK_BYTES - int'(address[11:0]);
    return (edge_offset < bytes) ? edge_offset : bytes;
  endfunction

  // index of the chunk that holds byte offset
  function automatic int chunk_index(input logic [63:0] address, input int offset);
    return (int'(address[7:0]) + offset) / CHUNK_BYTES;
  endfunction

  function automatic int row_count(input logic [63:0] address, input int offset, input int bytes);
    int first;
    if (bytes == 0) return 1;
    first = int'(address[11:0]) + offset;
    return (first + bytes - 1) / ROW_BYTES - first / ROW_BYTES + 1;
  endfunction

  // end offset of the completion that starts at offset
  function automatic int piece_end(input logic [63:0] address, input int bytes, input int offset,
                                   input split_t split, input int unsigned random_word);
    int first;
    int stop;
    first = int'(address[11:0]) + offset;
    case (split)
      SPLIT_RCB64: stop = (first / 64 + 1) * 64;
      SPLIT_RCB128: stop = (first / 128 + 1) * 128;
      SPLIT_FIXED64: stop = first + 64;
      SPLIT_FIXED128: stop = first + 128;
      SPLIT_CHUNK: stop = (first / 256 + 1) * 256;
      SPLIT_LARGE: stop = ((first + 512) / 128) * 128;
      SPLIT_RANDOM: stop = first + 4 * (1 + int'(random_word % 40));
      default: stop = int'(address[11:0]) + bytes;
    endcase
    stop = stop - int'(address[11:0]);
    return (stop < bytes) ? stop : bytes;
  endfunction

  // data pattern: every byte of every request differs, so a byte in the wrong place shows

  function automatic logic [7:0] data_byte(input int unsigned serial, input logic [63:0] address);
    logic [31:0] x;
    x = (serial * 32'h9e37_79b1) ^ (address[31:0] * 32'h85eb_ca6b) ^ 32'h5bd1_e995;
    x = x ^ (x >> 15);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  // one 64-byte row of a completion, with noise on the lanes outside [first, stop)
  function automatic logic [DATA_BITS-1:0] row_data(input int unsigned serial, input logic [63:0] row_address,
                                                    input logic [63:0] first, input logic [63:0] stop,
                                                    input int unsigned noise);
    logic [DATA_BITS-1:0] data;
    logic [63:0] byte_address;
    logic [31:0] state;
    state = noise | 32'h1;
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      byte_address = row_address + 64'(lane);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (byte_address >= first && byte_address < stop) begin
        data[8*lane +: 8] = data_byte(serial, byte_address);
      end else begin
        data[8*lane +: 8] = state[7:0];
      end
    end
    return data;
  endfunction

  // lanes of a row that a completion covering [first, stop) must carry
  function automatic logic [DATA_BYTES-1:0] row_lanes(input logic [63:0] row_address,
                                                       input logic [63:0] first, input logic [63:0] stop);
    logic [DATA_BYTES-1:0] lanes;
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      lanes[lane] = (row_address + 64'(lane) >= first) && (row_address + 64'(lane) < stop);
    end
    return lanes;
  endfunction

  // host release rules

  // strict: one completion per chunk, cut short only by an error
  function automatic int merged_end(input logic [63:0] address, input int bytes, input int cursor,
                                    input int error_offset);
    int stop;
    stop = chunk_limit(address, bytes, cursor);
    if (error_offset >= 0 && error_offset < stop) stop = error_offset;
    return stop;
  endfunction

  // relaxed: an unmerged piece may also end where a fabric completion ended
  function automatic bit piece_end_legal(input int stop, input int merged_stop, input bit fabric_edge);
    return stop == merged_stop || (stop < merged_stop && fabric_edge);
  endfunction

  // ordered requests leave in grant order
  function automatic bit release_in_order(input bit ordered, input int head, input int serial);
    return !ordered || head == serial;
  endfunction

  // grant rules

  function automatic bit credit_ok(input int outstanding, input int quota);
    return outstanding < quota;
  endfunction

  // most chunks that ordered requests can hold at once: chunks + P + 1 <= F keeps one of the slots back
  function automatic int ordered_slot_bound(input logic [5:0] order_slots);
    return (int'(order_slots) < SLOT_COUNT - 1) ? int'(order_slots) : SLOT_COUNT - 1;
  endfunction

  function automatic longint holdoff_cycles(input logic [15:0] holdoff);
    return longint'(holdoff) * HOLDOFF_UNIT;
  endfunction

  // ring registers

  function automatic logic [10:0] clamp_quota(input logic [10:0] value);
    if (value == 11'd0) return 11'd1;
    if (value > QUOTA_MAX) return QUOTA_MAX;
    return value;
  endfunction

  function automatic logic [5:0] clamp_order_slots(input logic [5:0] value);
    if (value < ORDER_SLOTS_MIN) return ORDER_SLOTS_MIN;
    if (value > ORDER_SLOTS_MAX) return ORDER_SLOTS_MAX;
    return value;
  endfunction

  function automatic bit ring_in_window(input logic [15:0] address, input logic [1:0] node_id);
    return address[15:14] == node_id;
  endfunction

  function automatic bit ring_decoded(input logic [15:0] address);
    return address[13:8] == 6'd0;
  endfunction

  // registers whose value comes from the core and moves on its own
  function automatic bit reg_from_core(input logic [7:0] offset);
    return offset == REG_STATUS || offset == REG_UNEXPECTED || offset == REG_HOLDOFF_DROPPED ||
           offset == REG_ERROR_CPL;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [7:0] offset);
    case (offset)
      REG_ID: return 32'hffff_ffff;
      REG_BRIDGE: return 32'h0000_1fff;
      REG_FUNC_MAP: return 32'h00ff_ffff;
      REG_ORDER_EN: return 32'h0000_00ff;
      REG_ORDER_SLOTS: return 32'h0000_003f;
      REG_HOLDOFF: return 32'h0000_ffff;
      REG_STATUS: return 32'h0000_0003;
      REG_UNEXPECTED, REG_HOLDOFF_DROPPED, REG_ERROR_CPL: return 32'hffff_ffff;
      default: begin
        if (offset >= REG_QUOTA0 && offset < REG_QUOTA0 + 8'(4 * DOMAINS) && offset[1:0] == 2'b00) return 32'h0000_07ff;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] reg_read(input cfg_t cfg, input logic [7:0] offset);
    int domain;
    case (offset)
      REG_ID: return ID_VALUE;
      REG_BRIDGE: return {19'd0, cfg.device, cfg.bus};
      REG_FUNC_MAP: return {8'd0, cfg.func_map};
      REG_ORDER_EN: return {24'd0, cfg.order_en};
      REG_ORDER_SLOTS: return {26'd0, cfg.order_slots};
      REG_HOLDOFF: return {16'd0, cfg.holdoff};
      default: begin
        if (offset >= REG_QUOTA0 && offset < REG_QUOTA0 + 8'(4 * DOMAINS) && offset[1:0] == 2'b00) begin
          domain = int'(offset - REG_QUOTA0) / 4;
          return {21'd0, cfg.quota[domain]};
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic cfg_t reg_write(input cfg_t cfg, input logic [7:0] offset, input logic [31:0] data);
    cfg_t next;
    int domain;
    next = cfg;
    case (offset)
      REG_BRIDGE: begin
        next.bus = data[7:0];
        next.device = data[12:8];
      end
      REG_FUNC_MAP: next.func_map = data[23:0];
      REG_ORDER_EN: next.order_en = data[7:0];
      REG_ORDER_SLOTS: next.order_slots = clamp_order_slots(data[5:0]);
      REG_HOLDOFF: next.holdoff = data[15:0];
      default: begin
        if (offset >= REG_QUOTA0 && offset < REG_QUOTA0 + 8'(4 * DOMAINS) && offset[1:0] == 2'b00) begin
          domain = int'(offset - REG_QUOTA0) / 4;
          next.quota[domain] = clamp_quota(data[10:0]);
        end
      end
    endcase
    return next;
  endfunction

  // header differences, field by field, empty when equal

  function automatic string cpl_hdr_diff(input logic [CPL_HDR_BITS-1:0] expected,
                                         input logic [CPL_HDR_BITS-1:0] seen);
    string text;
    logic [CPL_HDR_BITS-1:0] named;
    text = "";
    named = '0;
    named[CPL_LEN_LSB +: 10] = '1;
    named[CPL_DATA_BIT] = 1'b1;
    named[CPL_RID_LSB +: 16] = '1;
    named[CPL_TAG_LSB +: TAG_BITS] = '1;
    named[CPL_BCOUNT_LSB +: 13] = '1;
    named[CPL_STATUS_LSB +: 3] = '1;
    named[CPL_CID_LSB +: 16] = '1;
    named[CPL_LADDR_LSB +: 7] = '1;
    if (expected[CPL_LEN_LSB +: 10] !== seen[CPL_LEN_LSB +: 10])
      text = {text, $sformatf(" length %0d/%0d", expected[CPL_LEN_LSB +: 10], seen[CPL_LEN_LSB +: 10])};
    if (expected[CPL_DATA_BIT] !== seen[CPL_DATA_BIT])
      text = {text, $sformatf(" data-present %0b/%0b", expected[CPL_DATA_BIT], seen[CPL_DATA_BIT])};
    if (expected[CPL_RID_LSB +: 16] !== seen[CPL_RID_LSB +: 16])
      text = {text, $sformatf(" requester %h/%h", expected[CPL_RID_LSB +: 16], seen[CPL_RID_LSB +: 16])};
    if (expected[CPL_TAG_LSB +: TAG_BITS] !== seen[CPL_TAG_LSB +: TAG_BITS])
      text = {text, $sformatf(" tag %h/%h", expected[CPL_TAG_LSB +: TAG_BITS], seen[CPL_TAG_LSB +: TAG_BITS])};
    if (expected[CPL_BCOUNT_LSB +: 13] !== seen[CPL_BCOUNT_LSB +: 13])
      text = {text, $sformatf(" byte-count %0d/%0d", expected[CPL_BCOUNT_LSB +: 13], seen[CPL_BCOUNT_LSB +: 13])};
    if (expected[CPL_STATUS_LSB +: 3] !== seen[CPL_STATUS_LSB +: 3])
      text = {text, $sformatf(" status %0d/%0d", expected[CPL_STATUS_LSB +: 3], seen[CPL_STATUS_LSB +: 3])};
    if (expected[CPL_CID_LSB +: 16] !== seen[CPL_CID_LSB +: 16])
      text = {text, $sformatf(" completer %h/%h", expected[CPL_CID_LSB +: 16], seen[CPL_CID_LSB +: 16])};
    if (expected[CPL_LADDR_LSB +: 7] !== seen[CPL_LADDR_LSB +: 7])
      text = {text, $sformatf(" lower-address %h/%h", expected[CPL_LADDR_LSB +: 7], seen[CPL_LADDR_LSB +: 7])};
    if ((expected & ~named) !== (seen & ~named))
      text = {text, $sformatf(" other bits %h/%h", expected & ~named, seen & ~named)};
    return text;
  endfunction

  function automatic string req_hdr_diff(input logic [REQ_HDR_BITS-1:0] expected,
                                         input logic [REQ_HDR_BITS-1:0] seen);
    string text;
    logic [REQ_HDR_BITS-1:0] named;
    text = "";
    named = '0;
    named[REQ_RID_LSB +: 16] = '1;
    named[REQ_TAG_LSB +: TAG_BITS] = '1;
    if (expected[REQ_RID_LSB +: 16] !== seen[REQ_RID_LSB +: 16])
      text = {text, $sformatf(" requester %h/%h", expected[REQ_RID_LSB +: 16], seen[REQ_RID_LSB +: 16])};
    if (expected[REQ_TAG_LSB +: TAG_BITS] !== seen[REQ_TAG_LSB +: TAG_BITS])
      text = {text, $sformatf(" tag %h/%h", expected[REQ_TAG_LSB +: TAG_BITS], seen[REQ_TAG_LSB +: TAG_BITS])};
    if ((expected & ~named) !== (seen & ~named))
      text = {text, $sformatf(" other bits %h/%h", expected & ~named, seen & ~named)};
    return text;
  endfunction

  // fabric model: the completions planned for one request

  typedef enum int {
    PIECE_DATA,
    PIECE_ERROR,
    PIECE_DUPLICATE
  } piece_kind_t;

  typedef struct {
    piece_kind_t kind;
    int start;
    int stop;
    logic [2:0] status;
    int data_bytes;
    logic [6:0] lower_flip;
  } fabric_piece_t;

  class trm_fabric_job;
    int serial;
    longint ready;
    int allowed;
    fabric_piece_t pieces[$];

    function new(input int number, input longint ready_cycle, input int allowed_pieces);
      serial = number;
      ready = ready_cycle;
      allowed = allowed_pieces;
    endfunction
  endclass

  // what the block must do with a completion
  typedef enum int {
    EXPECT_HIT,
    EXPECT_UNEXPECTED,
    EXPECT_HOLDOFF
  } outcome_t;

  // one completion as the fabric model drives it, beat by beat
  class trm_fabric_cpl;
    int serial;
    piece_kind_t kind;
    outcome_t outcome;
    int start;
    int stop;
    longint not_before;
    logic [CPL_HDR_BITS-1:0] hdr;
    logic [DATA_BITS-1:0] beats[$];

    function new(input int number, input piece_kind_t piece_kind, input outcome_t expected);
      serial = number;
      kind = piece_kind;
      outcome = expected;
      start = 0;
      stop = 0;
      not_before = 0;
      hdr = '0;
    endfunction
  endclass

  // one read from acceptance at the translation unit port to its last host completion
  class trm_request;
    int serial;
    int domain;
    bit ordered;
    logic [REQ_HDR_BITS-1:0] hdr;
    logic [63:0] address;
    int bytes;
    logic [15:0] requester;
    logic [TAG_BITS-1:0] tag;
    longint accepted_cycle;

    // grant as seen on the fabric port
    bit granted;
    logic [2:0] func;
    logic [TAG_BITS-1:0] fabric_tag;
    int ctx;
    longint granted_cycle;

    // completions that hit
    int received;
    int touched;
    bit final_seen;
    int error_offset;
    logic [2:0] error_status;
    logic [CPL_HDR_BITS-1:0] error_hdr;
    int source_stop[$];
    logic [CPL_HDR_BITS-1:0] source_hdr[$];

    // host side
    int cursor;
    bit done;
    bit lost;
    bit may_split;
    int slots_counted;
    int host_start;
    int host_stop;
    int host_beats;
    int host_beat;
    bit host_error;
    bit host_open;
    int host_completions;

    function new(input int number, input int request_domain, input logic [REQ_HDR_BITS-1:0] request_hdr);
      serial = number;
      domain = request_domain;
      hdr = request_hdr;
      ordered = 1'b0;
      address = req_address(hdr);
      bytes = req_size(hdr);
      requester = hdr[REQ_RID_LSB +: 16];
      tag = hdr[REQ_TAG_LSB +: TAG_BITS];
      accepted_cycle = 0;
      granted = 1'b0;
      func = '0;
      fabric_tag = '0;
      ctx = -1;
      granted_cycle = 0;
      received = 0;
      touched = 0;
      final_seen = 1'b0;
      error_offset = -1;
      error_status = '0;
      error_hdr = '0;
      cursor = 0;
      done = 1'b0;
      lost = 1'b0;
      may_split = 1'b0;
      slots_counted = 0;
      host_start = 0;
      host_stop = 0;
      host_beats = 0;
      host_beat = 0;
      host_error = 1'b0;
      host_open = 1'b0;
      host_completions = 0;
    endfunction

    function int chunks();
      return chunk_count(address, bytes);
    endfunction

    function logic [REQ_HDR_BITS-1:0] fabric_hdr(input logic [7:0] bus, input logic [4:0] device);
      return rewrite_req_hdr(hdr, bus, device, func, fabric_tag);
    endfunction

    function logic [6:0] lower_address(input int offset);
      logic [63:0] start;
      start = address + 64'(offset);
      return start[6:0];
    endfunction

    // a successful completion that hit, covering [start, stop)
    function void take_data(input int start, input int stop, input logic [CPL_HDR_BITS-1:0] cpl_hdr);
      received = stop;
      touched = chunk_index(address, stop - 1) + 1;
      source_stop.push_back(stop);
      source_hdr.push_back(cpl_hdr);
      if (stop >= bytes) final_seen = 1'b1;
    endfunction

    function void take_error(input int start, input logic [2:0] status, input logic [CPL_HDR_BITS-1:0] cpl_hdr);
      error_offset = start;
      error_status = status;
      error_hdr = cpl_hdr;
      final_seen = 1'b1;
    endfunction

    function int delivered_chunks();
      if (done) return chunks();
      return chunk_index(address, cursor);
    endfunction

    // a chunk whose completion has started at the host has had its last row read, or soon will
    function int started_chunks();
      if (done) return chunks();
      if (host_open && !host_error && host_stop > host_start) return chunk_index(address, host_stop - 1) + 1;
      return delivered_chunks();
    endfunction

    // slots that this request may hold or have reserved, counted generously
    function int slot_use();
      if (done || lost) return 0;
      if (ordered) return chunks() - delivered_chunks();
      if (touched == 0) return 0;
      return touched - delivered_chunks();
    endfunction

    function bit has_edge(input int offset);
      foreach (source_stop[i]) begin
        if (source_stop[i] == offset) return 1'b1;
      end
      return 1'b0;
    endfunction

    // header of the fabric completion that supplied the byte before offset stop
    function logic [CPL_HDR_BITS-1:0] source_for(input int stop);
      foreach (source_stop[i]) begin
        if (source_stop[i] >= stop) return source_hdr[i];
      end
      return '0;
    endfunction

    // first beat of a host completion: checks the header and sets up the data checks
    function string host_begin(input logic [CPL_HDR_BITS-1:0] seen, input logic [2:0] seen_domain,
                               input bit strict);
      logic [CPL_HDR_BITS-1:0] expected;
      string diff;
      int count;
      int merged;
      host_beat = 0;
      host_open = 1'b1;
      host_start = cursor;
      host_error = (seen[CPL_STATUS_LSB +: 3] != 3'd0);
      count = host_error ? 0 : cpl_bytes(seen);
      host_stop = cursor + count;
      host_beats = (count == 0) ? 1 : row_count(address, cursor, count);
      if (int'(seen_domain) != domain)
        return $sformatf("host_cpl_domain %0d, request of domain %0d", seen_domain, domain);
      if (host_error) begin
        if (error_offset < 0)
          return "error status but no error completion was taken";
        if (cursor != error_offset)
          return $sformatf("error completion with bytes %0d to %0d not yet sent", cursor, error_offset);
        expected = make_cpl_hdr(error_hdr, requester, tag, 0, bytes - error_offset, error_status,
                                error_hdr[CPL_CID_LSB +: 16], lower_address(error_offset));
        diff = cpl_hdr_diff(expected, seen);
        if (diff != "") return {"error completion header:", diff};
        return "";
      end
      if (count == 0) return "successful completion without data";
      if (host_stop > received)
        return $sformatf("bytes %0d to %0d sent, only %0d received", cursor, host_stop, received);
      merged = merged_end(address, bytes, cursor, error_offset);
      if (host_stop > merged)
        return $sformatf("completion %0d to %0d passes the chunk or error end %0d", cursor, host_stop, merged);
      if (strict && host_stop != merged)
        return $sformatf("completion %0d to %0d, merged chunk ends at %0d", cursor, host_stop, merged);
      if (!piece_end_legal(host_stop, merged, has_edge(host_stop)))
        return $sformatf("completion %0d to %0d ends inside a fabric completion", cursor, host_stop);
      expected = host_cpl_hdr(source_for(host_stop), requester, tag, address, bytes, cursor, count, 3'd0);
      diff = cpl_hdr_diff(expected, seen);
      if (diff != "") return $sformatf("header of completion %0d to %0d:%s", cursor, host_stop, diff);
      return "";
    endfunction

    function string host_row(input logic [DATA_BITS-1:0] data);
      logic [63:0] first;
      logic [63:0] stop;
      logic [63:0] row;
      logic [63:0] byte_address;
      first = address + 64'(host_start);
      stop = address + 64'(host_stop);
      row = {first[63:6], 6'd0} + 64'(ROW_BYTES * host_beat);
      host_beat++;
      for (int lane = 0; lane < DATA_BYTES; lane++) begin
        byte_address = row + 64'(lane);
        if (byte_address >= first && byte_address < stop) begin
          if (data[8*lane +: 8] !== data_byte(serial, byte_address))
            return $sformatf("data byte at offset %0d is %h, expected %h", int'(byte_address - address),
                             data[8*lane +: 8], data_byte(serial, byte_address));
        end
      end
      return "";
    endfunction

    // last beat taken: returns 1 when the request is complete at the host
    function bit host_finish();
      host_open = 1'b0;
      host_completions++;
      if (host_error) begin
        done = 1'b1;
      end else begin
        cursor = host_stop;
        if (cursor >= bytes) done = 1'b1;
      end
      return done;
    endfunction

  endclass

endpackage
