module trm_slot_ctl
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // grants from the request side
  input  logic grant_valid,
  input  logic grant_ordered,
  input  logic [CHUNK_BITS-1:0] grant_chunks,
  input  logic slot_hold,

  output logic [5:0] slot_free,
  output logic [5:0] slot_ordered,

  // open slot of a context
  input  logic [CTX_BITS-1:0] open_ctx,
  output logic open_hit,
  output logic [4:0] open_slot,
  output logic [SLOT_COUNT-1:0] open_select,
  output logic [1:0] open_first_row,
  output logic [1:0] open_last_row,

  // allocation
  output logic spare_ok,
  output logic allocate_ok,
  output logic [4:0] free_slot,
  output logic [SLOT_COUNT-1:0] free_select,

  // slot update from merge
  input  logic command_possible,
  input  logic command_valid,
  input  logic [SLOT_COUNT-1:0] command_select,
  input  logic command_allocate,
  input  logic command_reserved,
  input  logic [CTX_BITS-1:0] command_ctx,
  input  logic [2:0] command_domain,
  input  logic command_ordered,
  input  logic [CHUNK_BITS-1:0] command_chunk,
  input  logic [15:0] command_requester,
  input  logic [TAG_BITS-1:0] command_tag,
  input  logic [12:0] command_byte_count,
  input  logic [7:0] command_start,
  input  logic command_data,
  input  logic [7:0] command_end,
  input  logic command_has_data,
  input  logic command_tail,
  input  logic [63:0] command_passthrough,
  input  logic command_ends_request,
  input  logic command_error,
  input  logic [2:0] command_status,
  input  logic command_complete,
  input  logic [CHUNK_BITS-1:0] command_returned,
  input  logic finish_valid,
  input  logic [SLOT_COUNT-1:0] finish_select,

  // search for the next chunk of a queue head
  input  logic [CTX_BITS-1:0] search_ctx,
  input  logic [CHUNK_BITS-1:0] search_chunk,
  output logic search_hit,
  output logic [4:0] search_slot,
  output logic [SLOT_COUNT-1:0] search_select,
  output logic [1:0] search_first_row,
  output logic [1:0] search_last_row,
  output logic search_has_data,
  output logic search_error,
  input  logic queue_fast,
  input  logic [SLOT_COUNT-1:0] queue_fast_select,
  input  logic queue_slow,
  input  logic [SLOT_COUNT-1:0] queue_slow_select,

  // egress
  input  logic free_valid,
  input  logic [4:0] free_slot_index,
  input  logic [SLOT_COUNT-1:0] header_select,
  output logic [CTX_BITS-1:0] header_ctx,
  output logic [2:0] header_domain,
  output logic header_ordered,
  output logic [15:0] header_requester,
  output logic [TAG_BITS-1:0] header_tag,
  output logic [12:0] header_byte_count,
  output logic [7:0] header_start,
  output logic [7:0] header_end,
  output logic header_has_data,
  output logic [2:0] header_status,
  output logic [63:0] header_passthrough,
  output logic [63:0] header_error_passthrough,
  output logic header_ends_request
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;
  localparam logic [1:0] STATE_QUEUED = 2'd3;

  logic [1:0] state [SLOT_COUNT];
  logic [CTX_BITS-1:0] ctx [SLOT_COUNT];
  logic [2:0] domain [SLOT_COUNT];
  logic ordered [SLOT_COUNT];
  logic [CHUNK_BITS-1:0] chunk [SLOT_COUNT];
  logic [15:0] requester [SLOT_COUNT];
  logic [TAG_BITS-1:0] tag [SLOT_COUNT];
  logic [12:0] byte_count [SLOT_COUNT];
  logic [7:0] start [SLOT_COUNT];
  logic [7:0] last [SLOT_COUNT];
  logic has_data [SLOT_COUNT];
  logic ends_request [SLOT_COUNT];
  logic error [SLOT_COUNT];
  logic [2:0] error_status [SLOT_COUNT];
  logic [63:0] passthrough [SLOT_COUNT];
  logic [63:0] error_passthrough [SLOT_COUNT];

  logic [SLOT_COUNT-1:0] free_vector;
  logic free_any;
  logic [SLOT_COUNT-1:0] release_vector;
  logic [SLOT_COUNT-1:0] free_kept;
  logic [SLOT_COUNT-1:0] free_taken;
  logic [SLOT_COUNT-1:0] lowest_kept;
  logic [SLOT_COUNT-1:0] lowest_taken;

  logic [5:0] grant_reservation;
  logic release_ordered;
  logic unreserved_allocation;
  logic spare_allocation;
  logic [5:0] free_base;
  logic [5:0] free_sum;
  logic [5:0] ordered_base;
  logic [5:0] ordered_sum;

  // searches over the slots
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      free_vector[slot] = (state[slot] == STATE_FREE);
      open_select[slot] = (state[slot] == STATE_OPEN) & (ctx[slot] == open_ctx);
      search_select[slot] = (state[slot] == STATE_DONE) & ordered[slot] & (ctx[slot] == search_ctx) &
                            (chunk[slot] == search_chunk);
    end
  end

  // Lowest free slot, registered. The next choice skips the current one whenever a beat could
  // take it, so the late allocation never enters the search, and a skipped slot is found again.
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      release_vector[slot] = free_valid & (free_slot_index == 5'(slot));
    end
  end

  assign free_kept = free_vector | release_vector;
  assign free_taken = (free_vector & ~free_select) | release_vector;
  assign lowest_kept = lowest(free_kept);
  assign lowest_taken = lowest(free_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_select <= SLOT_COUNT'(1);
      free_slot <= 5'd0;
    end else if (command_possible & (lowest_taken != '0)) begin
      free_select <= lowest_taken;
      free_slot <= index_of(lowest_taken);
    end else begin
      free_select <= lowest_kept;
      free_slot <= index_of(lowest_kept);
    end
  end

  // lowest set bit, found in groups of six so that the search stays shallow
  function automatic logic [SLOT_COUNT-1:0] lowest(input logic [SLOT_COUNT-1:0] vector);
    logic [SLOT_COUNT-1:0] result;
    logic [SLOT_COUNT/6-1:0] group_any;
    logic group_below;
    logic below;
    for (int group = 0; group < SLOT_COUNT / 6; group++) begin
      group_any[group] = |vector[6*group +: 6];
    end
    for (int group = 0; group < SLOT_COUNT / 6; group++) begin
      group_below = 1'b0;
      for (int lower = 0; lower < group; lower++) begin
        group_below = group_below | group_any[lower];
      end
      below = group_below;
      for (int slot = 6 * group; slot < 6 * group + 6; slot++) begin
        result[slot] = vector[slot] & !below;
        below = below | vector[slot];
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] index_of(input logic [SLOT_COUNT-1:0] select);
    logic [4:0] result;
    result = 5'd0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      result = result | ({5{select[slot]}} & 5'(slot));
    end
    return result;
  endfunction

  // at most one slot matches each search, so an OR of the matches reads it out
  always_comb begin
    open_slot = 5'd0;
    open_first_row = 2'd0;
    open_last_row = 2'd0;
    search_slot = 5'd0;
    search_first_row = 2'd0;
    search_last_row = 2'd0;
    search_has_data = 1'b0;
    search_error = 1'b0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      open_slot = open_slot | ({5{open_select[slot]}} & 5'(slot));
      open_first_row = open_first_row | ({2{open_select[slot]}} & start[slot][7:6]);
      open_last_row = open_last_row | ({2{open_select[slot]}} & last[slot][7:6]);
      search_slot = search_slot | ({5{search_select[slot]}} & 5'(slot));
      search_first_row = search_first_row | ({2{search_select[slot]}} & start[slot][7:6]);
      search_last_row = search_last_row | ({2{search_select[slot]}} & last[slot][7:6]);
      search_has_data = search_has_data | (search_select[slot] & has_data[slot]);
      search_error = search_error | (search_select[slot] & error[slot]);
    end
  end

  assign free_any = |free_vector;
  assign open_hit = |open_select;
  assign search_hit = |search_select;

  // unordered allocation leaves the reservation arriving in this cycle covered
  assign grant_reservation = (grant_valid & grant_ordered) ? {1'b0, grant_chunks} : 6'd0;
  assign spare_ok = (slot_free > grant_reservation);
  assign allocate_ok = spare_ok & !slot_hold;

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        state[slot] <= STATE_FREE;
      end
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (command_valid & command_select[slot]) begin
          if (command_complete) begin
            state[slot] <= command_ordered ? STATE_DONE : STATE_QUEUED;
          end else if (command_allocate) begin
            state[slot] <= STATE_OPEN;
          end
        end
        if (finish_valid & finish_select[slot]) begin
          state[slot] <= ordered[slot] ? STATE_DONE : STATE_QUEUED;
        end
        if ((queue_fast & queue_fast_select[slot]) | (queue_slow & queue_slow_select[slot])) begin
          state[slot] <= STATE_QUEUED;
        end
        if (release_vector[slot]) begin
          state[slot] <= STATE_FREE;
        end
      end
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (command_valid & command_allocate & command_select[slot]) begin
        ctx[slot] <= command_ctx;
        domain[slot] <= command_domain;
        ordered[slot] <= command_ordered;
        chunk[slot] <= command_chunk;
        requester[slot] <= command_requester;
        tag[slot] <= command_tag;
        byte_count[slot] <= command_byte_count;
        start[slot] <= command_start;
      end
      if (command_valid & command_data & command_select[slot]) begin
        last[slot] <= command_end;
        has_data[slot] <= command_has_data;
      end
      // An error keeps its pass-through bits apart, so that one folded into an open slot leaves
      // those of the slot's bytes in place.
      if (command_valid & command_tail & command_select[slot]) begin
        if (command_error) begin
          error_passthrough[slot] <= command_passthrough;
        end else begin
          passthrough[slot] <= command_passthrough;
        end
        ends_request[slot] <= command_ends_request;
        error[slot] <= command_error;
        error_status[slot] <= command_status;
      end
    end
  end

  // counts
  // The late allocation only picks between two sums formed from the early terms.
  assign release_ordered = free_valid & ordered[free_slot_index];
  assign unreserved_allocation = command_valid & command_allocate & !command_reserved;
  assign spare_allocation = unreserved_allocation & command_ordered;

  assign free_base = slot_free - grant_reservation + 6'(free_valid);
  assign free_sum = free_base + {1'b0, command_returned};
  assign ordered_base = slot_ordered + grant_reservation - 6'(release_ordered);
  assign ordered_sum = ordered_base - {1'b0, command_returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= 6'(SLOT_COUNT);
      slot_ordered <= 6'd0;
    end else begin
      slot_free <= unreserved_allocation ? (free_sum - 6'd1) : free_sum;
      slot_ordered <= spare_allocation ? (ordered_sum + 6'd1) : ordered_sum;
    end
  end

  // header read port
  always_comb begin
    header_ctx = '0;
    header_domain = '0;
    header_ordered = 1'b0;
    header_requester = '0;
    header_tag = '0;
    header_byte_count = '0;
    header_start = '0;
    header_end = '0;
    header_has_data = 1'b0;
    header_status = '0;
    header_passthrough = '0;
    header_error_passthrough = '0;
    header_ends_request = 1'b0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      header_ctx = header_ctx | ({CTX_BITS{header_select[slot]}} & ctx[slot]);
      header_domain = header_domain | ({3{header_select[slot]}} & domain[slot]);
      header_ordered = header_ordered | (header_select[slot] & ordered[slot]);
      header_requester = header_requester | ({16{header_select[slot]}} & requester[slot]);
      header_tag = header_tag | ({TAG_BITS{header_select[slot]}} & tag[slot]);
      header_byte_count = header_byte_count | ({13{header_select[slot]}} & byte_count[slot]);
      header_start = header_start | ({8{header_select[slot]}} & start[slot]);
      header_end = header_end | ({8{header_select[slot]}} & last[slot]);
      header_has_data = header_has_data | (header_select[slot] & has_data[slot]);
      header_status = header_status | ({3{header_select[slot]}} & error_status[slot]);
      header_passthrough = header_passthrough | ({64{header_select[slot]}} & passthrough[slot]);
      header_error_passthrough = header_error_passthrough | ({64{header_select[slot]}} & error_passthrough[slot]);
      header_ends_request = header_ends_request | (header_select[slot] & ends_request[slot]);
    end
  end

  // one slot per command, taken only when free, and released only once queued
  allocate_free : assert property (@(posedge clk) disable iff (!rst_n)
    command_valid & command_allocate |-> free_any & ((command_select & free_vector) == command_select) & $onehot(command_select));
  finish_open : assert property (@(posedge clk) disable iff (!rst_n) finish_valid |-> $onehot(finish_select));
  free_queued : assert property (@(posedge clk) disable iff (!rst_n)
    free_valid |-> (state[free_slot_index] == STATE_QUEUED));
  free_count : assert property (@(posedge clk) disable iff (!rst_n) slot_free <= 6'(SLOT_COUNT));

endmodule
