module trm_ctx_table
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,

  input  logic lookup_valid,
  input  logic [15:0] lookup_requester,
  input  logic [TAG_BITS-1:0] lookup_tag,
  output logic lookup_hit,
  output logic [CTX_BITS-1:0] lookup_ctx,
  output ctx_entry_t lookup_entry,

  input  logic final_valid,
  input  logic [CTX_BITS-1:0] final_ctx,

  input  logic grant_valid,
  input  logic [CTX_BITS-1:0] grant_ctx,
  input  logic [2:0] grant_domain,
  input  logic grant_ordered,
  input  logic [TAG_BITS-1:0] grant_tag,
  input  logic [2:0] grant_function,
  input  logic [15:0] issue_requester,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [12:0] issue_bytes,
  input  logic [7:0] issue_address,

  output logic insert_room1,
  output logic insert_room2
);

  localparam int ROW_BITS = CTX_BITS - BANK_BITS;

  // tag bits between the way bit and the generation are never issued at 512
  // contexts, and the key doesn't hold them, so a tag that sets them must miss.
  localparam logic [TAG_BITS-1:0] TAG_UNUSED = (TAG_BITS'(1) << (TAG_BITS - GEN_BITS)) - (TAG_BITS'(1) << (SET_BITS + 1));
  // five entries: with back-to-back grants, lookups on the inserts' banks keep
  // up to three inserts waiting at once (the most in the bench's runs), and the
  // room rule keeps one more entry free for the grant in flight.
  localparam int BUFFER_DEPTH = 5;
  localparam int CANDIDATES = BUFFER_DEPTH + 1;
  localparam int POSITION_BITS = $clog2(CANDIDATES + 1);

  // C1 hash, bank select and address
  logic [2:0] lookup_function;
  logic [CTX_BITS-1:0] c1_ctx;
  logic [BANK_BITS-1:0] c1_bank;
  logic [7:0] c1_key;
  logic c1_bridge;
  logic c1_repeat;
  logic c1_read;

  logic c2_valid;
  logic c2_repeat;
  logic [CTX_BITS-1:0] c2_ctx;
  logic [BANKS-1:0] c2_bank;
  logic [7:0] c2_key;
  logic c2_bridge;
  logic [2:0] previous_function;
  logic [TAG_BITS-1:0] previous_tag;
  logic reuse_valid;

  assign lookup_function = lookup_requester[2:0];
  assign c1_ctx = ctx_of(lookup_tag[SET_BITS], set_of_tag(lookup_function, lookup_tag));
  assign c1_bank = c1_ctx[BANK_BITS-1:0];
  assign c1_key = key_of(lookup_function, lookup_tag);
  assign c1_bridge = (lookup_requester[15:3] == {cfg.bus, cfg.device}) & ((lookup_tag & TAG_UNUSED) == '0);

  // a completion with the same function and tag as the previous lookup takes
  // the registered word and leaves its bank to the inserts. An insert into that
  // context in this cycle lands after the word was read, so it forces a read.
  assign c1_repeat = reuse_valid
                   & (lookup_function == previous_function)
                   & (lookup_tag == previous_tag)
                   & ~(grant_valid & (grant_ctx == c2_ctx));
  assign c1_read = lookup_valid & ~c1_repeat;

  // insert candidates, oldest first: buffer entries, then the R2 insert
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [BUFFER_DEPTH-1:0][CTX_BITS-1:0] buffer_ctx;
  ctx_entry_t [BUFFER_DEPTH-1:0] buffer_word;

  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0][CTX_BITS-1:0] candidate_ctx;
  ctx_entry_t [CANDIDATES-1:0] candidate_word;
  ctx_entry_t insert_word;

  always_comb begin
    insert_word.spare = 1'b0;
    insert_word.ordered = grant_ordered;
    insert_word.domain = grant_domain;
    insert_word.addr = issue_address;
    insert_word.byte_count = issue_bytes;
    insert_word.tag = issue_tag;
    insert_word.requester = issue_requester;
    insert_word.key = key_of(grant_function, grant_tag);
  end

  assign candidate_valid = {grant_valid, buffer_valid};
  assign candidate_ctx = {grant_ctx, buffer_ctx};
  assign candidate_word = {insert_word, buffer_word};

  // a candidate writes when the lookup leaves its bank free and no older
  // candidate waits for the same bank, so one context's words land in order.
  logic [CANDIDATES-1:0] candidate_write;
  logic [CANDIDATES-1:0] candidate_keep;

  logic [CANDIDATES-1:0][BANK_BITS-1:0] candidate_bank;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] candidate_row;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [CTX_BITS-1:0] ctx;
      ctx = candidate_ctx[k];
      candidate_bank[k] = ctx[BANK_BITS-1:0];
      candidate_row[k] = ctx[CTX_BITS-1:BANK_BITS];
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      logic blocked;
      blocked = c1_read & (candidate_bank[k] == c1_bank);
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < k) begin
          blocked = blocked | (candidate_valid[j] & (candidate_bank[j] == candidate_bank[k]));
        end
      end
      candidate_write[k] = candidate_valid[k] & ~blocked;
      candidate_keep[k] = candidate_valid[k] & blocked;
    end
  end

  // bank ports
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [BANKS-1:0][7:0] bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic read;
      logic write;
      logic [ROW_BITS-1:0] write_row;
      logic [63:0] write_word;
      read = c1_read & (c1_bank == BANK_BITS'(b));
      write = 1'b0;
      write_row = '0;
      write_word = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (candidate_write[k] && candidate_bank[k] == BANK_BITS'(b)) begin
          write = 1'b1;
          write_row = write_row | candidate_row[k];
          write_word = write_word | candidate_word[k];
        end
      end
      bank_ce[b] = read | write;
      bank_we[b] = write;
      bank_addr[b] = 8'(read ? c1_ctx[CTX_BITS-1:BANK_BITS] : write_row);
      bank_wdata[b] = write_word;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    trm_ctx_sram u_sram (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // insert buffer, compacted oldest first
  logic [BUFFER_DEPTH-1:0] buffer_valid_next;
  logic [BUFFER_DEPTH-1:0][CTX_BITS-1:0] buffer_ctx_next;
  ctx_entry_t [BUFFER_DEPTH-1:0] buffer_word_next;

  always_comb begin
    buffer_valid_next = '0;
    buffer_ctx_next = buffer_ctx;
    buffer_word_next = buffer_word;
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [POSITION_BITS-1:0] position;
      position = '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < k) begin
          position = position + POSITION_BITS'(candidate_keep[j]);
        end
      end
      if (candidate_keep[k] && int'(position) < BUFFER_DEPTH) begin
        buffer_valid_next[position] = 1'b1;
        buffer_ctx_next[position] = candidate_ctx[k];
        buffer_word_next[position] = candidate_word[k];
      end
    end
  end

  // the allocator adds its own grant in flight, so room2 (two entries free)
  // is needed then and room1 (one entry free) otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      insert_room1 <= 1'b0;
      insert_room2 <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      insert_room1 <= ~buffer_valid_next[BUFFER_DEPTH-1];
      insert_room2 <= ~buffer_valid_next[BUFFER_DEPTH-2];
    end
  end

  always_ff @(posedge clk) begin
    buffer_ctx <= buffer_ctx_next;
    buffer_word <= buffer_word_next;
  end

  // live bits: set at insert, cleared when the final completion is accepted.
  // the synchronous reset acts through the clear decodes, as for the busy bits.
  localparam int ROWS = CONTEXTS / 32;
  localparam int ROW_SELECT_BITS = CTX_BITS - 5;

  logic [CONTEXTS-1:0] live;
  logic [ROWS-1:0] set_row;
  logic [31:0] set_column;
  logic [ROWS-1:0] clear_row;
  logic [31:0] clear_column;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      set_row[r] = rst_n & grant_valid & (grant_ctx[CTX_BITS-1:5] == ROW_SELECT_BITS'(r));
      clear_row[r] = ~rst_n | (final_valid & (final_ctx[CTX_BITS-1:5] == ROW_SELECT_BITS'(r)));
    end
    for (int c = 0; c < 32; c++) begin
      set_column[c] = grant_ctx[4:0] == 5'(c);
      clear_column[c] = ~rst_n | (final_ctx[4:0] == 5'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < 32; c++) begin
        live[r*32 + c] <= (set_row[r] & set_column[c]) | (live[r*32 + c] & ~(clear_row[r] & clear_column[c]));
      end
    end
  end

  // C1 to C2 registers
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      c2_ctx <= c1_ctx;
      c2_bank <= BANKS'(1) << c1_bank;
      c2_key <= c1_key;
      c2_bridge <= c1_bridge;
      previous_function <= lookup_function;
      previous_tag <= lookup_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_repeat <= 1'b0;
      reuse_valid <= 1'b0;
    end else begin
      c2_valid <= lookup_valid;
      if (lookup_valid) begin
        c2_repeat <= c1_repeat;
        reuse_valid <= ~(final_valid & (final_ctx == c1_ctx));
      end else if ((final_valid && final_ctx == c2_ctx) || (grant_valid && grant_ctx == c2_ctx)) begin
        reuse_valid <= 1'b0;
      end
    end
  end

  // C2 bank read, buffer compare, key compare. The newest matching buffer
  // entry is chosen from registers alone, beside the bank read, and each of
  // the three sources has its own key compare, so the bank word passes one
  // select and one compare.
  ctx_entry_t bank_word;
  ctx_entry_t newest_word;
  ctx_entry_t c2_word;
  logic [BUFFER_DEPTH-1:0] buffer_match;
  logic [BUFFER_DEPTH-1:0] buffer_newest;
  logic buffer_hit;
  logic bank_key_equal;
  logic newest_key_equal;
  logic repeat_key_equal;
  logic c2_key_equal;
  logic c2_live;
  logic c2_hit;

  always_comb begin
    bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_word = bank_word | (bank_rdata[b] & {64{c2_bank[b]}});
    end
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      buffer_match[e] = buffer_valid[e] & (buffer_ctx[e] == c2_ctx);
    end
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < BUFFER_DEPTH; j++) begin
        if (j > e) begin
          younger = younger | buffer_match[j];
        end
      end
      buffer_newest[e] = buffer_match[e] & ~younger;
    end
    buffer_hit = |buffer_match;
    newest_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      newest_word = newest_word | (buffer_word[e] & {64{buffer_newest[e]}});
    end
    if (c2_repeat) begin
      c2_word = lookup_entry;
    end else if (buffer_hit) begin
      c2_word = newest_word;
    end else begin
      c2_word = bank_word;
    end
  end

  assign bank_key_equal = bank_word.key == c2_key;
  assign newest_key_equal = newest_word.key == c2_key;
  assign repeat_key_equal = lookup_entry.key == c2_key;
  assign c2_key_equal = c2_repeat ? repeat_key_equal : (buffer_hit ? newest_key_equal : bank_key_equal);

  // the final completion in C3 this cycle removes its context before the
  // live bit register shows it.
  assign c2_live = live[c2_ctx] & ~(final_valid & (final_ctx == c2_ctx));
  assign c2_hit = c2_bridge & c2_live & c2_key_equal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_ctx <= '0;
      lookup_entry <= '0;
    end else if (c2_valid) begin
      lookup_hit <= c2_hit;
      lookup_ctx <= c2_ctx;
      lookup_entry <= c2_word;
    end
  end

endmodule
