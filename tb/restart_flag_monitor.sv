// A fetch granted in the cycle in which a lane acts on a strip restart marks its
// point as restarted

`timescale 1ns/1ps

package restart_flag_pkg;
  int hits = 0;
  int faults = 0;
  bit reported = 0;
endpackage

module restart_flag_monitor (
  input logic       clk,
  input logic [2:0] state,
  input logic       restart,
  input logic       fetch_req_ready,
  input logic       point_restarted
);

  localparam logic [2:0] FETCH_REQUEST = 3'd2;

  bit     granted = 0;
  longint cycle = 0;

  // From release 1.5 such a point is often unconverged too, and then a miss
  // whether or not the flag is set, so the result words no longer show it.
  always @(posedge clk) begin
    cycle++;
    if (granted) begin
      restart_flag_pkg::hits++;
      if (point_restarted !== 1'b1) begin
        restart_flag_pkg::faults++;
        $error("restart flag: %m, fetch granted at the restart in cycle %0d, point not marked as restarted", cycle - 1);
      end else
        $display("restart flag: %m, fetch granted at the restart in cycle %0d, point marked", cycle - 1);
    end
    granted = state === FETCH_REQUEST && fetch_req_ready === 1'b1 && restart === 1'b1;
  end

  final begin
    if (!restart_flag_pkg::reported) begin
      restart_flag_pkg::reported = 1;
      $display("FIGURE restart_flag_hits %0d", restart_flag_pkg::hits);
      if (restart_flag_pkg::hits == 0)
        $error("restart flag: no fetch was granted in a cycle in which a lane acted on a strip restart");
    end
  end

endmodule

// The bind reaches inside the design, so this file is compiled with the top's
// testbench only by its own check and is kept out of the sign-off bench.
bind lane_fetch restart_flag_monitor u_restart_flag (
  .clk             (clk),
  .state           (state),
  .restart         (restart),
  .fetch_req_ready (fetch_req_ready),
  .point_restarted (point_restarted)
);
