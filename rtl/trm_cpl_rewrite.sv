module trm_cpl_rewrite
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 2 beat from ingress
  input  logic beat_valid,
  input  logic beat_sop,
  input  logic beat_eop,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic [63:0] beat_passthrough,
  input  logic [12:0] beat_byte_count,
  input  logic [2:0] beat_status,
  input  logic beat_has_data,
  input  logic beat_ends_request,
  input  logic [12:0] beat_last_offset,

  // lookup result, valid with the sop beat
  input  logic lookup_hit,
  input  logic [CTX_BITS-1:0] lookup_ctx,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctx_entry_t lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic holdoff_active,

  // open slot of the looked-up context
  input  logic open_hit,
  input  logic [4:0] open_slot,
  input  logic [SLOT_COUNT-1:0] open_select,
  input  logic [1:0] open_first_row,
  input  logic [1:0] open_last_row,

  output logic final_valid,
  output logic [CTX_BITS-1:0] final_ctx,
  output status_t status,

  // stage 3 register, piece fields valid with stage3_piece_start
  output logic stage3_valid,
  output logic stage3_write,
  output logic stage3_error,
  output logic stage3_sop,
  output logic [DATA_BITS-1:0] stage3_data,
  output logic [DATA_BYTES-1:0] stage3_byte_mask,
  output logic [1:0] stage3_row,
  output logic [CHUNK_BITS-1:0] stage3_chunk,
  output logic stage3_piece_start,
  output logic stage3_piece_end,
  output logic stage3_starts_chunk,
  output logic stage3_reaches_end,
  output logic stage3_ends_request,
  output logic [2:0] stage3_piece_rows,
  output logic [7:0] stage3_piece_first,
  output logic [7:0] stage3_piece_last,
  output logic [12:0] stage3_byte_count,
  output logic [CTX_BITS-1:0] stage3_ctx,
  output logic [2:0] stage3_domain,
  output logic stage3_ordered,
  output logic [15:0] stage3_requester,
  output logic [TAG_BITS-1:0] stage3_tag,
  output logic [63:0] stage3_passthrough,
  output logic [2:0] stage3_status,
  output logic [CHUNK_BITS-1:0] stage3_returned,
  output logic [CHUNK_BITS-1:0] stage3_returned_open,
  output logic stage3_open_hit,
  output logic [4:0] stage3_open_slot,
  output logic [SLOT_COUNT-1:0] stage3_open_select,
  output logic [1:0] stage3_open_first_row,
  output logic [1:0] stage3_open_last_row,
  output logic stage3_same_context
);

  // completion in progress
  logic current_write;
  logic [CTX_BITS-1:0] current_ctx;
  logic [2:0] current_domain;
  logic current_ordered;
  logic [15:0] current_requester;
  logic [TAG_BITS-1:0] current_tag;
  logic [63:0] current_passthrough;
  logic current_ends;
  logic [5:0] current_extent_low;
  logic [6:0] current_row;
  logic [6:0] current_left;
  logic [12:0] current_byte_count;

  logic [12:0] request_bytes;
  logic [12:0] position;
  logic [12:0] extent;
  logic [6:0] row_after;
  logic [7:0] end_low;
  logic [CHUNK_BITS-1:0] returned;
  logic [5:0] returned_open;
  logic data_completion;
  logic error_completion;
  logic malformed;
  logic miss;

  logic write;
  logic error_beat;
  logic [6:0] row;
  logic [6:0] left;
  logic [5:0] extent_low;
  logic ends;
  logic [2:0] row_sum;
  logic fits;
  logic [1:0] last_row;
  logic [2:0] piece_rows;
  logic [7:0] piece_first;
  logic [7:0] piece_last;
  logic reaches_end;
  logic starts_chunk;
  logic piece_start;
  logic piece_end;
  logic [5:0] low_lane;
  logic [5:0] high_lane;
  logic [DATA_BYTES-1:0] byte_mask;
  logic [12:0] piece_byte_count;
  logic [12:0] next_byte_count;

  logic unexpected_seen;
  logic dropped_seen;
  logic error_seen;
  logic [31:0] unexpected_count;
  logic [31:0] dropped_count;
  logic [31:0] error_count;
  logic [31:0] unexpected_next;
  logic [31:0] dropped_next;
  logic [31:0] error_next;
  logic [3:0] unexpected_full;
  logic [3:0] dropped_full;
  logic [3:0] error_full;

  // Counters step by byte. Whether each byte is full is kept in a register, so the carry into a
  // byte is a short AND.
  function automatic logic [31:0] count_up(input logic [31:0] value, input logic [3:0] full);
    logic [31:0] result;
    logic carry;
    carry = 1'b1;
    for (int part = 0; part < 4; part++) begin
      result[8*part +: 8] = carry ? (value[8*part +: 8] + 8'd1) : value[8*part +: 8];
      carry = carry & full[part];
    end
    return result;
  endfunction

  function automatic logic [3:0] full_bytes(input logic [31:0] value);
    logic [3:0] full;
    for (int part = 0; part < 4; part++) begin
      full[part] = &value[8*part +: 8];
    end
    return full;
  endfunction

  // position of the completion in its request
  assign request_bytes = (lookup_entry.byte_count == 13'd0) ? 13'd4096 : lookup_entry.byte_count;
  assign position = {5'd0, lookup_entry.addr} + request_bytes - beat_byte_count;
  assign row_after = 7'(({6'd0, lookup_entry.addr} + {1'b0, request_bytes} - {1'b0, beat_byte_count} + 14'd64) >> 6);
  assign end_low = lookup_entry.addr + request_bytes[7:0] - 8'd1;

  // The lower address field of a fabric completion is not used. Its first lane comes from the
  // position, and so does the lane of its last byte.
  assign extent = {7'd0, position[5:0]} + beat_last_offset;

  // chunks of the request after the one that holds this completion's first byte, and the same
  // less one for an error that finds that chunk open
  assign returned = CHUNK_BITS'(({1'b0, beat_byte_count} + 14'd254 - {6'd0, end_low}) >> 8);
  assign returned_open = 6'(({1'b0, beat_byte_count} - 14'd2 - {6'd0, end_low}) >> 8);

  // classification at the sop beat
  assign miss = !lookup_hit;
  assign error_completion = lookup_hit & (beat_status != 3'd0);
  assign data_completion = lookup_hit & (beat_status == 3'd0) & beat_has_data;
  assign malformed = lookup_hit & (beat_status == 3'd0) & !beat_has_data;

  assign write = beat_valid & (beat_sop ? data_completion : current_write);
  assign error_beat = beat_valid & beat_sop & error_completion;

  assign final_valid = beat_valid & beat_sop & (error_completion | (data_completion & beat_ends_request));
  assign final_ctx = lookup_ctx;

  // row walk
  assign row = beat_sop ? position[12:6] : current_row;
  assign left = beat_sop ? extent[12:6] : current_left;
  assign extent_low = beat_sop ? extent[5:0] : current_extent_low;
  assign ends = beat_sop ? beat_ends_request : current_ends;

  // piece starting at this beat
  assign row_sum = {1'b0, row[1:0]} + {1'b0, left[1:0]};
  assign fits = (left[6:2] == 5'd0) & !row_sum[2];
  assign last_row = row_sum[1:0];
  assign piece_rows = fits ? ({1'b0, left[1:0]} + 3'd1) : (3'd4 - {1'b0, row[1:0]});
  assign piece_first = beat_sop ? position[7:0] : 8'd0;
  assign piece_last = fits ? {last_row, extent_low} : 8'hff;
  assign reaches_end = !fits | ends | ((last_row == 2'd3) & (extent_low == 6'd63));
  assign starts_chunk = !beat_sop | (beat_byte_count == request_bytes) | (position[7:0] == 8'd0);
  assign piece_start = beat_sop | (row[1:0] == 2'd0);
  assign piece_end = beat_eop | (row[1:0] == 2'd3);

  // lanes
  assign low_lane = beat_sop ? position[5:0] : 6'd0;
  assign high_lane = beat_eop ? extent_low : 6'd63;

  always_comb begin
    for (int lane = 0; lane < DATA_BYTES; lane++) begin
      byte_mask[lane] = (6'(lane) >= low_lane) & (6'(lane) <= high_lane);
    end
  end

  assign piece_byte_count = beat_sop ? beat_byte_count : current_byte_count;
  assign next_byte_count = piece_byte_count - 13'd64 + {7'd0, low_lane};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_write <= 1'b0;
    end else if (beat_valid & beat_sop) begin
      current_write <= data_completion;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_sop) begin
      current_ctx <= lookup_ctx;
      current_domain <= lookup_entry.domain;
      current_ordered <= lookup_entry.ordered;
      current_requester <= lookup_entry.requester;
      current_tag <= lookup_entry.tag;
      current_passthrough <= beat_passthrough;
      current_ends <= beat_ends_request;
      current_extent_low <= extent[5:0];
    end
    if (beat_valid) begin
      current_row <= beat_sop ? row_after : current_row + 7'd1;
      current_left <= left - 7'd1;
      current_byte_count <= next_byte_count;
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
      stage3_error <= 1'b0;
    end else begin
      stage3_valid <= beat_valid;
      stage3_write <= write;
      stage3_error <= error_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage3_sop <= beat_sop;
    stage3_data <= beat_data;
    stage3_byte_mask <= byte_mask;
    stage3_row <= row[1:0];
    stage3_chunk <= row[6:2];
    stage3_piece_start <= piece_start;
    stage3_piece_end <= piece_end;
    stage3_starts_chunk <= starts_chunk;
    stage3_reaches_end <= reaches_end;
    stage3_ends_request <= fits & ends;
    stage3_piece_rows <= piece_rows;
    stage3_piece_first <= piece_first;
    stage3_piece_last <= piece_last;
    stage3_byte_count <= piece_byte_count;
    stage3_status <= beat_status;
    stage3_returned <= returned;
    stage3_returned_open <= returned_open[5] ? '0 : returned_open[4:0];
    stage3_open_hit <= open_hit;
    stage3_open_slot <= open_slot;
    stage3_open_select <= open_select;
    stage3_open_first_row <= open_first_row;
    stage3_open_last_row <= open_last_row;
    stage3_same_context <= stage3_valid & (stage3_write | stage3_error) & (stage3_ctx == lookup_ctx);
    if (beat_sop) begin
      stage3_ctx <= lookup_ctx;
      stage3_domain <= lookup_entry.domain;
      stage3_ordered <= lookup_entry.ordered;
      stage3_requester <= lookup_entry.requester;
      stage3_tag <= lookup_entry.tag;
      stage3_passthrough <= beat_passthrough;
    end else begin
      stage3_ctx <= current_ctx;
      stage3_domain <= current_domain;
      stage3_ordered <= current_ordered;
      stage3_requester <= current_requester;
      stage3_tag <= current_tag;
      stage3_passthrough <= current_passthrough;
    end
  end

  assign unexpected_next = count_up(unexpected_count, unexpected_full);
  assign dropped_next = count_up(dropped_count, dropped_full);
  assign error_next = count_up(error_count, error_full);

  // event counters, one cycle behind the completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unexpected_seen <= 1'b0;
      dropped_seen <= 1'b0;
      error_seen <= 1'b0;
      unexpected_count <= 32'd0;
      dropped_count <= 32'd0;
      error_count <= 32'd0;
      unexpected_full <= 4'd0;
      dropped_full <= 4'd0;
      error_full <= 4'd0;
    end else begin
      unexpected_seen <= beat_valid & beat_sop & ((miss & !holdoff_active) | malformed);
      dropped_seen <= beat_valid & beat_sop & miss & holdoff_active;
      error_seen <= beat_valid & beat_sop & error_completion;
      if (unexpected_seen) begin
        unexpected_count <= unexpected_next;
        unexpected_full <= full_bytes(unexpected_next);
      end
      if (dropped_seen) begin
        dropped_count <= dropped_next;
        dropped_full <= full_bytes(dropped_next);
      end
      if (error_seen) begin
        error_count <= error_next;
        error_full <= full_bytes(error_next);
      end
    end
  end

  assign status.holdoff_active = holdoff_active;
  assign status.unexpected = unexpected_count;
  assign status.holdoff_dropped = dropped_count;
  assign status.error_cpl = error_count;

endmodule
