module trm_cpl_egress
  import trm_pkg::*;
#(
  parameter int RING_ROWS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // host completion port
  output logic host_cpl_valid,
  input  logic host_cpl_ready,
  output logic host_cpl_sop,
  output logic host_cpl_eop,
  output logic [2:0] host_cpl_domain,
  output logic [CPL_HDR_BITS-1:0] host_cpl_hdr,
  output logic [DATA_BITS-1:0] host_cpl_data,

  // request done at the host port
  output logic release_valid,
  output logic [CTX_BITS-1:0] release_ctx,
  output logic [2:0] release_domain,
  output logic release_ordered,

  // items from merge
  input  logic enqueue_valid,
  input  logic enqueue_ring,
  input  logic enqueue_data,
  input  logic enqueue_tail,
  input  logic [4:0] enqueue_slot,
  input  logic [1:0] enqueue_first_row,
  input  logic [1:0] enqueue_last_row,
  input  logic ring_push,
  input  logic [7:0] ring_first,
  input  logic [7:0] ring_last,
  input  logic [12:0] ring_byte_count,
  input  logic ring_error,
  input  logic [2:0] ring_status,
  input  logic [15:0] ring_requester,
  input  logic [TAG_BITS-1:0] ring_tag,
  input  logic [63:0] ring_passthrough,
  input  logic [CTX_BITS-1:0] ring_ctx,
  input  logic [2:0] ring_domain,
  input  logic ring_ends_request,
  input  logic ring_allocate,
  input  logic [3:0] ring_write,
  input  logic write_busy,
  input  logic [4:0] write_slot,
  input  logic [1:0] write_row,

  // chunks released by the ordering queues
  input  logic ordered_valid,
  input  logic [4:0] ordered_slot,
  input  logic [1:0] ordered_first_row,
  input  logic [1:0] ordered_last_row,
  input  logic ordered_data,
  input  logic ordered_tail,
  output logic ordered_take,

  // slot control
  output logic [SLOT_COUNT-1:0] header_select,
  input  logic [CTX_BITS-1:0] header_ctx,
  input  logic [2:0] header_domain,
  input  logic header_ordered,
  input  logic [15:0] header_requester,
  input  logic [TAG_BITS-1:0] header_tag,
  input  logic [12:0] header_byte_count,
  input  logic [7:0] header_start,
  input  logic [7:0] header_end,
  input  logic header_has_data,
  input  logic [2:0] header_status,
  input  logic [63:0] header_passthrough,
  input  logic [63:0] header_error_passthrough,
  input  logic header_ends_request,
  output logic free_valid,
  output logic [4:0] free_slot_index,

  // slot memory read port
  output logic read_en,
  output logic [6:0] read_addr,
  input  logic [DATA_BITS-1:0] read_data,

  // ring rows in use, for the fabric port throttle
  output logic [3:0] ring_used,
  output logic ring_release
);

  localparam int ITEM_DEPTH = SLOT_COUNT + RING_ROWS;
  localparam int ITEM_BITS = $clog2(ITEM_DEPTH);

  // one host beat
  typedef struct packed {
    logic read;
    logic [6:0] addr;
    logic from_ring;
    logic [2:0] header;
    logic [4:0] slot;
    logic sop;
    logic eop;
    logic error;
    logic last;
    logic position;
    logic free;
  } beat_t;

  // an item to send: data rows from a slot or the ring, then an optional error beat
  typedef struct packed {
    logic ring;
    logic data;
    logic tail;
    logic [4:0] slot;
    logic [1:0] first_row;
    logic [1:0] last_row;
  } item_t;

  // unordered items in arrival order, head copied into a register
  item_t item_memory [ITEM_DEPTH];
  logic [ITEM_BITS-1:0] item_read;
  logic [ITEM_BITS-1:0] item_next;
  logic [ITEM_BITS-1:0] item_write;
  logic [ITEM_BITS:0] item_count;
  logic head_valid;
  item_t head_item;
  item_t enqueue_item;
  logic item_pop;

  // ring item headers
  logic [7:0] ring_first_field [RING_ROWS];
  logic [7:0] ring_last_field [RING_ROWS];
  logic [12:0] ring_count_field [RING_ROWS];
  logic ring_error_field [RING_ROWS];
  logic [2:0] ring_status_field [RING_ROWS];
  logic [15:0] ring_requester_field [RING_ROWS];
  logic [TAG_BITS-1:0] ring_tag_field [RING_ROWS];
  logic [63:0] ring_passthrough_field [RING_ROWS];
  logic [CTX_BITS-1:0] ring_ctx_field [RING_ROWS];
  logic [2:0] ring_domain_field [RING_ROWS];
  logic [RING_ROWS-1:0] ring_ends_vector;
  logic [2:0] ring_header_write;
  logic [2:0] ring_header_issue;
  logic [3:0] ring_issue;

  // item being sent
  logic current_valid;
  logic current_ring;
  logic [4:0] current_slot;
  logic [2:0] current_header;
  logic [1:0] current_row;
  logic [1:0] current_last_row;
  logic current_data;
  logic current_tail;
  logic current_tail_ring;
  logic current_first;
  logic prefer_ordered;

  logic choose_ordered;
  logic choose_unordered;
  logic active_valid;
  logic active_ring;
  logic [4:0] active_slot;
  logic [2:0] active_header;
  logic [1:0] active_row;
  logic [1:0] active_last_row;
  logic active_data;
  logic active_tail;
  logic active_tail_ring;
  logic active_first;
  logic last_data;
  logic available;
  beat_t next_beat;

  // reads in flight and replay
  logic host_cpl_valid_q;
  logic host_valid;
  logic host_ready_hint;
  logic allowed;
  logic new_issue;
  logic replay_issue;
  logic issued;
  beat_t issue_beat;
  logic flight_valid;
  beat_t flight;
  logic [SLOT_COUNT-1:0] flight_slot_select;
  logic [RING_ROWS-1:0] flight_header_select;
  beat_t replay [2];
  logic [1:0] replay_count;
  logic host_free;
  logic commit;
  logic drop;

  // header of the committed beat
  logic [7:0] source_first;
  logic [7:0] source_last;
  logic [12:0] source_byte_count;
  logic source_has_data;
  logic [2:0] source_status;
  logic [15:0] source_requester;
  logic [TAG_BITS-1:0] source_tag;
  logic [63:0] source_passthrough;
  logic [CTX_BITS-1:0] source_ctx;
  logic [2:0] source_domain;
  logic source_ordered;
  logic source_ends_request;
  logic [6:0] dwords;
  logic [12:0] byte_count;
  logic [6:0] lower_address;
  logic [CPL_HDR_BITS-1:0] header;
  logic [12:0] held_byte_count;
  logic [5:0] held_first;
  logic [7:0] held_last;

  logic host_release;
  logic [CTX_BITS-1:0] host_release_ctx;
  logic [2:0] host_release_domain;
  logic host_release_ordered;

  // unordered item queue
  // Items are always written to the memory, so the late pop only steers the head register.
  assign enqueue_item = '{ring: enqueue_ring, data: enqueue_data, tail: enqueue_tail, slot: enqueue_slot,
                          first_row: enqueue_first_row, last_row: enqueue_last_row};
  assign item_next = (item_read == ITEM_BITS'(ITEM_DEPTH - 1)) ? '0 : item_read + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      item_read <= '0;
      item_write <= '0;
      item_count <= '0;
    end else begin
      if (enqueue_valid) begin
        item_write <= (item_write == ITEM_BITS'(ITEM_DEPTH - 1)) ? '0 : item_write + 1'b1;
      end
      if (item_pop) begin
        item_read <= item_next;
      end
      item_count <= item_count + (ITEM_BITS+1)'(enqueue_valid) - (ITEM_BITS+1)'(item_pop);
      head_valid <= (item_count > (ITEM_BITS+1)'(item_pop)) | enqueue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid) begin
      item_memory[item_write] <= enqueue_item;
    end
    if (item_pop & (item_count >= (ITEM_BITS+1)'(2))) begin
      head_item <= item_memory[item_next];
    end else if (item_pop | !head_valid) begin
      head_item <= enqueue_item;
    end
  end

  // ring item headers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_header_write <= 3'd0;
    end else if (ring_push) begin
      ring_header_write <= ring_header_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_first_field[ring_header_write] <= ring_first;
      ring_last_field[ring_header_write] <= ring_last;
      ring_count_field[ring_header_write] <= ring_byte_count;
      ring_error_field[ring_header_write] <= ring_error;
      ring_status_field[ring_header_write] <= ring_status;
      ring_requester_field[ring_header_write] <= ring_requester;
      ring_tag_field[ring_header_write] <= ring_tag;
      ring_passthrough_field[ring_header_write] <= ring_passthrough;
      ring_ctx_field[ring_header_write] <= ring_ctx;
      ring_domain_field[ring_header_write] <= ring_domain;
      ring_ends_vector[ring_header_write] <= ring_ends_request;
    end
  end

  // item selection, alternating between unordered items and released ordered chunks
  assign choose_ordered = !current_valid & ordered_valid & (!head_valid | prefer_ordered);
  assign choose_unordered = !current_valid & head_valid & !choose_ordered;

  always_comb begin
    active_valid = current_valid;
    active_ring = current_ring;
    active_slot = current_slot;
    active_header = current_header;
    active_row = current_row;
    active_last_row = current_last_row;
    active_data = current_data;
    active_tail = current_tail;
    active_tail_ring = current_tail_ring;
    active_first = current_first;
    if (!current_valid) begin
      active_valid = choose_ordered | choose_unordered;
      active_header = ring_header_issue;
      active_first = 1'b1;
      if (choose_ordered) begin
        active_ring = 1'b0;
        active_slot = ordered_slot;
        active_row = ordered_first_row;
        active_last_row = ordered_last_row;
        active_data = ordered_data;
        active_tail = ordered_tail;
        active_tail_ring = 1'b0;
      end else begin
        active_ring = head_item.ring;
        active_slot = head_item.slot;
        active_row = head_item.first_row;
        active_last_row = head_item.last_row;
        active_data = head_item.data;
        active_tail = head_item.tail;
        active_tail_ring = head_item.tail;
      end
    end
  end

  // next beat of the active item
  always_comb begin
    last_data = (active_row == active_last_row);
    if (!active_data) begin
      available = 1'b1;
    end else if (active_ring) begin
      available = (ring_issue != ring_write);
    end else begin
      available = !(write_busy & (write_slot == active_slot) & (active_row >= write_row));
    end
    next_beat.read = active_data;
    next_beat.addr = active_ring ? {4'b1111, ring_issue[2:0]} : {active_slot, active_row};
    next_beat.from_ring = active_data ? active_ring : active_tail_ring;
    next_beat.header = active_header;
    next_beat.slot = active_slot;
    next_beat.sop = !active_data | active_first;
    next_beat.eop = !active_data | last_data;
    next_beat.error = !active_data;
    next_beat.last = !active_data | (last_data & !active_tail);
    next_beat.position = next_beat.from_ring;
    next_beat.free = !active_ring & next_beat.last;
  end

  // A read is issued before it is known whether the host register can take its data. Data that
  // finds the register full is dropped and read again, with the read behind it.
  assign host_valid = host_cpl_valid;
  assign allowed = !host_valid | host_ready_hint;
  assign new_issue = allowed & (replay_count == 2'd0) & active_valid & available;
  assign replay_issue = allowed & (replay_count != 2'd0);
  assign issued = new_issue | replay_issue;
  assign issue_beat = replay_issue ? replay[0] : next_beat;

  assign read_en = issued & issue_beat.read;
  assign read_addr = issue_beat.addr;

  assign item_pop = new_issue & choose_unordered;
  assign ordered_take = new_issue & choose_ordered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      prefer_ordered <= 1'b0;
      ring_issue <= 4'd0;
      ring_header_issue <= 3'd0;
    end else if (new_issue) begin
      if (!current_valid) begin
        prefer_ordered <= !choose_ordered;
        if (active_ring | active_tail_ring) begin
          ring_header_issue <= ring_header_issue + 3'd1;
        end
      end
      if (next_beat.position) begin
        ring_issue <= ring_issue + 4'd1;
      end
      current_valid <= !next_beat.last;
    end
  end

  always_ff @(posedge clk) begin
    if (new_issue) begin
      current_ring <= active_ring;
      current_slot <= active_slot;
      current_header <= active_header;
      current_row <= active_row + 2'd1;
      current_last_row <= active_last_row;
      current_data <= active_data & !last_data;
      current_tail <= active_tail;
      current_tail_ring <= active_tail_ring;
      current_first <= 1'b0;
    end
  end

  // read in flight and replay list
  assign host_free = !host_valid | host_cpl_ready;
  assign commit = flight_valid & host_free;
  assign drop = flight_valid & !host_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      replay_count <= 2'd0;
      host_ready_hint <= 1'b0;
    end else begin
      host_ready_hint <= host_cpl_ready;
      flight_valid <= issued & !drop;
      if (drop) begin
        replay[0] <= flight;
        replay[1] <= issue_beat;
        replay_count <= issued ? 2'd2 : 2'd1;
      end else if (replay_issue) begin
        replay[0] <= replay[1];
        replay_count <= replay_count - 2'd1;
      end
    end
  end

  // one-hot selects for the wide header read
  always_ff @(posedge clk) begin
    flight <= issue_beat;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      flight_slot_select[slot] <= (issue_beat.slot == 5'(slot));
    end
    for (int entry = 0; entry < RING_ROWS; entry++) begin
      flight_header_select[entry] <= (issue_beat.header == 3'(entry));
    end
  end

  // header of the committed beat
  assign header_select = flight_slot_select;

  always_comb begin
    if (flight.from_ring) begin
      source_first = '0;
      source_last = '0;
      source_byte_count = '0;
      source_has_data = 1'b0;
      source_status = '0;
      source_requester = '0;
      source_tag = '0;
      source_passthrough = '0;
      source_ctx = '0;
      source_domain = '0;
      for (int entry = 0; entry < RING_ROWS; entry++) begin
        source_first = source_first | ({8{flight_header_select[entry]}} & ring_first_field[entry]);
        source_last = source_last | ({8{flight_header_select[entry]}} & ring_last_field[entry]);
        source_byte_count = source_byte_count | ({13{flight_header_select[entry]}} & ring_count_field[entry]);
        source_has_data = source_has_data | (flight_header_select[entry] & !ring_error_field[entry]);
        source_status = source_status | ({3{flight_header_select[entry]}} & ring_status_field[entry]);
        source_requester = source_requester | ({16{flight_header_select[entry]}} & ring_requester_field[entry]);
        source_tag = source_tag | ({TAG_BITS{flight_header_select[entry]}} & ring_tag_field[entry]);
        source_passthrough = source_passthrough | ({64{flight_header_select[entry]}} & ring_passthrough_field[entry]);
        source_ctx = source_ctx | ({CTX_BITS{flight_header_select[entry]}} & ring_ctx_field[entry]);
        source_domain = source_domain | ({3{flight_header_select[entry]}} & ring_domain_field[entry]);
      end
      source_ordered = 1'b0;
      source_ends_request = |(flight_header_select & ring_ends_vector);
    end else begin
      source_first = header_start;
      source_last = header_end;
      source_byte_count = header_byte_count;
      source_has_data = header_has_data;
      source_status = header_status;
      source_requester = header_requester;
      source_tag = header_tag;
      source_passthrough = flight.error ? header_error_passthrough : header_passthrough;
      source_ctx = header_ctx;
      source_domain = header_domain;
      source_ordered = header_ordered;
      source_ends_request = header_ends_request;
    end
  end

  assign dwords = {1'b0, source_last[7:2]} - {1'b0, source_first[7:2]} + 7'd1;

  // An error beat after bytes of its own slot takes its position from them, held as they commit.
  always_ff @(posedge clk) begin
    if (commit & !flight.error) begin
      held_byte_count <= source_byte_count;
      held_first <= source_first[7:2];
      held_last <= source_last;
    end
  end

  always_comb begin
    if (flight.error & !flight.from_ring & source_has_data) begin
      byte_count = held_byte_count + {5'd0, held_first, 2'b00} - {5'd0, held_last[7:2], 2'b00} - 13'd4;
      lower_address = held_last[6:0] + 7'd1;
    end else begin
      byte_count = source_byte_count;
      lower_address = source_first[6:0];
    end
  end

  always_comb begin
    header = '0;
    header[127:103] = source_passthrough[63:39];
    header[CPL_LADDR_LSB +: 7] = lower_address;
    header[95:80] = source_passthrough[38:23];
    header[CPL_STATUS_LSB +: 3] = flight.error ? source_status : 3'd0;
    header[CPL_BCOUNT_LSB +: 13] = (byte_count == 13'd4096) ? 13'd0 : byte_count;
    header[CPL_RID_LSB +: 16] = source_requester;
    header[47:46] = source_passthrough[22:21];
    header[CPL_TAG_LSB +: TAG_BITS] = source_tag;
    header[31] = source_passthrough[20];
    header[CPL_DATA_BIT] = !flight.error;
    header[29:10] = source_passthrough[19:0];
    header[CPL_LEN_LSB +: 10] = flight.error ? 10'd0 : {3'd0, dwords};
  end

  // host port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_valid_q <= 1'b0;
    end else if (commit) begin
      host_cpl_valid_q <= 1'b1;
    end else if (host_cpl_ready) begin
      host_cpl_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      host_cpl_sop <= flight.sop;
      host_cpl_eop <= flight.eop;
      host_cpl_data <= read_data;
      host_cpl_domain <= source_domain;
      host_release <= flight.last & source_ends_request;
      host_release_ctx <= source_ctx;
      host_release_domain <= source_domain;
      host_release_ordered <= source_ordered;
      if (flight.sop) begin
        host_cpl_hdr <= header;
      end
    end
  end

  assign host_cpl_valid = host_cpl_valid_q & rst_n;

  // context release once the request's last beat has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= host_cpl_valid & host_cpl_ready & host_release;
    end
  end

  always_ff @(posedge clk) begin
    release_ctx <= host_release_ctx;
    release_domain <= host_release_domain;
    release_ordered <= host_release_ordered;
  end

  // slot and ring row release
  assign ring_release = commit & flight.position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot_index <= 5'd0;
      ring_used <= 4'd0;
    end else begin
      free_valid <= commit & flight.free;
      free_slot_index <= flight.slot;
      ring_used <= ring_used + 4'(ring_allocate) - 4'(ring_release);
    end
  end

  // the ring never holds more rows than it has, and items never overrun their queue
  // A replayed read is issued only once the host register has emptied, so it always commits and
  // a drop never finds replays waiting.
  drop_alone : assert property (@(posedge clk) disable iff (!rst_n) drop |-> (replay_count == 2'd0));
  ring_bound : assert property (@(posedge clk) disable iff (!rst_n) ring_used <= 4'(RING_ROWS));
  item_bound : assert property (@(posedge clk) disable iff (!rst_n)
    enqueue_valid |-> item_count < (ITEM_BITS+1)'(ITEM_DEPTH));

endmodule
