// Fetch requests that move in the cycle in which a lane acts on a strip restart

`timescale 1ns/1ps

package restart_window_pkg;
  int restarts = 0;
  int hits = 0;
  bit reported = 0;
endpackage

module restart_window_monitor (
  input logic clk,
  input logic strip_restart,
  input logic fetch_req_valid,
  input logic fetch_req_ready
);

  bit     acting = 0;
  longint cycle = 0;
  int     hits = 0;

  // The lane registers strip_restart at its pin and acts on it in the next
  // cycle. A request that moves in that cycle keeps its fetch, which comes
  // back as a miss and must still end the point with bits 8 and 11.
  always @(posedge clk) begin
    cycle++;
    if (acting && fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1) begin
      hits++;
      restart_window_pkg::hits++;
      $display("restart window: %m, request moved at cycle %0d, as the lane acted on the restart", cycle);
    end
    acting = strip_restart === 1'b1;
    if (acting)
      restart_window_pkg::restarts++;
  end

  // The case is reached when a request of any lane moved in that cycle.
  final begin
    $display("FIGURE restart_window_hits %0d", hits);
    if (!restart_window_pkg::reported) begin
      restart_window_pkg::reported = 1;
      if (restart_window_pkg::restarts == 0)
        $error("restart window: no lane saw a strip restart");
      else if (restart_window_pkg::hits == 0)
        $error("restart window: no fetch request moved in the cycle in which a lane acted on a strip restart");
    end
  end

endmodule

// The bind reaches inside the design, so this file is compiled with the top's
// testbench only by its own check and is kept out of the sign-off bench.
bind rect_lane restart_window_monitor u_restart_window (
  .clk             (clk),
  .strip_restart   (strip_restart),
  .fetch_req_valid (fetch_req_valid),
  .fetch_req_ready (fetch_req_ready)
);
