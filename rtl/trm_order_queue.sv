module trm_order_queue
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pushes at ordered grants
  input  logic grant_valid,
  input  logic [CTX_BITS-1:0] grant_ctx,
  input  logic [2:0] grant_domain,
  input  logic grant_ordered,
  input  logic [CHUNK_BITS-1:0] grant_chunks,

  output logic [DOMAINS-1:0] queue_room1,
  output logic [DOMAINS-1:0] queue_room2,

  // an ordered slot has completed
  input  logic done_valid,
  input  logic done_fast,
  input  logic [2:0] done_domain,
  input  logic [CTX_BITS-1:0] done_ctx,
  input  logic [CHUNK_BITS-1:0] done_chunk,
  input  logic [4:0] done_slot,
  input  logic [1:0] done_first_row,
  input  logic [1:0] done_last_row,

  // search for the head's next chunk
  output logic [CTX_BITS-1:0] search_ctx,
  output logic [CHUNK_BITS-1:0] search_chunk,
  input  logic search_hit,
  input  logic [4:0] search_slot,
  input  logic [SLOT_COUNT-1:0] search_select,
  input  logic [1:0] search_first_row,
  input  logic [1:0] search_last_row,
  input  logic search_has_data,
  input  logic search_error,
  output logic queue_fast,
  output logic [SLOT_COUNT-1:0] queue_fast_select,
  output logic queue_slow,
  output logic [SLOT_COUNT-1:0] queue_slow_select,

  // released chunks for the egress
  output logic ordered_valid,
  output logic [4:0] ordered_slot,
  output logic [1:0] ordered_first_row,
  output logic [1:0] ordered_last_row,
  output logic ordered_data,
  output logic ordered_tail,
  input  logic ordered_take,

  // pop when the head request is done at the host port
  input  logic pop_valid,
  input  logic [2:0] pop_domain,
  input  logic [CTX_BITS-1:0] pop_ctx
);

  // released chunk
  typedef struct packed {
    logic [4:0] slot;
    logic [1:0] first_row;
    logic [1:0] last_row;
    logic data;
    logic tail;
  } chunk_t;

  logic [5:0] count [DOMAINS];
  logic [4:0] head_index [DOMAINS];
  logic head_valid [DOMAINS];
  logic [CTX_BITS-1:0] head_ctx [DOMAINS];
  logic [CHUNK_BITS-1:0] next_chunk [DOMAINS];
  logic [DOMAINS-1:0] pending;
  logic [2:0] last_searched;

  logic push;
  logic [4:0] push_index;
  logic pop;
  logic [4:0] refill_index;
  logic refill;
  logic refill_wait;
  logic [2:0] refill_domain;
  logic [63:0] refill_word [2];
  logic [5:0] count_next [DOMAINS];

  // completion seen in the previous cycle
  logic done_seen;
  logic done_seen_fast;
  logic [2:0] done_seen_domain;
  logic [CTX_BITS-1:0] done_seen_ctx;
  logic [CHUNK_BITS-1:0] done_seen_chunk;
  logic [4:0] done_seen_slot;
  logic [1:0] done_seen_first_row;
  logic [1:0] done_seen_last_row;
  logic fast_release;

  // search pipeline: pick and key, slot compare, then release
  logic found_valid;
  logic [2:0] found_domain;
  logic [CTX_BITS-1:0] found_ctx;
  logic [CHUNK_BITS-1:0] found_chunk;
  logic found_hit;
  logic [SLOT_COUNT-1:0] found_select;
  chunk_t found_chunk_data;
  logic [DOMAINS-1:0] candidates;
  logic [DOMAINS-1:0] rotated;
  logic [2:0] pick_offset;
  logic [2:0] pick;
  logic pick_valid;
  logic key_valid;
  logic [2:0] key_domain;
  logic key_current;
  logic slow_release;
  logic slow_miss;

  // release queue, two entries
  chunk_t release_entry [2];
  logic release_read;
  logic release_write;
  logic [1:0] release_count;
  logic release_room;
  logic release_push;
  chunk_t release_data;

  assign push = grant_valid & grant_ordered;
  assign push_index = head_index[grant_domain] + count[grant_domain][4:0];
  assign pop = pop_valid;
  assign refill_index = head_index[pop_domain] + 5'd1;
  assign refill = pop & (count[pop_domain] >= 6'd2);

  // queue words, domains 0 to 3 in the first macro and 4 to 7 in the second
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    trm_slot_sram u_sram (
      .clk(clk),
      .read_en(refill & (pop_domain[2] == 1'(bank))),
      .read_addr({pop_domain[1:0], refill_index}),
      .read_data(refill_word[bank]),
      .write_en(push & (grant_domain[2] == 1'(bank))),
      .write_addr({grant_domain[1:0], push_index}),
      .write_data({{(64 - CTX_BITS - CHUNK_BITS){1'b0}}, grant_chunks, grant_ctx}),
      .write_mask({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_wait <= 1'b0;
      refill_domain <= 3'd0;
    end else begin
      refill_wait <= refill;
      refill_domain <= pop_domain;
    end
  end

  // completion of the previous cycle, released at once when it is the head's next chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_seen_fast <= done_fast;
    done_seen_domain <= done_domain;
    done_seen_ctx <= done_ctx;
    done_seen_chunk <= done_chunk;
    done_seen_slot <= done_slot;
    done_seen_first_row <= done_first_row;
    done_seen_last_row <= done_last_row;
  end

  assign release_room = (release_count <= 2'd1);
  assign fast_release = done_seen & done_seen_fast & head_valid[done_seen_domain] & release_room &
                        (head_ctx[done_seen_domain] == done_seen_ctx) & (next_chunk[done_seen_domain] == done_seen_chunk);

  // Chunks that completed before their request reached the head are found by a search over the
  // slots that takes three cycles, with one search in flight for each domain.
  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      candidates[domain] = pending[domain] & head_valid[domain] & !(key_valid & (key_domain == 3'(domain))) &
                           !(found_valid & (found_domain == 3'(domain)));
    end
  end

  assign rotated = (candidates >> (last_searched + 3'd1)) | (candidates << (3'd7 - last_searched));

  always_comb begin
    pick_offset = 3'd0;
    for (int offset = DOMAINS - 1; offset >= 0; offset--) begin
      if (rotated[offset]) begin
        pick_offset = 3'(offset);
      end
    end
  end

  assign pick = last_searched + 3'd1 + pick_offset;
  assign pick_valid = |candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      last_searched <= 3'd7;
    end else begin
      key_valid <= pick_valid;
      if (pick_valid) begin
        last_searched <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_domain <= pick;
    search_ctx <= head_ctx[pick];
    search_chunk <= next_chunk[pick];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    found_domain <= key_domain;
    found_ctx <= search_ctx;
    found_chunk <= search_chunk;
    found_hit <= search_hit;
    found_select <= search_select;
    found_chunk_data <= '{slot: search_slot, first_row: search_first_row, last_row: search_last_row,
                          data: search_has_data, tail: search_error};
  end

  // A result counts only while its head still waits for that chunk, and a fast release wins.
  assign key_current = found_valid & head_valid[found_domain] & (head_ctx[found_domain] == found_ctx) &
                       (next_chunk[found_domain] == found_chunk);
  assign slow_release = key_current & found_hit & !fast_release & release_room;
  assign slow_miss = key_current & !found_hit;

  assign queue_fast = fast_release;
  assign queue_slow = slow_release;
  assign queue_slow_select = found_select;
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      queue_fast_select[slot] = (done_seen_slot == 5'(slot));
    end
  end

  // release queue
  assign release_push = fast_release | slow_release;
  always_comb begin
    if (fast_release) begin
      release_data = '{slot: done_seen_slot, first_row: done_seen_first_row, last_row: done_seen_last_row,
                       data: 1'b1, tail: 1'b0};
    end else begin
      release_data = found_chunk_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read <= 1'b0;
      release_write <= 1'b0;
      release_count <= 2'd0;
    end else begin
      if (release_push) begin
        release_write <= !release_write;
      end
      if (ordered_take) begin
        release_read <= !release_read;
      end
      release_count <= release_count + 2'(release_push) - 2'(ordered_take);
    end
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_entry[release_write] <= release_data;
    end
  end

  assign ordered_valid = (release_count != 2'd0);
  assign ordered_slot = release_entry[release_read].slot;
  assign ordered_first_row = release_entry[release_read].first_row;
  assign ordered_last_row = release_entry[release_read].last_row;
  assign ordered_data = release_entry[release_read].data;
  assign ordered_tail = release_entry[release_read].tail;

  // per-domain queue state
  always_comb begin
    for (int domain = 0; domain < DOMAINS; domain++) begin
      count_next[domain] = count[domain] + 6'(push & (grant_domain == 3'(domain))) - 6'(pop & (pop_domain == 3'(domain)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        count[domain] <= 6'd0;
        head_index[domain] <= 5'd0;
        head_valid[domain] <= 1'b0;
        next_chunk[domain] <= '0;
        pending[domain] <= 1'b0;
      end
      queue_room1 <= '1;
      queue_room2 <= '1;
    end else begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        count[domain] <= count_next[domain];
        queue_room1[domain] <= count_next[domain] <= 6'(QUEUE_DEPTH - 1);
        queue_room2[domain] <= count_next[domain] <= 6'(QUEUE_DEPTH - 2);

        if ((fast_release & (done_seen_domain == 3'(domain))) | (slow_release & (found_domain == 3'(domain)))) begin
          next_chunk[domain] <= next_chunk[domain] + 1'b1;
        end
        if (slow_miss & (found_domain == 3'(domain))) begin
          pending[domain] <= 1'b0;
        end
        if (done_seen & (done_seen_domain == 3'(domain))) begin
          pending[domain] <= 1'b1;
        end

        if (pop & (pop_domain == 3'(domain))) begin
          head_index[domain] <= head_index[domain] + 5'd1;
          head_valid[domain] <= 1'b0;
        end

        // a push to an empty queue, or one emptied in this cycle, becomes the head at once
        if (push & (grant_domain == 3'(domain)) &
            ((count[domain] == 6'd0) | ((count[domain] == 6'd1) & pop & (pop_domain == 3'(domain))))) begin
          head_valid[domain] <= 1'b1;
          head_ctx[domain] <= grant_ctx;
          next_chunk[domain] <= '0;
          pending[domain] <= 1'b1;
        end
        if (refill_wait & (refill_domain == 3'(domain))) begin
          head_valid[domain] <= 1'b1;
          head_ctx[domain] <= refill_word[refill_domain[2]][CTX_BITS-1:0];
          next_chunk[domain] <= '0;
          pending[domain] <= 1'b1;
        end
      end
    end
  end

  // the pop always belongs to the head request
  pop_head : assert property (@(posedge clk) disable iff (!rst_n)
    pop_valid |-> head_valid[pop_domain] & (head_ctx[pop_domain] == pop_ctx));
  release_bound : assert property (@(posedge clk) disable iff (!rst_n) release_count <= 2'd2);
  push_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (count[grant_domain] < 6'(QUEUE_DEPTH)));

endmodule
