module cormorant_trm
  import trm_pkg::*;
(
  // core clocks and straps
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic core_rst_n,
  input  logic rate_sel,

  // translation unit requests
  input  logic xlat_req_valid,
  output logic [DOMAINS-1:0] xlat_req_ready,
  input  logic [2:0] xlat_req_domain,
  input  logic [REQ_HDR_BITS-1:0] xlat_req_hdr,

  // fabric requests
  output logic fab_req_valid,
  input  logic fab_req_ready,
  output logic [REQ_HDR_BITS-1:0] fab_req_hdr,

  // fabric completions
  input  logic fab_cpl_valid,
  output logic fab_cpl_ready,
  input  logic fab_cpl_sop,
  input  logic fab_cpl_eop,
  input  logic [CPL_HDR_BITS-1:0] fab_cpl_hdr,
  input  logic [DATA_BITS-1:0] fab_cpl_data,

  // host completions
  output logic host_cpl_valid,
  input  logic host_cpl_ready,
  output logic host_cpl_sop,
  output logic host_cpl_eop,
  output logic [2:0] host_cpl_domain,
  output logic [CPL_HDR_BITS-1:0] host_cpl_hdr,
  output logic [DATA_BITS-1:0] host_cpl_data,

  // register ring
  input  logic clk_ring,
  input  logic ring_rst_n,
  input  logic [1:0] ring_node_id,
  input  logic ring_in_valid,
  input  logic [1:0] ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // clocks and resets
  logic clk_rate;
  logic clk;
  logic rst_n;
  logic ring_reset_n;

  // configuration and status
  cfg_t cfg;
  logic cfg_valid;
  status_t status;

  // request side
  logic [DOMAINS-1:0] pending;
  logic [DOMAINS-1:0][CHUNK_BITS-1:0] pending_chunks;
  logic [DOMAINS-1:0] pending_ordered;
  logic [DOMAINS-1:0] grant_pick;
  logic [REQ_HDR_BITS-1:0] issue_header;
  logic [15:0] issue_requester;
  logic [TAG_BITS-1:0] issue_tag;
  logic [12:0] issue_bytes;
  logic [7:0] issue_address;
  logic insert_room1;
  logic insert_room2;
  logic egress_room1;
  logic egress_room2;
  logic grant_valid;
  logic [CTX_BITS-1:0] grant_ctx;
  logic [2:0] grant_domain;
  logic grant_ordered;
  logic [CHUNK_BITS-1:0] grant_chunks;
  logic [TAG_BITS-1:0] grant_tag;
  logic [2:0] grant_function;
  logic slot_hold;
  logic holdoff_active;

  // between the two sides
  logic lookup_valid;
  logic [15:0] lookup_requester;
  logic [TAG_BITS-1:0] lookup_tag;
  logic lookup_hit;
  logic [CTX_BITS-1:0] lookup_ctx;
  ctx_entry_t lookup_entry;
  logic final_valid;
  logic [CTX_BITS-1:0] final_ctx;
  logic release_valid;
  logic [CTX_BITS-1:0] release_ctx;
  logic [2:0] release_domain;
  logic release_ordered;
  logic [5:0] slot_free;
  logic [5:0] slot_ordered;
  logic [DOMAINS-1:0] queue_room1;
  logic [DOMAINS-1:0] queue_room2;

  // from completion ingress
  logic stage0_valid;
  logic stage1_valid;
  logic beat_valid;
  logic beat_sop;
  logic beat_eop;
  logic [DATA_BITS-1:0] beat_data;
  logic [63:0] beat_passthrough;
  logic [12:0] beat_byte_count;
  logic [2:0] beat_status;
  logic beat_has_data;
  logic beat_ends_request;
  logic [12:0] beat_last_offset;

  // from completion rewrite
  logic stage3_valid;
  logic stage3_write;
  logic stage3_error;
  logic stage3_sop;
  logic [DATA_BITS-1:0] stage3_data;
  logic [DATA_BYTES-1:0] stage3_byte_mask;
  logic [1:0] stage3_row;
  logic [CHUNK_BITS-1:0] stage3_chunk;
  logic stage3_piece_start;
  logic stage3_piece_end;
  logic stage3_starts_chunk;
  logic stage3_reaches_end;
  logic stage3_ends_request;
  logic [2:0] stage3_piece_rows;
  logic [7:0] stage3_piece_first;
  logic [7:0] stage3_piece_last;
  logic [12:0] stage3_byte_count;
  logic [CTX_BITS-1:0] stage3_ctx;
  logic [2:0] stage3_domain;
  logic stage3_ordered;
  logic [15:0] stage3_requester;
  logic [TAG_BITS-1:0] stage3_tag;
  logic [63:0] stage3_passthrough;
  logic [2:0] stage3_status;
  logic [CHUNK_BITS-1:0] stage3_returned;
  logic [CHUNK_BITS-1:0] stage3_returned_open;
  logic stage3_open_hit;
  logic [4:0] stage3_open_slot;
  logic [SLOT_COUNT-1:0] stage3_open_select;
  logic [1:0] stage3_open_first_row;
  logic [1:0] stage3_open_last_row;
  logic stage3_same_context;

  // from merge
  logic command_possible;
  logic command_valid;
  logic [SLOT_COUNT-1:0] command_select;
  logic command_allocate;
  logic command_reserved;
  logic [CTX_BITS-1:0] command_ctx;
  logic [2:0] command_domain;
  logic command_ordered;
  logic [CHUNK_BITS-1:0] command_chunk;
  logic [15:0] command_requester;
  logic [TAG_BITS-1:0] command_tag;
  logic [12:0] command_byte_count;
  logic [7:0] command_start;
  logic command_data;
  logic [7:0] command_end;
  logic command_has_data;
  logic command_tail;
  logic [63:0] command_passthrough;
  logic command_ends_request;
  logic command_error;
  logic [2:0] command_status;
  logic command_complete;
  logic [CHUNK_BITS-1:0] command_returned;
  logic finish_valid;
  logic [SLOT_COUNT-1:0] finish_select;
  logic done_valid;
  logic done_fast;
  logic [2:0] done_domain;
  logic [CTX_BITS-1:0] done_ctx;
  logic [CHUNK_BITS-1:0] done_chunk;
  logic [4:0] done_slot;
  logic [1:0] done_first_row;
  logic [1:0] done_last_row;
  logic enqueue_valid;
  logic enqueue_ring;
  logic enqueue_data;
  logic enqueue_tail;
  logic [4:0] enqueue_slot;
  logic [1:0] enqueue_first_row;
  logic [1:0] enqueue_last_row;
  logic ring_push;
  logic [7:0] ring_first;
  logic [7:0] ring_last;
  logic [12:0] ring_byte_count;
  logic ring_error;
  logic [2:0] ring_status;
  logic [15:0] ring_requester;
  logic [TAG_BITS-1:0] ring_tag;
  logic [63:0] ring_passthrough;
  logic [CTX_BITS-1:0] ring_ctx;
  logic [2:0] ring_domain;
  logic ring_ends_request;
  logic ring_allocate;
  logic [3:0] ring_write;
  logic write_busy;
  logic [4:0] write_slot;
  logic [1:0] write_row;
  logic [DATA_BITS-1:0] read_data;

  // from slot control
  logic open_hit;
  logic [4:0] open_slot;
  logic [SLOT_COUNT-1:0] open_select;
  logic [1:0] open_first_row;
  logic [1:0] open_last_row;
  logic spare_ok;
  logic allocate_ok;
  logic [4:0] free_slot;
  logic [SLOT_COUNT-1:0] free_select;
  logic search_hit;
  logic [4:0] search_slot;
  logic [SLOT_COUNT-1:0] search_select;
  logic [1:0] search_first_row;
  logic [1:0] search_last_row;
  logic search_has_data;
  logic search_error;
  logic [CTX_BITS-1:0] header_ctx;
  logic [2:0] header_domain;
  logic header_ordered;
  logic [15:0] header_requester;
  logic [TAG_BITS-1:0] header_tag;
  logic [12:0] header_byte_count;
  logic [7:0] header_start;
  logic [7:0] header_end;
  logic header_has_data;
  logic [2:0] header_status;
  logic [63:0] header_passthrough;
  logic [63:0] header_error_passthrough;
  logic header_ends_request;

  // from ordering queues
  logic [CTX_BITS-1:0] search_ctx;
  logic [CHUNK_BITS-1:0] search_chunk;
  logic queue_fast;
  logic [SLOT_COUNT-1:0] queue_fast_select;
  logic queue_slow;
  logic [SLOT_COUNT-1:0] queue_slow_select;
  logic ordered_valid;
  logic [4:0] ordered_slot;
  logic [1:0] ordered_first_row;
  logic [1:0] ordered_last_row;
  logic ordered_data;
  logic ordered_tail;

  // from completion egress
  logic ordered_take;
  logic [SLOT_COUNT-1:0] header_select;
  logic free_valid;
  logic [4:0] free_slot_index;
  logic read_en;
  logic [6:0] read_addr;
  logic [3:0] ring_used;
  logic ring_release;

  // clock muxes
  trm_clock_mux u_rate_mux (
    .clk0(clk_a),
    .clk1(clk_b),
    .select(rate_sel),
    .rst_n(core_rst_n),
    .clk_out(clk_rate)
  );

  trm_clock_mux u_test_mux (
    .clk0(clk_rate),
    .clk1(clk_scan),
    .select(scan_mode),
    .rst_n(core_rst_n),
    .clk_out(clk)
  );

  // reset synchronizers
  trm_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(rst_n)
  );

  trm_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(ring_rst_n),
    .rst_out_n(ring_reset_n)
  );

  // register ring node
  trm_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .ring_rst_n(ring_reset_n),
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .status(status)
  );

  // request side
  trm_req_ingress u_req_ingress (.*);

  trm_tag_alloc u_tag_alloc (.*);

  trm_ctx_table u_ctx_table (.*);

  trm_req_egress u_req_egress (.*);

  // completion side
  trm_cpl_ingress u_cpl_ingress (.*);

  trm_cpl_rewrite u_cpl_rewrite (.*);

  trm_cpl_merge u_cpl_merge (
    .*,
    .stage2_valid(beat_valid)
  );

  trm_slot_ctl u_slot_ctl (
    .*,
    .open_ctx(lookup_ctx)
  );

  trm_order_queue u_order_queue (
    .*,
    .pop_valid(release_valid & release_ordered),
    .pop_domain(release_domain),
    .pop_ctx(release_ctx)
  );

  trm_cpl_egress u_cpl_egress (.*);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
