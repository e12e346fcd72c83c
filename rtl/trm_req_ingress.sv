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

  // each domain owns one holding register. One spare register is shared, so the
  // domain that the translation unit is feeding can hold a second request and be
  // granted on consecutive cycles. A granted register is read in the next cycle
  // (R2), and it can't be reloaded before the end of that cycle because the
  // ready that allows the reload is registered.

  logic [DOMAINS-1:0] own_valid;
  logic [DOMAINS-1:0][REQ_HDR_BITS-1:0] own_header;
  logic [DOMAINS-1:0][CHUNK_BITS-1:0] own_whole;
  logic [DOMAINS-1:0][1:0] own_extra;
  logic [DOMAINS-1:0] own_ordered;

  logic spare_valid;
  logic [2:0] spare_domain;
  logic [REQ_HDR_BITS-1:0] spare_header;
  logic [CHUNK_BITS-1:0] spare_whole;
  logic [1:0] spare_extra;
  logic spare_ordered;

  logic [DOMAINS-1:0] head_spare;
  logic [DOMAINS-1:0] ready;
  logic [DOMAINS-1:0] issue_own;
  logic issue_spare;

  // arrival
  logic arrival;
  logic [DOMAINS-1:0] arrive;
  logic [DOMAINS-1:0] arrive_own;
  logic arrive_spare;
  logic [DOMAINS-1:0] load_own;
  logic load_spare;
  logic arrival_ordered;
  logic [DOMAINS-1:0] order_enable;

  assign xlat_req_ready = ready & {DOMAINS{rst_n}};

  assign arrival = xlat_req_valid & xlat_req_ready[xlat_req_domain];
  assign order_enable = cfg.order_en;
  assign arrival_ordered = order_enable[xlat_req_domain];
  assign arrive_spare = arrival & own_valid[xlat_req_domain];

  // a request's chunk count is kept as the whole 64-dword blocks of its length
  // plus 0, 1 or 2 from the remainder and the dword offset in the chunk. Only
  // the short remainder sum sits on this input path.
  logic [5:0] arrival_offset;
  logic [9:0] arrival_length;
  logic [6:0] arrival_low_sum;
  logic [CHUNK_BITS-1:0] arrival_whole;
  logic [1:0] arrival_extra;

  assign arrival_offset = xlat_req_hdr[REQ_ADDR_LSB +: 6];
  assign arrival_length = xlat_req_hdr[REQ_LEN_LSB +: 10];
  assign arrival_low_sum = 7'(arrival_offset) + 7'(arrival_length[5:0]);
  assign arrival_whole = (arrival_length == 10'd0) ? 5'd16 : 5'(arrival_length[9:6]);
  assign arrival_extra = (arrival_low_sum > 7'd64) ? 2'd2 : 2'(arrival_low_sum != 7'd0);

  // the data registers load on valid alone, because a free register may take
  // any value. Only the valid bits wait for the full handshake.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      arrive[d] = arrival & (xlat_req_domain == 3'(d));
      arrive_own[d] = arrive[d] & ~own_valid[d];
      load_own[d] = xlat_req_valid & (xlat_req_domain == 3'(d)) & ~own_valid[d];
    end
  end

  assign load_spare = xlat_req_valid & own_valid[xlat_req_domain] & ~spare_valid;

  // grant effects and next state
  logic [DOMAINS-1:0] take_own;
  logic take_spare;
  logic [DOMAINS-1:0] own_valid_next;
  logic spare_valid_next;
  logic [DOMAINS-1:0] holds_spare;

  assign take_own = grant_pick & ~head_spare;
  assign take_spare = |(grant_pick & head_spare);
  assign own_valid_next = (own_valid & ~take_own) | arrive_own;
  assign spare_valid_next = (spare_valid & ~take_spare) | arrive_spare;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      holds_spare[d] = spare_valid & (spare_domain == 3'(d));
    end
  end

  // both outcomes of the head update are formed from registers and the arrival,
  // and the late grant only picks one of them.
  logic [DOMAINS-1:0] stay_valid;
  logic [DOMAINS-1:0] stay_spare;
  logic [DOMAINS-1:0] other_valid;
  logic [DOMAINS-1:0] move_valid;
  logic [DOMAINS-1:0] move_spare;

  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      stay_valid[d] = pending[d] | arrive[d];
      stay_spare[d] = pending[d] & head_spare[d];
      other_valid[d] = head_spare[d] ? own_valid[d] : holds_spare[d];
      move_valid[d] = other_valid[d] | arrive[d];
      move_spare[d] = other_valid[d] ? ~head_spare[d] : own_valid[d];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= '0;
      spare_valid <= 1'b0;
      spare_domain <= '0;
      head_spare <= '0;
      pending <= '0;
      ready <= '0;
      issue_own <= '0;
      issue_spare <= 1'b0;
    end else begin
      own_valid <= own_valid_next;
      spare_valid <= spare_valid_next;
      if (arrive_spare) begin
        spare_domain <= xlat_req_domain;
      end
      for (int d = 0; d < DOMAINS; d++) begin
        if (grant_pick[d]) begin
          pending[d] <= move_valid[d];
          head_spare[d] <= move_spare[d];
        end else begin
          pending[d] <= stay_valid[d];
          head_spare[d] <= stay_spare[d];
        end
      end
      ready <= {DOMAINS{cfg_valid}} & (~own_valid_next | {DOMAINS{~spare_valid_next}});
      issue_own <= take_own;
      issue_spare <= take_spare;
    end
  end

  // holding registers
  always_ff @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (load_own[d]) begin
        own_header[d] <= xlat_req_hdr;
        own_whole[d] <= arrival_whole;
        own_extra[d] <= arrival_extra;
        own_ordered[d] <= arrival_ordered;
      end
    end
    if (load_spare) begin
      spare_header <= xlat_req_hdr;
      spare_whole <= arrival_whole;
      spare_extra <= arrival_extra;
      spare_ordered <= arrival_ordered;
    end
  end

  // head of each domain, read from its holding register
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (head_spare[d]) begin
        pending_chunks[d] = spare_whole + CHUNK_BITS'(spare_extra);
        pending_ordered[d] = spare_ordered;
      end else begin
        pending_chunks[d] = own_whole[d] + CHUNK_BITS'(own_extra[d]);
        pending_ordered[d] = own_ordered[d];
      end
    end
  end

  // R2 read of the granted register
  always_comb begin
    issue_header = spare_header & {REQ_HDR_BITS{issue_spare}};
    for (int d = 0; d < DOMAINS; d++) begin
      issue_header = issue_header | (own_header[d] & {REQ_HDR_BITS{issue_own[d]}});
    end
  end

  assign issue_requester = issue_header[REQ_RID_LSB +: 16];
  assign issue_tag = issue_header[REQ_TAG_LSB +: TAG_BITS];
  assign issue_bytes = req_bytes(issue_header[REQ_LEN_LSB +: 10]);
  assign issue_address = {issue_header[REQ_ADDR_LSB +: 6], 2'b00};

endmodule
