`timescale 1ns/1fs

module switchover_tb;

  import trm_pkg::*;

  localparam real PERIOD_A = 1.0;
  localparam real PERIOD_B = 1.6;
  localparam real PERIOD_RING = 10.0;
  localparam real PERIOD_SCAN = 10.0;
  localparam real DRIVE_NS = 0.1;
  localparam real SAMPLE_NS = 0.02;
  localparam real RING_DRIVE_NS = 0.5;
  localparam real SWITCH_WAIT_NS = 16.0;
  localparam real SWITCH_LIMIT_NS = 7.8;
  localparam real RING_RESET_NS = 40.0;
  localparam int CORE_RESET_CYCLES = 4;

  // a reset edge is kept out of the sampling window just before a clock edge
  localparam real EDGE_GUARD_NS = 0.03;

  localparam int SWITCHOVERS = 100;
  localparam int MAX_REQUESTS = 8192;
  localparam int QUEUE_DEPTH = 64;
  localparam int PHASE_BINS = 8;
  localparam int MAX_ERRORS = 10;

  // at most 12 requests of up to 256 bytes are live, so they hold at most 24 of the 30 slots and
  // every chunk must leave merged
  localparam int MAX_LIVE = 12;
  localparam int MAX_BYTES = 256;

  localparam logic [7:0] ORDERED_DOMAINS = 8'h0c;
  localparam logic [15:0] HOLDOFF_UNITS = 16'd1;
  localparam int HOLDOFF_CYCLES = 1024;
  localparam int OLD_WINDOW = 600;
  localparam int RECOVERY_REQUESTS = 3;
  localparam int RECOVERY_LIMIT = 6000;

  // reset events placed on the switchovers
  localparam int EVENT_NONE = 0;
  localparam int EVENT_CORE_TRAFFIC = 1;
  localparam int EVENT_RING_TRAFFIC = 2;
  localparam int EVENT_BOTH_TRAFFIC = 3;
  localparam int EVENT_CORE_PAUSED = 4;
  localparam int EVENT_CORE_AFTER_WAIT = 5;
  localparam int EVENT_RING_WINDOW = 6;
  localparam int EVENT_BOTH_PAUSED = 7;
  localparam int EVENT_KINDS = 8;

  // request states
  localparam int STATE_PENDING = 1;
  localparam int STATE_ACCEPTED = 2;
  localparam int STATE_GRANTED = 3;
  localparam int STATE_DONE = 4;
  localparam int STATE_LOST = 5;

  logic clk_a;
  logic clk_b;
  logic clk_ring;
  logic clk_scan;
  logic core_rst_n;
  logic ring_rst_n;
  logic rate_sel;

  logic xlat_req_valid;
  logic [DOMAINS-1:0] xlat_req_ready;
  logic [2:0] xlat_req_domain;
  logic [REQ_HDR_BITS-1:0] xlat_req_hdr;

  logic fab_req_valid;
  logic fab_req_ready;
  logic [REQ_HDR_BITS-1:0] fab_req_hdr;

  logic fab_cpl_valid;
  logic fab_cpl_ready;
  logic fab_cpl_sop;
  logic fab_cpl_eop;
  logic [CPL_HDR_BITS-1:0] fab_cpl_hdr;
  logic [DATA_BITS-1:0] fab_cpl_data;

  logic host_cpl_valid;
  logic host_cpl_ready;
  logic host_cpl_sop;
  logic host_cpl_eop;
  logic [2:0] host_cpl_domain;
  logic [CPL_HDR_BITS-1:0] host_cpl_hdr;
  logic [DATA_BITS-1:0] host_cpl_data;

  logic [1:0] ring_node_id;
  logic ring_in_valid;
  logic [1:0] ring_in_cmd;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_cmd;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic scan_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  cormorant_trm dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .rate_sel(rate_sel),
    .xlat_req_valid(xlat_req_valid),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_domain(xlat_req_domain),
    .xlat_req_hdr(xlat_req_hdr),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_hdr(fab_req_hdr),
    .fab_cpl_valid(fab_cpl_valid),
    .fab_cpl_ready(fab_cpl_ready),
    .fab_cpl_sop(fab_cpl_sop),
    .fab_cpl_eop(fab_cpl_eop),
    .fab_cpl_hdr(fab_cpl_hdr),
    .fab_cpl_data(fab_cpl_data),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_sop(host_cpl_sop),
    .host_cpl_eop(host_cpl_eop),
    .host_cpl_domain(host_cpl_domain),
    .host_cpl_hdr(host_cpl_hdr),
    .host_cpl_data(host_cpl_data),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock nets inside the elaborated design
  wire rate_clock = dut.\u_rate_mux.clk_out ;
  wire core_clock = dut.\u_core_reset.clk ;
  wire rate_enable0 = dut.\u_rate_mux.enable0 ;
  wire rate_enable1 = dut.\u_rate_mux.enable1 ;
  wire test_enable0 = dut.\u_test_mux.enable0 ;
  wire test_enable1 = dut.\u_test_mux.enable1 ;

  logic monitor_armed;

  clock_monitor #(
    .NAME("rate mux output")
  ) u_rate_monitor (
    .clk(rate_clock),
    .armed(monitor_armed)
  );

  clock_monitor #(
    .NAME("core clock")
  ) u_core_monitor (
    .clk(core_clock),
    .armed(monitor_armed)
  );

  // run control

  int unsigned seed;
  int errors;
  longint cycle;
  longint ring_cycle;
  event core_tick;
  event ring_tick;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  logic [63:0] rng;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // uniform delay with femtosecond resolution
  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random32() % 32'd1000000) / 1.0e6;
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;
    x = a * 32'h9e37_79b1 + b * 32'h7f4a_7c15 + 32'h2545_f491;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // clocks: clk_b runs slightly off 1.6 ns, so its phase against clk_a drifts through the run

  bit clocks_on;
  real period_b;
  real phase_a;
  real phase_b;
  real phase_ring;
  real phase_scan;
  realtime rise_a;
  realtime rise_b;
  realtime rise_ring;

  initial begin
    clk_a = 1'b0;
    wait (clocks_on);
    #(phase_a);
    forever begin
      clk_a = 1'b1;
      rise_a = $realtime;
      #(PERIOD_A / 2.0);
      clk_a = 1'b0;
      #(PERIOD_A / 2.0);
    end
  end

  initial begin
    clk_b = 1'b0;
    wait (clocks_on);
    #(phase_b);
    forever begin
      clk_b = 1'b1;
      rise_b = $realtime;
      #(period_b / 2.0);
      clk_b = 1'b0;
      #(period_b / 2.0);
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (clocks_on);
    #(phase_ring);
    forever begin
      clk_ring = 1'b1;
      rise_ring = $realtime;
      #(PERIOD_RING / 2.0);
      clk_ring = 1'b0;
      #(PERIOD_RING / 2.0);
    end
  end

  initial begin
    clk_scan = 1'b0;
    wait (clocks_on);
    #(phase_scan);
    forever #(PERIOD_SCAN / 2.0) clk_scan = ~clk_scan;
  end

  // the interface partners run on the clock that rate_sel selects
  bit bench_rate;

  function automatic real core_period();
    return bench_rate ? period_b : PERIOD_A;
  endfunction

  function automatic realtime core_rise();
    return bench_rate ? rise_b : rise_a;
  endfunction

  function automatic real phase_now(input realtime rise, input real period);
    real x;
    x = ($realtime - rise) / period;
    return x - $floor(x);
  endfunction

  function automatic bit near_edge(input realtime moment, input realtime rise, input real period);
    real steps;
    realtime next;
    steps = $ceil((moment - rise) / period);
    next = rise + steps * period;
    return (next - moment) < EDGE_GUARD_NS;
  endfunction

  // delay to a moment at random phase to every clock, outside the guard windows of the named ones
  function automatic real reset_delay(input bit core_side, input bit ring_side);
    real delay;
    realtime moment;
    do begin
      delay = random_ns(0.0, 3.2);
      moment = $realtime + delay;
    end while ((core_side && near_edge(moment, core_rise(), core_period())) ||
               (ring_side && near_edge(moment, rise_ring, PERIOD_RING)));
    return delay;
  endfunction

  // phase coverage

  localparam int SWITCH_A = 0;
  localparam int SWITCH_B = 1;
  localparam int RESET_A = 2;
  localparam int RESET_B = 3;

  bit phase_seen[4][PHASE_BINS];
  bit phase_pair_seen[PHASE_BINS][PHASE_BINS];

  function automatic int phase_bin(input realtime rise, input real period);
    int bin;
    bin = int'($floor(phase_now(rise, period) * PHASE_BINS));
    return (bin >= PHASE_BINS) ? PHASE_BINS - 1 : bin;
  endfunction

  function automatic void record_switch_phase();
    phase_seen[SWITCH_A][phase_bin(rise_a, PERIOD_A)] = 1'b1;
    phase_seen[SWITCH_B][phase_bin(rise_b, period_b)] = 1'b1;
    phase_pair_seen[phase_bin(rise_a, PERIOD_A)][phase_bin(rise_b, period_b)] = 1'b1;
  endfunction

  function automatic void record_reset_phase();
    phase_seen[RESET_A][phase_bin(rise_a, PERIOD_A)] = 1'b1;
    phase_seen[RESET_B][phase_bin(rise_b, period_b)] = 1'b1;
  endfunction

  function automatic int pairs_hit();
    int count;
    count = 0;
    for (int i = 0; i < PHASE_BINS; i++) begin
      for (int j = 0; j < PHASE_BINS; j++) count += phase_pair_seen[i][j];
    end
    return count;
  endfunction

  function automatic int bins_hit(input int kind);
    int count;
    count = 0;
    for (int i = 0; i < PHASE_BINS; i++) count += phase_seen[kind][i];
    return count;
  endfunction

  // requests

  int next_serial;
  int state[MAX_REQUESTS];
  int domain_of[MAX_REQUESTS];
  logic [REQ_HDR_BITS-1:0] header_of[MAX_REQUESTS];
  logic [63:0] address_of[MAX_REQUESTS];
  int bytes_of[MAX_REQUESTS];
  int split_of[MAX_REQUESTS];
  bit ordered_of[MAX_REQUESTS];
  logic [2:0] function_of[MAX_REQUESTS];
  logic [TAG_BITS-1:0] fabric_tag_of[MAX_REQUESTS];
  int context_of[MAX_REQUESTS];
  longint fabric_ready_of[MAX_REQUESTS];
  int fabric_next_of[MAX_REQUESTS];
  int received_of[MAX_REQUESTS];
  int cursor_of[MAX_REQUESTS];
  int mark_of[MAX_REQUESTS];
  bit across_of[MAX_REQUESTS];

  int pending[DOMAINS][QUEUE_DEPTH];
  int pending_head[DOMAINS];
  int pending_count[DOMAINS];
  int accepted[DOMAINS][QUEUE_DEPTH];
  int accepted_head[DOMAINS];
  int accepted_count[DOMAINS];
  int ordered[DOMAINS][QUEUE_DEPTH];
  int ordered_head[DOMAINS];
  int ordered_count[DOMAINS];

  int host_by_tag[1 << TAG_BITS];
  int live_context[CONTEXTS];
  int live_count;
  bit generating;
  bit order_guard;

  function automatic int pending_total();
    int total;
    total = 0;
    for (int d = 0; d < DOMAINS; d++) total += pending_count[d];
    return total;
  endfunction

  function automatic void new_request();
    int serial;
    int domain;
    int bytes;
    int offset;
    logic [63:0] address;
    logic [REQ_HDR_BITS-1:0] hdr;
    if (next_serial >= MAX_REQUESTS) return;
    serial = next_serial;
    next_serial++;
    domain = random_range(0, DOMAINS - 1);
    if (pending_count[domain] >= QUEUE_DEPTH) return;
    bytes = chance(50) ? 4 * random_range(1, 16) : 4 * random_range(17, MAX_BYTES / 4);
    offset = chance(40) ? 64 * random_range(0, (4096 - bytes) / 64) : 4 * random_range(0, (4096 - bytes) / 4);
    address = {random32(), random32()};
    address[11:0] = 12'(offset);
    hdr = {random32(), random32(), random32(), random32(), random32()};
    hdr[REQ_LEN_LSB +: 10] = 10'(bytes / 4);
    hdr[REQ_RID_LSB +: 16] = 16'(random32());
    hdr[REQ_TAG_LSB +: TAG_BITS] = TAG_BITS'(serial);
    hdr[95:64] = address[63:32];
    hdr[REQ_ADDR_LSB +: 30] = address[31:2];
    hdr[REQ_FBE_LSB +: 4] = 4'hf;
    hdr[REQ_LBE_LSB +: 4] = (bytes == 4) ? 4'h0 : 4'hf;
    state[serial] = STATE_PENDING;
    domain_of[serial] = domain;
    header_of[serial] = hdr;
    address_of[serial] = address;
    bytes_of[serial] = bytes;
    split_of[serial] = random_range(0, 3);
    ordered_of[serial] = 1'b0;
    context_of[serial] = -1;
    fabric_next_of[serial] = 0;
    received_of[serial] = 0;
    cursor_of[serial] = 0;
    across_of[serial] = 1'b0;
    pending[domain][(pending_head[domain] + pending_count[domain]) % QUEUE_DEPTH] = serial;
    pending_count[domain]++;
  endfunction

  // the fabric cuts a request into completions at these offsets
  function automatic int piece_stop(input int serial, input int start);
    int base;
    int first;
    int stop;
    base = int'(address_of[serial][11:0]);
    first = base + start;
    case (split_of[serial])
      0: stop = (first / 64 + 1) * 64;
      1: stop = base + bytes_of[serial];
      2: stop = first + 4 * (1 + int'(mix(serial, start) % 24));
      default: stop = first + 64;
    endcase
    stop = stop - base;
    return (stop < bytes_of[serial]) ? stop : bytes_of[serial];
  endfunction

  // start of the fabric completion that carries the byte before offset stop
  function automatic int source_start(input int serial, input int stop);
    int start;
    int next;
    start = 0;
    for (int i = 0; i < 4096; i++) begin
      next = piece_stop(serial, start);
      if (next >= stop) return start;
      start = next;
    end
    return start;
  endfunction

  function automatic int chunk_end(input int serial, input int offset);
    int base;
    int stop;
    base = int'(address_of[serial][11:0]);
    stop = ((base + offset) / 256 + 1) * 256 - base;
    return (stop < bytes_of[serial]) ? stop : bytes_of[serial];
  endfunction

  function automatic int row_count(input int serial, input int start, input int stop);
    int first;
    first = int'(address_of[serial][11:0]) + start;
    return (first + stop - start - 1) / 64 - first / 64 + 1;
  endfunction

  function automatic logic [7:0] data_byte(input int serial, input logic [63:0] address);
    return 8'(mix(32'(serial) ^ 32'h6d2b_79f5, address[31:0]) >> 8);
  endfunction

  // one 64-byte row of bytes [start, stop), with noise on the other lanes
  function automatic logic [DATA_BITS-1:0] row_data(input int serial, input int start, input int stop, input int row);
    logic [DATA_BITS-1:0] data;
    logic [63:0] first;
    logic [63:0] row_address;
    logic [63:0] byte_address;
    first = address_of[serial] + 64'(start);
    row_address = {first[63:6], 6'd0} + 64'(64 * row);
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      byte_address = row_address + 64'(lane);
      if (byte_address >= first && byte_address < address_of[serial] + 64'(stop)) begin
        data[8*lane +: 8] = data_byte(serial, byte_address);
      end else begin
        data[8*lane +: 8] = 8'(random32());
      end
    end
    return data;
  endfunction

  function automatic logic [CPL_HDR_BITS-1:0] cpl_header(input logic [CPL_HDR_BITS-1:0] filler,
                                                         input logic [15:0] requester,
                                                         input logic [TAG_BITS-1:0] tag, input int bytes,
                                                         input int remaining, input logic [15:0] completer,
                                                         input logic [6:0] lower_address);
    logic [CPL_HDR_BITS-1:0] hdr;
    hdr = filler;
    hdr[CPL_LEN_LSB +: 10] = 10'(bytes / 4);
    hdr[CPL_DATA_BIT] = 1'b1;
    hdr[CPL_RID_LSB +: 16] = requester;
    hdr[CPL_TAG_LSB +: TAG_BITS] = tag;
    hdr[CPL_BCOUNT_LSB +: 13] = 13'(remaining);
    hdr[CPL_STATUS_LSB +: 3] = 3'd0;
    hdr[CPL_CID_LSB +: 16] = completer;
    hdr[CPL_LADDR_LSB +: 7] = lower_address;
    return hdr;
  endfunction

  function automatic logic [CPL_HDR_BITS-1:0] piece_filler(input int serial, input int start);
    return {mix(serial, 4 * start), mix(serial, 4 * start + 1), mix(serial, 4 * start + 2), mix(serial, 4 * start + 3)};
  endfunction

  function automatic logic [6:0] lower_address(input int serial, input int offset);
    logic [63:0] start;
    start = address_of[serial] + 64'(offset);
    return start[6:0];
  endfunction

  function automatic logic [CPL_HDR_BITS-1:0] fabric_header(input int serial, input int start, input int stop);
    logic [CPL_HDR_BITS-1:0] filler;
    filler = piece_filler(serial, start);
    return cpl_header(filler, {8'd0, 5'd0, function_of[serial]}, fabric_tag_of[serial], stop - start,
                      bytes_of[serial] - start, filler[CPL_CID_LSB +: 16], lower_address(serial, start));
  endfunction

  // the host completion that must carry bytes [start, stop) of a request
  function automatic logic [CPL_HDR_BITS-1:0] host_header(input int serial, input int start, input int stop);
    logic [CPL_HDR_BITS-1:0] filler;
    filler = piece_filler(serial, source_start(serial, stop));
    return cpl_header(filler, header_of[serial][REQ_RID_LSB +: 16], header_of[serial][REQ_TAG_LSB +: TAG_BITS],
                      stop - start, bytes_of[serial] - start, filler[CPL_CID_LSB +: 16],
                      lower_address(serial, start));
  endfunction

  // reset bookkeeping

  int mark;
  int done_since_mark;
  longint release_cycle;
  longint old_deadline;
  longint expect_dropped;
  longint dropped_total;
  int edges_since_release;
  bit watch_release;

  always @(posedge core_clock) begin
    if (edges_since_release < 1000) edges_since_release++;
  end

  // translation unit port

  int xlat_offer;

  function automatic void xlat_idle();
    xlat_req_valid = 1'b0;
    xlat_req_domain = 3'(random32());
    xlat_req_hdr = {random32(), random32(), random32(), random32(), random32()};
    xlat_offer = -1;
  endfunction

  function automatic void xlat_drive();
    int choices[DOMAINS];
    int count;
    int d;
    count = 0;
    for (int i = 0; i < DOMAINS; i++) begin
      if (xlat_req_ready[i] === 1'b1 && pending_count[i] > 0 && !(order_guard && ORDERED_DOMAINS[i])) begin
        choices[count] = i;
        count++;
      end
    end
    if (count == 0 || !chance(90)) begin
      xlat_idle();
      return;
    end
    d = choices[random_range(0, count - 1)];
    xlat_offer = pending[d][pending_head[d]];
    xlat_req_valid = 1'b1;
    xlat_req_domain = 3'(d);
    xlat_req_hdr = header_of[xlat_offer];
  endfunction

  function automatic void xlat_accept();
    int d;
    int serial;
    d = int'(xlat_req_domain);
    serial = xlat_offer;
    if (serial < 0 || pending_count[d] == 0 || pending[d][pending_head[d]] != serial) begin
      fail("bench: translation unit offer lost");
      return;
    end
    pending_head[d] = (pending_head[d] + 1) % QUEUE_DEPTH;
    pending_count[d]--;
    state[serial] = STATE_ACCEPTED;
    ordered_of[serial] = ORDERED_DOMAINS[d];
    mark_of[serial] = mark;
    accepted[d][(accepted_head[d] + accepted_count[d]) % QUEUE_DEPTH] = serial;
    accepted_count[d]++;
    if (ordered_of[serial]) begin
      ordered[d][(ordered_head[d] + ordered_count[d]) % QUEUE_DEPTH] = serial;
      ordered_count[d]++;
    end
    host_by_tag[int'(header_of[serial][REQ_TAG_LSB +: TAG_BITS])] = serial;
    live_count++;
  endfunction

  // fabric request port

  int fabric_jobs[$];

  function automatic void fab_req_accept();
    logic [REQ_HDR_BITS-1:0] expected;
    logic [2:0] func;
    logic [TAG_BITS-1:0] tag;
    int serial;
    int found;
    int ctx;
    func = fab_req_hdr[REQ_RID_LSB +: 3];
    tag = fab_req_hdr[REQ_TAG_LSB +: TAG_BITS];
    found = -1;
    for (int d = 0; d < DOMAINS && found < 0; d++) begin
      if (accepted_count[d] > 0) begin
        serial = accepted[d][accepted_head[d]];
        expected = header_of[serial];
        expected[REQ_RID_LSB +: 16] = {8'd0, 5'd0, 3'(d)};
        expected[REQ_TAG_LSB +: TAG_BITS] = tag;
        if (expected === fab_req_hdr) found = d;
      end
    end
    if (found < 0) begin
      fail($sformatf("fabric request matches no accepted request: %h", fab_req_hdr));
      return;
    end
    serial = accepted[found][accepted_head[found]];
    accepted_head[found] = (accepted_head[found] + 1) % QUEUE_DEPTH;
    accepted_count[found]--;
    if (cycle - release_cycle < HOLDOFF_CYCLES)
      fail($sformatf("request %0d granted %0d cycles after the core reset, inside the hold-off", serial,
                     cycle - release_cycle));
    if (tag_of(func, tag[TAG_BITS-1 -: GEN_BITS], tag[SET_BITS], set_of_tag(func, tag)) !== tag)
      fail($sformatf("malformed tag %h on function %0d", tag, func));
    ctx = int'(ctx_of(tag[SET_BITS], set_of_tag(func, tag)));
    if (live_context[ctx] >= 0)
      fail($sformatf("context %0d granted to request %0d while request %0d holds it", ctx, serial, live_context[ctx]));
    live_context[ctx] = serial;
    context_of[serial] = ctx;
    state[serial] = STATE_GRANTED;
    function_of[serial] = func;
    fabric_tag_of[serial] = tag;
    fabric_ready_of[serial] = cycle + longint'(random_range(10, 150));
    fabric_jobs.push_back(serial);
  endfunction

  // fabric completion port

  int fab_serial;
  int fab_start;
  int fab_stop;
  int fab_beats;
  int fab_beat;
  bit fab_old;
  bit fab_offering;
  logic [CPL_HDR_BITS-1:0] fab_header;

  function automatic void fab_cpl_idle();
    fab_cpl_valid = 1'b0;
    fab_cpl_sop = 1'(random32());
    fab_cpl_eop = 1'(random32());
    fab_cpl_hdr = {random32(), random32(), random32(), random32()};
    fab_cpl_data = '0;
  endfunction

  // completions of requests lost in a core reset go first, and only shortly after its release
  function automatic bit fabric_next();
    int picks[8];
    int count;
    int index;
    int serial;
    index = 0;
    while (index < fabric_jobs.size()) begin
      serial = fabric_jobs[index];
      if (state[serial] == STATE_LOST && cycle > old_deadline) begin
        fabric_jobs.delete(index);
      end else begin
        index++;
      end
    end
    count = 0;
    for (int i = 0; i < fabric_jobs.size() && count < 8; i++) begin
      serial = fabric_jobs[i];
      if (state[serial] == STATE_LOST) begin
        picks[0] = i;
        count = 1;
        break;
      end
      if (fabric_ready_of[serial] <= cycle && count < 6) begin
        picks[count] = i;
        count++;
      end
    end
    if (count == 0) return 1'b0;
    index = picks[random_range(0, count - 1)];
    serial = fabric_jobs[index];
    fab_serial = serial;
    fab_old = (state[serial] == STATE_LOST);
    fab_start = fabric_next_of[serial];
    fab_stop = piece_stop(serial, fab_start);
    fab_beats = row_count(serial, fab_start, fab_stop);
    fab_beat = 0;
    fab_header = fabric_header(serial, fab_start, fab_stop);
    fabric_next_of[serial] = fab_stop;
    if (fab_stop >= bytes_of[serial]) fabric_jobs.delete(index);
    return 1'b1;
  endfunction

  function automatic void fab_cpl_drive(input bit stopping);
    if (fab_offering) return;
    if (stopping) begin
      fab_cpl_idle();
      return;
    end
    if (fab_serial < 0 && !fabric_next()) begin
      fab_cpl_idle();
      return;
    end
    if (chance(5)) begin
      fab_cpl_idle();
      return;
    end
    fab_cpl_valid = 1'b1;
    fab_cpl_sop = (fab_beat == 0);
    fab_cpl_eop = (fab_beat == fab_beats - 1);
    fab_cpl_hdr = (fab_beat == 0) ? fab_header : {random32(), random32(), random32(), random32()};
    fab_cpl_data = row_data(fab_serial, fab_start, fab_stop, fab_beat);
    fab_offering = 1'b1;
  endfunction

  function automatic void fab_cpl_taken();
    if (fab_beat == 0) begin
      if (fab_old) begin
        expect_dropped++;
        dropped_total++;
      end else begin
        received_of[fab_serial] = fab_stop;
      end
    end
    fab_beat++;
    fab_offering = 1'b0;
    if (fab_beat == fab_beats) fab_serial = -1;
  endfunction

  // host port

  int host_serial;
  int host_start;
  int host_stop;
  int host_beats;
  int host_beat;
  longint host_completions;
  longint host_bytes;
  longint across_completions;
  longint requests_done;
  longint requests_lost;

  function automatic void request_done(input int serial);
    int d;
    d = domain_of[serial];
    state[serial] = STATE_DONE;
    host_by_tag[int'(header_of[serial][REQ_TAG_LSB +: TAG_BITS])] = -1;
    live_context[context_of[serial]] = -1;
    if (ordered_of[serial]) begin
      ordered_head[d] = (ordered_head[d] + 1) % QUEUE_DEPTH;
      ordered_count[d]--;
    end
    live_count--;
    requests_done++;
    if (mark_of[serial] == mark) done_since_mark++;
  endfunction

  function automatic void host_begin();
    logic [CPL_HDR_BITS-1:0] expected;
    int tag;
    int serial;
    int d;
    tag = int'(host_cpl_hdr[CPL_TAG_LSB +: TAG_BITS]);
    serial = host_by_tag[tag];
    host_serial = -2;
    if (serial < 0) begin
      fail($sformatf("host completion for no outstanding request: tag %h domain %0d", tag, host_cpl_domain));
      return;
    end
    d = domain_of[serial];
    if (state[serial] != STATE_GRANTED) begin
      fail($sformatf("host completion for request %0d before its fabric request", serial));
      return;
    end
    if (ordered_of[serial] && ordered[d][ordered_head[d]] != serial)
      fail($sformatf("ordered request %0d of domain %0d completes ahead of request %0d", serial, d,
                     ordered[d][ordered_head[d]]));
    if (int'(host_cpl_domain) != d) fail($sformatf("request %0d: host_cpl_domain %0d, expected %0d", serial, host_cpl_domain, d));
    host_start = cursor_of[serial];
    host_stop = chunk_end(serial, host_start);
    if (host_stop > received_of[serial])
      fail($sformatf("request %0d: bytes %0d to %0d sent, only %0d received", serial, host_start, host_stop,
                     received_of[serial]));
    expected = host_header(serial, host_start, host_stop);
    if (host_cpl_hdr !== expected)
      fail($sformatf("request %0d bytes %0d to %0d: header %h, expected %h", serial, host_start, host_stop,
                     host_cpl_hdr, expected));
    host_serial = serial;
    host_beats = row_count(serial, host_start, host_stop);
    host_beat = 0;
    host_completions++;
    if (across_of[serial]) across_completions++;
  endfunction

  function automatic void host_take();
    logic [63:0] first;
    logic [63:0] stop;
    logic [63:0] row_address;
    logic [63:0] byte_address;
    int serial;
    if (host_cpl_sop) begin
      if (host_serial != -1) fail("host sop inside a completion");
      host_begin();
    end else if (host_serial == -1) begin
      fail("host beat without sop");
      return;
    end
    if (host_serial < 0) begin
      if (host_cpl_eop) host_serial = -1;
      return;
    end
    serial = host_serial;
    first = address_of[serial] + 64'(host_start);
    stop = address_of[serial] + 64'(host_stop);
    row_address = {first[63:6], 6'd0} + 64'(64 * host_beat);
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      byte_address = row_address + 64'(lane);
      if (byte_address >= first && byte_address < stop && host_cpl_data[8*lane +: 8] !== data_byte(serial, byte_address)) begin
        fail($sformatf("request %0d: data byte at offset %0d is %h, expected %h", serial,
                       int'(byte_address - address_of[serial]), host_cpl_data[8*lane +: 8],
                       data_byte(serial, byte_address)));
        break;
      end
    end
    host_beat++;
    if (int'(host_cpl_domain) != domain_of[serial]) fail($sformatf("host_cpl_domain changed inside request %0d", serial));
    if (host_cpl_eop != (host_beat == host_beats))
      fail($sformatf("request %0d: eop %0b on beat %0d of %0d", serial, host_cpl_eop, host_beat, host_beats));
    if (host_cpl_eop || host_beat >= host_beats) begin
      host_serial = -1;
      host_bytes += host_stop - host_start;
      cursor_of[serial] = host_stop;
      if (host_stop >= bytes_of[serial]) request_done(serial);
    end
  endfunction

  // core ports: drive after each edge of the selected clock, observe just before the next

  bit pause_request;
  bit paused;
  bit switching;

  // a beat offered to a partner that holds its ready low must stay as it is
  bit host_held;
  bit request_held;
  logic [CPL_HDR_BITS+DATA_BITS+4:0] host_beat_held;
  logic [REQ_HDR_BITS-1:0] request_header_held;
  longint held_checks;

  function automatic logic [CPL_HDR_BITS+DATA_BITS+4:0] host_beat_now();
    return {host_cpl_sop, host_cpl_eop, host_cpl_domain, host_cpl_sop ? host_cpl_hdr : '0, host_cpl_data};
  endfunction

  function automatic void check_held();
    if (host_held) begin
      held_checks++;
      if (host_cpl_valid !== 1'b1) begin
        fail("host_cpl_valid fell without a transfer");
      end else if (host_beat_now() !== host_beat_held) begin
        fail("host completion beat changed while host_cpl_ready was low");
      end
    end
    if (request_held) begin
      held_checks++;
      if (fab_req_valid !== 1'b1) begin
        fail("fab_req_valid fell without a transfer");
      end else if (fab_req_hdr !== request_header_held) begin
        fail("fab_req_hdr changed while fab_req_ready was low");
      end
    end
    host_held = host_cpl_valid === 1'b1 && !host_cpl_ready;
    host_beat_held = host_beat_now();
    request_held = fab_req_valid === 1'b1 && !fab_req_ready;
    request_header_held = fab_req_hdr;
  endfunction

  function automatic void core_drive();
    if (!core_rst_n) begin
      xlat_idle();
      fab_offering = 1'b0;
      fab_cpl_idle();
      fab_req_ready = 1'b0;
      host_cpl_ready = 1'b0;
      return;
    end
    if (generating && live_count + pending_total() < MAX_LIVE) new_request();
    if (pause_request) begin
      xlat_idle();
      fab_cpl_drive(1'b1);
      if (!fab_offering) begin
        fab_req_ready = 1'b0;
        host_cpl_ready = 1'b0;
        paused = 1'b1;
      end
      return;
    end
    paused = 1'b0;
    xlat_drive();
    fab_cpl_drive(1'b0);
    fab_req_ready = chance(90);
    host_cpl_ready = chance(90);
  endfunction

  function automatic void core_observe();
    bit selected;
    if (!core_rst_n) begin
      if (xlat_req_ready !== '0) fail($sformatf("xlat_req_ready %b in core reset", xlat_req_ready));
      if (fab_cpl_ready !== 1'b0) fail("fab_cpl_ready high in core reset");
      if (fab_req_valid !== 1'b0) fail("fab_req_valid high in core reset");
      if (host_cpl_valid !== 1'b0) fail("host_cpl_valid high in core reset");
      host_held = 1'b0;
      request_held = 1'b0;
      return;
    end
    check_held();
    // the first port to open after a core reset; a switchover that follows the release may still run
    if (watch_release && (xlat_req_ready !== '0 || fab_cpl_ready !== 1'b0 || fab_req_valid !== 1'b0 ||
                          host_cpl_valid !== 1'b0)) begin
      selected = switching || ((rate_sel ? rate_enable1 : rate_enable0) === 1'b1 && test_enable0 === 1'b1);
      if (edges_since_release < 2 || !selected)
        fail($sformatf("port open %0d core edges after the reset release, selected enable %0b", edges_since_release,
                       selected));
      watch_release = 1'b0;
    end
    if (xlat_req_valid && xlat_req_ready[xlat_req_domain] === 1'b1) xlat_accept();
    if (fab_req_valid === 1'b1 && fab_req_ready) fab_req_accept();
    if (fab_cpl_valid && fab_cpl_ready === 1'b1) fab_cpl_taken();
    if (host_cpl_valid === 1'b1 && host_cpl_ready) host_take();
  endfunction

  bit ports_on;

  initial begin
    wait (ports_on);
    forever begin
      if (bench_rate) begin
        @(posedge clk_b);
      end else begin
        @(posedge clk_a);
      end
      cycle++;
      #(DRIVE_NS);
      core_drive();
      -> core_tick;
      #(core_period() - DRIVE_NS - SAMPLE_NS);
      core_observe();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  // register ring

  logic [1:0] node_id;
  bit ring_busy;
  bit ring_sent;
  bit ring_done;
  bit ring_answered;
  int ring_age;
  int ring_edges;
  logic [1:0] ring_cmd;
  logic [15:0] ring_addr;
  logic [31:0] ring_data;
  logic [31:0] ring_answer;

  initial begin
    wait (ports_on);
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      if (ring_rst_n && ring_edges < 1000) ring_edges++;
      #(RING_DRIVE_NS);
      ring_in_valid = 1'b0;
      ring_in_cmd = 2'(random32());
      ring_in_addr = 16'(random32());
      ring_in_data = random32();
      if (ring_busy && !ring_sent && !ring_done && ring_rst_n && ring_edges >= 3) begin
        ring_in_valid = 1'b1;
        ring_in_cmd = ring_cmd;
        ring_in_addr = ring_addr;
        ring_in_data = ring_data;
        ring_sent = 1'b1;
        ring_age = 0;
      end
      -> ring_tick;
      #(PERIOD_RING - RING_DRIVE_NS - SAMPLE_NS);
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
        if (ring_sent) begin
          ring_sent = 1'b0;
          ring_answered = 1'b0;
          ring_done = 1'b1;
        end
      end else if (ring_sent && ring_age == 1) begin
        ring_sent = 1'b0;
        ring_answered = (ring_out_valid === 1'b1 && ring_out_cmd == RING_RESP && ring_out_addr == ring_addr);
        ring_answer = ring_out_data;
        ring_done = 1'b1;
        if (!ring_answered) fail($sformatf("ring flit to %h not answered in the next cycle", ring_addr));
      end else if (ring_out_valid === 1'b1) begin
        fail($sformatf("ring flit %0d %h from nowhere", ring_out_cmd, ring_out_addr));
      end
      if (ring_sent) ring_age++;
    end
  end

  task automatic ring_access(input logic [1:0] cmd, input logic [7:0] offset, input logic [31:0] data,
                             output logic [31:0] value, output bit answered);
    wait (!ring_busy);
    ring_cmd = cmd;
    ring_addr = {node_id, 6'd0, offset};
    ring_data = data;
    ring_done = 1'b0;
    ring_busy = 1'b1;
    wait (ring_done);
    value = ring_answer;
    answered = ring_answered;
    ring_busy = 1'b0;
    ring_done = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] value;
    bit answered;
    ring_access(RING_WRITE, offset, data, value, answered);
    if (answered && value !== data) fail($sformatf("ring write of %h to %h answered %h", data, offset, value));
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] value);
    bit answered;
    ring_access(RING_READ, offset, 32'(random32()), value, answered);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic program_ring();
    ring_write(REG_HOLDOFF, {16'd0, HOLDOFF_UNITS});
    ring_write(REG_ORDER_EN, {24'd0, ORDERED_DOMAINS});
  endtask

  task automatic check_counters(input string what);
    logic [31:0] unexpected;
    logic [31:0] dropped;
    wait_ring_cycles(25);
    ring_read(REG_UNEXPECTED, unexpected);
    ring_read(REG_HOLDOFF_DROPPED, dropped);
    if (unexpected !== 32'd0) fail($sformatf("%s: UNEXPECTED reads %0d", what, unexpected));
    if (dropped !== 32'(expect_dropped))
      fail($sformatf("%s: HOLDOFF_DROPPED reads %0d, %0d old completions were sent", what, dropped, expect_dropped));
  endtask

  // resets

  int core_resets[2];
  int ring_resets[2];
  int both_resets[2];
  int resets_by_event[EVENT_KINDS];
  real shortest_core_reset_cycles;

  // a core reset loses every request that the block has taken and not completed
  function automatic void core_reset_model();
    int serial;
    for (serial = 0; serial < next_serial; serial++) begin
      if (state[serial] == STATE_ACCEPTED || state[serial] == STATE_GRANTED) begin
        state[serial] = STATE_LOST;
        requests_lost++;
      end
    end
    for (int t = 0; t < (1 << TAG_BITS); t++) host_by_tag[t] = -1;
    for (int c = 0; c < CONTEXTS; c++) live_context[c] = -1;
    for (int d = 0; d < DOMAINS; d++) begin
      accepted_count[d] = 0;
      ordered_count[d] = 0;
    end
    live_count = 0;
    host_serial = -1;
    host_held = 1'b0;
    request_held = 1'b0;
    fab_serial = -1;
    fab_offering = 1'b0;
    fab_cpl_valid = 1'b0;
    old_deadline = 64'h7fff_ffff_ffff_ffff;
    release_cycle = 64'h7fff_ffff_ffff_ffff;
    expect_dropped = 0;
    mark++;
    done_since_mark = 0;
  endfunction

  function automatic void core_release_model();
    release_cycle = cycle;
    old_deadline = cycle + OLD_WINDOW;
    edges_since_release = 0;
    watch_release = 1'b1;
  endfunction

  task automatic check_ports_closed(input string what);
    #(0.001);
    if (xlat_req_ready !== '0 || fab_cpl_ready !== 1'b0 || fab_req_valid !== 1'b0 || host_cpl_valid !== 1'b0)
      fail($sformatf("%s: ports still open 1 ps after core_rst_n fell", what));
  endtask

  // core reset at the minimum length of the selected clock, or up to one cycle longer
  task automatic core_reset(input int event_kind);
    real length;
    #(reset_delay(1'b1, 1'b0));
    record_reset_phase();
    core_rst_n = 1'b0;
    core_reset_model();
    core_resets[bench_rate]++;
    resets_by_event[event_kind]++;
    check_ports_closed("core reset");
    length = real'(CORE_RESET_CYCLES) * core_period() + random_ns(0.0, core_period());
    if (length / core_period() < shortest_core_reset_cycles) shortest_core_reset_cycles = length / core_period();
    #(length - 0.001);
    core_rst_n = 1'b1;
    core_release_model();
  endtask

  task automatic ring_reset(input int event_kind);
    wait (!ring_busy);
    #(reset_delay(1'b0, 1'b1));
    order_guard = 1'b1;
    record_reset_phase();
    ring_rst_n = 1'b0;
    ring_edges = 0;
    ring_resets[bench_rate]++;
    resets_by_event[event_kind]++;
    #(RING_RESET_NS + random_ns(0.0, PERIOD_RING));
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    program_ring();
    wait_ring_cycles(25);
    mark++;
    done_since_mark = 0;
    order_guard = 1'b0;
  endtask

  // both asserted together; the core leaves reset at its minimum, or after the ring is programmed
  task automatic both_reset(input int event_kind);
    real length;
    bit core_first;
    wait (!ring_busy);
    #(reset_delay(1'b1, 1'b1));
    order_guard = 1'b1;
    record_reset_phase();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_edges = 0;
    core_reset_model();
    both_resets[bench_rate]++;
    resets_by_event[event_kind]++;
    check_ports_closed("both resets");
    core_first = chance(50);
    length = real'(CORE_RESET_CYCLES) * core_period() + random_ns(0.0, core_period());
    if (length / core_period() < shortest_core_reset_cycles) shortest_core_reset_cycles = length / core_period();
    if (core_first) begin
      #(length - 0.001);
      core_rst_n = 1'b1;
      core_release_model();
      #(RING_RESET_NS - length + random_ns(0.0, PERIOD_RING));
      ring_rst_n = 1'b1;
      wait_ring_cycles(4);
      program_ring();
    end else begin
      #(RING_RESET_NS + random_ns(0.0, PERIOD_RING) - 0.001);
      ring_rst_n = 1'b1;
      wait_ring_cycles(4);
      program_ring();
      #(reset_delay(1'b1, 1'b0));
      core_rst_n = 1'b1;
      core_release_model();
    end
    wait_ring_cycles(25);
    order_guard = 1'b0;
  endtask

  task automatic any_reset(input int event_kind);
    case (event_kind)
      EVENT_CORE_TRAFFIC, EVENT_CORE_PAUSED, EVENT_CORE_AFTER_WAIT: core_reset(event_kind);
      EVENT_RING_TRAFFIC, EVENT_RING_WINDOW: ring_reset(event_kind);
      default: both_reset(event_kind);
    endcase
  endtask

  // after a reset the block must take, grant and complete new requests
  task automatic recover(input int event_kind);
    int waited;
    waited = 0;
    while (done_since_mark < RECOVERY_REQUESTS && waited < RECOVERY_LIMIT) begin
      @(core_tick);
      waited++;
    end
    if (done_since_mark < RECOVERY_REQUESTS)
      fail($sformatf("only %0d new requests completed in %0d cycles after a reset (event %0d)", done_since_mark,
                     RECOVERY_LIMIT, event_kind));
    if (event_kind != EVENT_RING_TRAFFIC && event_kind != EVENT_RING_WINDOW) check_counters("after a core reset");
  endtask

  // switchovers

  int schedule[SWITCHOVERS];
  int to_reduced;
  int to_fast;
  longint outstanding_total;
  int outstanding_least;
  int owed_least;
  longint held_total;
  int split_completions;
  real longest_switch;
  realtime switch_time;
  bit switch_watch;
  bit switch_seen;

  // first core clock edge from the new input after rate_sel changes
  always @(posedge core_clock) begin
    if (switch_watch && (rate_sel ? rate_enable1 : rate_enable0) === 1'b1) begin
      switch_watch = 1'b0;
      switch_seen = 1'b1;
      if ($realtime - switch_time > longest_switch) longest_switch = $realtime - switch_time;
      if ($realtime - switch_time > SWITCH_LIMIT_NS)
        fail($sformatf("first edge of the new clock %0.3f ns after rate_sel changed", $realtime - switch_time));
    end
  end

  function automatic void mark_outstanding();
    int outstanding;
    int owed;
    int held;
    outstanding = 0;
    owed = 0;
    held = 0;
    for (int serial = 0; serial < next_serial; serial++) begin
      if (state[serial] == STATE_GRANTED) begin
        across_of[serial] = 1'b1;
        outstanding++;
        if (fabric_next_of[serial] < bytes_of[serial]) owed++;
        if (received_of[serial] > cursor_of[serial]) held++;
      end
    end
    outstanding_total += outstanding;
    held_total += held;
    if (outstanding < outstanding_least) outstanding_least = outstanding;
    if (owed < owed_least) owed_least = owed;
    if (owed == 0) fail("switchover with no completion owed by the fabric");
  endfunction

  // the ring port keeps working while the core clock switches
  int ring_reads;

  task automatic ring_id_read();
    logic [31:0] value;
    bit answered;
    ring_access(RING_READ, REG_ID, 32'(random32()), value, answered);
    if (!answered) fail("ring read of ID dropped during a switchover");
    else if (value !== ID_VALUE) fail($sformatf("ring read of ID during a switchover returned %h", value));
    ring_reads++;
  endtask

  function automatic int owed_now();
    int owed;
    owed = 0;
    for (int serial = 0; serial < next_serial; serial++) begin
      if (state[serial] == STATE_GRANTED && fabric_next_of[serial] < bytes_of[serial]) owed++;
    end
    return owed;
  endfunction

  task automatic switchover(input int event_kind);
    bit old_rate;

    // traffic stops at all four core ports
    pause_request = 1'b1;
    wait (paused);
    mark_outstanding();
    if (fab_serial >= 0 && fab_beat > 0) split_completions++;
    if (event_kind == EVENT_CORE_PAUSED || event_kind == EVENT_BOTH_PAUSED) begin
      any_reset(event_kind);
      #(random_ns(1.0, 20.0));
    end

    // partners and rate_sel move to the other clock
    #(random_ns(0.0, 8.0));
    old_rate = rate_sel;
    record_switch_phase();
    switch_time = $realtime;
    switch_seen = 1'b0;
    switch_watch = 1'b1;
    rate_sel = !old_rate;
    bench_rate = !old_rate;
    switching = 1'b1;
    if (old_rate) begin
      to_fast++;
    end else begin
      to_reduced++;
    end

    // wait with core_rst_n high and rate_sel steady
    if (event_kind == EVENT_RING_WINDOW) begin
      fork
        begin
          #(random_ns(0.0, SWITCH_WAIT_NS - 0.5));
          ring_reset(event_kind);
        end
        #(SWITCH_WAIT_NS);
      join
    end else begin
      fork
        ring_id_read();
      join_none
      #(SWITCH_WAIT_NS);
    end
    switching = 1'b0;
    if (!switch_seen) fail("no edge of the new clock within the switchover wait");
    if ((rate_sel ? rate_enable1 : rate_enable0) !== 1'b1 || (rate_sel ? rate_enable0 : rate_enable1) !== 1'b0)
      fail($sformatf("rate mux enables %b%b after the wait, rate_sel %0b", rate_enable1, rate_enable0, rate_sel));
    if (test_enable0 !== 1'b1 || test_enable1 !== 1'b0)
      fail($sformatf("test mux enables %b%b after the wait", test_enable1, test_enable0));
    if (event_kind == EVENT_CORE_AFTER_WAIT) any_reset(event_kind);

    // traffic resumes on the new clock
    pause_request = 1'b0;
    wait (!paused);
  endtask

  task automatic traffic_phase(input int length, input int event_kind);
    int reset_at;
    int extra;
    reset_at = -1;
    if (event_kind == EVENT_CORE_TRAFFIC || event_kind == EVENT_RING_TRAFFIC || event_kind == EVENT_BOTH_TRAFFIC)
      reset_at = random_range(20, length - 20);
    for (int i = 0; i < length; i++) begin
      @(core_tick);
      if (i == reset_at) any_reset(event_kind);
    end
    if (reset_at >= 0) recover(event_kind);
    extra = 0;
    while (owed_now() < 2 && extra < 600) begin
      @(core_tick);
      extra++;
    end
  endtask

  // half of each kind of reset event falls on switchovers from fast mode, half on those from reduced mode
  task automatic plan_events();
    int counts[EVENT_KINDS];
    int slot;
    int parity;
    counts[EVENT_NONE] = 0;
    counts[EVENT_CORE_TRAFFIC] = 8;
    counts[EVENT_RING_TRAFFIC] = 4;
    counts[EVENT_BOTH_TRAFFIC] = 4;
    counts[EVENT_CORE_PAUSED] = 4;
    counts[EVENT_CORE_AFTER_WAIT] = 4;
    counts[EVENT_RING_WINDOW] = 4;
    counts[EVENT_BOTH_PAUSED] = 4;
    for (int i = 0; i < SWITCHOVERS; i++) schedule[i] = EVENT_NONE;
    for (int kind = 1; kind < EVENT_KINDS; kind++) begin
      for (int n = 0; n < counts[kind]; n++) begin
        parity = n % 2;
        do begin
          slot = 2 * random_range(0, SWITCHOVERS / 2 - 1) + parity;
        end while (schedule[slot] != EVENT_NONE);
        schedule[slot] = kind;
      end
    end
  endtask

  // start and end

  task automatic power_up();
    #(random_ns(0.0, 3.0));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(1.0);
    monitor_armed = 1'b1;
    core_reset_model();
    #(RING_RESET_NS + random_ns(0.0, PERIOD_RING));
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    program_ring();
    #(reset_delay(1'b1, 1'b0));
    core_rst_n = 1'b1;
    core_release_model();
    wait_ring_cycles(25);
  endtask

  task automatic drain();
    int waited;
    generating = 1'b0;
    waited = 0;
    while ((live_count > 0 || fabric_jobs.size() > 0 || fab_serial >= 0) && waited < 20000) begin
      @(core_tick);
      waited++;
    end
    if (live_count > 0) fail($sformatf("%0d requests still live 20000 cycles after the traffic stopped", live_count));
    check_counters("end of run");
  endtask

  function automatic void summary();
    int across_done;
    int across_lost;
    int across_open;
    across_done = 0;
    across_lost = 0;
    across_open = 0;
    for (int serial = 0; serial < next_serial; serial++) begin
      if (across_of[serial]) begin
        if (state[serial] == STATE_DONE) begin
          across_done++;
        end else if (state[serial] == STATE_LOST) begin
          across_lost++;
        end else begin
          across_open++;
        end
      end
    end
    if (across_open > 0) fail($sformatf("%0d requests outstanding across a switchover never completed", across_open));
    if (core_resets[0] + both_resets[0] == 0 || core_resets[1] + both_resets[1] == 0)
      fail("core resets did not reach both rate modes");
    if (ring_resets[0] + both_resets[0] == 0 || ring_resets[1] + both_resets[1] == 0)
      fail("ring resets did not reach both rate modes");
    errors += u_rate_monitor.violations + u_rate_monitor.unknowns + u_core_monitor.violations + u_core_monitor.unknowns;
    $display("RESULT seed %0d", seed);
    $display("RESULT switchovers %0d", to_reduced + to_fast);
    $display("RESULT to_reduced %0d", to_reduced);
    $display("RESULT to_fast %0d", to_fast);
    $display("RESULT rate_high_ps %0.3f", real'(u_rate_monitor.shortest_high) / 1000.0);
    $display("RESULT rate_low_ps %0.3f", real'(u_rate_monitor.shortest_low) / 1000.0);
    $display("RESULT core_high_ps %0.3f", real'(u_core_monitor.shortest_high) / 1000.0);
    $display("RESULT core_low_ps %0.3f", real'(u_core_monitor.shortest_low) / 1000.0);
    $display("RESULT rate_pulses %0d", u_rate_monitor.high_pulses + u_rate_monitor.low_pulses);
    $display("RESULT core_pulses %0d", u_core_monitor.high_pulses + u_core_monitor.low_pulses);
    $display("RESULT short_pulses %0d", u_rate_monitor.violations + u_core_monitor.violations);
    $display("RESULT unknown_clock %0d", u_rate_monitor.unknowns + u_core_monitor.unknowns);
    $display("RESULT longest_switch_ns %0.3f", longest_switch);
    $display("RESULT switch_bins_a %0d", bins_hit(SWITCH_A));
    $display("RESULT switch_bins_b %0d", bins_hit(SWITCH_B));
    $display("RESULT switch_pairs %0d", pairs_hit());
    $display("RESULT reset_bins_a %0d", bins_hit(RESET_A));
    $display("RESULT reset_bins_b %0d", bins_hit(RESET_B));
    $display("RESULT outstanding_total %0d", outstanding_total);
    $display("RESULT outstanding_least %0d", outstanding_least);
    $display("RESULT owed_least %0d", owed_least);
    $display("RESULT held_total %0d", held_total);
    $display("RESULT held_checks %0d", held_checks);
    $display("RESULT split_completions %0d", split_completions);
    $display("RESULT ring_reads %0d", ring_reads);
    $display("RESULT across_done %0d", across_done);
    $display("RESULT across_lost %0d", across_lost);
    $display("RESULT across_completions %0d", across_completions);
    $display("RESULT host_completions %0d", host_completions);
    $display("RESULT host_bytes %0d", host_bytes);
    $display("RESULT requests_done %0d", requests_done);
    $display("RESULT requests_lost %0d", requests_lost);
    $display("RESULT dropped %0d", dropped_total);
    $display("RESULT core_resets_fast %0d", core_resets[0]);
    $display("RESULT core_resets_reduced %0d", core_resets[1]);
    $display("RESULT ring_resets_fast %0d", ring_resets[0]);
    $display("RESULT ring_resets_reduced %0d", ring_resets[1]);
    $display("RESULT both_resets_fast %0d", both_resets[0]);
    $display("RESULT both_resets_reduced %0d", both_resets[1]);
    for (int kind = 1; kind < EVENT_KINDS; kind++) $display("RESULT event%0d %0d", kind, resets_by_event[kind]);
    $display("RESULT shortest_core_reset_cycles %0.3f", shortest_core_reset_cycles);
    $display("RESULT clk_b_period_ns %0.6f", period_b);
    $display("RESULT simulated_us %0.1f", $realtime / 1000.0);
    $display("RESULT errors %0d", errors);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    next_serial = 0;
    live_count = 0;
    generating = 1'b0;
    order_guard = 1'b0;
    mark = 0;
    done_since_mark = 0;
    release_cycle = 0;
    old_deadline = 0;
    expect_dropped = 0;
    dropped_total = 0;
    edges_since_release = 0;
    watch_release = 1'b0;
    host_serial = -1;
    host_completions = 0;
    host_bytes = 0;
    across_completions = 0;
    requests_done = 0;
    requests_lost = 0;
    fab_serial = -1;
    fab_offering = 1'b0;
    pause_request = 1'b0;
    paused = 1'b0;
    switching = 1'b0;
    host_held = 1'b0;
    request_held = 1'b0;
    held_checks = 0;
    split_completions = 0;
    ring_reads = 0;
    ring_busy = 1'b0;
    ring_sent = 1'b0;
    ring_done = 1'b0;
    ring_edges = 0;
    to_reduced = 0;
    to_fast = 0;
    outstanding_total = 0;
    outstanding_least = 1 << 30;
    owed_least = 1 << 30;
    held_total = 0;
    longest_switch = 0.0;
    switch_watch = 1'b0;
    shortest_core_reset_cycles = 1.0e9;
    monitor_armed = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      pending_head[d] = 0;
      pending_count[d] = 0;
      accepted_head[d] = 0;
      accepted_count[d] = 0;
      ordered_head[d] = 0;
      ordered_count[d] = 0;
    end
    for (int t = 0; t < (1 << TAG_BITS); t++) host_by_tag[t] = -1;
    for (int c = 0; c < CONTEXTS; c++) live_context[c] = -1;
    for (int kind = 0; kind < 4; kind++) begin
      for (int i = 0; i < PHASE_BINS; i++) phase_seen[kind][i] = 1'b0;
    end
    for (int i = 0; i < PHASE_BINS; i++) begin
      for (int j = 0; j < PHASE_BINS; j++) phase_pair_seen[i][j] = 1'b0;
    end
    for (int i = 0; i < 2; i++) begin
      core_resets[i] = 0;
      ring_resets[i] = 0;
      both_resets[i] = 0;
    end
    for (int kind = 0; kind < EVENT_KINDS; kind++) resets_by_event[kind] = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = {seed, ~seed} ^ 64'h9e37_79b9_7f4a_7c15;
    if (rng == 64'd0) rng = 64'd1;
    for (int i = 0; i < 8; i++) void'(random32());

    period_b = PERIOD_B + 1.0e-6 * real'(random_range(150, 250));
    phase_a = random_ns(0.0, PERIOD_A);
    phase_b = random_ns(0.0, period_b);
    phase_ring = random_ns(0.0, PERIOD_RING);
    phase_scan = random_ns(0.0, PERIOD_SCAN);
    node_id = 2'(random32());
    ring_node_id = node_id;
    rate_sel = 1'b0;
    bench_rate = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    xlat_idle();
    fab_req_ready = 1'b0;
    fab_cpl_idle();
    host_cpl_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_cmd = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    plan_events();
    $display("seed %0d, clk_b period %0.6f ns, ring node %0d", seed, period_b, node_id);

    fork
      begin
        #(2000000.0);
        fail("watchdog: the run did not finish");
        summary();
        $finish;
      end
    join_none

    clocks_on = 1'b1;
    ports_on = 1'b1;
    power_up();
    generating = 1'b1;
    recover(EVENT_NONE);
    for (int i = 0; i < SWITCHOVERS; i++) begin
      traffic_phase(random_range(60, 200), schedule[i]);
      switchover(schedule[i]);
      if (schedule[i] == EVENT_CORE_PAUSED || schedule[i] == EVENT_CORE_AFTER_WAIT || schedule[i] == EVENT_RING_WINDOW ||
          schedule[i] == EVENT_BOTH_PAUSED)
        recover(schedule[i]);
      if (errors >= MAX_ERRORS) break;
    end
    drain();
    summary();
    $finish;
  end

endmodule
