module trm_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
