`timescale 1ns/1fs

module clock_monitor #(
  parameter NAME = "clock"
) (
  input logic clk,
  input logic armed
);

  localparam longint SHORTEST_FS = 500000;
  localparam int REPORTED = 5;

  realtime last_rise;
  realtime last_fall;
  bit seen_rise;
  bit seen_fall;
  longint shortest_high;
  longint shortest_low;
  longint high_pulses;
  longint low_pulses;
  int violations;
  int unknowns;

  initial begin
    seen_rise = 1'b0;
    seen_fall = 1'b0;
    shortest_high = -1;
    shortest_low = -1;
    high_pulses = 0;
    low_pulses = 0;
    violations = 0;
    unknowns = 0;
  end

  function automatic longint to_fs(input realtime width);
    return longint'($floor(width * 1.0e6 + 0.5));
  endfunction

  function automatic void judge(input string level, input longint width);
    if (width >= SHORTEST_FS) return;
    violations++;
    if (violations <= REPORTED)
      $display("ERROR %0t: %s %s pulse of %0.3f ps", $realtime, NAME, level, real'(width) / 1000.0);
  endfunction

  // a pulse is measured only between two edges seen while armed
  always @(posedge armed) begin
    seen_rise = 1'b0;
    seen_fall = 1'b0;
  end

  always @(posedge clk) begin
    if (armed) begin
      if (seen_fall) begin
        low_pulses++;
        if (shortest_low < 0 || to_fs($realtime - last_fall) < shortest_low) shortest_low = to_fs($realtime - last_fall);
        judge("low", to_fs($realtime - last_fall));
      end
      last_rise = $realtime;
      seen_rise = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (armed) begin
      if (seen_rise) begin
        high_pulses++;
        if (shortest_high < 0 || to_fs($realtime - last_rise) < shortest_high) shortest_high = to_fs($realtime - last_rise);
        judge("high", to_fs($realtime - last_rise));
      end
      last_fall = $realtime;
      seen_fall = 1'b1;
    end
  end

  always @(clk) begin
    if (armed && $isunknown(clk)) begin
      unknowns++;
      if (unknowns <= REPORTED) $display("ERROR %0t: %s is unknown", $realtime, NAME);
    end
  end

endmodule
