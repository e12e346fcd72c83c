module trm_ring_node (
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
  input  logic clk,
  input  logic rst_n,
  output trm_pkg::cfg_t cfg,
  output logic cfg_valid,
  input  trm_pkg::status_t status
);

  import trm_pkg::*;

  localparam logic [COUNT_BITS-1:0] QUOTA_MAX = COUNT_BITS'(1024);
  localparam logic [5:0] ORDER_SLOTS_MAX = 6'(SLOTS);

  // status as carried to the ring, with the core's configuration loaded flag
  typedef struct packed {
    logic loaded;
    status_t counts;
  } report_t;

  function automatic logic [5:0] clamp_order_slots(input logic [5:0] value);
    if (value < ORDER_SLOTS_MIN) begin
      return ORDER_SLOTS_MIN;
    end
    if (value > ORDER_SLOTS_MAX) begin
      return ORDER_SLOTS_MAX;
    end
    return value;
  endfunction

  function automatic logic [COUNT_BITS-1:0] clamp_quota(input logic [COUNT_BITS-1:0] value);
    if (value == '0) begin
      return COUNT_BITS'(1);
    end
    if (value > QUOTA_MAX) begin
      return QUOTA_MAX;
    end
    return value;
  endfunction

  // flit decode
  logic [13:0] offset;
  logic access;
  logic write;
  logic quota_hit;
  logic [2:0] quota_domain;

  assign offset = ring_in_addr[13:0];
  assign access = ring_in_valid && ring_in_addr[15:14] == ring_node_id
                  && (ring_in_cmd == RING_READ || ring_in_cmd == RING_WRITE);
  assign write = access && ring_in_cmd == RING_WRITE;
  assign quota_hit = offset[13:5] == 9'(REG_QUOTA0[7:5]) && offset[1:0] == 2'd0;
  assign quota_domain = offset[4:2];

  // register writes
  cfg_t regs;
  cfg_t regs_next;
  logic [DOMAINS*COUNT_BITS-1:0] quotas;

  always_comb begin
    regs_next = regs;
    quotas = regs.quota;
    if (write) begin
      case (offset)
        14'(REG_BRIDGE): begin
          regs_next.bus = ring_in_data[7:0];
          regs_next.device = ring_in_data[12:8];
        end
        14'(REG_FUNC_MAP): regs_next.func_map = ring_in_data[3*DOMAINS-1:0];
        14'(REG_ORDER_EN): regs_next.order_en = ring_in_data[DOMAINS-1:0];
        14'(REG_ORDER_SLOTS): regs_next.order_slots = clamp_order_slots(ring_in_data[5:0]);
        14'(REG_HOLDOFF): regs_next.holdoff = ring_in_data[15:0];
        default: begin
        end
      endcase
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (quota_hit && quota_domain == 3'(domain)) begin
          quotas[domain*COUNT_BITS +: COUNT_BITS] = clamp_quota(ring_in_data[COUNT_BITS-1:0]);
        end
      end
    end
    regs_next.quota = quotas;
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      regs <= cfg_default();
    end else begin
      regs <= regs_next;
    end
  end

  // register reads, showing the value after a write
  report_t report;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (offset)
      14'(REG_ID): read_data = ID_VALUE;
      14'(REG_BRIDGE): read_data = {19'd0, regs_next.device, regs_next.bus};
      14'(REG_FUNC_MAP): read_data = {8'd0, regs_next.func_map};
      14'(REG_ORDER_EN): read_data = {24'd0, regs_next.order_en};
      14'(REG_ORDER_SLOTS): read_data = {26'd0, regs_next.order_slots};
      14'(REG_HOLDOFF): read_data = {16'd0, regs_next.holdoff};
      14'(REG_STATUS): read_data = {30'd0, report.counts.holdoff_active, report.loaded};
      14'(REG_UNEXPECTED): read_data = report.counts.unexpected;
      14'(REG_HOLDOFF_DROPPED): read_data = report.counts.holdoff_dropped;
      14'(REG_ERROR_CPL): read_data = report.counts.error_cpl;
      default: begin
      end
    endcase
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (quota_hit && quota_domain == 3'(domain)) begin
        read_data = {21'd0, quotas[domain*COUNT_BITS +: COUNT_BITS]};
      end
    end
  end

  // outgoing flit, answered in place or passed on
  logic out_valid;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      ring_out_cmd <= RING_IDLE;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_cmd <= access ? RING_RESP : ring_in_cmd;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= access ? read_data : ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid & ring_rst_n;

  // link restart
  // Both handshakes restart together after a reset of either side. The core holds link_up low
  // for 64 cycles after both resets have ended and the ring side idles while it sees link_up
  // low, so every synchronizer has emptied before the first request. Without this a reset of
  // one side can leave a second request/acknowledge wave circulating, and a capture can then
  // meet a reload of the holding register.
  logic ring_running;
  logic [5:0] settle_count;
  logic link_up;
  logic link_up_ring;
  logic core_link;
  logic ring_link;

  trm_sync u_ring_running_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_running) begin
      settle_count <= '0;
      link_up <= 1'b0;
    end else if (!link_up) begin
      settle_count <= settle_count + 6'd1;
      link_up <= &settle_count;
    end
  end

  trm_sync u_link_up_sync (
    .clk(clk_ring),
    .d(link_up),
    .q(link_up_ring)
  );

  assign core_link = rst_n && link_up;
  assign ring_link = ring_rst_n && link_up_ring;

  // configuration transfer, ring side
  // The holding register has no reset, so a ring reset never changes data that the core may be
  // capturing. It is loaded only with req and the synchronized ack both low.
  logic cfg_req;
  logic cfg_ack;
  logic cfg_ack_ring;
  logic cfg_load;
  cfg_t cfg_hold;

  trm_sync u_cfg_ack_sync (
    .clk(clk_ring),
    .d(cfg_ack),
    .q(cfg_ack_ring)
  );

  assign cfg_load = ring_link && !cfg_req && !cfg_ack_ring;

  always_ff @(posedge clk_ring) begin
    if (!ring_link) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= !cfg_ack_ring;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (cfg_load) begin
      cfg_hold <= regs;
    end
  end

  // configuration transfer, core side
  logic cfg_req_core;

  trm_sync u_cfg_req_sync (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_core)
  );

  always_ff @(posedge clk) begin
    if (!core_link) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg <= cfg_default();
    end else if (core_link && cfg_req_core && !cfg_ack) begin
      cfg <= cfg_hold;
      cfg_valid <= 1'b1;
    end
  end

  // status transfer, core side
  logic status_req;
  logic status_ack;
  logic status_ack_core;
  logic status_load;
  report_t status_hold;

  trm_sync u_status_ack_sync (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign status_load = core_link && !status_req && !status_ack_core;

  always_ff @(posedge clk) begin
    if (!core_link) begin
      status_req <= 1'b0;
    end else begin
      status_req <= !status_ack_core;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold <= {cfg_valid, status};
    end
  end

  // status transfer, ring side
  logic status_req_ring;

  trm_sync u_status_req_sync (
    .clk(clk_ring),
    .d(status_req),
    .q(status_req_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_link) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_ring;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      report <= '0;
    end else if (ring_link && status_req_ring && !status_ack) begin
      report <= status_hold;
    end
  end

endmodule
