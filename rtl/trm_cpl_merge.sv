module trm_cpl_merge
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 3 beat from rewrite
  input  logic stage3_valid,
  input  logic stage3_write,
  input  logic stage3_error,
  input  logic stage3_sop,
  input  logic [DATA_BITS-1:0] stage3_data,
  input  logic [DATA_BYTES-1:0] stage3_byte_mask,
  input  logic [1:0] stage3_row,
  input  logic [CHUNK_BITS-1:0] stage3_chunk,
  input  logic stage3_piece_start,
  input  logic stage3_piece_end,
  input  logic stage3_starts_chunk,
  input  logic stage3_reaches_end,
  input  logic stage3_ends_request,
  input  logic [2:0] stage3_piece_rows,
  input  logic [7:0] stage3_piece_first,
  input  logic [7:0] stage3_piece_last,
  input  logic [12:0] stage3_byte_count,
  input  logic [CTX_BITS-1:0] stage3_ctx,
  input  logic [2:0] stage3_domain,
  input  logic stage3_ordered,
  input  logic [15:0] stage3_requester,
  input  logic [TAG_BITS-1:0] stage3_tag,
  input  logic [63:0] stage3_passthrough,
  input  logic [2:0] stage3_status,
  input  logic [CHUNK_BITS-1:0] stage3_returned,
  input  logic [CHUNK_BITS-1:0] stage3_returned_open,
  input  logic stage3_open_hit,
  input  logic [4:0] stage3_open_slot,
  input  logic [SLOT_COUNT-1:0] stage3_open_select,
  input  logic [1:0] stage3_open_first_row,
  input  logic [1:0] stage3_open_last_row,
  input  logic stage3_same_context,

  // beats behind the one in stage 3
  input  logic stage0_valid,
  input  logic stage1_valid,
  input  logic stage2_valid,

  // slot control
  input  logic spare_ok,
  input  logic allocate_ok,
  input  logic [4:0] free_slot,
  input  logic [SLOT_COUNT-1:0] free_select,
  output logic command_possible,
  output logic command_valid,
  output logic [SLOT_COUNT-1:0] command_select,
  output logic command_allocate,
  output logic command_reserved,
  output logic [CTX_BITS-1:0] command_ctx,
  output logic [2:0] command_domain,
  output logic command_ordered,
  output logic [CHUNK_BITS-1:0] command_chunk,
  output logic [15:0] command_requester,
  output logic [TAG_BITS-1:0] command_tag,
  output logic [12:0] command_byte_count,
  output logic [7:0] command_start,
  output logic command_data,
  output logic [7:0] command_end,
  output logic command_has_data,
  output logic command_tail,
  output logic [63:0] command_passthrough,
  output logic command_ends_request,
  output logic command_error,
  output logic [2:0] command_status,
  output logic command_complete,
  output logic [CHUNK_BITS-1:0] command_returned,
  output logic finish_valid,
  output logic [SLOT_COUNT-1:0] finish_select,

  // ordered slot completed
  output logic done_valid,
  output logic done_fast,
  output logic [2:0] done_domain,
  output logic [CTX_BITS-1:0] done_ctx,
  output logic [CHUNK_BITS-1:0] done_chunk,
  output logic [4:0] done_slot,
  output logic [1:0] done_first_row,
  output logic [1:0] done_last_row,

  // items for the egress
  output logic enqueue_valid,
  output logic enqueue_ring,
  output logic enqueue_data,
  output logic enqueue_tail,
  output logic [4:0] enqueue_slot,
  output logic [1:0] enqueue_first_row,
  output logic [1:0] enqueue_last_row,
  output logic ring_push,
  output logic [7:0] ring_first,
  output logic [7:0] ring_last,
  output logic [12:0] ring_byte_count,
  output logic ring_error,
  output logic [2:0] ring_status,
  output logic [15:0] ring_requester,
  output logic [TAG_BITS-1:0] ring_tag,
  output logic [63:0] ring_passthrough,
  output logic [CTX_BITS-1:0] ring_ctx,
  output logic [2:0] ring_domain,
  output logic ring_ends_request,
  output logic ring_allocate,
  output logic [3:0] ring_write,

  // piece still being written
  output logic write_busy,
  output logic [4:0] write_slot,
  output logic [1:0] write_row,

  // slot memory read port
  input  logic read_en,
  input  logic [6:0] read_addr,
  output logic [DATA_BITS-1:0] read_data
);

  logic data_beat;
  logic error_beat;
  logic open_now;
  logic [4:0] open_index;
  logic [SLOT_COUNT-1:0] open_onehot;
  logic [1:0] open_first;
  logic [1:0] open_last;
  logic open_found;
  logic [1:0] behind;
  logic early;

  logic start_open;
  logic start_ordered;
  logic start_unordered;
  logic start_ring;
  logic start_slot;
  logic [4:0] start_index;
  logic [SLOT_COUNT-1:0] start_onehot;
  logic [1:0] start_first_row;
  logic complete_now;

  logic error_open;
  logic error_ring;
  logic error_link;
  logic error_reserve;
  logic error_spare;
  logic error_fold;
  logic error_new;

  logic piece_ring;
  logic [4:0] piece_slot;
  logic [SLOT_COUNT-1:0] piece_select;
  logic [1:0] piece_first_row;
  logic [1:0] piece_last_row;
  logic piece_complete;
  logic piece_open;
  logic beat_ring;
  logic [4:0] beat_slot;
  logic finish_late;
  logic open_after;

  logic previous_open;
  logic [4:0] previous_slot;
  logic [SLOT_COUNT-1:0] previous_select;
  logic [1:0] previous_first_row;
  logic [1:0] previous_last_row;

  logic slot_complete;
  logic memory_write;
  logic [6:0] memory_addr;
  logic [DATA_BITS-1:0] memory_mask;

  assign data_beat = stage3_valid & stage3_write;
  assign error_beat = stage3_valid & stage3_error;

  // open slot of the context, corrected for the beat merged in the previous cycle
  assign open_now = stage3_same_context ? previous_open : stage3_open_hit;
  assign open_index = stage3_same_context ? previous_slot : stage3_open_slot;
  assign open_onehot = stage3_same_context ? previous_select : stage3_open_select;
  assign open_first = stage3_same_context ? previous_first_row : stage3_open_first_row;
  assign open_last = stage3_same_context ? previous_last_row : stage3_open_last_row;
  assign open_found = stage3_sop & open_now;

  // A slot may leave before its last row is written only when all its rows are already in
  // the pipeline, so that the egress never waits on the fabric port while it holds the host port.
  assign behind = {1'b0, stage2_valid} + {1'b0, stage1_valid} + {1'b0, stage0_valid};
  assign early = (stage3_piece_rows - 3'd1) <= {1'b0, behind};

  // placement of a new piece
  // A piece that fills its chunk also goes through a slot while one can be opened. The fabric
  // port throttle counts every beat in flight as a ring row, so it only acts once slots run out.
  assign start_open = open_found;
  assign start_ordered = !open_found & stage3_ordered;
  assign start_unordered = !open_found & !stage3_ordered & stage3_starts_chunk & allocate_ok;
  assign start_slot = start_open | start_ordered | start_unordered;
  assign start_ring = !start_slot;
  assign start_index = start_open ? open_index : free_slot;
  assign start_onehot = start_open ? open_onehot : free_select;
  assign start_first_row = start_open ? open_first : stage3_piece_first[7:6];
  assign complete_now = stage3_reaches_end & early;

  // error completion
  // Bytes held in an open slot leave first with their own header, so the error takes a ring row
  // behind the slot, or another slot when ordered. Only when no slot is left is it folded into
  // the open slot, which keeps the error's pass-through bits apart from those of its bytes.
  assign error_open = error_beat & open_found;
  assign error_ring = error_beat & !open_found & !stage3_ordered;
  assign error_link = error_open & !stage3_ordered;
  assign error_reserve = error_beat & stage3_ordered & (!open_found | (stage3_returned != '0));
  assign error_spare = error_open & stage3_ordered & (stage3_returned == '0) & spare_ok;
  assign error_fold = error_open & stage3_ordered & !error_reserve & !error_spare;
  assign error_new = error_reserve | error_spare;

  // target of this beat
  assign beat_ring = stage3_piece_start ? start_ring : piece_ring;
  assign beat_slot = stage3_piece_start ? start_index : piece_slot;
  assign finish_late = data_beat & !stage3_piece_start & stage3_piece_end & piece_complete;
  assign open_after = stage3_piece_start ? (start_slot & !complete_now) : (piece_open & !(stage3_piece_end & piece_complete));

  // slot command
  always_comb begin
    command_valid = 1'b0;
    command_select = start_onehot;
    command_allocate = 1'b0;
    command_reserved = 1'b0;
    command_data = 1'b0;
    command_has_data = 1'b1;
    command_tail = 1'b0;
    command_error = 1'b0;
    command_status = 3'd0;
    command_ends_request = stage3_ends_request;
    command_complete = 1'b0;
    if (data_beat & stage3_piece_start & start_slot) begin
      command_valid = 1'b1;
      command_allocate = start_ordered | start_unordered;
      command_reserved = start_ordered;
      command_data = 1'b1;
      command_tail = 1'b1;
      command_complete = complete_now;
    end else if (finish_late) begin
      command_valid = 1'b1;
      command_select = piece_select;
      command_complete = 1'b1;
    end else if (error_new | error_fold) begin
      command_valid = 1'b1;
      command_select = error_fold ? open_onehot : free_select;
      command_allocate = error_new;
      command_reserved = error_reserve;
      command_data = error_new;
      command_has_data = 1'b0;
      command_tail = 1'b1;
      command_error = 1'b1;
      command_status = stage3_status;
      command_ends_request = 1'b1;
      command_complete = 1'b1;
    end
  end

  // reservations of an ordered request that its error ends early
  assign command_returned = (error_beat & stage3_ordered) ? (open_found ? stage3_returned_open : stage3_returned) : '0;

  // a beat that may take the free slot chosen for this cycle
  assign command_possible = (data_beat & stage3_piece_start) | error_beat;

  // the open slot of an errored request is complete as it stands
  assign finish_valid = error_open & !error_fold;
  assign finish_select = open_onehot;

  assign command_ctx = stage3_ctx;
  assign command_domain = stage3_domain;
  assign command_ordered = stage3_ordered;
  assign command_chunk = error_open ? (stage3_chunk + 1'b1) : stage3_chunk;
  assign command_requester = stage3_requester;
  assign command_tag = stage3_tag;
  assign command_byte_count = stage3_byte_count;
  assign command_start = stage3_piece_first;
  assign command_end = stage3_piece_last;
  assign command_passthrough = stage3_passthrough;

  // a data slot completed by this beat
  assign slot_complete = (data_beat & stage3_piece_start & start_slot & complete_now) | finish_late;

  // ordered slot completed, with what the queue head check needs
  assign done_valid = ((command_valid & command_complete) | finish_valid) & stage3_ordered;
  assign done_fast = slot_complete;
  assign done_domain = stage3_domain;
  assign done_ctx = stage3_ctx;
  assign done_chunk = stage3_chunk;
  assign done_slot = stage3_piece_start ? start_index : piece_slot;
  assign done_first_row = stage3_piece_start ? start_first_row : piece_first_row;
  assign done_last_row = stage3_piece_start ? stage3_piece_last[7:6] : piece_last_row;

  // items for the egress
  assign ring_push = (data_beat & stage3_piece_start & start_ring) | error_ring | error_link;
  assign ring_first = stage3_piece_first;
  assign ring_last = stage3_piece_last;
  assign ring_byte_count = stage3_byte_count;
  assign ring_error = error_beat;
  assign ring_status = error_beat ? stage3_status : 3'd0;
  assign ring_requester = stage3_requester;
  assign ring_tag = stage3_tag;
  assign ring_passthrough = stage3_passthrough;
  assign ring_ctx = stage3_ctx;
  assign ring_domain = stage3_domain;
  assign ring_ends_request = error_beat | stage3_ends_request;
  assign ring_allocate = (data_beat & beat_ring) | error_ring | error_link;

  // a linked error follows the bytes of its slot in the same item
  assign enqueue_valid = (data_beat & stage3_piece_start & start_ring) | error_ring | error_link |
                         (slot_complete & !stage3_ordered);
  assign enqueue_ring = (data_beat & stage3_piece_start & start_ring) | error_ring;
  assign enqueue_data = !error_ring;
  assign enqueue_tail = error_ring | error_link;

  always_comb begin
    enqueue_slot = done_slot;
    enqueue_first_row = done_first_row;
    enqueue_last_row = done_last_row;
    if (error_link) begin
      enqueue_slot = open_index;
      enqueue_first_row = open_first;
      enqueue_last_row = open_last;
    end else if (enqueue_ring) begin
      enqueue_first_row = 2'd0;
      enqueue_last_row = stage3_piece_rows[1:0] - 2'd1;
    end
  end

  // piece state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_ring <= 1'b0;
      piece_complete <= 1'b0;
      piece_open <= 1'b0;
      previous_open <= 1'b0;
      write_busy <= 1'b0;
      ring_write <= 4'd0;
    end else begin
      if (data_beat & stage3_piece_start) begin
        piece_ring <= start_ring;
        piece_complete <= start_slot & stage3_reaches_end & !early;
      end
      if (data_beat) begin
        piece_open <= open_after;
        write_busy <= !beat_ring & !stage3_piece_end;
      end
      previous_open <= data_beat & open_after;
      if (ring_allocate) begin
        ring_write <= ring_write + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat & stage3_piece_start) begin
      piece_slot <= start_index;
      piece_select <= start_onehot;
      piece_first_row <= start_first_row;
      piece_last_row <= stage3_piece_last[7:6];
    end
    if (data_beat) begin
      write_slot <= beat_slot;
      write_row <= stage3_row + 2'd1;
    end
    previous_slot <= beat_slot;
    previous_select <= stage3_piece_start ? start_onehot : piece_select;
    previous_first_row <= stage3_piece_start ? start_first_row : piece_first_row;
    previous_last_row <= stage3_piece_start ? stage3_piece_last[7:6] : piece_last_row;
  end

  // slot memory write, the ring is the top eight rows (slots 30 and 31)
  assign memory_write = data_beat;
  assign memory_addr = beat_ring ? {4'b1111, ring_write[2:0]} : {beat_slot, stage3_row};

  always_comb begin
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      memory_mask[8*lane +: 8] = {8{stage3_byte_mask[lane]}};
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    trm_slot_sram u_sram (
      .clk(clk),
      .read_en(read_en),
      .read_addr(read_addr),
      .read_data(read_data[64*slice +: 64]),
      .write_en(memory_write),
      .write_addr(memory_addr),
      .write_data(stage3_data[64*slice +: 64]),
      .write_mask(memory_mask[64*slice +: 64])
    );
  end

endmodule
