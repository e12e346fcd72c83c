module trm_req_ingress
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,
  input  logic cfg_valid,

  input  logic xlat_req_valid,
  output logic [DOMAINS-1:0] xlat_req_ready,
  input  logic [2:0] xlat_req_domain,
  input  logic [REQ_HDR_BITS-1:0] xlat_req_hdr,

  output logic [DOMAINS-1:0] pending,
  output logic [DOMAINS-1:0][CHUNK_BITS-1:0] pending_chunks,
  output logic [DOMAINS-1:0] pending_ordered,
  input  logic [DOMAINS-1:0] grant_pick,

  output logic [REQ_HDR_BITS-1:0] issue_header,
  output logic [15:0] issue_requester,
  output logic [TAG_BITS-1:0] issue_tag,
  output logic [12:0] issue_bytes,
  output logic [7:0] issue_address
);

  // every domain owns two holding registers, used in turn. The second one
  // takes the next request while the head waits for its grant, so a domain
  // granted in every cycle keeps its registered ready high, and a domain that
  // can't be granted fills only its own registers. A granted register is read
  // in the next cycle (R2), and it can't be reloaded before the end of that
  // cycle because the ready that allows the reload is registered.
  localparam int ENTRIES = 2;

  logic [DOMAINS-1:0][ENTRIES-1:0] entry_valid;
  logic [DOMAINS-1:0][ENTRIES-1:0][REQ_HDR_BITS-1:0] entry_header;
  logic [DOMAINS-1:0][ENTRIES-1:0][CHUNK_BITS-1:0] entry_chunks;
  logic [DOMAINS-1:0][ENTRIES-1:0] entry_ordered;
  logic [DOMAINS-1:0] head;

  logic [DOMAINS-1:0] ready;
  logic [DOMAINS-1:0][ENTRIES-1:0] issue_select;

  assign xlat_req_ready = ready & {DOMAINS{rst_n}};

  // arrival
  logic arrival;
  logic arrival_ordered;
  logic [DOMAINS-1:0] order_enable;
  logic [DOMAINS-1:0] arrive;
  logic [DOMAINS-1:0][ENTRIES-1:0] load;

  assign arrival = xlat_req_valid & xlat_req_ready[xlat_req_domain];
  assign order_enable = cfg.order_en;
  assign arrival_ordered = order_enable[xlat_req_domain];

  // the chunk count is formed on the input path, so that the grant loop reads
  // it from a register. It is the whole 64-dword blocks of the length plus 0, 1
  // or 2 from the remainder and the dword offset in the chunk. A length of 0
  // stands for 1024 dwords, 16 whole blocks. The remainder test is the carry
  // of offset + remainder + 63, from a prefix tree of depth three, and the three
  // counts it selects from come from the length alone, in parallel with it.
  logic [5:0] arrival_offset;
  logic [9:0] arrival_length;
  logic [5:0] arrival_low;
  logic arrival_zero;
  logic arrival_past;
  (* keep *) logic arrival_over;
  logic [CHUNK_BITS-1:0] arrival_whole;
  (* keep *) logic [CHUNK_BITS-1:0] arrival_whole_1;
  (* keep *) logic [CHUNK_BITS-1:0] arrival_whole_2;
  logic [CHUNK_BITS-1:0] arrival_chunks;

  assign arrival_offset = xlat_req_hdr[REQ_ADDR_LSB +: 6];
  assign arrival_length = xlat_req_hdr[REQ_LEN_LSB +: 10];
  assign arrival_low = arrival_length[5:0];
  assign arrival_zero = arrival_length == 10'd0;
  assign arrival_past = (arrival_offset != 6'd0) | (arrival_low != 6'd0);

  // offset + low + 63 in carry-save form: sum bit ~(a ^ b), carry bit a | b. The group signals are
  // kept, so that technology mapping, which sees no input budget, can't fold the tree back into a
  // ripple.
  logic [6:0] arrival_sum;
  logic [6:0] arrival_carry;
  logic [6:0] arrival_generate;
  logic [6:0] arrival_propagate;
  (* keep *) logic [3:0] arrival_generate_2;
  (* keep *) logic [3:0] arrival_propagate_2;
  (* keep *) logic [1:0] arrival_generate_4;
  (* keep *) logic [1:0] arrival_propagate_4;

  assign arrival_sum = {1'b0, ~(arrival_offset ^ arrival_low)};
  assign arrival_carry = {arrival_offset | arrival_low, 1'b0};
  assign arrival_generate = arrival_sum & arrival_carry;
  assign arrival_propagate = arrival_sum | arrival_carry;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arrival_generate_2[i] = arrival_generate[2 * i + 1] | (arrival_propagate[2 * i + 1] & arrival_generate[2 * i]);
      arrival_propagate_2[i] = arrival_propagate[2 * i + 1] & arrival_propagate[2 * i];
    end
    arrival_generate_2[3] = arrival_generate[6];
    arrival_propagate_2[3] = arrival_propagate[6];
    for (int i = 0; i < 2; i++) begin
      arrival_generate_4[i] = arrival_generate_2[2 * i + 1] | (arrival_propagate_2[2 * i + 1] & arrival_generate_2[2 * i]);
      arrival_propagate_4[i] = arrival_propagate_2[2 * i + 1] & arrival_propagate_2[2 * i];
    end
  end

  assign arrival_over = arrival_generate_4[1] | (arrival_propagate_4[1] & arrival_generate_4[0]);

  assign arrival_whole = {arrival_zero, arrival_length[9:6]};

  always_comb begin
    logic carry_1;
    logic carry_2;
    carry_1 = 1'b1;
    carry_2 = 1'b1;
    arrival_whole_2[0] = arrival_whole[0];
    for (int i = 0; i < CHUNK_BITS; i++) begin
      arrival_whole_1[i] = arrival_whole[i] ^ carry_1;
      carry_1 = carry_1 & arrival_whole[i];
      if (i > 0) begin
        arrival_whole_2[i] = arrival_whole[i] ^ carry_2;
        carry_2 = carry_2 & arrival_whole[i];
      end
    end
  end

  always_comb begin
    if (arrival_over) begin
      arrival_chunks = arrival_whole_2;
    end else if (arrival_past) begin
      arrival_chunks = arrival_whole_1;
    end else begin
      arrival_chunks = arrival_whole;
    end
  end

  // the data registers load on valid alone, because a free register may take
  // any value. Only the valid bits wait for the full handshake.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      arrive[d] = arrival & (xlat_req_domain == 3'(d));
      for (int e = 0; e < ENTRIES; e++) begin
        load[d][e] = xlat_req_valid & (xlat_req_domain == 3'(d)) & ~entry_valid[d][e];
      end
    end
  end

  // next state for both outcomes of the grant, which only selects one of them
  logic [DOMAINS-1:0][ENTRIES-1:0] valid_kept;
  logic [DOMAINS-1:0][ENTRIES-1:0] valid_taken;
  logic [DOMAINS-1:0][ENTRIES-1:0] valid_next;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic [ENTRIES-1:0] head_bit;
      logic [ENTRIES-1:0] tail_bit;
      head_bit = head[d] ? 2'b10 : 2'b01;
      tail_bit = entry_valid[d][head[d]] ? ~head_bit : head_bit;
      valid_kept[d] = entry_valid[d] | (tail_bit & {ENTRIES{arrive[d]}});
      valid_taken[d] = valid_kept[d] & ~head_bit;
      valid_next[d] = grant_pick[d] ? valid_taken[d] : valid_kept[d];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      pending <= '0;
      ready <= '0;
      issue_select <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int d = 0; d < DOMAINS; d++) begin
        if (grant_pick[d]) begin
          head[d] <= ~head[d];
        end
        pending[d] <= |valid_next[d];
        ready[d] <= cfg_valid & ~(&valid_next[d]);
        issue_select[d] <= head[d] ? {grant_pick[d], 1'b0} : {1'b0, grant_pick[d]};
      end
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (load[d][e]) begin
          entry_header[d][e] <= xlat_req_hdr;
          entry_chunks[d][e] <= arrival_chunks;
          entry_ordered[d][e] <= arrival_ordered;
        end
      end
    end
  end

  // head of each domain
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      pending_chunks[d] = entry_chunks[d][head[d]];
      pending_ordered[d] = entry_ordered[d][head[d]];
    end
  end

  // R2 read of the granted register
  always_comb begin
    issue_header = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        issue_header = issue_header | (entry_header[d][e] & {REQ_HDR_BITS{issue_select[d][e]}});
      end
    end
  end

  assign issue_requester = issue_header[REQ_RID_LSB +: 16];
  assign issue_tag = issue_header[REQ_TAG_LSB +: TAG_BITS];
  assign issue_bytes = req_bytes(issue_header[REQ_LEN_LSB +: 10]);
  assign issue_address = {issue_header[REQ_ADDR_LSB +: 6], 2'b00};

endmodule
