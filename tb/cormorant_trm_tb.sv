module cormorant_trm_tb;

  import trm_pkg::*;
  import trm_ref_pkg::*;

  // drive shortly after each rising edge, sample just before the next one
  localparam real DRIVE_NS = 0.1;
  localparam real SAMPLE_NS = 0.02;
  localparam real CLK_B_NS = 1.6;
  localparam real CLK_RING_NS = 10.0;
  localparam real CLK_SCAN_NS = 10.0;
  localparam real RING_DRIVE_NS = 0.5;
  localparam int CORE_RESET_CYCLES = 4;
  localparam real RING_RESET_NS = 40.0;
  localparam int SLOT_MARGIN = SLOT_COUNT - 2;
  localparam int MAX_ERRORS = 5;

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

  logic ring_in_valid;
  logic [1:0] ring_in_cmd;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [1:0] ring_out_cmd;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [1:0] ring_node_id;

  logic scan_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  cormorant_trm dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control

  string test_list;
  string test_names[$];
  string test_name;
  int unsigned seed;
  real period_a;
  real core_period;
  int errors;
  bit trace;
  longint cycle;
  longint ring_cycle;
  event core_tick;
  event ring_tick;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  function automatic void note(input string text);
    $display("%0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // own generator, so that a netlist run draws the same traffic as the RTL run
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

  function automatic bit chance_permille(input int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic logic [CPL_HDR_BITS-1:0] random_cpl_bits();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [REQ_HDR_BITS-1:0] random_req_bits();
    return {random32(), random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] data;
    for (int i = 0; i < DATA_BITS / 32; i++) data[32*i +: 32] = random32();
    return data;
  endfunction

  // clocks

  bit clocks_started = 1'b0;
  real phase_a;
  real phase_b;
  real phase_ring;
  real phase_scan;

  initial begin
    clk_a = 1'b0;
    wait (clocks_started);
    #(phase_a);
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    wait (clocks_started);
    #(phase_b);
    forever #(CLK_B_NS / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_ring = 1'b0;
    wait (clocks_started);
    #(phase_ring);
    forever #(CLK_RING_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan = 1'b0;
    wait (clocks_started);
    #(phase_scan);
    forever #(CLK_SCAN_NS / 2.0) clk_scan = ~clk_scan;
  end

  task automatic start_clocks();
    phase_a = 0.25;
    phase_b = 0.001 * real'(random_range(0, 1599));
    phase_ring = 0.001 * real'(random_range(0, 9999));
    phase_scan = 0.001 * real'(random_range(0, 9999));
    clocks_started = 1'b1;
  endtask

  task automatic core_edge();
    if (rate_sel) begin
      @(posedge clk_b);
    end else begin
      @(posedge clk_a);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  // configuration: ring registers as written, and the copy the core works with

  cfg_t ring_cfg;
  cfg_t core_cfg;
  logic [1:0] node_id;

  // ring flits and what the node must answer

  typedef struct {
    logic valid;
    logic [1:0] cmd;
    logic [15:0] addr;
    logic [31:0] data;
    int id;
    bit early;
  } ring_flit_t;

  ring_flit_t ring_queue[$];
  ring_flit_t ring_sent;
  ring_flit_t ring_expect;
  bit ring_expect_maybe;
  bit ring_expect_core;
  logic [31:0] ring_value[int];
  bit ring_dropped[int];
  bit ring_answered[int];
  int ring_sent_edge[int];
  int ring_next_id;
  int ring_noise_pct;
  int ring_edges;
  bit status_loaded;
  longint status_fresh_from;
  longint counter_floor[3];

  function automatic void counter_floor_clear();
    for (int i = 0; i < 3; i++) counter_floor[i] = 0;
  endfunction

  // traffic profile, set by each test

  int gen_domains;
  int gen_size_kind;
  int gen_fixed_bytes;
  int gen_align_pct;
  int split_mask;
  int err_permille;
  int err_data_pct;
  int dup_permille;
  int domain_lat_min[DOMAINS];
  int domain_lat_max[DOMAINS];
  int fabric_window;
  int fabric_gap_pct;
  int fab_req_ready_pct;
  int host_ready_pct;
  int host_burst;
  int xlat_offer_pct;
  int park_domains;
  int max_live;
  int stray_permille;
  bit traffic_stop;

  // requests

  trm_request requests[int];
  int next_serial;
  int test_first_serial;
  int xlat_pending[DOMAINS][$];
  int accepted[DOMAINS][$];
  int ordered_open[DOMAINS][$];
  int live_ctx[int];
  int host_by_tag[int];
  int sent_count[DOMAINS];
  int done_count[DOMAINS];
  int most_outstanding[DOMAINS];
  int last_gen[FUNCTIONS];
  bit gen_known[FUNCTIONS];
  int live_total;
  int ordered_waiting;
  int grants_total;

  // slot pressure, to know where merging is guaranteed
  int slots_total;
  int slots_ordered;
  bit tight_latched;
  longint relaxed_until;
  bit check_order_slots;
  bit check_order_reserve;
  int most_ordered_held;

  // expected event counts since the last core reset
  longint expect_unexpected;
  longint expect_holdoff_dropped;
  longint expect_error_cpl;

  // core reset state
  longint holdoff_end_min;
  bit holdoff_possible;
  longint old_until;
  int ready_watch;
  logic [DOMAINS-1:0] ready_seen;
  bit fab_ready_seen;
  bit ready_early;
  real xlat_ready_earliest;
  longint release_cycle;
  longint ready_rise_cycle;
  bit ready_hold;

  // while a configuration change is in flight, grants may still use the previous one and nothing is offered
  cfg_t core_cfg_old;
  longint cfg_mixed_until;
  bit xlat_paused;

  // statistics
  longint host_beats;
  longint fab_beats;
  longint host_completions;
  longint strict_completions;
  longint relaxed_completions;
  longint error_completions;
  longint fab_starved;
  longint latency_start[int];
  longint latency_seen[int];
  longint last_host_beat;
  longint rtt_sum;
  longint rtt_count;

  function automatic void update_slots(input trm_request r);
    int use_now;
    use_now = r.slot_use();
    slots_total += use_now - r.slots_counted;
    if (r.ordered) slots_ordered += use_now - r.slots_counted;
    r.slots_counted = use_now;
  endfunction

  // request shapes

  function automatic int pick_bytes();
    int roll;
    case (gen_size_kind)
      1: return gen_fixed_bytes;
      2: begin
        roll = random_range(0, 12);
        case (roll)
          0: return 4;
          1: return 8;
          2: return 60;
          3: return 64;
          4: return 128;
          5: return 192;
          6: return 256;
          7: return 260;
          8: return 300;
          9: return 512;
          10: return 1000;
          11: return 2048;
          default: return 4096;
        endcase
      end
      default: begin
        roll = random_range(0, 99);
        if (roll < 40) return 4 * random_range(1, 32);
        if (roll < 75) return 4 * random_range(33, 160);
        if (roll < 95) return 4 * random_range(161, 512);
        return 4 * random_range(513, 1024);
      end
    endcase
  endfunction

  function automatic int pick_offset(input int bytes);
    int room;
    room = 4096 - bytes;
    if (chance(gen_align_pct)) return 256 * random_range(0, room / 256);
    return 4 * random_range(0, room / 4);
  endfunction

  function automatic int new_request(input int domain, input int bytes, input int offset);
    logic [REQ_HDR_BITS-1:0] hdr;
    logic [63:0] address;
    trm_request r;
    int serial;
    serial = next_serial;
    next_serial++;
    address = {random32(), 8'(random32()), 12'(serial), 12'(offset)};
    hdr = make_req_hdr(address, bytes, 16'(random32()), 14'(serial), random_req_bits());
    r = new(serial, domain, hdr);
    requests[serial] = r;
    xlat_pending[domain].push_back(serial);
    return serial;
  endfunction

  function automatic int random_domain();
    int domain;
    for (int tries = 0; tries < 64; tries++) begin
      domain = random_range(0, DOMAINS - 1);
      if (gen_domains[domain]) return domain;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (gen_domains[d]) return d;
    end
    return 0;
  endfunction

  function automatic int random_request();
    int bytes;
    bytes = pick_bytes();
    return new_request(random_domain(), bytes, pick_offset(bytes));
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int d = 0; d < DOMAINS; d++) total += xlat_pending[d].size();
    return total;
  endfunction

  // translation unit port

  int xlat_offer;
  int xlat_force_domain;

  function automatic void xlat_accept();
    trm_request r;
    int d;
    d = int'(xlat_req_domain);
    if (xlat_pending[d].size() == 0 || xlat_pending[d][0] != xlat_offer) begin
      fail("bench: translation unit offer lost");
      return;
    end
    void'(xlat_pending[d].pop_front());
    r = requests[xlat_offer];
    r.accepted_cycle = cycle;
    r.ordered = core_cfg.order_en[d];
    accepted[d].push_back(r.serial);
    host_by_tag[int'(r.tag)] = r.serial;
    live_total++;
    if (r.ordered) begin
      ordered_open[d].push_back(r.serial);
      ordered_waiting++;
    end
    update_slots(r);
    if (xlat_force_domain == d) xlat_force_domain = -1;
  endfunction

  function automatic void xlat_drive();
    int choices[$];
    int d;
    if (xlat_force_domain >= 0 && xlat_pending[xlat_force_domain].size() > 0) begin
      d = xlat_force_domain;
    end else begin
      for (int i = 0; i < DOMAINS; i++) begin
        if (xlat_req_ready[i] && xlat_pending[i].size() > 0) choices.push_back(i);
      end
      if (choices.size() == 0 || xlat_paused || !chance(xlat_offer_pct)) begin
        xlat_req_valid = 1'b0;
        xlat_req_domain = 3'(random32());
        xlat_req_hdr = random_req_bits();
        xlat_offer = -1;
        return;
      end
      d = choices[random_range(0, choices.size() - 1)];
    end
    xlat_offer = xlat_pending[d][0];
    xlat_req_valid = 1'b1;
    xlat_req_domain = 3'(d);
    xlat_req_hdr = requests[xlat_offer].hdr;
  endfunction

  // fabric request port

  logic p_fab_req_valid;
  logic p_fab_req_ready;
  logic [REQ_HDR_BITS-1:0] p_fab_req_hdr;

  function automatic int ordered_slots_held(input int except);
    trm_request r;
    int held;
    held = 0;
    for (int d = 0; d < DOMAINS; d++) begin
      foreach (ordered_open[d][i]) begin
        r = requests[ordered_open[d][i]];
        if (r.granted && !r.done && r.serial != except) held += r.chunks() - r.delivered_chunks();
      end
    end
    return held;
  endfunction

  // fewest slots that granted ordered requests can hold: a chunk is let go once its completion starts
  function automatic int ordered_slots_least();
    trm_request r;
    int held;
    held = 0;
    for (int d = 0; d < DOMAINS; d++) begin
      foreach (ordered_open[d][i]) begin
        r = requests[ordered_open[d][i]];
        if (r.granted && !r.done) held += r.chunks() - r.started_chunks();
      end
    end
    return held;
  endfunction

  function automatic void explain_fab_req(input logic [REQ_HDR_BITS-1:0] hdr);
    trm_request r;
    logic [2:0] func;
    for (int d = 0; d < DOMAINS; d++) begin
      foreach (accepted[d][i]) begin
        r = requests[accepted[d][i]];
        if (r.hdr[127:64] == hdr[127:64]) begin
          func = core_cfg.func_map[d];
          note($sformatf("  closest: request %0d of domain %0d, position %0d in its queue:%s", r.serial, d, i,
                         req_hdr_diff(rewrite_req_hdr(r.hdr, core_cfg.bus, core_cfg.device, func,
                                                      hdr[REQ_TAG_LSB +: TAG_BITS]), hdr)));
        end
      end
    end
  endfunction

  function automatic void plan_request(input trm_request r);
    trm_fabric_job job;
    fabric_piece_t piece;
    int kinds[$];
    int split;
    int offset;
    int stop;
    int error_at;
    job = new(r.serial, cycle + longint'(random_range(domain_lat_min[r.domain], domain_lat_max[r.domain])),
              park_domains[r.domain] ? 0 : -1);
    for (int k = 0; k < SPLIT_KINDS; k++) begin
      if (split_mask[k]) kinds.push_back(k);
    end
    split = (kinds.size() > 0) ? kinds[random_range(0, kinds.size() - 1)] : int'(SPLIT_RCB64);
    offset = 0;
    while (offset < r.bytes) begin
      stop = piece_end(r.address, r.bytes, offset, split_t'(split), random32());
      piece.kind = PIECE_DATA;
      piece.start = offset;
      piece.stop = stop;
      piece.status = 3'd0;
      piece.data_bytes = stop - offset;
      piece.lower_flip = '0;
      job.pieces.push_back(piece);
      offset = stop;
    end
    if (chance_permille(err_permille)) begin
      error_at = random_range(0, job.pieces.size() - 1);
      piece = job.pieces[error_at];
      while (job.pieces.size() > error_at) void'(job.pieces.pop_back());
      piece.kind = PIECE_ERROR;
      piece.stop = piece.start;
      piece.status = 3'(random_range(1, 7));
      piece.data_bytes = chance(err_data_pct) ? 4 * random_range(1, 32) : 0;
      job.pieces.push_back(piece);
    end
    if (chance_permille(dup_permille)) begin
      piece = job.pieces[job.pieces.size() - 1];
      piece.kind = PIECE_DUPLICATE;
      job.pieces.push_back(piece);
    end
    fabric_jobs.push_back(job);
    jobs_by_serial[r.serial] = job;
  endfunction

  function automatic bit header_fits(input trm_request r, input int domain, input cfg_t cfg,
                                     input logic [REQ_HDR_BITS-1:0] hdr);
    logic [2:0] func;
    func = cfg.func_map[domain];
    return rewrite_req_hdr(r.hdr, cfg.bus, cfg.device, func, hdr[REQ_TAG_LSB +: TAG_BITS]) === hdr;
  endfunction

  function automatic void fab_req_accept(input logic [REQ_HDR_BITS-1:0] hdr);
    trm_request r;
    logic [15:0] requester;
    logic [2:0] func;
    logic [TAG_BITS-1:0] fabric_tag;
    int found;
    int ctx;
    int outstanding;
    int quota;
    int held;
    requester = hdr[REQ_RID_LSB +: 16];
    func = requester[2:0];
    fabric_tag = hdr[REQ_TAG_LSB +: TAG_BITS];
    found = -1;
    for (int d = 0; d < DOMAINS && found < 0; d++) begin
      if (accepted[d].size() > 0) begin
        r = requests[accepted[d][0]];
        if (header_fits(r, d, core_cfg, hdr) || (cycle <= cfg_mixed_until && header_fits(r, d, core_cfg_old, hdr)))
          found = d;
      end
    end
    if (found < 0) begin
      fail($sformatf("fabric request matches no waiting request: %h", hdr));
      explain_fab_req(hdr);
      return;
    end
    r = requests[accepted[found].pop_front()];
    if (cycle < holdoff_end_min)
      fail($sformatf("request %0d granted during the hold-off, %0d cycles before its end", r.serial,
                     holdoff_end_min - cycle));
    if (!tag_well_formed(func, fabric_tag)) fail($sformatf("malformed tag %h on function %0d", fabric_tag, func));
    ctx = tag_context(func, fabric_tag);
    if (live_ctx.exists(ctx))
      fail($sformatf("context %0d granted to request %0d while request %0d still holds it", ctx, r.serial,
                     live_ctx[ctx]));
    if (gen_known[func] && int'(tag_gen(fabric_tag)) != (last_gen[func] + 1) % 16)
      fail($sformatf("function %0d generation %0d follows %0d", func, tag_gen(fabric_tag), last_gen[func]));
    gen_known[func] = 1'b1;
    last_gen[func] = int'(tag_gen(fabric_tag));
    r.granted = 1'b1;
    r.func = func;
    r.fabric_tag = fabric_tag;
    r.ctx = ctx;
    r.granted_cycle = cycle;
    live_ctx[ctx] = r.serial;
    sent_count[found]++;
    outstanding = sent_count[found] - done_count[found];
    quota = int'(core_cfg.quota[found]);
    if (cycle <= cfg_mixed_until && int'(core_cfg_old.quota[found]) > quota) quota = int'(core_cfg_old.quota[found]);
    if (outstanding > quota)
      fail($sformatf("domain %0d has %0d requests outstanding, quota %0d", found, outstanding, quota));
    if (outstanding > most_outstanding[found]) most_outstanding[found] = outstanding;
    if (r.ordered) begin
      ordered_waiting--;
      if (check_order_slots) begin
        held = ordered_slots_held(r.serial);
        if (held + r.chunks() > int'(core_cfg.order_slots))
          fail($sformatf("ordered request %0d of %0d chunks granted with %0d ordered slots held, limit %0d",
                         r.serial, r.chunks(), held, core_cfg.order_slots));
      end
      if (check_order_reserve) begin
        held = ordered_slots_least();
        if (held > ordered_slot_bound(core_cfg.order_slots))
          fail($sformatf("ordered request %0d brings the ordered chunks held to %0d, at most %0d of %0d slots",
                         r.serial, held, ordered_slot_bound(core_cfg.order_slots), SLOT_COUNT));
        if (held > most_ordered_held) most_ordered_held = held;
      end
    end
    grants_total++;
    holdoff_possible = 1'b0;
    plan_request(r);
  endfunction

  // fabric completion port

  trm_fabric_job fabric_jobs[$];
  trm_fabric_job jobs_by_serial[int];
  trm_fabric_cpl fabric_extra[$];
  int fabric_script[$];
  int fabric_sticky;
  trm_fabric_cpl fab_cur;
  int fab_beat;
  bit fab_offering;
  int fab_force;

  function automatic trm_fabric_cpl build_cpl(input trm_request r, input fabric_piece_t piece,
                                               input outcome_t outcome);
    trm_fabric_cpl c;
    logic [15:0] requester;
    logic [63:0] first;
    logic [63:0] stop_address;
    logic [63:0] row;
    int count;
    int rows;
    c = new(r.serial, piece.kind, outcome);
    c.start = piece.start;
    c.stop = piece.stop;
    count = (piece.status == 3'd0) ? piece.stop - piece.start : piece.data_bytes;
    requester = {core_cfg.bus, core_cfg.device, r.func};
    c.hdr = make_cpl_hdr(random_cpl_bits(), requester, r.fabric_tag, count, r.bytes - piece.start, piece.status,
                         16'(random32()), r.lower_address(piece.start) ^ piece.lower_flip);
    if (count == 0) begin
      c.beats.push_back(random_data());
    end else begin
      first = r.address + 64'(piece.start);
      stop_address = first + 64'(count);
      rows = row_count(r.address, piece.start, count);
      row = {first[63:6], 6'd0};
      for (int i = 0; i < rows; i++) begin
        if (piece.status == 3'd0) begin
          c.beats.push_back(row_data(r.serial, row, first, stop_address, random32()));
        end else begin
          c.beats.push_back(random_data());
        end
        row = row + 64'(ROW_BYTES);
      end
    end
    return c;
  endfunction

  function automatic void remove_job(input trm_fabric_job job);
    foreach (fabric_jobs[i]) begin
      if (fabric_jobs[i] == job) begin
        fabric_jobs.delete(i);
        break;
      end
    end
    jobs_by_serial.delete(job.serial);
  endfunction

  function automatic trm_fabric_cpl take_piece(input trm_fabric_job job);
    fabric_piece_t piece;
    trm_request r;
    outcome_t outcome;
    piece = job.pieces.pop_front();
    if (job.allowed > 0) job.allowed--;
    r = requests[job.serial];
    if (r.lost) begin
      outcome = EXPECT_HOLDOFF;
    end else if (piece.kind == PIECE_DUPLICATE) begin
      outcome = EXPECT_UNEXPECTED;
    end else begin
      outcome = EXPECT_HIT;
    end
    fabric_sticky = -1;
    if (job.pieces.size() > 0 && job.pieces[0].kind == PIECE_DUPLICATE && !r.lost) fabric_sticky = job.serial;
    if (job.pieces.size() == 0) remove_job(job);
    return build_cpl(r, piece, outcome);
  endfunction

  function automatic trm_fabric_cpl fabric_next();
    trm_fabric_job job;
    int picks[$];
    int i;
    if (fabric_script.size() > 0) begin
      if (!jobs_by_serial.exists(fabric_script[0])) return null;
      job = jobs_by_serial[fabric_script[0]];
      void'(fabric_script.pop_front());
      return take_piece(job);
    end
    if (fabric_sticky >= 0 && jobs_by_serial.exists(fabric_sticky)) return take_piece(jobs_by_serial[fabric_sticky]);
    if (fabric_extra.size() > 0 && fabric_extra[0].not_before <= cycle && (fabric_jobs.size() == 0 || chance(50)))
      return fabric_extra.pop_front();
    i = 0;
    while (i < fabric_jobs.size() && picks.size() < fabric_window) begin
      job = fabric_jobs[i];
      if (requests[job.serial].lost) begin
        if (cycle > old_until) begin
          jobs_by_serial.delete(job.serial);
          fabric_jobs.delete(i);
          continue;
        end
        picks.push_back(i);
      end else if (job.allowed != 0 && job.ready <= cycle) begin
        picks.push_back(i);
      end
      i++;
    end
    if (picks.size() == 0) return null;
    return take_piece(fabric_jobs[picks[random_range(0, picks.size() - 1)]]);
  endfunction

  // sop beat taken: what the block must make of the completion
  function automatic void fabric_cpl_start(input trm_fabric_cpl c);
    trm_request r;
    case (c.outcome)
      EXPECT_HOLDOFF: expect_holdoff_dropped++;
      EXPECT_UNEXPECTED: begin
        expect_unexpected++;
        if (c.serial >= 0) begin
          r = requests[c.serial];
          if (r.done && live_ctx.exists(r.ctx) && requests[live_ctx[r.ctx]].fabric_tag == r.fabric_tag &&
              requests[live_ctx[r.ctx]].func == r.func)
            fail($sformatf("bench: duplicate for request %0d met a reused tag", r.serial));
        end
      end
      default: begin
        r = requests[c.serial];
        if (r.lost || r.final_seen) begin
          fail($sformatf("bench: completion planned after the end of request %0d", r.serial));
          return;
        end
        if (c.kind == PIECE_ERROR) begin
          r.take_error(c.start, c.hdr[CPL_STATUS_LSB +: 3], c.hdr);
          expect_error_cpl++;
        end else begin
          r.take_data(c.start, c.stop, c.hdr);
          if (cycle <= relaxed_until) r.may_split = 1'b1;
        end
        update_slots(r);
        if (!latency_start.exists(r.serial)) latency_start[r.serial] = cycle;
      end
    endcase
  endfunction

  function automatic void fab_cpl_taken();
    if (fab_force > 0) fab_force--;
    if (fab_beat == 0) fabric_cpl_start(fab_cur);
    fab_beats++;
    fab_beat++;
    fab_offering = 1'b0;
    if (fab_beat == fab_cur.beats.size()) fab_cur = null;
  endfunction

  function automatic void fab_cpl_idle();
    fab_cpl_valid = 1'b0;
    fab_cpl_sop = 1'(random32());
    fab_cpl_eop = 1'(random32());
    fab_cpl_hdr = random_cpl_bits();
    fab_cpl_data = random_data();
  endfunction

  function automatic void fab_cpl_drive();
    if (fab_offering) return;
    if (fab_cur == null) begin
      if (chance(fabric_gap_pct)) begin
        fab_cpl_idle();
        return;
      end
      fab_cur = fabric_next();
      fab_beat = 0;
      if (fab_cur == null) begin
        fab_starved++;
        fab_cpl_idle();
        return;
      end
    end else if (fab_force == 0 && chance(fabric_gap_pct)) begin
      fab_cpl_idle();
      return;
    end
    fab_cpl_valid = 1'b1;
    fab_cpl_sop = (fab_beat == 0);
    fab_cpl_eop = (fab_beat == fab_cur.beats.size() - 1);
    fab_cpl_hdr = (fab_beat == 0) ? fab_cur.hdr : random_cpl_bits();
    fab_cpl_data = fab_cur.beats[fab_beat];
    fab_offering = 1'b1;
  endfunction

  // completions that must miss

  function automatic int random_live_serial();
    int count;
    int pick;
    int ctx;
    trm_request r;
    count = live_ctx.num();
    if (count == 0) return -1;
    pick = random_range(0, count - 1);
    if (!live_ctx.first(ctx)) return -1;
    while (pick > 0) begin
      void'(live_ctx.next(ctx));
      pick--;
    end
    r = requests[live_ctx[ctx]];
    if (r.done || r.final_seen) return -1;
    return r.serial;
  endfunction

  // kind 0: foreign bus or device with a live tag; 1: another key on a busy context; 2: an idle context;
  // 3: a live tag with bit 9 set, beyond the tags of 512 contexts. Apart from that one fault, a stray on a
  // live request is placed where that request's next completion would be.
  function automatic bit add_stray(input int kind, input longint not_before);
    trm_fabric_cpl c;
    trm_request r;
    logic [15:0] requester;
    logic [TAG_BITS-1:0] tag;
    logic [2:0] func;
    logic [GEN_BITS-1:0] gen;
    logic [12:0] bridge;
    logic [6:0] lower_address;
    int serial;
    int count;
    int remaining;
    int rows;
    serial = -1;
    if (kind == 2) begin
      func = 3'(random32());
      tag = 14'(random32());
      if (live_ctx.exists(tag_context(func, tag))) return 1'b0;
      requester = {core_cfg.bus, core_cfg.device, func};
      count = chance(30) ? 0 : 4 * random_range(1, 48);
      remaining = random_range(count, 4096);
      lower_address = 7'(random32());
    end else begin
      serial = random_live_serial();
      if (serial < 0) return 1'b0;
      r = requests[serial];
      if (kind == 0) begin
        bridge = {core_cfg.bus, core_cfg.device} ^ 13'(1 << random_range(0, 12));
        requester = {bridge, r.func};
        tag = r.fabric_tag;
      end else if (kind == 3) begin
        requester = {core_cfg.bus, core_cfg.device, r.func};
        tag = r.fabric_tag | 14'(1 << 9);
      end else begin
        func = r.func;
        gen = tag_gen(r.fabric_tag);
        if (chance(50)) begin
          func = func ^ 3'(random_range(1, 7));
        end else begin
          gen = gen ^ 4'(random_range(1, 15));
        end
        tag = context_tag(func, gen, r.ctx);
        requester = {core_cfg.bus, core_cfg.device, func};
      end
      remaining = r.bytes - r.received;
      count = chance(30) ? 0 : 4 * random_range(1, 48);
      if (count > remaining) count = remaining;
      lower_address = r.lower_address(r.received);
    end
    c = new(-1, PIECE_DATA, EXPECT_UNEXPECTED);
    c.not_before = not_before;
    c.hdr = make_cpl_hdr(random_cpl_bits(), requester, tag, count, remaining,
                         chance(25) ? 3'(random_range(1, 7)) : 3'd0, 16'(random32()), lower_address);
    rows = (count == 0) ? 1 : (count + 63) / 64 + random_range(0, 1);
    for (int i = 0; i < rows; i++) c.beats.push_back(random_data());
    fabric_extra.push_back(c);
    return 1'b1;
  endfunction

  function automatic int random_stray_kind();
    int kind;
    kind = random_range(0, 2);
    if (kind == 2) kind = (SET_BITS < 9) ? 3 : 0;
    return kind;
  endfunction

  // host port

  int host_serial;
  int host_force;
  int host_run;
  bit host_level;
  logic p_host_valid;
  logic p_host_ready;
  logic p_host_sop;
  logic p_host_eop;
  logic [2:0] p_host_domain;
  logic [CPL_HDR_BITS-1:0] p_host_hdr;
  logic [DATA_BITS-1:0] p_host_data;
  int reset_epoch;
  int p_epoch;

  function automatic void request_done(input trm_request r);
    host_by_tag.delete(int'(r.tag));
    if (live_ctx.exists(r.ctx) && live_ctx[r.ctx] == r.serial) live_ctx.delete(r.ctx);
    done_count[r.domain]++;
    live_total--;
    if (r.ordered) void'(ordered_open[r.domain].pop_front());
    rtt_sum += cycle - r.granted_cycle;
    rtt_count++;
  endfunction

  function automatic void host_take();
    trm_request r;
    string text;
    int tag;
    bit strict;
    if (host_cpl_sop) begin
      if (host_serial >= 0) fail($sformatf("host sop inside the completion of request %0d", host_serial));
      tag = int'(host_cpl_hdr[CPL_TAG_LSB +: TAG_BITS]);
      if (!host_by_tag.exists(tag)) begin
        fail($sformatf("host completion for no outstanding request: domain %0d header %h", host_cpl_domain,
                       host_cpl_hdr));
        host_serial = -2;
        return;
      end
      r = requests[host_by_tag[tag]];
      if (!r.granted) fail($sformatf("host completion for request %0d before its fabric request", r.serial));
      if (r.ordered && ordered_open[r.domain][0] != r.serial)
        fail($sformatf("ordered request %0d of domain %0d completes ahead of request %0d", r.serial, r.domain,
                       ordered_open[r.domain][0]));
      strict = r.ordered || !r.may_split;
      text = r.host_begin(host_cpl_hdr, host_cpl_domain, strict);
      if (text != "") fail($sformatf("request %0d: %s", r.serial, text));
      host_serial = r.serial;
      host_completions++;
      if (r.host_error) begin
        error_completions++;
      end else if (strict) begin
        strict_completions++;
      end else begin
        relaxed_completions++;
      end
    end else if (host_serial == -1) begin
      fail("host beat without sop");
      return;
    end
    host_beats++;
    last_host_beat = cycle;
    if (host_serial < 0) begin
      if (host_cpl_eop) host_serial = -1;
      return;
    end
    r = requests[host_serial];
    if (int'(host_cpl_domain) != r.domain) fail($sformatf("host_cpl_domain %0d inside request %0d", host_cpl_domain, r.serial));
    if (r.host_error) begin
      r.host_beat++;
    end else begin
      text = r.host_row(host_cpl_data);
      if (text != "") fail($sformatf("request %0d: %s", r.serial, text));
    end
    if (host_cpl_eop != (r.host_beat == r.host_beats))
      fail($sformatf("request %0d: eop %0b on beat %0d of %0d", r.serial, host_cpl_eop, r.host_beat, r.host_beats));
    if (host_cpl_eop || r.host_beat >= r.host_beats) begin
      host_serial = -1;
      if (r.host_finish()) request_done(r);
      update_slots(r);
    end
  endfunction

  function automatic void host_drive();
    if (host_force > 0) begin
      host_force--;
      host_cpl_ready = 1'b1;
    end else if (host_burst > 0) begin
      if (host_run <= 0) begin
        host_level = chance(host_ready_pct);
        host_run = random_range(1, host_burst);
      end
      host_run--;
      host_cpl_ready = host_level;
    end else begin
      host_cpl_ready = chance(host_ready_pct);
    end
  endfunction

  // pieces may go unmerged while slots run short, and for a while after
  function automatic void slot_pressure();
    bit tight;
    trm_request r;
    tight = (slots_total > SLOT_MARGIN) || (slots_ordered > int'(core_cfg.order_slots));
    if (tight && ordered_waiting > 0) tight_latched = 1'b1;
    if (ordered_waiting == 0) tight_latched = 1'b0;
    if (tight || tight_latched) relaxed_until = cycle + 16;
    if (tight) begin
      foreach (host_by_tag[t]) begin
        r = requests[host_by_tag[t]];
        if (!r.ordered && r.slot_use() > 0) r.may_split = 1'b1;
      end
    end
  endfunction

  // core interfaces, just before each rising edge

  bit armed = 1'b0;

  function automatic void core_observe();
    if (!armed) return;
    if (!core_rst_n) begin
      if (xlat_req_ready !== '0) fail($sformatf("xlat_req_ready %b in core reset", xlat_req_ready));
      if (fab_cpl_ready !== 1'b0) fail("fab_cpl_ready high in core reset");
      if (fab_req_valid !== 1'b0) fail("fab_req_valid high in core reset");
      if (host_cpl_valid !== 1'b0) fail("host_cpl_valid high in core reset");
      p_host_valid = 1'b0;
      p_fab_req_valid = 1'b0;
      return;
    end

    // readies after a core reset: the fabric side at once, requests once the configuration is loaded
    if (ready_watch >= 0) begin
      ready_watch++;
      if (xlat_req_ready != '0 && $realtime < xlat_ready_earliest && !ready_early) begin
        fail($sformatf("xlat_req_ready %b before the ring node could send the configuration", xlat_req_ready));
        ready_early = 1'b1;
      end
      if (ready_seen != '1 && (ready_seen | xlat_req_ready) == '1)
        note($sformatf("xlat_req_ready up %0d cycles after the core reset", ready_watch - 1));
      if (ready_seen == '0 && xlat_req_ready != '0) ready_rise_cycle = cycle;
      ready_seen = ready_seen | xlat_req_ready;
      fab_ready_seen = fab_ready_seen | fab_cpl_ready;
      if (ready_watch == 5 && !fab_ready_seen) fail("fab_cpl_ready not up 4 cycles after the core reset");
      if (ready_watch == 251 && ready_seen != '1)
        fail($sformatf("xlat_req_ready %b 250 cycles after the core reset", ready_seen));
      if ((ready_seen == '1 && fab_ready_seen) || ready_watch >= 251) ready_watch = -1;
    end

    // a ring reset alone leaves the configuration loaded, so idle domains keep their readies
    if (ready_hold && xlat_req_ready !== '1) fail($sformatf("xlat_req_ready %b during a ring reset", xlat_req_ready));

    // a stalled sender keeps its beat
    if (p_epoch == reset_epoch) begin
      if (p_host_valid && !p_host_ready) begin
        if (!host_cpl_valid) begin
          fail("host_cpl_valid fell without a transfer");
        end else if (host_cpl_sop != p_host_sop || host_cpl_eop != p_host_eop || host_cpl_domain != p_host_domain ||
                     host_cpl_data != p_host_data || (p_host_sop && host_cpl_hdr != p_host_hdr)) begin
          fail("host completion beat changed while host_cpl_ready was low");
        end
      end
      if (p_fab_req_valid && !p_fab_req_ready) begin
        if (!fab_req_valid) begin
          fail("fab_req_valid fell without a transfer");
        end else if (fab_req_hdr != p_fab_req_hdr) begin
          fail("fab_req_hdr changed while fab_req_ready was low");
        end
      end
    end

    if (trace) begin
      if (xlat_req_valid && xlat_req_ready[xlat_req_domain])
        note($sformatf("xlat domain %0d hdr %h", xlat_req_domain, xlat_req_hdr));
      if (fab_req_valid && fab_req_ready) note($sformatf("fab_req hdr %h", fab_req_hdr));
      if (fab_cpl_valid && fab_cpl_ready)
        note($sformatf("fab_cpl sop %0b eop %0b hdr %h data %h", fab_cpl_sop, fab_cpl_eop, fab_cpl_hdr, fab_cpl_data));
      if (host_cpl_valid && host_cpl_ready)
        note($sformatf("host_cpl sop %0b eop %0b domain %0d hdr %h data %h", host_cpl_sop, host_cpl_eop,
                       host_cpl_domain, host_cpl_hdr, host_cpl_data));
    end
    if (xlat_req_valid && xlat_req_ready[xlat_req_domain]) xlat_accept();
    if (fab_req_valid && fab_req_ready) fab_req_accept(fab_req_hdr);
    if (fab_cpl_valid && fab_cpl_ready) fab_cpl_taken();
    if (host_cpl_valid && host_cpl_sop && host_by_tag.exists(int'(host_cpl_hdr[CPL_TAG_LSB +: TAG_BITS]))) begin
      if (!latency_seen.exists(host_by_tag[int'(host_cpl_hdr[CPL_TAG_LSB +: TAG_BITS])]))
        latency_seen[host_by_tag[int'(host_cpl_hdr[CPL_TAG_LSB +: TAG_BITS])]] = cycle;
    end
    if (host_cpl_valid && host_cpl_ready) host_take();
    slot_pressure();

    p_host_valid = host_cpl_valid;
    p_host_ready = host_cpl_ready;
    p_host_sop = host_cpl_sop;
    p_host_eop = host_cpl_eop;
    p_host_domain = host_cpl_domain;
    p_host_hdr = host_cpl_hdr;
    p_host_data = host_cpl_data;
    p_fab_req_valid = fab_req_valid;
    p_fab_req_ready = fab_req_ready;
    p_fab_req_hdr = fab_req_hdr;
    p_epoch = reset_epoch;
  endfunction

  function automatic void core_drive();
    if (!armed) begin
      xlat_req_valid = 1'b0;
      fab_req_ready = 1'b0;
      fab_cpl_valid = 1'b0;
      host_cpl_ready = 1'b0;
      return;
    end
    xlat_drive();
    fab_req_ready = chance(fab_req_ready_pct);
    fab_cpl_drive();
    host_drive();
  endfunction

  // a core reset loses every request that the block has taken
  function automatic void core_reset_model();
    trm_request r;
    foreach (host_by_tag[t]) begin
      r = requests[host_by_tag[t]];
      r.lost = 1'b1;
      update_slots(r);
    end
    host_by_tag.delete();
    for (int d = 0; d < DOMAINS; d++) begin
      accepted[d].delete();
      ordered_open[d].delete();
      sent_count[d] = 0;
      done_count[d] = 0;
    end
    live_ctx.delete();
    for (int f = 0; f < FUNCTIONS; f++) gen_known[f] = 1'b0;
    live_total = 0;
    ordered_waiting = 0;
    slots_total = 0;
    slots_ordered = 0;
    tight_latched = 1'b0;
    expect_unexpected = 0;
    expect_holdoff_dropped = 0;
    expect_error_cpl = 0;
    host_serial = -1;
    fab_cur = null;
    fab_offering = 1'b0;
    fab_force = 0;
    fab_cpl_valid = 1'b0;
    fabric_script.delete();
    fabric_sticky = -1;
    fabric_extra.delete();
    xlat_force_domain = -1;
    holdoff_possible = 1'b1;
    holdoff_end_min = 64'h7fff_ffff_ffff_ffff;
    old_until = 64'h7fff_ffff_ffff_ffff;
    ready_watch = -1;
    xlat_ready_earliest = 0.0;
    status_loaded = 1'b0;
    counter_floor_clear();
    reset_epoch++;
  endfunction

  function automatic void core_release_model();
    status_fresh_from = ring_cycle + 22;
    holdoff_end_min = cycle + longint'(ring_cfg.holdoff) * HOLDOFF_UNIT;
    old_until = (ring_cfg.holdoff == 16'd0) ? cycle - 1 : holdoff_end_min - 150;
    core_cfg = ring_cfg;
    cfg_mixed_until = -1;
    release_cycle = cycle;
    ready_rise_cycle = -1;
    ready_watch = 0;
    ready_seen = '0;
    fab_ready_seen = 1'b0;
    ready_early = 1'b0;
  endfunction

  // register ring

  function automatic ring_flit_t ring_idle();
    ring_flit_t flit;
    flit.valid = 1'b0;
    flit.cmd = 2'(random32());
    flit.addr = 16'(random32());
    flit.data = random32();
    flit.id = -1;
    flit.early = 1'b0;
    return flit;
  endfunction

  function automatic logic [7:0] random_register();
    case (random_range(0, 15))
      0: return REG_ID;
      1: return REG_BRIDGE;
      2: return REG_FUNC_MAP;
      3: return REG_ORDER_EN;
      4: return REG_ORDER_SLOTS;
      5: return REG_HOLDOFF;
      6: return REG_STATUS;
      7: return REG_UNEXPECTED;
      8: return REG_HOLDOFF_DROPPED;
      9: return REG_ERROR_CPL;
      10: return 8'h18;
      11: return 8'h1c;
      12: return 8'h50 + 8'(4 * random_range(0, 40));
      default: return REG_QUOTA0 + 8'(4 * random_range(0, DOMAINS - 1));
    endcase
  endfunction

  // background flits: other nodes' traffic, responses, reads, and writes that keep every value
  function automatic ring_flit_t ring_noise(input bit writes_allowed);
    ring_flit_t flit;
    int roll;
    logic [7:0] offset;
    flit = ring_idle();
    flit.valid = 1'b1;
    roll = random_range(0, 99);
    if (roll < 30) begin
      flit.addr[15:14] = node_id ^ 2'(random_range(1, 3));
    end else if (roll < 45) begin
      flit.addr[15:14] = node_id;
      flit.cmd = RING_RESP;
    end else if (roll < 55) begin
      flit.addr[15:14] = node_id;
      flit.cmd = RING_IDLE;
    end else if (roll < 85 || !writes_allowed) begin
      flit.cmd = RING_READ;
      flit.addr = {node_id, 6'd0, random_register()};
      if (chance(5)) flit.addr[13:8] = 6'(random_range(1, 63));
    end else begin
      offset = random_register();
      flit.cmd = RING_WRITE;
      flit.addr = {node_id, 6'd0, offset};
      flit.data = reg_read(ring_cfg, offset) | (random32() & ~reg_mask(offset));
    end
    return flit;
  endfunction

  function automatic void ring_drive();
    ring_flit_t flit;
    flit = ring_idle();
    if (armed && ring_queue.size() > 0 && (ring_queue[0].early || (ring_rst_n && ring_edges >= 3))) begin
      flit = ring_queue.pop_front();
      ring_sent_edge[flit.id] = ring_edges;
    end else if (armed && chance(ring_noise_pct)) begin
      flit = ring_noise(ring_rst_n && ring_edges >= 3);
    end
    ring_sent = flit;
    ring_in_valid = flit.valid;
    ring_in_cmd = flit.cmd;
    ring_in_addr = flit.addr;
    ring_in_data = flit.data;
  endfunction

  function automatic void ring_record(input int id, input logic [31:0] value, input bit dropped);
    if (id < 0) return;
    if (trace) note($sformatf("ring answer %0d: %h%s", id, value, dropped ? " (dropped)" : ""));
    ring_value[id] = value;
    ring_dropped[id] = dropped;
    ring_answered[id] = 1'b1;
  endfunction

  // value read from the core: only its unused bits and its direction are known here
  function automatic void check_core_value(input logic [7:0] offset, input logic [31:0] value, input bit noise);
    int index;
    if (offset == REG_STATUS) begin
      if (value[31:2] != '0) fail($sformatf("STATUS reads %h", value));
      if (status_loaded && !value[0]) fail("STATUS lost its configuration loaded bit");
      return;
    end
    if (!status_loaded) return;
    index = (offset == REG_UNEXPECTED) ? 0 : (offset == REG_HOLDOFF_DROPPED) ? 1 : 2;
    if (noise && longint'(value) < counter_floor[index])
      fail($sformatf("counter at %h went back from %0d to %0d", offset, counter_floor[index], value));
    if (longint'(value) > counter_floor[index]) counter_floor[index] = longint'(value);
  endfunction

  function automatic void ring_observe();
    logic [7:0] offset;
    if (!armed) return;

    // output of this cycle
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
      if (ring_expect.valid) ring_record(ring_expect.id, '0, 1'b1);
    end else if (ring_expect.valid) begin
      if (!ring_out_valid) begin
        if (!ring_expect_maybe) fail($sformatf("ring flit to %h lost", ring_expect.addr));
        ring_record(ring_expect.id, '0, 1'b1);
      end else if (ring_out_cmd != ring_expect.cmd || ring_out_addr != ring_expect.addr) begin
        fail($sformatf("ring flit %0d %h left as %0d %h", ring_expect.cmd, ring_expect.addr, ring_out_cmd,
                       ring_out_addr));
      end else if (ring_expect_core) begin
        check_core_value(ring_expect.addr[7:0], ring_out_data, ring_expect.id < 0);
        ring_record(ring_expect.id, ring_out_data, 1'b0);
      end else if (ring_out_data != ring_expect.data) begin
        fail($sformatf("ring flit %0d %h carries %h, expected %h", ring_out_cmd, ring_out_addr, ring_out_data,
                       ring_expect.data));
      end else begin
        ring_record(ring_expect.id, ring_out_data, 1'b0);
      end
    end else if (ring_out_valid) begin
      fail($sformatf("ring flit %0d %h from nowhere", ring_out_cmd, ring_out_addr));
    end

    // the flit of this cycle, taken at the coming edge, answers in the next cycle
    ring_expect = ring_sent;
    ring_expect_maybe = (ring_edges + 1 <= 3);
    ring_expect_core = 1'b0;
    if (!ring_rst_n) begin
      if (ring_sent.valid) ring_record(ring_sent.id, '0, 1'b1);
      ring_expect.valid = 1'b0;
    end else if (ring_sent.valid && ring_sent.addr[15:14] == node_id &&
                 (ring_sent.cmd == RING_READ || ring_sent.cmd == RING_WRITE)) begin
      offset = ring_sent.addr[7:0];
      if (ring_sent.addr[13:8] != 6'd0) begin
        ring_expect.data = '0;
      end else begin
        if (ring_sent.cmd == RING_WRITE) begin
          if (ring_expect_maybe) fail("bench: ring write while the node may still drop flits");
          ring_cfg = reg_write(ring_cfg, offset, ring_sent.data);
        end
        ring_expect.data = reg_read(ring_cfg, offset);
        ring_expect_core = reg_from_core(offset);
      end
      ring_expect.cmd = RING_RESP;
    end
  endfunction

  // an early flit goes at the next edge even in reset, and the others wait for the fourth edge after the release
  function automatic int ring_post(input logic [1:0] cmd, input logic [13:0] offset, input logic [31:0] data,
                                   input bit early);
    ring_flit_t flit;
    int id;
    id = ring_next_id;
    ring_next_id++;
    flit.valid = 1'b1;
    flit.cmd = cmd;
    flit.addr = {node_id, offset};
    flit.data = data;
    flit.id = id;
    flit.early = early;
    ring_queue.push_back(flit);
    return id;
  endfunction

  task automatic ring_wait(input int id, output logic [31:0] value, output bit dropped, output int sent_at);
    while (!ring_answered.exists(id)) @(ring_tick);
    value = ring_value[id];
    dropped = ring_dropped[id];
    sent_at = ring_sent_edge.exists(id) ? ring_sent_edge[id] : -1;
    ring_answered.delete(id);
    ring_value.delete(id);
    ring_dropped.delete(id);
    ring_sent_edge.delete(id);
  endtask

  task automatic ring_access(input logic [1:0] cmd, input logic [13:0] offset, input logic [31:0] data,
                             input bit early, output logic [31:0] value, output bit dropped);
    int sent_at;
    ring_wait(ring_post(cmd, offset, data, early), value, dropped, sent_at);
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] value;
    bit dropped;
    ring_access(RING_WRITE, {6'd0, offset}, data, 1'b0, value, dropped);
    if (dropped) fail($sformatf("ring write to %h dropped", offset));
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] value);
    bit dropped;
    ring_access(RING_READ, {6'd0, offset}, 32'(random32()), 1'b0, value, dropped);
    if (dropped) fail($sformatf("ring read of %h dropped", offset));
  endtask

  task automatic write_config(input cfg_t cfg);
    ring_write(REG_BRIDGE, {19'd0, cfg.device, cfg.bus});
    ring_write(REG_FUNC_MAP, {8'd0, cfg.func_map});
    ring_write(REG_ORDER_EN, {24'd0, cfg.order_en});
    ring_write(REG_ORDER_SLOTS, {26'd0, cfg.order_slots});
    ring_write(REG_HOLDOFF, {16'd0, cfg.holdoff});
    for (int d = 0; d < DOMAINS; d++) ring_write(REG_QUOTA0 + 8'(4 * d), {21'd0, cfg.quota[d]});
  endtask

  // STATUS keeps its value from before a core reset until a transfer lands, so wait out one transfer first
  task automatic wait_config_loaded();
    logic [31:0] value;
    while (ring_cycle < status_fresh_from) @(ring_tick);
    for (int i = 0; i < 100; i++) begin
      ring_read(REG_STATUS, value);
      if (value[0]) begin
        if (ready_watch >= 0 && ready_seen != '1)
          fail($sformatf("STATUS shows the configuration loaded, xlat_req_ready is still %b", ready_seen));
        counter_floor_clear();
        status_loaded = 1'b1;
        return;
      end
    end
    fail("STATUS never showed the configuration loaded");
  endtask

  // change the configuration with the affected domains idle
  task automatic reconfigure(input cfg_t cfg);
    write_config(cfg);
    wait_ring_cycles(25);
    core_cfg = ring_cfg;
  endtask

  task automatic check_counters();
    logic [31:0] unexpected;
    logic [31:0] dropped;
    logic [31:0] error_cpl;
    wait_ring_cycles(25);
    ring_read(REG_UNEXPECTED, unexpected);
    ring_read(REG_HOLDOFF_DROPPED, dropped);
    ring_read(REG_ERROR_CPL, error_cpl);
    note($sformatf("counters: unexpected %0d/%0d, hold-off dropped %0d/%0d, errors %0d/%0d (read/expected)",
                   unexpected, expect_unexpected, dropped, expect_holdoff_dropped, error_cpl, expect_error_cpl));
    if (unexpected != 32'(expect_unexpected)) fail("UNEXPECTED count differs");
    if (dropped != 32'(expect_holdoff_dropped)) fail("HOLDOFF_DROPPED count differs");
    if (error_cpl != 32'(expect_error_cpl)) fail("ERROR_CPL count differs");
  endtask

  // main loops: drive after each rising edge, observe just before the next

  initial begin
    wait (clocks_started);
    forever begin
      core_edge();
      cycle++;
      #(DRIVE_NS);
      core_drive();
      -> core_tick;
      #(core_period - DRIVE_NS - SAMPLE_NS);
      core_observe();
    end
  end

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge clk_ring);
      ring_cycle++;
      if (ring_rst_n && ring_edges < 1000) ring_edges++;
      #(RING_DRIVE_NS);
      ring_drive();
      -> ring_tick;
      #(CLK_RING_NS - RING_DRIVE_NS - SAMPLE_NS);
      ring_observe();
    end
  end

  // resets

  function automatic real next_rise(input real now, input real phase, input real period);
    real first;
    first = phase + period / 2.0;
    if (now < first) return first;
    return first + ($floor((now - first) / period) + 1.0) * period;
  endfunction

  // a reset edge never falls between a sampling point and the edge that it belongs to
  task automatic reset_moment(input bit ring_side);
    real now;
    real gap;
    forever begin
      @(core_tick);
      #(0.001 * real'(random_range(0, int'((core_period - DRIVE_NS - 3.0 * SAMPLE_NS) * 1000.0))));
      now = $realtime;
      gap = next_rise(now, phase_ring, CLK_RING_NS) - now;
      if (!ring_side || (gap > 3.0 * SAMPLE_NS && gap < CLK_RING_NS - RING_DRIVE_NS - SAMPLE_NS)) return;
    end
  endtask

  function automatic void ring_reset_model();
    ring_cfg = cfg_default();
    ring_edges = 0;
    status_loaded = 1'b0;
    counter_floor_clear();
  endfunction

  // first cycle after a core reset: every core port is used at once
  int first_access_serial;

  function automatic void core_first_access();
    int domain;
    host_force = 4;
    domain = random_domain();
    if (xlat_pending[domain].size() == 0) void'(new_request(domain, 64, 0));
    xlat_force_domain = domain;
    first_access_serial = xlat_pending[domain][0];

    // A completion waits on the fabric port too. Without a hold-off it could meet the configuration load, and its
    // counter would be either one, so it is left out then.
    if (fab_cur == null && ring_cfg.holdoff != 16'd0 && add_stray(2, 0)) begin
      fab_cur = fabric_extra.pop_back();
      fab_cur.outcome = EXPECT_HOLDOFF;
      fab_beat = 0;
      fab_offering = 1'b0;
    end
    if (fab_cur != null) fab_force = fab_cur.beats.size() - fab_beat;
  endfunction

  task automatic core_reset_now(input real length);
    core_rst_n = 1'b0;
    core_reset_model();
    #(length);
    core_first_access();
    core_rst_n = 1'b1;
    core_release_model();
  endtask

  task automatic core_reset_pulse(input real length);
    reset_moment(1'b0);
    core_reset_now(length);
  endtask

  task automatic core_reset_with_config(input cfg_t cfg);
    reset_moment(1'b0);
    core_rst_n = 1'b0;
    core_reset_model();
    write_config(cfg);
    reset_moment(1'b0);
    core_first_access();
    core_rst_n = 1'b1;
    core_release_model();
  endtask

  // the first flit after a ring reset may be dropped, and the one sampled at the fourth edge must be answered
  task automatic ring_first_accesses(input string what);
    int first;
    int fourth;
    int sent_at;
    logic [31:0] value;
    bit dropped;
    first = ring_post(RING_READ, {6'd0, REG_ID}, random32(), 1'b1);
    fourth = ring_post(RING_READ, {6'd0, REG_ID}, random32(), 1'b0);
    ring_wait(first, value, dropped, sent_at);
    if (dropped) note($sformatf("%s: ring read at clk_ring edge %0d after the release dropped", what, sent_at + 1));
    ring_wait(fourth, value, dropped, sent_at);
    if (sent_at != 3) fail($sformatf("bench: %s: ring read meant for the fourth edge went at edge %0d", what, sent_at + 1));
    if (dropped) fail($sformatf("%s: ring read at the fourth clk_ring edge after the release dropped", what));
  endtask

  longint ring_release_cycle;

  task automatic ring_reset_now(input real length, input string what);
    logic [31:0] value;
    bit dropped;
    int sent_at;
    int blocked;
    ring_rst_n = 1'b0;
    ring_reset_model();
    blocked = ring_post(RING_WRITE, {6'd0, REG_QUOTA0}, 32'd5, 1'b1);
    #(length);
    ring_rst_n = 1'b1;
    ring_release_cycle = cycle;
    ring_first_accesses(what);
    ring_wait(blocked, value, dropped, sent_at);
    if (!dropped) fail($sformatf("%s: ring write during the reset was answered", what));
  endtask

  task automatic ring_reset_pulse(input real length, input string what);
    reset_moment(1'b1);
    ring_reset_now(length, what);
  endtask

  // the ring node's request stays low until two ring edges after its release, so no configuration before that
  function automatic void both_reset_model();
    core_reset_model();
    ring_reset_model();
    xlat_ready_earliest = next_rise($realtime + RING_RESET_NS, phase_ring, CLK_RING_NS) + CLK_RING_NS + core_period;
  endfunction

  // both resets asserted together, each released after its own minimum
  task automatic both_release();
    #(real'(CORE_RESET_CYCLES) * core_period);
    core_first_access();
    core_rst_n = 1'b1;
    core_release_model();
    #(RING_RESET_NS - real'(CORE_RESET_CYCLES) * core_period);
    ring_rst_n = 1'b1;
    ring_first_accesses("both resets");
  endtask

  task automatic both_reset_pulse();
    reset_moment(1'b1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    both_reset_model();
    both_release();
  endtask

  // both resets from the start state; the core stays in reset for the configuration
  task automatic power_up();
    reset_moment(1'b1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed = 1'b1;
    both_reset_model();
  endtask

  task automatic startup(input cfg_t cfg);
    power_up();
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    write_config(cfg);
    reset_moment(1'b0);
    core_rst_n = 1'b1;
    core_release_model();
    wait_config_loaded();
  endtask

  // traffic

  function automatic void set_latency(input int low, input int high);
    for (int d = 0; d < DOMAINS; d++) begin
      domain_lat_min[d] = low;
      domain_lat_max[d] = high;
    end
  endfunction

  function automatic void default_profile();
    gen_domains = 8'hff;
    gen_size_kind = 0;
    gen_fixed_bytes = 256;
    gen_align_pct = 30;
    split_mask = (1 << SPLIT_KINDS) - 1;
    err_permille = 0;
    err_data_pct = 20;
    dup_permille = 0;
    set_latency(8, 120);
    fabric_window = 6;
    fabric_gap_pct = 5;
    fab_req_ready_pct = 90;
    host_ready_pct = 90;
    host_burst = 0;
    xlat_offer_pct = 90;
    park_domains = 0;
    max_live = 48;
    ring_noise_pct = 30;
    check_order_slots = 1'b0;
    check_order_reserve = 1'b0;
    stray_permille = 0;
  endfunction

  function automatic cfg_t base_config();
    cfg_t cfg;
    cfg = cfg_default();
    cfg.bus = 8'h5a;
    cfg.device = 5'h13;
    cfg.holdoff = 16'd0;
    return cfg;
  endfunction

  task automatic traffic(input int count);
    int made;
    made = 0;
    while (made < count && !traffic_stop) begin
      while (made < count && live_total + pending_total() < max_live) begin
        void'(random_request());
        made++;
      end
      if (stray_permille > 0 && !holdoff_possible && chance_permille(stray_permille))
        void'(add_stray(random_stray_kind(), cycle));
      @(core_tick);
    end
  endtask

  function automatic void unpark(input int serial);
    if (jobs_by_serial.exists(serial)) jobs_by_serial[serial].allowed = -1;
  endfunction

  function automatic void unpark_all();
    park_domains = 0;
    foreach (fabric_jobs[i]) fabric_jobs[i].allowed = -1;
  endfunction

  // the whole plan of one request goes out next, in order
  function automatic void script_all(input int serial);
    for (int i = 0; i < jobs_by_serial[serial].pieces.size(); i++) fabric_script.push_back(serial);
  endfunction

  function automatic void set_plan(input int serial, input fabric_piece_t pieces[$]);
    jobs_by_serial[serial].pieces = pieces;
  endfunction

  function automatic fabric_piece_t piece(input piece_kind_t kind, input int start, input int stop,
                                          input int status, input int data_bytes);
    fabric_piece_t p;
    p.kind = kind;
    p.start = start;
    p.stop = stop;
    p.status = 3'(status);
    p.data_bytes = data_bytes;
    p.lower_flip = '0;
    return p;
  endfunction

  // the same completion with a lower address that contradicts its byte count
  function automatic fabric_piece_t misplaced(input fabric_piece_t p, input logic [6:0] flip);
    fabric_piece_t bad;
    bad = p;
    bad.lower_flip = flip;
    return bad;
  endfunction

  task automatic wait_granted(input int serial, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      if (requests[serial].granted) return;
      @(core_tick);
    end
    fail($sformatf("%s: request %0d of domain %0d not granted within %0d cycles", what, serial,
                   requests[serial].domain, limit));
  endtask

  task automatic wait_done(input int serial, input int limit, input string what);
    for (int i = 0; i < limit; i++) begin
      if (requests[serial].done) return;
      @(core_tick);
    end
    fail($sformatf("%s: request %0d of domain %0d not complete within %0d cycles (received %0d, sent %0d of %0d)",
                   what, serial, requests[serial].domain, limit, requests[serial].received,
                   requests[serial].cursor, requests[serial].bytes));
  endtask

  function automatic bit fabric_quiet();
    return fabric_jobs.size() == 0 && fabric_extra.size() == 0 && fab_cur == null && fabric_script.size() == 0;
  endfunction

  task automatic wait_fabric_quiet(input string what);
    for (int i = 0; i < 20000; i++) begin
      if (fabric_quiet()) return;
      @(core_tick);
    end
    fail($sformatf("%s: the fabric model still holds completions after 20000 cycles", what));
  endtask

  task automatic wait_host_completions(input longint count, input string what);
    for (int i = 0; i < 20000; i++) begin
      if (host_completions >= count) return;
      @(core_tick);
    end
    fail($sformatf("%s: only %0d host completions, %0d expected", what, host_completions, count));
  endtask

  function automatic bit quiet();
    return pending_total() == 0 && live_total == 0 && fabric_quiet() && host_serial == -1;
  endfunction

  task automatic drain(input int limit);
    trm_request r;
    int shown;
    for (int i = 0; i < limit; i++) begin
      if (quiet()) return;
      @(core_tick);
    end
    fail($sformatf("not drained after %0d cycles: %0d waiting, %0d live, %0d fabric jobs, %0d extra, %0d scripted",
                   limit, pending_total(), live_total, fabric_jobs.size(), fabric_extra.size(), fabric_script.size()));
    shown = 0;
    foreach (host_by_tag[t]) begin
      r = requests[host_by_tag[t]];
      if (shown < 6) note($sformatf("  request %0d domain %0d ordered %0b granted %0b received %0d sent %0d of %0d",
                                    r.serial, r.domain, r.ordered, r.granted, r.received, r.cursor, r.bytes));
      shown++;
    end
  endtask

  task automatic finish_test();
    traffic_stop = 1'b1;
    drain(40000);
    check_counters();
    note($sformatf("%0d requests, %0d host completions (%0d merged strictly, %0d with free splits, %0d errors), %0d host beats, %0d fabric beats",
                   next_serial - test_first_serial, host_completions, strict_completions, relaxed_completions, error_completions,
                   host_beats, fab_beats));
  endtask

  // tests

  task automatic test_traffic(input int count);
    cfg_t cfg;
    cfg = base_config();
    cfg.func_map[0] = 3'd3;
    cfg.func_map[1] = 3'd5;
    cfg.func_map[2] = 3'd0;
    cfg.func_map[3] = 3'd7;
    cfg.func_map[4] = 3'd1;
    cfg.func_map[5] = 3'd6;
    cfg.func_map[6] = 3'd2;
    cfg.func_map[7] = 3'd2;
    cfg.order_en = 8'b0010_0100;
    cfg.order_slots = 6'd24;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'(6 + 5 * d);
    startup(cfg);
    err_permille = 30;
    dup_permille = 30;
    stray_permille = 20;
    host_ready_pct = 80;
    host_burst = 12;
    fabric_gap_pct = 8;
    fab_req_ready_pct = 85;
    gen_align_pct = 40;
    set_latency(8, 150);
    traffic(count);
    finish_test();
  endtask

  // sustained unordered 256-byte reads returned as 64-byte completions
  task automatic test_workload();
    longint beats_before;
    longint fabric_before;
    longint starved_before;
    longint window;
    real rate;
    startup(base_config());
    gen_size_kind = 1;
    gen_fixed_bytes = 256;
    gen_align_pct = 100;
    split_mask = 1 << SPLIT_RCB64;
    set_latency(64, 64);
    fabric_window = 4;
    fabric_gap_pct = 0;
    fab_req_ready_pct = 100;
    host_ready_pct = 100;
    xlat_offer_pct = 100;
    max_live = 96;
    ring_noise_pct = 10;
    fork
      traffic(1 << 30);
    join_none
    wait_host_completions(200, "workload warm-up");
    window = 4000;
    beats_before = host_beats;
    fabric_before = fab_beats;
    starved_before = fab_starved;
    wait_cycles(int'(window));
    rate = 100.0 * real'(host_beats - beats_before) / real'(window);
    note($sformatf("workload: %0d host beats and %0d fabric beats in %0d cycles, fabric idle for want of data %0d cycles",
                   host_beats - beats_before, fab_beats - fabric_before, window, fab_starved - starved_before));
    $display("FIGURE cpl_rate_pct %0.2f", rate);
    if (fab_starved != starved_before) note("the fabric model ran dry inside the window, so the figure is bench-limited");
    finish_test();
  endtask

  task automatic test_ordered();
    cfg_t cfg;
    int first;
    int second;
    int requests_in_order[$];
    longint beats_before;
    longint rtt_before;
    longint done_before;
    longint window;
    real rate;
    real round_trip;
    cfg = base_config();
    cfg.order_en = 8'h0f;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd40;
    startup(cfg);
    host_ready_pct = 100;
    fab_req_ready_pct = 100;
    split_mask = 1 << SPLIT_RCB64;
    park_domains = 8'h0c;

    // a later request completes first; its context must stay busy until its turn
    first = new_request(3, 256, 0);
    second = new_request(3, 256, 0);
    wait_granted(first, 200, "ordered pair");
    wait_granted(second, 200, "ordered pair");
    script_all(second);
    for (int i = 0; i < 2000 && requests[second].received < requests[second].bytes; i++) @(core_tick);
    if (requests[second].received < requests[second].bytes) fail("later ordered request not taken from the fabric");
    gen_domains = 8'h20;
    gen_size_kind = 1;
    gen_fixed_bytes = 64;
    traffic(24);
    wait_cycles(60);
    if (requests[second].cursor != 0) fail("later ordered request reached the host first");
    script_all(first);
    wait_done(first, 400, "ordered pair");
    wait_done(second, 400, "ordered pair");

    // three requests of one ordered domain answered in reverse order
    split_mask = (1 << SPLIT_RCB128) | (1 << SPLIT_FIXED64) | (1 << SPLIT_RANDOM);
    requests_in_order.push_back(new_request(2, 1024, 0));
    requests_in_order.push_back(new_request(2, 100, 8'h24));
    requests_in_order.push_back(new_request(2, 2048, 12'h7c0));
    foreach (requests_in_order[i]) wait_granted(requests_in_order[i], 200, "reverse order");
    for (int i = 2; i >= 0; i--) script_all(requests_in_order[i]);
    foreach (requests_in_order[i]) wait_done(requests_in_order[i], 2000, "reverse order");
    park_domains = 0;
    drain(4000);

    // ordered throughput, bounded by the slots that ordered requests reserve
    gen_domains = 8'h0f;
    gen_size_kind = 1;
    gen_fixed_bytes = 256;
    gen_align_pct = 100;
    split_mask = 1 << SPLIT_RCB64;
    set_latency(150, 150);
    fabric_window = 4;
    fabric_gap_pct = 0;
    xlat_offer_pct = 100;
    max_live = 128;
    traffic_stop = 1'b0;
    check_order_reserve = 1'b1;
    most_ordered_held = 0;
    fork
      traffic(1 << 30);
    join_none
    wait_host_completions(150, "ordered warm-up");
    window = 3000;
    beats_before = host_beats;
    rtt_before = rtt_sum;
    done_before = rtt_count;
    wait_cycles(int'(window));
    rate = 100.0 * real'(host_beats - beats_before) / real'(window);
    round_trip = real'(rtt_sum - rtt_before) / real'((rtt_count - done_before) > 0 ? rtt_count - done_before : 1);
    note($sformatf("ordered: grant to last beat %0.1f cycles on average; %0d slots of 4 beats per round trip allow %0.1f%%",
                   round_trip, ordered_slot_bound(core_cfg.order_slots),
                   100.0 * real'(4 * ordered_slot_bound(core_cfg.order_slots)) / (round_trip > 1.0 ? round_trip : 1.0)));
    $display("FIGURE ordered_rate_pct %0.2f", rate);
    traffic_stop = 1'b1;
    drain(8000);
    check_order_reserve = 1'b0;
    note($sformatf("ordered: at most %0d chunks held at a grant", most_ordered_held));
    if (most_ordered_held < ordered_slot_bound(core_cfg.order_slots) - 2)
      fail($sformatf("ordered requests never held more than %0d slots, so the slot bound was not reached",
                     most_ordered_held));

    // mixed ordered and unordered traffic with a stalling host
    traffic_stop = 1'b0;
    default_profile();
    gen_domains = 8'hff;
    host_ready_pct = 70;
    host_burst = 10;
    traffic(150);
    finish_test();
  endtask

  task automatic test_latency();
    cfg_t cfg;
    int shapes_bytes[8];
    int shapes_offset[8];
    int serial;
    int latency;
    int worst;
    longint beats_before;
    longint beats;
    cfg = base_config();
    cfg.order_en = 8'haa;
    startup(cfg);
    ring_noise_pct = 0;
    host_ready_pct = 100;
    fab_req_ready_pct = 100;
    fabric_gap_pct = 0;
    set_latency(0, 0);
    split_mask = 1 << SPLIT_WHOLE;
    shapes_bytes = '{64, 256, 4, 128, 4096, 300, 32, 192};
    shapes_offset = '{0, 0, 12'h40, 12'h20, 0, 12'h100, 12'he0, 12'h40};
    worst = 0;
    // odd domains are ordered, and each request is alone at the head of its queue
    for (int i = 0; i < 24; i++) begin
      beats_before = host_beats;
      serial = new_request(random_range(0, DOMAINS - 1), shapes_bytes[i % 8], shapes_offset[i % 8]);
      wait_done(serial, 2000, "latency");
      if (!latency_start.exists(serial) || !latency_seen.exists(serial)) begin
        fail($sformatf("latency of request %0d not measured", serial));
      end else begin
        latency = int'(latency_seen[serial] - latency_start[serial]);
        beats = host_beats - beats_before;
        note($sformatf("request %0d, %0d bytes at %h, ordered %0b: header in to out %0d cycles, %0d beats in %0d cycles",
                       serial, shapes_bytes[i % 8], shapes_offset[i % 8], requests[serial].ordered, latency, beats,
                       last_host_beat - latency_seen[serial] + 1));
        if (latency > worst) worst = latency;
        if (latency > 8) fail($sformatf("completion latency %0d cycles, limit 8", latency));
        if (last_host_beat - latency_seen[serial] + 1 != beats)
          fail($sformatf("request %0d: %0d host beats spread over %0d cycles", serial, beats,
                         last_host_beat - latency_seen[serial] + 1));
      end
      wait_cycles(12);
    end
    $display("FIGURE cpl_latency_cycles %0d", worst);
    finish_test();
  endtask

  // one domain granted on consecutive cycles, also with the table nearly full
  task automatic test_backtoback();
    cfg_t cfg;
    int burst[$];
    int extra[$];
    int first;
    int last;
    int fill;
    cfg = base_config();
    for (int d = 0; d < 4; d++) cfg.quota[d] = 11'd250;
    for (int d = 4; d < 7; d++) cfg.quota[d] = 11'd8;
    cfg.quota[7] = 11'd64;
    startup(cfg);
    park_domains = 8'hff;
    fab_req_ready_pct = 100;
    host_ready_pct = 100;
    xlat_offer_pct = 100;
    split_mask = 1 << SPLIT_WHOLE;

    // a core reset in the middle of a burst, after which the search must find every context again
    for (int i = 0; i < 48; i++) burst.push_back(new_request(1, 64, 0));
    while (grants_total < 20) @(core_tick);
    core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
    if (requests[first_access_serial].domain != 1) burst.push_back(first_access_serial);
    foreach (burst[i]) begin
      if (!requests[burst[i]].lost) begin
        wait_granted(burst[i], 1000, "burst after a core reset");
        unpark(burst[i]);
      end
    end
    foreach (burst[i]) begin
      if (!requests[burst[i]].lost) wait_done(burst[i], 1000, "burst after a core reset");
    end
    burst.delete();

    // from an empty table
    for (int i = 0; i < 64; i++) burst.push_back(new_request(0, 64, 0));
    foreach (burst[i]) wait_granted(burst[i], 400, "burst from an empty table");
    first = burst[0];
    last = burst[63];
    if (requests[last].accepted_cycle - requests[first].accepted_cycle != 63)
      fail($sformatf("64 requests of one domain taken over %0d cycles",
                     requests[last].accepted_cycle - requests[first].accepted_cycle + 1));
    if (requests[last].granted_cycle - requests[first].granted_cycle != 63)
      fail($sformatf("64 requests of one domain granted over %0d cycles",
                     requests[last].granted_cycle - requests[first].granted_cycle + 1));

    // fill the table up to 24 free contexts, at most 250 a domain
    fill = CONTEXTS - 24 - 64;
    for (int d = 0; d < 4 && fill > 0; d++) begin
      for (int i = 0; i < ((d == 0) ? 186 : 250) && fill > 0; i++) begin
        extra.push_back(new_request(d, 64, (d == 0) ? 0 : 4 * random_range(0, 1000)));
        fill--;
      end
    end
    foreach (extra[i]) wait_granted(extra[i], 3000, "table fill");
    if (live_ctx.num() != CONTEXTS - 24)
      fail($sformatf("%0d contexts live after the fill, expected %0d", live_ctx.num(), CONTEXTS - 24));

    // back to back with 24 contexts left
    burst.delete();
    for (int i = 0; i < 20; i++) burst.push_back(new_request(7, 64, 0));
    foreach (burst[i]) wait_granted(burst[i], 400, "burst into a nearly full table");
    first = burst[0];
    last = burst[19];
    if (requests[last].granted_cycle - requests[first].granted_cycle != 19)
      fail($sformatf("20 requests granted over %0d cycles with the table nearly full",
                     requests[last].granted_cycle - requests[first].granted_cycle + 1));

    // the last four contexts go, and the rest wait without blocking the idle domains
    extra.delete();
    for (int i = 0; i < 12; i++) extra.push_back(new_request(7, 64, 0));
    extra.push_back(new_request(6, 64, 0));
    extra.push_back(new_request(6, 64, 0));
    wait_cycles(300);
    if (live_ctx.num() != CONTEXTS) fail($sformatf("%0d contexts live, expected all %0d", live_ctx.num(), CONTEXTS));
    if (!xlat_req_ready[5] || !xlat_req_ready[4]) fail("an idle domain lost its ready while the table was full");

    // release in random order: every waiting request gets a context that has been freed
    set_latency(0, 40);
    fabric_window = 24;
    unpark_all();
    foreach (extra[i]) wait_granted(extra[i], 4000, "reuse of released contexts");
    ring_noise_pct = 40;
    finish_test();
  endtask

  // 64- and 128-byte splits, aligned and unaligned, ordered and unordered, and slot exhaustion
  task automatic test_merge();
    cfg_t cfg;
    int serial;
    int group[$];
    int kinds[8];
    cfg = base_config();
    cfg.order_en = 8'hf0;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd16;
    startup(cfg);
    host_ready_pct = 100;
    split_mask = 1 << SPLIT_RCB64;

    // a final completion must not skip its open slot
    serial = new_request(0, 256, 0);
    wait_done(serial, 1000, "four 64-byte pieces");
    if (requests[serial].host_completions != 1)
      fail($sformatf("256-byte read sent as %0d completions", requests[serial].host_completions));
    serial = new_request(4, 256, 0);
    wait_done(serial, 1000, "four ordered 64-byte pieces");
    if (requests[serial].host_completions != 1)
      fail($sformatf("ordered 256-byte read sent as %0d completions", requests[serial].host_completions));
    serial = new_request(1, 512, 12'h40);
    wait_done(serial, 1000, "unaligned 512 bytes");
    if (requests[serial].host_completions != 3)
      fail($sformatf("unaligned 512-byte read sent as %0d completions", requests[serial].host_completions));

    // the later requests of two ordered domains fill 26 slots while both heads wait
    park_domains = 8'ha0;
    group.delete();
    group.push_back(new_request(5, 256, 0));
    group.push_back(new_request(7, 256, 12'h40));
    group.push_back(new_request(5, 2048, 0));
    group.push_back(new_request(7, 2048, 0));
    group.push_back(new_request(5, 2048, 12'h80));
    foreach (group[i]) wait_granted(group[i], 200, "two waiting heads");
    for (int i = 4; i >= 0; i--) script_all(group[i]);
    foreach (group[i]) wait_done(group[i], 2000, "two waiting heads");
    park_domains = 0;

    // every split against every alignment and mode
    kinds = '{SPLIT_RCB64, SPLIT_RCB128, SPLIT_FIXED64, SPLIT_FIXED128, SPLIT_CHUNK, SPLIT_LARGE, SPLIT_RANDOM,
              SPLIT_WHOLE};
    gen_size_kind = 2;
    host_ready_pct = 70;
    host_burst = 6;
    foreach (kinds[k]) begin
      split_mask = 1 << kinds[k];
      for (int aligned = 0; aligned < 2; aligned++) begin
        gen_align_pct = aligned ? 100 : 0;
        for (int ordered = 0; ordered < 2; ordered++) begin
          group.delete();
          for (int i = 0; i < 3; i++) begin
            serial = pick_bytes();
            group.push_back(new_request(ordered ? random_range(4, 7) : random_range(0, 3), serial,
                                        pick_offset(serial)));
          end
          foreach (group[i]) wait_done(group[i], 3000, "split sweep");
          foreach (group[i]) begin
            if (!requests[group[i]].may_split && requests[group[i]].host_completions != requests[group[i]].chunks())
              fail($sformatf("request %0d of %0d chunks sent as %0d completions", group[i],
                             requests[group[i]].chunks(), requests[group[i]].host_completions));
          end
        end
      end
    end

    // all slots taken: three pieces of the first chunk of 36 requests, then X, Y and Z finish theirs
    host_ready_pct = 100;
    host_burst = 0;
    split_mask = 1 << SPLIT_RCB64;
    park_domains = 8'h0f;
    group.delete();
    for (int i = 0; i < 36; i++) group.push_back(new_request(i % 4, 512, 0));
    foreach (group[i]) wait_granted(group[i], 400, "slot exhaustion");
    for (int piece_index = 0; piece_index < 3; piece_index++) begin
      foreach (group[i]) fabric_script.push_back(group[i]);
    end
    for (int i = 0; i < 3; i++) fabric_script.push_back(group[i]);
    fabric_script.push_back(group[2]);
    foreach (group[i]) begin
      for (int j = (i < 2) ? 4 : (i == 2) ? 5 : 3; j < 8; j++) fabric_script.push_back(group[i]);
    end
    foreach (group[i]) wait_done(group[i], 4000, "slot exhaustion");
    park_domains = 0;

    // random mix under host back-pressure
    gen_size_kind = 0;
    gen_align_pct = 50;
    split_mask = (1 << SPLIT_KINDS) - 1;
    host_ready_pct = 60;
    host_burst = 10;
    max_live = 24;
    traffic(200);
    finish_test();
  endtask

  // a context granted again with the tag of its previous request, whose completion went just before
  task automatic case_reused_tag();
    int holder;
    int serial;
    int steps;
    int period;
    int ahead;
    int held[$];
    int ctx;
    logic [TAG_BITS-1:0] old_tag;
    bit reached;
    reached = 1'b0;
    period = -1;
    holder = new_request(0, 64, 0);
    wait_granted(holder, 200, "reused tag");
    for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
      ctx = requests[holder].ctx;
      old_tag = requests[holder].fabric_tag;
      ahead = (period > 0 && period <= 16) ? 16 - period : 0;
      for (int i = 0; i < ahead; i++) begin
        serial = new_request(0, 64, 0);
        wait_granted(serial, 200, "reused tag");
        held.push_back(serial);
      end
      script_all(holder);
      wait_done(holder, 300, "reused tag");
      steps = 0;
      do begin
        serial = new_request(0, 128, 0);
        wait_granted(serial, 200, "reused tag");
        steps++;
        if (requests[serial].ctx != ctx) held.push_back(serial);
      end while (requests[serial].ctx != ctx && steps < 40);
      if (requests[serial].ctx != ctx) begin
        fail($sformatf("context %0d not granted again within 40 grants", ctx));
        break;
      end
      if (requests[serial].fabric_tag == old_tag) begin
        note($sformatf("context %0d granted again with tag %h after %0d grants", ctx, old_tag, ahead + steps));
        script_all(serial);
        wait_done(serial, 300, "reused tag");
        reached = 1'b1;
      end else begin
        period = steps;
        holder = serial;
      end
    end
    if (!reached) begin
      fail("no context was granted again with its previous tag");
      held.push_back(holder);
    end
    foreach (held[i]) unpark(held[i]);
  endtask

  task automatic test_errors();
    cfg_t cfg;
    fabric_piece_t plan[$];
    trm_fabric_cpl duplicate;
    int first;
    int second;
    int third;
    int shapes[$];
    cfg = base_config();
    cfg.func_map[7] = 3'd6;
    cfg.order_en = 8'h30;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd32;
    startup(cfg);

    // random error, duplicate and stray completions
    err_permille = 150;
    err_data_pct = 30;
    dup_permille = 100;
    stray_permille = 30;
    host_ready_pct = 80;
    host_burst = 8;
    set_latency(8, 100);
    max_live = 32;
    traffic(300);
    drain(20000);
    check_counters();
    err_permille = 0;
    dup_permille = 0;
    stray_permille = 0;
    host_ready_pct = 100;
    host_burst = 0;
    split_mask = 1 << SPLIT_RCB64;
    park_domains = 8'h32;

    // an ordered read loses its second half: 128 bytes, then the error, and its slot comes back
    first = new_request(4, 256, 0);
    wait_granted(first, 200, "error after partial data");
    plan = '{piece(PIECE_DATA, 0, 64, 0, 64), piece(PIECE_DATA, 64, 128, 0, 64), piece(PIECE_ERROR, 128, 128, 4, 0)};
    set_plan(first, plan);
    script_all(first);
    wait_done(first, 500, "error after partial data");
    if (requests[first].host_completions != 2)
      fail($sformatf("error after partial data gave %0d host completions", requests[first].host_completions));
    // 16 and 13 chunks take all 29 slots that ordered requests can hold
    second = new_request(5, 4096, 0);
    third = new_request(5, 3328, 0);
    wait_granted(second, 300, "ordered slots after an error");
    wait_granted(third, 300, "ordered slots after an error");
    unpark(second);
    unpark(third);
    wait_done(second, 4000, "ordered slots after an error");
    wait_done(third, 4000, "ordered slots after an error");

    // an error after one of four chunks, behind a later request that completed first
    first = new_request(4, 1024, 0);
    second = new_request(4, 256, 0);
    wait_granted(first, 200, "ordered error");
    wait_granted(second, 200, "ordered error");
    script_all(second);
    plan = '{piece(PIECE_DATA, 0, 64, 0, 64), piece(PIECE_DATA, 64, 128, 0, 64), piece(PIECE_DATA, 128, 192, 0, 64),
             piece(PIECE_DATA, 192, 256, 0, 64), piece(PIECE_ERROR, 256, 256, 2, 0)};
    set_plan(first, plan);
    script_all(first);
    wait_done(first, 800, "ordered error");
    wait_done(second, 800, "ordered error");
    third = new_request(4, 64, 0);
    wait_granted(third, 200, "ordered domain after an error");
    unpark(third);
    wait_done(third, 400, "ordered domain after an error");

    // ordered errors with every slot in use
    // Domain 5 reserves 16 and 11 chunks and domain 4 one chunk for each of two reads, which is all
    // that ordered requests may hold, and an unordered piece opens the last slot. Both reads of domain
    // 4 then end with an error after part of their chunk, the second while the first still waits.
    first = new_request(5, 4096, 0);
    second = new_request(5, 2816, 0);
    shapes.delete();
    shapes.push_back(new_request(4, 256, 0));
    shapes.push_back(new_request(4, 256, 0));
    shapes.push_back(new_request(1, 256, 0));
    wait_granted(first, 300, "ordered errors with every slot in use");
    wait_granted(second, 300, "ordered errors with every slot in use");
    foreach (shapes[i]) wait_granted(shapes[i], 300, "ordered errors with every slot in use");
    set_plan(shapes[0], '{piece(PIECE_DATA, 0, 64, 0, 64), piece(PIECE_ERROR, 64, 64, 3, 0)});
    set_plan(shapes[1], '{piece(PIECE_DATA, 0, 252, 0, 252), piece(PIECE_ERROR, 252, 252, 5, 0)});
    set_plan(shapes[2], '{piece(PIECE_DATA, 0, 64, 0, 64), piece(PIECE_DATA, 64, 256, 0, 192)});
    fabric_script.push_back(shapes[2]);
    script_all(shapes[1]);
    script_all(shapes[0]);
    wait_done(shapes[0], 800, "ordered errors with every slot in use");
    wait_done(shapes[1], 800, "ordered errors with every slot in use");
    for (int i = 0; i < 2; i++) begin
      if (requests[shapes[i]].host_completions != 2)
        fail($sformatf("ordered error with every slot in use gave %0d host completions",
                       requests[shapes[i]].host_completions));
    end
    unpark(first);
    unpark(second);
    unpark(shapes[2]);
    wait_done(first, 4000, "ordered errors with every slot in use");
    wait_done(second, 4000, "ordered errors with every slot in use");
    wait_done(shapes[2], 800, "ordered errors with every slot in use");

    // unordered errors: at the start, on a chunk edge, after part of a chunk with data, and duplicated
    shapes.delete();
    shapes.push_back(new_request(1, 512, 0));
    shapes.push_back(new_request(1, 512, 0));
    shapes.push_back(new_request(1, 512, 12'h40));
    shapes.push_back(new_request(1, 256, 0));
    shapes.push_back(new_request(1, 2048, 12'h200));
    foreach (shapes[i]) wait_granted(shapes[i], 200, "unordered errors");
    set_plan(shapes[0], '{piece(PIECE_ERROR, 0, 0, 1, 0)});
    set_plan(shapes[1], '{piece(PIECE_DATA, 0, 256, 0, 256), piece(PIECE_ERROR, 256, 256, 2, 0)});
    set_plan(shapes[2], '{piece(PIECE_DATA, 0, 64, 0, 64), piece(PIECE_DATA, 64, 128, 0, 64),
                          piece(PIECE_ERROR, 128, 128, 4, 64)});
    set_plan(shapes[3], '{piece(PIECE_DATA, 0, 128, 0, 128), piece(PIECE_ERROR, 128, 128, 1, 0),
                          piece(PIECE_DUPLICATE, 128, 128, 1, 0)});
    set_plan(shapes[4], '{piece(PIECE_DATA, 0, 192, 0, 192), piece(PIECE_ERROR, 192, 192, 7, 0)});
    foreach (shapes[i]) script_all(shapes[i]);
    foreach (shapes[i]) wait_done(shapes[i], 800, "unordered errors");
    unpark_all();

    // a duplicate of a final completion after its context was released returns no credit
    cfg.quota[0] = 11'd1;
    reconfigure(cfg);
    split_mask = 1 << SPLIT_WHOLE;
    first = new_request(0, 64, 0);
    wait_done(first, 500, "duplicate after release");
    wait_cycles(20);
    duplicate = build_cpl(requests[first], piece(PIECE_DATA, 0, 64, 0, 64), EXPECT_UNEXPECTED);
    duplicate.kind = PIECE_DUPLICATE;
    duplicate.not_before = cycle;
    fabric_extra.push_back(duplicate);
    wait_fabric_quiet(test_name);
    wait_cycles(30);
    second = new_request(0, 64, 0);
    third = new_request(0, 128, 0);
    wait_done(second, 500, "domain after a duplicate completion");
    wait_done(third, 500, "domain after a duplicate completion");

    // a context granted again with the same tag, its completion right behind the old one
    cfg.quota[0] = 11'd200;
    reconfigure(cfg);
    park_domains = 8'h01;
    case_reused_tag();
    unpark_all();
    drain(4000);

    // strays on idle contexts, with foreign bridge numbers, and with other keys on busy contexts
    for (int i = 0; i < 5; i++) void'(add_stray(2, cycle));
    wait_fabric_quiet(test_name);
    park_domains = 8'h04;
    shapes.delete();
    for (int i = 0; i < 4; i++) shapes.push_back(new_request(2, 256, 0));
    foreach (shapes[i]) wait_granted(shapes[i], 200, "strays");
    for (int i = 0; i < 3; i++) begin
      void'(add_stray(0, cycle));
      void'(add_stray(1, cycle));
      if (SET_BITS < 9) void'(add_stray(3, cycle));
    end
    for (int i = 0; i < 2000 && (fabric_extra.size() > 0 || fab_cur != null); i++) @(core_tick);
    if (fabric_extra.size() > 0) fail("stray completions not taken");
    unpark_all();
    drain(4000);

    // the lower address is not used: completions whose field contradicts their byte count are placed by the count
    park_domains = 8'h12;
    first = new_request(1, 256, 12'h40);
    second = new_request(4, 64, 12'h0c0);
    third = new_request(1, 128, 12'h3c0);
    wait_granted(first, 200, "misplaced completions");
    wait_granted(second, 200, "misplaced completions");
    wait_granted(third, 200, "misplaced completions");
    set_plan(first, '{misplaced(piece(PIECE_DATA, 0, 64, 0, 64), 7'h40),
                      misplaced(piece(PIECE_DATA, 64, 192, 0, 128), 7'h04),
                      misplaced(piece(PIECE_DATA, 192, 256, 0, 64), 7'h10)});
    set_plan(second, '{misplaced(piece(PIECE_DATA, 0, 64, 0, 64), 7'h3f)});
    set_plan(third, '{piece(PIECE_DATA, 0, 64, 0, 64), misplaced(piece(PIECE_ERROR, 64, 64, 1, 0), 7'h20)});
    script_all(first);
    script_all(second);
    script_all(third);
    wait_done(first, 800, "misplaced completions");
    wait_done(second, 800, "misplaced completions");
    wait_done(third, 800, "misplaced completions");
    if (requests[first].host_completions != 2 || requests[second].host_completions != 1 ||
        requests[third].host_completions != 2)
      fail($sformatf("requests with misplaced completions sent as %0d, %0d and %0d completions, expected 2, 1 and 2",
                     requests[first].host_completions, requests[second].host_completions,
                     requests[third].host_completions));
    unpark_all();
    finish_test();
  endtask

  task automatic expect_register(input logic [7:0] offset, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(offset, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", offset, value, expected));
  endtask

  task automatic test_limits();
    cfg_t cfg;
    int slow[$];
    int fast[$];
    int big;
    int single;
    int blocked;
    longint span;
    longint grants_before;
    logic [31:0] value;
    bit dropped;
    startup(base_config());

    // clamps and unused bits; the node model checks every response as well
    ring_write(REG_QUOTA0 + 8'd4, 32'd0);
    expect_register(REG_QUOTA0 + 8'd4, 32'd1);
    ring_write(REG_QUOTA0 + 8'd8, 32'd16);
    expect_register(REG_QUOTA0 + 8'd8, 32'd16);
    ring_write(REG_QUOTA0, 32'h7ff);
    expect_register(REG_QUOTA0, 32'd1024);
    ring_write(REG_QUOTA0 + 8'd12, 32'hffff_f800);
    expect_register(REG_QUOTA0 + 8'd12, 32'd1);
    ring_write(REG_QUOTA0 + 8'd16, 32'h401);
    expect_register(REG_QUOTA0 + 8'd16, 32'd1024);
    ring_write(REG_QUOTA0 + 8'd20, 32'h400);
    expect_register(REG_QUOTA0 + 8'd20, 32'd1024);
    for (int d = 0; d < DOMAINS; d++) begin
      ring_write(REG_QUOTA0 + 8'(4 * d), 32'd0);
      ring_write(REG_QUOTA0 + 8'(4 * d), 32'h7fb);
      ring_write(REG_QUOTA0 + 8'(4 * d), 32'd1023);
      ring_write(REG_QUOTA0 + 8'(4 * d), 32'd2);
    end
    ring_write(REG_ORDER_SLOTS, 32'd16);
    expect_register(REG_ORDER_SLOTS, 32'd17);
    ring_write(REG_ORDER_SLOTS, 32'd0);
    expect_register(REG_ORDER_SLOTS, 32'd17);
    ring_write(REG_ORDER_SLOTS, 32'd63);
    expect_register(REG_ORDER_SLOTS, 32'd32);
    ring_write(REG_ORDER_SLOTS, 32'd33);
    expect_register(REG_ORDER_SLOTS, 32'd32);
    ring_write(REG_ORDER_SLOTS, 32'hffff_ffd4);
    expect_register(REG_ORDER_SLOTS, 32'd20);
    ring_write(REG_ORDER_SLOTS, 32'd17);
    expect_register(REG_ORDER_SLOTS, 32'd17);
    ring_write(REG_BRIDGE, 32'hffff_ffff);
    expect_register(REG_BRIDGE, 32'h0000_1fff);
    ring_write(REG_FUNC_MAP, 32'hffff_ffff);
    expect_register(REG_FUNC_MAP, 32'h00ff_ffff);
    ring_write(REG_ORDER_EN, 32'h1ff);
    expect_register(REG_ORDER_EN, 32'hff);
    ring_write(REG_HOLDOFF, 32'h0001_2345);
    expect_register(REG_HOLDOFF, 32'h0000_2345);
    ring_write(REG_ID, 32'd0);
    expect_register(REG_ID, ID_VALUE);
    ring_write(REG_UNEXPECTED, 32'h1234);
    expect_register(REG_UNEXPECTED, 32'd0);
    ring_write(8'h18, 32'hffff_ffff);
    expect_register(8'h18, 32'd0);
    expect_register(8'h1c, 32'd0);
    expect_register(8'h50, 32'd0);
    expect_register(8'h21, 32'd0);
    ring_access(RING_WRITE, 14'h0120, 32'd5, 1'b0, value, dropped);
    ring_access(RING_READ, 14'h0120, 32'd0, 1'b0, value, dropped);
    if (value != 32'd0) fail("offset 0x120 reads back a write");
    ring_access(RING_READ, 14'h3ffc, 32'd0, 1'b0, value, dropped);
    if (value != 32'd0) fail("offset 0x3ffc reads non-zero");

    // one domain at its quota, another at full rate
    cfg = base_config();
    cfg.order_en = 8'h30;
    cfg.quota[0] = 11'd1024;
    cfg.quota[1] = 11'd0;
    cfg.quota[2] = 11'd3;
    for (int d = 3; d < DOMAINS; d++) cfg.quota[d] = 11'd8;
    reconfigure(cfg);
    if (core_cfg.quota[1] != 11'd1) fail("quota written as 0 is not held at 1");
    host_ready_pct = 100;
    fab_req_ready_pct = 100;
    xlat_offer_pct = 100;
    split_mask = 1 << SPLIT_WHOLE;
    set_latency(10, 30);
    domain_lat_min[1] = 300;
    domain_lat_max[1] = 300;
    domain_lat_min[2] = 300;
    domain_lat_max[2] = 300;
    for (int i = 0; i < 10; i++) begin
      slow.push_back(new_request(1, 64, 0));
      slow.push_back(new_request(2, 64, 0));
    end
    wait_cycles(20);
    grants_before = grants_total;
    for (int i = 0; i < 200; i++) fast.push_back(new_request(0, 64, 4 * random_range(0, 1000)));
    foreach (fast[i]) wait_granted(fast[i], 1000, "domain beside one at its quota");
    span = requests[fast[199]].granted_cycle - requests[fast[0]].granted_cycle + 1;
    note($sformatf("200 grants of domain 0 took %0d cycles, %0d grants to other domains", span,
                   grants_total - grants_before - 200));
    if (span > 200 + (grants_total - grants_before - 200) + 4)
      fail($sformatf("domain 0 slowed to 200 grants in %0d cycles beside domains at their quota", span));
    drain(20000);
    if (most_outstanding[1] != 1) fail($sformatf("domain 1 reached %0d outstanding, quota 1", most_outstanding[1]));
    if (most_outstanding[2] != 3) fail($sformatf("domain 2 reached %0d outstanding, quota 3", most_outstanding[2]));
    set_latency(10, 30);

    // ordered slot limit at its clamp of 17
    cfg.order_slots = 6'd16;
    reconfigure(cfg);
    check_order_slots = 1'b1;
    park_domains = 8'h30;
    split_mask = 1 << SPLIT_RCB128;
    big = new_request(4, 4096, 0);
    single = new_request(5, 256, 0);
    wait_granted(big, 300, "ordered slot limit");
    wait_granted(single, 300, "ordered slot limit");
    blocked = new_request(5, 256, 0);
    wait_cycles(300);
    if (requests[blocked].granted) fail("ordered request granted past ORDER_SLOTS");
    unpark(single);
    wait_done(single, 400, "ordered slot limit");
    wait_granted(blocked, 300, "ordered slot limit");
    unpark_all();
    drain(8000);

    // a large ordered read among a stream of single ones gets its slots
    cfg.order_slots = 6'd32;
    cfg.quota[4] = 11'd64;
    reconfigure(cfg);
    gen_domains = 8'h11;
    gen_size_kind = 1;
    gen_fixed_bytes = 256;
    gen_align_pct = 100;
    split_mask = 1 << SPLIT_RCB64;
    set_latency(100, 100);
    max_live = 80;
    fabric_gap_pct = 0;
    traffic_stop = 1'b0;
    fork
      traffic(1 << 30);
    join_none
    wait_cycles(600);
    big = new_request(5, 4096, 0);
    wait_granted(big, 4000, "16-chunk ordered read beside a stream of 1-chunk reads");
    note($sformatf("16-chunk ordered read granted %0d cycles after it was taken",
                   requests[big].granted_cycle - requests[big].accepted_cycle));
    wait_cycles(300);
    finish_test();
  endtask

  // hold-off after a core reset, seen on the ring; STATUS may lag the core by a transfer
  task automatic watch_holdoff(input string what);
    logic [31:0] value;
    wait_config_loaded();
    for (int i = 0; i < 60; i++) begin
      ring_read(REG_STATUS, value);
      if (value[1]) return;
      if (cycle >= holdoff_end_min) break;
    end
    fail($sformatf("%s: STATUS never showed the hold-off", what));
  endtask

  task automatic wait_holdoff_end(input string what);
    logic [31:0] value;
    for (int i = 0; i < 400; i++) begin
      ring_read(REG_STATUS, value);
      if (!value[1]) begin
        if (cycle < holdoff_end_min) fail($sformatf("%s: hold-off ended %0d cycles early", what, holdoff_end_min - cycle));
        return;
      end
    end
    fail($sformatf("%s: hold-off did not end", what));
  endtask

  // HOLDOFF written during a hold-off: the earliest end is the new length or the write itself, and the latest
  // adds the configuration load or the 20 ring cycles that the write may take
  longint grants_before;

  task automatic holdoff_write(input logic [15:0] value, output longint latest);
    longint length;
    length = longint'(value) * HOLDOFF_UNIT;
    holdoff_end_min = (release_cycle + length > cycle) ? release_cycle + length : cycle;
    if (old_until > holdoff_end_min - 150) old_until = holdoff_end_min - 150;
    grants_before = grants_total;
    ring_write(REG_HOLDOFF, {16'd0, value});
    latest = cycle + longint'($ceil(20.0 * CLK_RING_NS / core_period));
    if (release_cycle + 250 + length > latest) latest = release_cycle + 250 + length;
  endtask

  task automatic wait_holdoff_grant(input longint latest, input string what);
    while (grants_total == grants_before && cycle <= latest + 8) @(core_tick);
    if (grants_total == grants_before)
      fail($sformatf("%s: no grant %0d cycles after the latest end of the hold-off", what, cycle - latest));
    else
      note($sformatf("%s: first grant %0d cycles after the core reset", what, cycle - release_cycle));
  endtask

  // A new configuration is surely in use 20 ring cycles after the last write or the ring release. Until then
  // nothing is offered, and grants may use either value.
  function automatic longint ring_window();
    return longint'($ceil(20.0 * CLK_RING_NS / core_period)) + 4;
  endfunction

  // an offer already on the port is taken under the configuration before the change
  task automatic config_window(input cfg_t next);
    xlat_paused = 1'b1;
    @(core_tick);
    core_cfg_old = core_cfg;
    core_cfg = next;
    cfg_mixed_until = 64'h7fff_ffff_ffff_ffff;
  endtask

  task automatic config_window_close(input longint start);
    cfg_mixed_until = start + ring_window();
    while (cycle <= cfg_mixed_until) @(core_tick);
    xlat_paused = 1'b0;
  endtask

  // BRIDGE keeps its value, so the requests outstanding still match their completions
  task automatic reconfigure_live(input cfg_t cfg);
    config_window(cfg);
    write_config(cfg);
    core_cfg = ring_cfg;
    config_window_close(cycle);
  endtask

  // the core runs on its copy, then on the defaults, and the section's values are written again
  task automatic ring_reset_live(input cfg_t cfg);
    config_window(cfg_default());
    ring_reset_pulse(RING_RESET_NS, "ring reset in traffic");
    config_window_close(ring_release_cycle);
    expect_register(REG_QUOTA0, {21'd0, QUOTA_DEFAULT});
    expect_register(REG_HOLDOFF, {16'd0, HOLDOFF_DEFAULT});
    wait_config_loaded();
    reconfigure_live(cfg);
  endtask

  // both resets bring back the defaults and a hold-off of 51 ms, which the HOLDOFF write of the section ends
  task automatic both_reset_live(input cfg_t cfg);
    cfg_t restore;
    longint latest;
    both_reset_pulse();
    watch_holdoff("both resets in traffic");

    // the request of the first cycle is taken under ORDER_EN as it was reset, before the rewrite
    for (int i = 0; i < 400 && requests[first_access_serial].accepted_cycle == 0; i++) @(core_tick);
    if (requests[first_access_serial].accepted_cycle == 0)
      fail("both resets in traffic: request of the first cycle not taken");
    restore = cfg;
    restore.holdoff = HOLDOFF_DEFAULT;
    config_window(restore);
    write_config(restore);
    core_cfg = ring_cfg;
    holdoff_write(cfg.holdoff, latest);
    config_window_close(cycle);
    wait_holdoff_grant(latest, "both resets in traffic");
  endtask

  // each reset at its minimum length, of a random kind, at a random moment of random traffic
  task automatic random_resets(input int count, input cfg_t cfg);
    int kinds[$];
    int pick;
    int kind;
    for (int i = 0; i < count; i++) kinds.push_back(i % 3);
    while (kinds.size() > 0) begin
      pick = random_range(0, kinds.size() - 1);
      kind = kinds[pick];
      kinds.delete(pick);
      wait_cycles(random_range(20, 700));
      case (kind)
        0: begin
          core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
          watch_holdoff("core reset in traffic");
        end
        1: ring_reset_live(cfg);
        default: both_reset_live(cfg);
      endcase
      while (cycle < holdoff_end_min + 300) @(core_tick);
    end
  endtask

  // both resets at their minimum from the start state, with the defaults and their hold-off
  task automatic resets_power_up();
    int serial;
    power_up();
    void'(add_stray(2, 0));
    fabric_extra[0].outcome = EXPECT_HOLDOFF;
    both_release();
    serial = first_access_serial;
    expect_register(REG_ID, ID_VALUE);
    watch_holdoff("power-up");
    expect_register(REG_HOLDOFF, {16'd0, HOLDOFF_DEFAULT});
    expect_register(REG_BRIDGE, 32'd0);
    expect_register(REG_FUNC_MAP, 32'h00fa_c688);
    expect_register(REG_ORDER_EN, 32'd0);
    expect_register(REG_ORDER_SLOTS, {26'd0, ORDER_SLOTS_DEFAULT});
    for (int d = 0; d < DOMAINS; d++) expect_register(REG_QUOTA0 + 8'(4 * d), {21'd0, QUOTA_DEFAULT});
    wait_cycles(300);
    if (requests[serial].accepted_cycle == 0) fail("request offered in the first cycle after reset never taken");
    if (requests[serial].granted) fail("request granted in the default hold-off");
    wait_fabric_quiet(test_name);
    check_counters();
  endtask

  // registers written with the core held in reset are in effect once it loads them
  task automatic resets_configured(input cfg_t cfg);
    int serial;
    core_reset_with_config(cfg);
    serial = first_access_serial;
    watch_holdoff("core reset");
    wait_holdoff_end("core reset");
    wait_granted(serial, 2000, "first request after the hold-off");
    drain(4000);
  endtask

  // design review case DR-1: the first request after a core reset gets the context and tag of a request lost in
  // that reset, and the lost request's completions return late in the hold-off. They are dropped and counted, and
  // the new request completes with its own header and data.
  task automatic case_tag_alias();
    int domain;
    int old_serial;
    int new_serial;
    longint due;
    longint holdoff;
    trm_request old_request;
    trm_fabric_cpl late;
    fabric_piece_t pieces[$];
    domain = random_range(0, DOMAINS - 1);
    gen_domains = 1 << domain;
    park_domains = 8'hff;
    xlat_paused = 1'b1;
    split_mask = 1 << SPLIT_RCB64;
    fab_req_ready_pct = 100;
    fabric_gap_pct = 0;
    holdoff = longint'(ring_cfg.holdoff) * HOLDOFF_UNIT;

    // the lost request is the first grant after one reset, the new one the first after the next
    old_serial = new_request(domain, 512, 0);
    core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
    if (first_access_serial != old_serial) fail("bench: DR-1 case lost its first request");
    wait_granted(old_serial, int'(holdoff) + 600, "DR-1, request before the reset");
    if (!requests[old_serial].granted) return;
    old_request = requests[old_serial];
    pieces = jobs_by_serial[old_serial].pieces;
    remove_job(jobs_by_serial[old_serial]);
    core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
    new_serial = first_access_serial;

    // its eight completions arrive just before the hold-off ends, counted from the configuration load
    for (int i = 0; i < 300 && ready_rise_cycle < 0; i++) @(core_tick);
    due = ready_rise_cycle + holdoff - 40;
    foreach (pieces[i]) begin
      late = build_cpl(old_request, pieces[i], EXPECT_HOLDOFF);
      late.not_before = due;
      fabric_extra.push_back(late);
    end
    wait_granted(new_serial, int'(holdoff) + 600, "DR-1, request after the reset");
    if (!requests[new_serial].granted) return;
    if (fabric_extra.size() > 0 || fab_cur != null) fail("bench: DR-1 completions not taken before the first grant");
    if (requests[new_serial].func != old_request.func || requests[new_serial].fabric_tag != old_request.fabric_tag)
      fail($sformatf("bench: DR-1 case not reached, function %0d tag %h after function %0d tag %h",
                     requests[new_serial].func, requests[new_serial].fabric_tag, old_request.func,
                     old_request.fabric_tag));
    note($sformatf("DR-1: context %0d, tag %h granted again %0d cycles after the configuration load",
                   requests[new_serial].ctx, requests[new_serial].fabric_tag,
                   requests[new_serial].granted_cycle - ready_rise_cycle));
    if (requests[new_serial].granted_cycle > ready_rise_cycle + holdoff + 12)
      fail($sformatf("DR-1: first request granted %0d cycles after the configuration load, hold-off %0d",
                     requests[new_serial].granted_cycle - ready_rise_cycle, holdoff));
    unpark(new_serial);
    wait_done(new_serial, 500, "DR-1, request after the reset");
    wait_fabric_quiet(test_name);
    check_counters();
    xlat_paused = 1'b0;
    gen_domains = 8'hff;
    park_domains = 0;
    default_profile();
  endtask

  // BRIDGE stays 0 here, because completions of requests sent under another value miss after a ring reset alone
  task automatic resets_in_traffic(input int count);
    cfg_t cfg;
    cfg = cfg_default();
    cfg.holdoff = 16'd1;
    cfg.order_en = 8'h0c;
    cfg.func_map = {3'd1, 3'd4, 3'd6, 3'd0, 3'd5, 3'd2, 3'd7, 3'd3};
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd24;
    reconfigure(cfg);
    err_permille = 20;
    dup_permille = 20;
    stray_permille = 10;
    ring_noise_pct = 30;
    host_ready_pct = 85;
    max_live = 32;
    traffic_stop = 1'b0;
    fork
      traffic(1 << 30);
    join_none
    random_resets(count, cfg);
    traffic_stop = 1'b1;
    drain(20000);
    check_counters();
    default_profile();
  endtask

  // rewrites of HOLDOFF while a hold-off runs, after both resets in traffic
  task automatic holdoff_rewrites();
    cfg_t cfg;
    logic [31:0] value;
    int serial;
    longint latest;

    // both resets together in mid-traffic: defaults, a long hold-off, old completions dropped
    ring_noise_pct = 30;
    traffic_stop = 1'b0;
    fork
      traffic(1 << 30);
    join_none
    wait_cycles(random_range(100, 500));
    both_reset_pulse();
    watch_holdoff("both resets");
    wait_cycles(1000);
    traffic_stop = 1'b1;
    wait_fabric_quiet(test_name);
    check_counters();

    // a value at or below the units already counted ends the running hold-off at once
    fab_req_ready_pct = 100;
    while (cycle < release_cycle + 250 + HOLDOFF_UNIT + 50) @(core_tick);
    void'(new_request(random_domain(), 64, 0));
    holdoff_write(16'd1, latest);
    wait_holdoff_grant(latest, "hold-off shortened below its count");
    wait_holdoff_end("hold-off shortened below its count");
    drain(4000);

    // a hold-off of two units lengthened to four, then shortened to three before it gets there
    cfg = base_config();
    cfg.holdoff = 16'd2;
    write_config(cfg);
    core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
    watch_holdoff("hold-off rewritten");
    holdoff_write(16'd4, latest);
    while (cycle < release_cycle + 250 + 2 * HOLDOFF_UNIT + 100) @(core_tick);
    void'(new_request(random_domain(), 64, 0));
    holdoff_write(16'd3, latest);
    wait_holdoff_grant(latest, "hold-off lengthened, then shortened");
    wait_holdoff_end("hold-off lengthened, then shortened");

    // a hold-off that has ended does not start again
    ring_write(REG_HOLDOFF, 32'd40);
    wait_ring_cycles(25);
    ring_read(REG_STATUS, value);
    if (value[1]) fail("a write to HOLDOFF after the hold-off started it again");
    serial = new_request(random_domain(), 64, 0);
    wait_granted(serial, 100, "after a HOLDOFF write that follows the hold-off");
    drain(4000);
  endtask

  task automatic test_resets();
    cfg_t cfg;
    cfg = base_config();
    cfg.holdoff = 16'd1;
    cfg.order_en = 8'h0c;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd24;
    host_ready_pct = 100;
    ring_noise_pct = 0;
    resets_power_up();
    resets_configured(cfg);
    case_tag_alias();
    resets_in_traffic(9);
    holdoff_rewrites();

    // a core reset with the short hold-off written, and traffic completes again
    write_config(cfg);
    core_reset_pulse(real'(CORE_RESET_CYCLES) * core_period);
    watch_holdoff("core reset after both");
    traffic_stop = 1'b0;
    traffic(120);
    finish_test();
  endtask

  // Sweeps. Each step starts from both resets at one phase of clk_ring and of the core clock and repeats the same
  // ring writes, so both configuration and status transfers run exactly as in the step before, and the reset
  // under test meets them one cycle later. A transfer takes about 70 ns, and every sweep covers 80 ns.
  localparam real SWEEP_SPAN_NS = 80.0;
  localparam real SWEEP_CORE_NS = 200.0;
  real sweep_origin;

  function automatic cfg_t sweep_config(input int step);
    cfg_t cfg;
    cfg = cfg_default();
    cfg.bus = 8'h21 + 8'(step);
    cfg.device = 5'(step);
    cfg.holdoff = 16'd0;
    for (int d = 0; d < DOMAINS; d++) cfg.func_map[d] = 3'(3 * d + step);
    return cfg;
  endfunction

  // keeps a reset edge clear of the sampling point and the drive time of the core clock
  task automatic clear_of_core_edge();
    real gap;
    gap = next_rise($realtime, rate_sel ? phase_b : phase_a, core_period) - $realtime;
    if (gap < 3.0 * SAMPLE_NS || gap > core_period - DRIVE_NS - 3.0 * SAMPLE_NS) #(0.3);
  endtask

  // the anchor: both resets, BRIDGE, FUNC_MAP and HOLDOFF, and the core released and loaded
  task automatic sweep_anchor(input int step);
    real anchor;
    cfg_t cfg;
    do @(ring_tick); while (ring_cycle % 8 != 0);
    @(core_tick);
    #(0.3);
    anchor = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    both_reset_model();
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    cfg = sweep_config(step);
    ring_write(REG_BRIDGE, {19'd0, cfg.device, cfg.bus});
    ring_write(REG_FUNC_MAP, {8'd0, cfg.func_map});
    ring_write(REG_HOLDOFF, {16'd0, cfg.holdoff});
    #(anchor + SWEEP_CORE_NS - $realtime);
    core_rst_n = 1'b1;
    core_release_model();
    sweep_origin = anchor + SWEEP_CORE_NS + 250.0 * core_period + 30.0;
    #(sweep_origin - 40.0 - $realtime);
  endtask

  // A core reset in every core cycle of a transfer. A FUNC_MAP write posted 20.5 ns ahead lands 1 to 11 ns
  // before each reset, and the request of the first cycle must be granted on it.
  task automatic sweep_core();
    int steps;
    int serial;
    int written;
    int sent_at;
    real moment;
    logic [31:0] value;
    bit dropped;
    cfg_t late;
    steps = int'($ceil(SWEEP_SPAN_NS / core_period));
    for (int step = 0; step < steps; step++) begin
      sweep_anchor(step);
      moment = sweep_origin + real'(step) * core_period;
      #(moment - 20.5 - $realtime);
      late = sweep_config(step + 1);
      written = ring_post(RING_WRITE, {6'd0, REG_FUNC_MAP}, {8'd0, late.func_map}, 1'b0);
      #(moment - $realtime);
      core_reset_now(real'(CORE_RESET_CYCLES) * core_period);
      serial = first_access_serial;
      ring_wait(written, value, dropped, sent_at);
      if (dropped) fail($sformatf("core reset sweep, step %0d: FUNC_MAP write dropped", step));
      wait_done(serial, 800, $sformatf("core reset sweep, step %0d", step));
    end
    note($sformatf("core reset swept over %0d core cycles", steps));
  endtask

  // A ring reset in every ring cycle of a transfer. The readies stay up, no hold-off starts, and the core is on
  // the defaults 20 ring cycles after the release.
  task automatic sweep_ring();
    int steps;
    int serial;
    logic [31:0] value;
    steps = int'($ceil(SWEEP_SPAN_NS / CLK_RING_NS));
    for (int step = 0; step < steps; step++) begin
      sweep_anchor(step);
      ready_hold = 1'b1;
      config_window(cfg_default());
      #(sweep_origin + real'(step) * CLK_RING_NS - $realtime);
      clear_of_core_edge();
      ring_reset_now(RING_RESET_NS, $sformatf("ring reset sweep, step %0d", step));
      expect_register(REG_BRIDGE, 32'd0);
      expect_register(REG_FUNC_MAP, 32'h00fa_c688);
      config_window_close(ring_release_cycle);
      ready_hold = 1'b0;
      serial = new_request(random_domain(), 64, 0);
      wait_granted(serial, 60, $sformatf("ring reset sweep, step %0d", step));
      wait_done(serial, 600, $sformatf("ring reset sweep, step %0d", step));
      wait_config_loaded();
      ring_read(REG_STATUS, value);
      if (value[1]) fail($sformatf("ring reset sweep, step %0d: a hold-off started", step));
    end
    note($sformatf("ring reset swept over %0d ring cycles", steps));
  endtask

  // both resets in every ring cycle of a transfer, each step a ring cycle and a core cycle after the one before
  task automatic sweep_both();
    int steps;
    int serial;
    longint latest;
    steps = int'($ceil(SWEEP_SPAN_NS / CLK_RING_NS));
    for (int step = 0; step < steps; step++) begin
      sweep_anchor(step);
      #(sweep_origin + real'(step) * (CLK_RING_NS + core_period) - $realtime);
      clear_of_core_edge();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      both_reset_model();
      both_release();
      serial = first_access_serial;
      watch_holdoff($sformatf("both resets sweep, step %0d", step));
      holdoff_write(16'd0, latest);
      wait_holdoff_grant(latest, $sformatf("both resets sweep, step %0d", step));
      wait_done(serial, 600, $sformatf("both resets sweep, step %0d", step));
    end
    note($sformatf("both resets swept over %0d ring cycles", steps));
  endtask

  task automatic sweeps();
    ring_noise_pct = 0;
    host_ready_pct = 100;
    fab_req_ready_pct = 100;
    fabric_gap_pct = 0;
    set_latency(4, 12);
    sweep_core();
    check_counters();
    sweep_ring();
    sweep_both();
    check_counters();
    default_profile();
  endtask

  task automatic test_reset_sweep();
    startup(base_config());
    sweeps();
    finish_test();
  endtask

  // the same on clk_b, where the minimum core reset is 6.4 ns
  task automatic test_resets_reduced();
    cfg_t cfg;
    cfg = base_config();
    cfg.holdoff = 16'd1;
    cfg.order_en = 8'h30;
    for (int d = 0; d < DOMAINS; d++) cfg.quota[d] = 11'd24;
    host_ready_pct = 100;
    ring_noise_pct = 0;
    resets_power_up();
    resets_configured(cfg);
    case_tag_alias();
    resets_in_traffic(6);
    sweeps();
    finish_test();
  endtask

  // every variable that a scrambled start state could reach is set before the clocks run
  function automatic void init_state();
    errors = 0;
    trace = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    next_serial = 0;
    ring_next_id = 0;
    ring_edges = 0;
    ring_expect = ring_idle();
    ring_sent = ring_idle();
    ring_expect_maybe = 1'b0;
    ring_expect_core = 1'b0;
    status_loaded = 1'b0;
    status_fresh_from = 0;
    counter_floor_clear();
    ring_cfg = cfg_default();
    core_cfg = cfg_default();
    clear_test_state();
  endfunction

  // what a test sets or counts, cleared again before the next test of a list. The ring model, the
  // configuration copies and the run's error count go on, and the next test's own resets restart them.
  function automatic void clear_test_state();
    test_first_serial = next_serial;
    xlat_offer = -1;
    xlat_force_domain = -1;
    first_access_serial = -1;
    host_serial = -1;
    host_force = 0;
    host_run = 0;
    host_level = 1'b1;
    fabric_sticky = -1;
    fab_cur = null;
    fab_beat = 0;
    fab_offering = 1'b0;
    ready_watch = -1;
    ready_seen = '0;
    fab_ready_seen = 1'b0;
    ready_early = 1'b0;
    xlat_ready_earliest = 0.0;
    release_cycle = 0;
    ready_rise_cycle = -1;
    ready_hold = 1'b0;
    ring_release_cycle = 0;
    cfg_mixed_until = -1;
    xlat_paused = 1'b0;
    fab_force = 0;
    relaxed_until = -1;
    tight_latched = 1'b0;
    slots_total = 0;
    slots_ordered = 0;
    expect_unexpected = 0;
    expect_holdoff_dropped = 0;
    expect_error_cpl = 0;
    reset_epoch = 0;
    p_epoch = -1;
    p_host_valid = 1'b0;
    p_fab_req_valid = 1'b0;
    live_total = 0;
    ordered_waiting = 0;
    grants_total = 0;
    host_beats = 0;
    fab_beats = 0;
    host_completions = 0;
    strict_completions = 0;
    relaxed_completions = 0;
    error_completions = 0;
    fab_starved = 0;
    rtt_sum = 0;
    rtt_count = 0;
    last_host_beat = 0;
    holdoff_possible = 1'b1;
    holdoff_end_min = 0;
    old_until = -1;
    traffic_stop = 1'b0;
    for (int d = 0; d < DOMAINS; d++) begin
      sent_count[d] = 0;
      done_count[d] = 0;
      most_outstanding[d] = 0;
    end
    for (int f = 0; f < FUNCTIONS; f++) begin
      gen_known[f] = 1'b0;
      last_gen[f] = 0;
    end
    most_ordered_held = 0;
    latency_start.delete();
    latency_seen.delete();
    core_cfg_old = cfg_default();
    default_profile();
  endfunction

  function automatic int unsigned name_seed(input string name);
    int unsigned value;
    value = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++) value = (value ^ 32'(name[i])) * 32'h0100_0193;
    return value;
  endfunction

  function automatic void seed_test(input string name);
    seed = name_seed(name);
    void'($value$plusargs("seed=%d", seed));
    rng = {seed, ~seed} ^ 64'h9e37_79b9_7f4a_7c15;
    if (rng == 64'd0) rng = 64'd1;
    for (int i = 0; i < 8; i++) void'(random32());
  endfunction

  // +test= takes one test or several joined by "+", which run in that order in one simulation
  function automatic void parse_test_list(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit test_known(input string name);
    case (name)
      "traffic_fast", "traffic_reduced", "workload", "ordered", "latency", "backtoback", "merge", "errors", "limits",
      "resets", "reset_sweep", "resets_reduced": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit test_reduced(input string name);
    return name == "traffic_reduced" || name == "resets_reduced";
  endfunction

  function automatic real test_watchdog_ns(input string name);
    return (name == "reset_sweep" || name == "resets_reduced") ? 400000.0 : 150000.0;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "traffic_fast": test_traffic(500);
      "traffic_reduced": test_traffic(300);
      "workload": test_workload();
      "ordered": test_ordered();
      "latency": test_latency();
      "backtoback": test_backtoback();
      "merge": test_merge();
      "errors": test_errors();
      "limits": test_limits();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "resets_reduced": test_resets_reduced();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    real watchdog_ns;
    $timeformat(-9, 2, " ns", 0);
    init_state();
    if (!$value$plusargs("test=%s", test_list)) test_list = "traffic_fast";
    parse_test_list(test_list);
    test_name = test_names[0];
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_a)) period_a = 1.0;
    seed_test(test_name);
    rate_sel = test_reduced(test_name);
    core_period = rate_sel ? CLK_B_NS : period_a;
    node_id = 2'(random32());
    ring_node_id = node_id;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    xlat_req_valid = 1'b0;
    xlat_req_domain = '0;
    xlat_req_hdr = '0;
    fab_req_ready = 1'b0;
    fab_cpl_valid = 1'b0;
    fab_cpl_sop = 1'b0;
    fab_cpl_eop = 1'b0;
    fab_cpl_hdr = '0;
    fab_cpl_data = '0;
    host_cpl_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_cmd = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    $display("test %s, seed %0d, clk_a %0.3f ns, core clock %0.3f ns, ring node %0d", test_name, seed, period_a,
             core_period, node_id);

    // rate_sel is a strap, so every test of a list runs in the mode of the first
    watchdog_ns = 0.0;
    foreach (test_names[i]) begin
      watchdog_ns += test_watchdog_ns(test_names[i]);
      if (!test_known(test_names[i])) begin
        fail($sformatf("unknown test %s", test_names[i]));
        finish_run();
      end
      if (test_reduced(test_names[i]) != rate_sel) begin
        fail($sformatf("bench: test %s runs in the other rate mode than %s", test_names[i], test_name));
        finish_run();
      end
    end
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    start_clocks();

    // a later test of a list draws the same numbers as when it runs alone, once past the ring node
    // number and the clock phases, which stay those of the first
    foreach (test_names[i]) begin
      if (i > 0) begin
        test_name = test_names[i];
        clear_test_state();
        seed_test(test_name);
        for (int j = 0; j < 4; j++) void'(random32());
        $display("test %s, seed %0d", test_name, seed);
      end
      run_test(test_name);
    end
    finish_run();
  end

endmodule
