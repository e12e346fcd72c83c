module trm_tag_alloc
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,
  input  logic cfg_valid,

  input  logic [DOMAINS-1:0] pending,
  input  logic [DOMAINS-1:0][CHUNK_BITS-1:0] pending_chunks,
  input  logic [DOMAINS-1:0] pending_ordered,
  output logic [DOMAINS-1:0] grant_pick,

  input  logic insert_room1,
  input  logic insert_room2,
  input  logic egress_room1,
  input  logic egress_room2,
  input  logic [5:0] slot_free,
  input  logic [5:0] slot_ordered,
  input  logic [DOMAINS-1:0] queue_room1,
  input  logic [DOMAINS-1:0] queue_room2,

  input  logic release_valid,
  input  logic [CTX_BITS-1:0] release_ctx,
  input  logic [2:0] release_domain,

  output logic grant_valid,
  output logic [CTX_BITS-1:0] grant_ctx,
  output logic [2:0] grant_domain,
  output logic grant_ordered,
  output logic [CHUNK_BITS-1:0] grant_chunks,
  output logic [TAG_BITS-1:0] grant_tag,
  output logic [2:0] grant_function,

  output logic slot_hold,
  output logic holdoff_active
);

  localparam int GROUPS = CONTEXTS / 32;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int OFFER_DEPTH = 4;
  localparam int OFFER_BITS = $clog2(OFFER_DEPTH);

  function automatic logic [DOMAINS-1:0] first_domain(input logic [DOMAINS-1:0] bits);
    return bits & ~domains_above(bits);
  endfunction

  function automatic logic [7:0] eight_above(input logic [7:0] bits);
    logic [7:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above[i] = above[i-1] | bits[i-1];
    end
    return above;
  endfunction

  function automatic logic [DOMAINS-1:0] domains_above(input logic [DOMAINS-1:0] bits);
    logic [DOMAINS-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < DOMAINS; i++) begin
      above[i] = above[i-1] | bits[i-1];
    end
    return above;
  endfunction

  function automatic logic [4:0] first_free(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [GROUPS/8-1:0] blocks_above(input logic [GROUPS/8-1:0] bits);
    logic [GROUPS/8-1:0] above;
    above[0] = 1'b0;
    for (int i = 1; i < GROUPS / 8; i++) begin
      above[i] = above[i-1] | bits[i-1];
    end
    return above;
  endfunction

  logic [DOMAINS-1:0][COUNT_BITS-1:0] quota;
  logic [DOMAINS-1:0][2:0] func_map;

  assign quota = cfg.quota;
  assign func_map = cfg.func_map;

  // reset hold-off
  logic [9:0] holdoff_cycles;
  logic [15:0] holdoff_units;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_active <= 1'b1;
      holdoff_cycles <= '0;
      holdoff_units <= '0;
    end else if (holdoff_active && cfg_valid) begin
      holdoff_active <= holdoff_units < cfg.holdoff;
      holdoff_cycles <= holdoff_cycles + 10'd1;
      if (&holdoff_cycles) begin
        holdoff_units <= holdoff_units + 16'd1;
      end
    end
  end

  // free-context search, stage 1: first free context of every group
  logic [CONTEXTS-1:0] busy;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][4:0] group_index;
  logic [GROUPS-1:0] found_any;
  logic [GROUPS-1:0][4:0] found_index;

  // stage 2 alternates between groups, so each group scans its blocks of four
  // in its own order (bank bits XOR the reversed low group bits) and
  // consecutive offers from different groups fall in different banks.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [1:0] offset;
      logic [31:0] free;
      offset = {g[0], g[1]};
      for (int i = 0; i < 32; i++) begin
        free[i] = ~busy[g*32 + (i ^ int'(offset))];
      end
      group_any[g] = |free;
      group_index[g] = first_free(free) ^ {3'b000, offset};
    end
  end

  // stage 2: first group, one context joins the offer. The groups are taken in
  // blocks of eight, first within every block and then among the blocks, to
  // keep the priority chain short.
  localparam int BLOCKS = GROUPS / 8;

  logic [GROUPS-1:0] search_group;
  logic [GROUP_BITS-1:0] search_group_number;
  logic [4:0] search_index;
  logic [CTX_BITS-1:0] search_ctx;
  logic search_push;

  logic [OFFER_DEPTH-1:0][CTX_BITS-1:0] offer;
  logic [2:0] offer_count;

  logic [BLOCKS-1:0] block_any;
  logic [BLOCKS-1:0] block_first;
  logic [BLOCKS-1:0][7:0] block_group;
  logic [BLOCKS-1:0][2:0] block_number;
  logic [BLOCKS-1:0][4:0] block_index;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic [7:0] found;
      logic [7:0] first;
      logic [2:0] number;
      logic [4:0] index;
      found = found_any[b*8 +: 8];
      first = found & ~eight_above(found);
      number = '0;
      index = '0;
      for (int i = 0; i < 8; i++) begin
        if (first[i]) begin
          number = number | 3'(i);
        end
        index = index | (found_index[b*8 + i] & {5{first[i]}});
      end
      block_any[b] = |found;
      block_group[b] = first;
      block_number[b] = number;
      block_index[b] = index;
    end
    block_first = block_any & ~blocks_above(block_any);
    search_group_number = '0;
    search_index = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      search_group[b*8 +: 8] = block_group[b] & {8{block_first[b]}};
      if (block_first[b]) begin
        search_group_number = search_group_number | GROUP_BITS'(b * 8) | GROUP_BITS'(block_number[b]);
      end
      search_index = search_index | (block_index[b] & {5{block_first[b]}});
    end
  end

  assign search_ctx = {search_group_number, search_index};
  assign search_push = (|found_any) & (offer_count < 3'(OFFER_DEPTH));

  // the stage 1 result registered this cycle was formed before the context
  // pushed this cycle was marked busy, so its group is skipped for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_any <= '0;
      found_index <= '0;
    end else begin
      found_any <= group_any & ~(search_group & {GROUPS{search_push}});
      found_index <= group_index;
    end
  end

  // a context is marked busy when it joins the offer, so the offer and the
  // pick in flight are never seen free by either stage. The synchronous reset
  // acts through the row and column clear decodes, which keeps every bit to
  // one AND-OR and one NAND.
  logic [GROUPS-1:0] set_row;
  logic [31:0] set_column;
  logic [GROUPS-1:0] clear_row;
  logic [31:0] clear_column;

  always_comb begin
    for (int r = 0; r < GROUPS; r++) begin
      set_row[r] = rst_n & search_push & search_group[r];
      clear_row[r] = ~rst_n | (release_valid & (release_ctx[CTX_BITS-1:5] == GROUP_BITS'(r)));
    end
    for (int c = 0; c < 32; c++) begin
      set_column[c] = search_index == 5'(c);
      clear_column[c] = ~rst_n | (release_ctx[4:0] == 5'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < GROUPS; r++) begin
      for (int c = 0; c < 32; c++) begin
        busy[r*32 + c] <= (set_row[r] & set_column[c]) | (busy[r*32 + c] & ~(clear_row[r] & clear_column[c]));
      end
    end
  end

  // per-domain credit: both outcomes of the grant are formed from registers
  // and the release, and the grant only selects one of them
  logic [DOMAINS-1:0][COUNT_BITS-1:0] outstanding;
  logic [DOMAINS-1:0] under_quota;
  logic [DOMAINS-1:0] credit_release;
  logic [DOMAINS-1:0][COUNT_BITS-1:0] count_granted;
  logic [DOMAINS-1:0][COUNT_BITS-1:0] count_idle;
  logic [DOMAINS-1:0] under_granted;
  logic [DOMAINS-1:0] under_idle;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic signed [COUNT_BITS:0] headroom;
      credit_release[d] = release_valid & (release_domain == 3'(d)) & (outstanding[d] != '0);
      headroom = signed'((COUNT_BITS+1)'(quota[d]) - (COUNT_BITS+1)'(outstanding[d]));
      if (credit_release[d]) begin
        count_granted[d] = outstanding[d];
        count_idle[d] = outstanding[d] - 11'd1;
        under_granted[d] = headroom > 0;
        under_idle[d] = headroom >= 0;
      end else begin
        count_granted[d] = outstanding[d] + 11'd1;
        count_idle[d] = outstanding[d];
        under_granted[d] = headroom > 1;
        under_idle[d] = headroom > 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      under_quota <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        outstanding[d] <= grant_pick[d] ? count_granted[d] : count_idle[d];
        under_quota[d] <= grant_pick[d] ? under_granted[d] : under_idle[d];
      end
    end
  end

  // ordered conditions, exact against this cycle's slot counts. P, the
  // reservation of last cycle's grant, is not yet in slot_free or slot_ordered.
  // ORDER_SLOTS - P is registered with P to keep one subtraction ahead of the
  // pick, so a new ORDER_SLOTS value acts one cycle after it arrives.
  logic [CHUNK_BITS-1:0] reserved_last;
  logic [6:0] order_limit;
  logic [DOMAINS-1:0] pushed_last;
  logic [DOMAINS-1:0] slot_fit;
  logic [DOMAINS-1:0] queue_fit;

  logic signed [6:0] free_room;
  logic signed [6:0] order_room;

  assign free_room = signed'(7'(slot_free) + ~7'(reserved_last));
  assign order_room = signed'(7'(order_limit) - 7'(slot_ordered));

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic signed [6:0] need;
      need = signed'(7'(pending_chunks[d]));
      slot_fit[d] = (need <= free_room) & (need <= order_room);
      queue_fit[d] = pushed_last[d] ? queue_room2[d] : queue_room1[d];
    end
  end

  // grant loop
  logic [DOMAINS-1:0] hold_domain;
  logic [DOMAINS-1:0] round_mask;
  logic [DOMAINS-1:0] order_fit;
  logic [DOMAINS-1:0] candidate;
  logic [DOMAINS-1:0] pick;
  logic request_room;
  logic grant_go;
  logic grant_any;
  logic [DOMAINS-1:0] round_next;

  // only domains that can be granted in this cycle take part in the pick, so
  // a domain held by its quota, slots or queue never takes a grant cycle.
  assign order_fit = slot_fit & queue_fit & (hold_domain | {DOMAINS{~slot_hold}});
  assign candidate = pending & under_quota & (~pending_ordered | order_fit);

  // round-robin pick: the domains above the last granted one come first, in
  // ascending order, then the others
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < DOMAINS; j++) begin
        if (j < d) begin
          blocked = blocked | (candidate[j] & (round_mask[j] | ~round_mask[d]));
        end else if (j > d) begin
          blocked = blocked | (candidate[j] & round_mask[j] & ~round_mask[d]);
        end
      end
      pick[d] = candidate[d] & ~blocked;
    end
  end

  assign request_room = grant_valid ? (insert_room2 & egress_room2) : (insert_room1 & egress_room1);
  assign grant_go = cfg_valid & ~holdoff_active & (offer_count != '0) & request_room;
  assign grant_pick = pick & {DOMAINS{grant_go}};
  assign grant_any = |grant_pick;

  assign round_next = domains_above(grant_pick);

  // slot starvation hold
  logic [DOMAINS-1:0] refused;
  logic [DOMAINS-1:0] refused_pick;

  assign refused = pending & pending_ordered & under_quota & queue_fit & ~slot_fit
                 & {DOMAINS{cfg_valid & ~holdoff_active}};

  always_comb begin
    if (|(refused & round_mask)) begin
      refused_pick = first_domain(refused & round_mask);
    end else begin
      refused_pick = first_domain(refused);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hold <= 1'b0;
      hold_domain <= '0;
      round_mask <= '0;
    end else begin
      if (slot_hold) begin
        if (|(grant_pick & hold_domain)) begin
          slot_hold <= 1'b0;
        end
      end else if (|refused) begin
        slot_hold <= 1'b1;
        hold_domain <= refused_pick;
      end
      if (grant_any) begin
        round_mask <= round_next;
      end
    end
  end

  // offer queue, a ring whose write position does not move on a grant
  logic [OFFER_BITS-1:0] offer_head;
  logic [CTX_BITS-1:0] offer_ctx;
  logic [OFFER_BITS-1:0] offer_tail;

  assign offer_ctx = offer[offer_head];
  assign offer_tail = offer_head + OFFER_BITS'(offer_count);

  always_ff @(posedge clk) begin
    if (search_push) begin
      offer[offer_tail] <= search_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_head <= '0;
      offer_count <= '0;
    end else if (grant_any) begin
      offer_head <= offer_head + OFFER_BITS'(1);
      offer_count <= offer_count + 3'(search_push) - 3'd1;
    end else begin
      offer_count <= offer_count + 3'(search_push);
    end
  end

  // tags for every domain against the context at the head of the offer
  logic [FUNCTIONS-1:0][GEN_BITS-1:0] generation;
  logic [DOMAINS-1:0][TAG_BITS-1:0] domain_tag;
  logic [FUNCTIONS-1:0] function_step;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      domain_tag[d] = tag_of(func_map[d], generation[func_map[d]], way_of(offer_ctx), set_of(offer_ctx));
    end
    for (int f = 0; f < FUNCTIONS; f++) begin
      function_step[f] = 1'b0;
      for (int d = 0; d < DOMAINS; d++) begin
        function_step[f] = function_step[f] | (grant_pick[d] & (func_map[d] == 3'(f)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
    end else begin
      for (int f = 0; f < FUNCTIONS; f++) begin
        if (function_step[f]) begin
          generation[f] <= generation[f] + 4'd1;
        end
      end
    end
  end

  // R2 grant registers
  logic [2:0] pick_domain;
  logic [CHUNK_BITS-1:0] pick_chunks;
  logic [TAG_BITS-1:0] pick_tag;
  logic [2:0] pick_function;
  logic [CHUNK_BITS-1:0] pick_reserve;

  always_comb begin
    pick_domain = '0;
    pick_chunks = '0;
    pick_tag = '0;
    pick_function = '0;
    pick_reserve = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (grant_pick[d]) begin
        pick_domain = pick_domain | 3'(d);
      end
      pick_chunks = pick_chunks | (pending_chunks[d] & {CHUNK_BITS{grant_pick[d]}});
      pick_tag = pick_tag | (domain_tag[d] & {TAG_BITS{grant_pick[d]}});
      pick_function = pick_function | (func_map[d] & {3{grant_pick[d]}});
      pick_reserve = pick_reserve | (pending_chunks[d] & {CHUNK_BITS{grant_pick[d] & pending_ordered[d]}});
    end
  end

  logic [DOMAINS-1:0][6:0] limit_after;
  logic [6:0] pick_limit;

  always_comb begin
    pick_limit = 7'(cfg.order_slots) & {7{~|(grant_pick & pending_ordered)}};
    for (int d = 0; d < DOMAINS; d++) begin
      limit_after[d] = 7'(cfg.order_slots) - 7'(pending_chunks[d]);
      pick_limit = pick_limit | (limit_after[d] & {7{grant_pick[d] & pending_ordered[d]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_last <= '0;
      order_limit <= '0;
      pushed_last <= '0;
    end else begin
      reserved_last <= pick_reserve;
      order_limit <= pick_limit;
      pushed_last <= grant_pick & pending_ordered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_domain <= '0;
      grant_ordered <= 1'b0;
    end else begin
      grant_valid <= grant_any;
      grant_domain <= pick_domain;
      grant_ordered <= |(grant_pick & pending_ordered);
    end
  end

  // grant data, qualified by grant_valid
  always_ff @(posedge clk) begin
    if (grant_any) begin
      grant_ctx <= offer_ctx;
      grant_chunks <= pick_chunks;
      grant_tag <= pick_tag;
      grant_function <= pick_function;
    end
  end

endmodule
