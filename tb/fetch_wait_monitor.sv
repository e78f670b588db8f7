// Fetch requests that find the arbiter not ready

`timescale 1ns/1ps

package fetch_wait_pkg;
  longint requests = 0;
  longint waits = 0;
  bit reported = 0;
endpackage

module fetch_wait_monitor (
  input logic clk,
  input logic rst_n,
  input logic fetch_req_valid,
  input logic fetch_req_ready
);

  longint cycle = 0;

  // The arbiter's ready for a lane is low only while that lane's last request
  // is held and not yet granted, and a lane raises its next request only after
  // the response to the last one. So a request never waits, and the lane's
  // branch for a restart during a wait is never taken.
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && fetch_req_valid === 1'b1) begin
      fetch_wait_pkg::requests++;
      if (fetch_req_ready !== 1'b1) begin
        fetch_wait_pkg::waits++;
        $error("fetch wait: %m, request not taken at cycle %0d (ready %b)", cycle, fetch_req_ready);
      end
    end
  end

  final begin
    if (!fetch_wait_pkg::reported) begin
      fetch_wait_pkg::reported = 1;
      $display("FIGURE fetch_requests %0d", fetch_wait_pkg::requests);
      $display("FIGURE fetch_waits %0d", fetch_wait_pkg::waits);
      if (fetch_wait_pkg::requests == 0)
        $error("fetch wait: no fetch request seen");
    end
  end

endmodule

// The bind reaches inside the design, so this file is compiled with the top's
// testbench only by its own check and is kept out of the sign-off bench.
bind rect_lane fetch_wait_monitor u_fetch_wait (
  .clk             (clk),
  .rst_n           (rst_n),
  .fetch_req_valid (fetch_req_valid),
  .fetch_req_ready (fetch_req_ready)
);
