// ----------------------------------------------------------------
// test_power_window.sv
// Activity windows of a testbench run
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Each window runs from a falling clk edge to a falling clk edge, so
// that it holds whole cycles: the first memory test's from the edge
// before the one that sets busy to the edge before the one that clears
// it, and the whole run's from time 0 to its end.
module test_power_window (
  input logic clk,
  input logic busy
);

  realtime falling_ns = 0.0;
  realtime period_ns  = 0.0;
  realtime from_ns    = 0.0;

  always @(negedge clk) begin
    period_ns  = $realtime - falling_ns;
    falling_ns = $realtime;
  end

  // first memory test
  initial begin
    @(posedge busy);
    from_ns = falling_ns;
    @(negedge busy);
    $display("test power window: test from %.3f ns to %.3f ns, clk period %.3f ns", from_ns, falling_ns,
             period_ns);
  end

  final
    $display("test power window: run from 0.000 ns to %.3f ns, clk period %.3f ns", $realtime, period_ns);

endmodule

bind tarvos_fb_tb test_power_window u_test_power_window (
  .clk  (clk),
  .busy (dut.bist_busy)
);
