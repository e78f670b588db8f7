// The top testbench with every lane built at NEWTON_MULTS = 4
//
// The released lanes have three multipliers. The lane's RTL also holds the
// four-multiplier engine that the specification accepts, and only a bench
// run at that setting reaches it. This wrapper runs the top testbench
// unchanged, with each lane's NEWTON_MULTS set to 4, and stops at time zero
// unless every lane's Newton engine elaborated with four multipliers.

`timescale 1ns/1ps

module newton_four_tb;

  gatun_rect_tb bench ();

  defparam bench.dut.u_lane0.NEWTON_MULTS = 4;
  defparam bench.dut.u_lane1.NEWTON_MULTS = 4;
  defparam bench.dut.u_lane2.NEWTON_MULTS = 4;
  defparam bench.dut.u_lane3.NEWTON_MULTS = 4;

  initial begin
    if (bench.dut.u_lane0.u_newton.MULTS != 4 || bench.dut.u_lane1.u_newton.MULTS != 4
        || bench.dut.u_lane2.u_newton.MULTS != 4 || bench.dut.u_lane3.u_newton.MULTS != 4) begin
      $display("BENCH FAIL: a lane's Newton engine did not take NEWTON_MULTS = 4");
      $finish;
    end
    $display("newton four: every lane's Newton engine has 4 multipliers");
  end

endmodule
