`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  reg clk_ring = 1'b0;
  reg clk_scan = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg rate_sel = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;

  wire [7:0] xlat_req_ready;
  wire fab_req_valid;
  wire [159:0] fab_req_hdr;
  wire fab_cpl_ready;
  wire host_cpl_valid;
  wire host_cpl_sop;
  wire host_cpl_eop;
  wire [2:0] host_cpl_domain;
  wire [127:0] host_cpl_hdr;
  wire [511:0] host_cpl_data;
  wire ring_out_valid;
  wire [1:0] ring_out_cmd;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [16:0] scan_out;

  integer checks = 0;
  integer errors = 0;
  reg judging = 1'b0;
  reg skip_reset = 1'b0;

  always #0.5 clk_a = ~clk_a;
  always #0.8 clk_b = ~clk_b;
  always #5 clk_ring = ~clk_ring;
  always #5 clk_scan = ~clk_scan;

  // data inputs stay unknown; handshake inputs are idle
  cormorant_trm dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .rate_sel(rate_sel),
    .xlat_req_valid(1'b0),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_domain(3'bx),
    .xlat_req_hdr(160'bx),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(1'b1),
    .fab_req_hdr(fab_req_hdr),
    .fab_cpl_valid(1'b0),
    .fab_cpl_ready(fab_cpl_ready),
    .fab_cpl_sop(1'bx),
    .fab_cpl_eop(1'bx),
    .fab_cpl_hdr(128'bx),
    .fab_cpl_data(512'bx),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(1'b1),
    .host_cpl_sop(host_cpl_sop),
    .host_cpl_eop(host_cpl_eop),
    .host_cpl_domain(host_cpl_domain),
    .host_cpl_hdr(host_cpl_hdr),
    .host_cpl_data(host_cpl_data),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(2'd0),
    .ring_in_valid(1'b0),
    .ring_in_cmd(2'bx),
    .ring_in_addr(16'bx),
    .ring_in_data(32'bx),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  task judge;
    input [8*24-1:0] name;
    input value_unknown;
    begin
      checks = checks + 1;
      if (value_unknown) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("XCHECK unknown %0s at %0t ps", name, $time);
      end
    end
  endtask

  // control outputs, sampled on the edges of the selected core clock and of the ring clock
  always @(posedge clk_a or posedge clk_b) begin
    if (judging && ((clk_a && !rate_sel) || (clk_b && rate_sel))) begin
      judge("xlat_req_ready", ^xlat_req_ready === 1'bx);
      judge("fab_req_valid", fab_req_valid === 1'bx);
      judge("fab_cpl_ready", fab_cpl_ready === 1'bx);
      judge("host_cpl_valid", host_cpl_valid === 1'bx);
      if (host_cpl_valid === 1'b1) begin
        judge("host_cpl_sop", host_cpl_sop === 1'bx);
        judge("host_cpl_eop", host_cpl_eop === 1'bx);
        judge("host_cpl_domain", ^host_cpl_domain === 1'bx);
      end
      judge("scan_out", ^scan_out === 1'bx);
    end
  end

  always @(posedge clk_ring) begin
    if (judging) begin
      judge("ring_out_valid", ring_out_valid === 1'bx);
      if (ring_out_valid === 1'b1)
        judge("ring_out_cmd", ^ring_out_cmd === 1'bx);
    end
  end

  // minimum reset lengths from the specification: core_rst_n 4 core cycles, ring_rst_n 4 ring cycles
  real core_min;
  real ring_min = 40.0;
  reg core_after_ring = 1'b0;

  initial begin
    if ($test$plusargs("reduced"))
      rate_sel = 1'b1;
    if ($test$plusargs("skip_reset"))
      skip_reset = 1'b1;
    if ($test$plusargs("core_after_ring"))
      core_after_ring = 1'b1;
    core_min = rate_sel ? 6.4 : 4.0;
    core_rst_n = skip_reset ? 1'bx : 1'b1;
    ring_rst_n = skip_reset ? 1'bx : 1'b1;

    // real falling edges at 0.1 ns; ring_rst_n is released after its minimum; core_rst_n is
    // released after its minimum, either before ring_rst_n (falling with it) or after it
    // (falling 1 ns before the ring release)
    #0.1;
    if (!skip_reset) begin
      ring_rst_n = 1'b0;
      if (!core_after_ring) begin
        core_rst_n = 1'b0;
        #(core_min) core_rst_n = 1'b1;
        #(ring_min - core_min) ring_rst_n = 1'b1;
      end else begin
        #(ring_min - 1.0) core_rst_n = 1'b0;
        #1.0 ring_rst_n = 1'b1;
        #(core_min - 1.0) core_rst_n = 1'b1;
      end
    end else
      #(ring_min + core_min);

    // judged from the first edges after release, while the synchronizers and handshakes settle
    judging = 1'b1;
    #2000;
    judging = 1'b0;
    $display("XCHECK %0s mode, core_rst_n released %0s ring_rst_n: %0d checks, %0d unknown",
             rate_sel ? "reduced" : "fast", core_after_ring ? "after" : "before", checks, errors);
    if (errors == 0 && checks > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
