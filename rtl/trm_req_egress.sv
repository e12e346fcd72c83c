module trm_req_egress
  import trm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  cfg_t cfg,

  input  logic grant_valid,
  input  logic [TAG_BITS-1:0] grant_tag,
  input  logic [2:0] grant_function,
  input  logic [REQ_HDR_BITS-1:0] issue_header,

  output logic fab_req_valid,
  input  logic fab_req_ready,
  output logic [REQ_HDR_BITS-1:0] fab_req_hdr,

  output logic egress_room1,
  output logic egress_room2
);

  // header rewrite
  logic [REQ_HDR_BITS-1:0] rewritten;

  always_comb begin
    rewritten = issue_header;
    rewritten[REQ_RID_LSB +: 16] = {cfg.bus, cfg.device, grant_function};
    rewritten[REQ_TAG_LSB +: TAG_BITS] = grant_tag;
  end

  // port register and two-entry skid queue
  logic port_valid;
  logic [1:0][REQ_HDR_BITS-1:0] skid;
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  logic port_load;
  logic skid_pop;
  logic skid_push;
  logic port_valid_next;
  logic [1:0] skid_count_next;
  logic [1:0] queued_next;

  assign fab_req_valid = port_valid & rst_n;

  // fab_req_ready only steers the port load enable and the counts. Every
  // request is also written into the free skid entry, which is kept only when
  // the port can't take it.
  assign port_load = ~port_valid | fab_req_ready;
  assign skid_pop = port_load & (skid_count != 2'd0);
  assign skid_push = grant_valid & ~(port_load & (skid_count == 2'd0));
  assign port_valid_next = port_load ? ((skid_count != 2'd0) | grant_valid) : 1'b1;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign queued_next = 2'(port_valid_next) + skid_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      egress_room1 <= 1'b0;
      egress_room2 <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      egress_room1 <= queued_next <= 2'd2;
      egress_room2 <= queued_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      fab_req_hdr <= (skid_count != 2'd0) ? skid[skid_read] : rewritten;
    end
    if (grant_valid) begin
      skid[skid_write] <= rewritten;
    end
  end

endmodule
