module trm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  input  logic rst_n,
  output logic clk_out
);

  logic select_n;
  logic force0_n;
  logic force1_n;
  logic request0_n;
  logic request1_n;
  logic request0_first;
  logic request1_first;
  logic request0_second_n;
  logic request1_second_n;
  logic clk0_n;
  logic clk1_n;
  logic enable0;
  logic enable1;

  // reset steering
  // A reset forces the state that the select pin already chooses, through the asynchronous
  // pins, so it cuts no pulse and needs neither clock. select must be stable while rst_n is low.
  INVx1_ASAP7_75t_SL u_select_inv (
    .A(select),
    .Y(select_n)
  );

  OR2x2_ASAP7_75t_SL u_force0 (
    .A(rst_n),
    .B(select),
    .Y(force0_n)
  );

  OR2x2_ASAP7_75t_SL u_force1 (
    .A(rst_n),
    .B(select_n),
    .Y(force1_n)
  );

  // requests, each held off by the other input's enable
  // A select that turns back before the new enable is set can leave both enables on, so select
  // must hold until the new clock runs (three cycles of the old clock and four of the new).
  OR2x2_ASAP7_75t_SL u_request0 (
    .A(select),
    .B(enable1),
    .Y(request0_n)
  );

  OR2x2_ASAP7_75t_SL u_request1 (
    .A(select_n),
    .B(enable0),
    .Y(request1_n)
  );

  // clk0 side
  // Each cell stores the inverse of D, so the polarity alternates along the chain and enable0
  // comes out true without inverters.
  DFFASRHQNx1_ASAP7_75t_SL u_sync0_first (
    .CLK(clk0),
    .D(request0_n),
    .RESETN(force0_n),
    .SETN(force1_n),
    .QN(request0_first)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_sync0_second (
    .CLK(clk0),
    .D(request0_first),
    .RESETN(force1_n),
    .SETN(force0_n),
    .QN(request0_second_n)
  );

  INVx2_ASAP7_75t_SL u_clk0_inv (
    .A(clk0),
    .Y(clk0_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_enable0 (
    .CLK(clk0_n),
    .D(request0_second_n),
    .RESETN(force0_n),
    .SETN(force1_n),
    .QN(enable0)
  );

  // clk1 side
  DFFASRHQNx1_ASAP7_75t_SL u_sync1_first (
    .CLK(clk1),
    .D(request1_n),
    .RESETN(force1_n),
    .SETN(force0_n),
    .QN(request1_first)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_sync1_second (
    .CLK(clk1),
    .D(request1_first),
    .RESETN(force0_n),
    .SETN(force1_n),
    .QN(request1_second_n)
  );

  INVx2_ASAP7_75t_SL u_clk1_inv (
    .A(clk1),
    .Y(clk1_n)
  );

  DFFASRHQNx1_ASAP7_75t_SL u_enable1 (
    .CLK(clk1_n),
    .D(request1_second_n),
    .RESETN(force1_n),
    .SETN(force0_n),
    .QN(enable1)
  );

  // output gate
  AO22x2_ASAP7_75t_SL u_output (
    .A1(clk0),
    .A2(enable0),
    .B1(clk1),
    .B2(enable1),
    .Y(clk_out)
  );

endmodule
