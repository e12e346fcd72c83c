module trm_slot_sram (
  input  logic clk,
  input  logic read_en,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_en,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // both ports on the core clock
  fakeregfile_128x64 u_regfile (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_en),
    .wen_in(write_en),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

endmodule
