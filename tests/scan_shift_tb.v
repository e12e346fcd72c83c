`timescale 1ns/1ps

module scan_shift_tb;

  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  reg clk_scan = 1'b0;
  reg clk_ring = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg rate_sel = 1'b0;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [16:0] scan_in = 17'd0;
  wire [16:0] scan_out;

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

  cormorant_trm dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .rate_sel(rate_sel),
    .xlat_req_valid(1'b0),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_domain(3'd0),
    .xlat_req_hdr(160'd0),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(1'b0),
    .fab_req_hdr(fab_req_hdr),
    .fab_cpl_valid(1'b0),
    .fab_cpl_ready(fab_cpl_ready),
    .fab_cpl_sop(1'b0),
    .fab_cpl_eop(1'b0),
    .fab_cpl_hdr(128'd0),
    .fab_cpl_data(512'd0),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(1'b0),
    .host_cpl_sop(host_cpl_sop),
    .host_cpl_eop(host_cpl_eop),
    .host_cpl_domain(host_cpl_domain),
    .host_cpl_hdr(host_cpl_hdr),
    .host_cpl_data(host_cpl_data),
    .clk_ring(clk_ring),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(2'd0),
    .ring_in_valid(1'b0),
    .ring_in_cmd(2'd0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional clocks run as in shift mode, although the test mux passes only clk_scan
  always #0.5 clk_a = !clk_a;
  always #0.8 clk_b = !clk_b;

  integer seed = 1;
  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer cycle;

  // Each line holds scan_in for the coming edge and scan_out from the last one, so scan_out in
  // cycle k carries scan_in of cycle k - L for a chain of L flip-flops.
  task shift_core;
    begin
      scan_in = $random(seed);
      $display("SCAN_SHIFT core %0d %b %b", cycle, scan_in, scan_out);
      #2.5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      #2.5;
    end
  endtask

  task shift_ring;
    begin
      scan_in = $random(seed);
      $display("SCAN_SHIFT ring %0d %b %b", cycle, scan_in, scan_out);
      #2.5 clk_ring = 1'b1;
      #5 clk_ring = 1'b0;
      #2.5;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("ring_cycles=%d", ring_cycles)) begin
      $display("SCAN_SHIFT usage: +seed=N +core_cycles=N +ring_cycles=N");
      $finish;
    end

    // the clock muxes take the scan_mode selection asynchronously from core_rst_n
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      #5 clk_scan = 1'b1;
      clk_ring = 1'b1;
      #5 clk_scan = 1'b0;
      clk_ring = 1'b0;
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #20;

    // Each clock shifts alone with the other held low, so a flip-flop on the wrong clock
    // breaks its chain.
    for (cycle = 0; cycle < core_cycles; cycle = cycle + 1) begin
      shift_core;
    end
    for (cycle = 0; cycle < ring_cycles; cycle = cycle + 1) begin
      shift_ring;
    end
    $display("SCAN_SHIFT done");
    $finish;
  end

endmodule
