// Fetch round trip of one lane, from its request port to its window register

`timescale 1ns/1ps

module fetch_round_trip_monitor #(
  parameter int LANE = 0,
  parameter int LIMIT = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic       request_valid,
  input logic       request_ready,
  input logic       response_valid,
  input logic       write_valid,
  input logic       grant,
  input logic [1:0] grant_lane
);

  typedef enum {IDLE, PRESENTED, HELD, GRANTED} state_t;

  state_t state = IDLE;
  bit     armed = 0;
  bit     contended = 0;
  longint cycle = 0;
  longint loaded = 0;
  int     round_trip;
  int     longest = 0;
  int     uncontended_count = 0;
  int     contended_count = 0;

  // The arbiter gives one line cache access per cycle, and a read takes all
  // eight banks, so any other access in a cycle competes for the same banks.
  // A request is contended when it waited in the arbiter for at least one
  // cycle, that is, a cycle in which it was held and not granted. In such a
  // cycle the row writer wrote, which wins over every lane, or another lane
  // was granted, or no one was, because the window rule held the request
  // until the writer has written its words. All three count as contention.
  // An uncontended request is granted in its first cycle in the arbiter, and
  // the rest of its round trip is the fixed read and return path.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      state     = IDLE;
      contended = 0;
      armed     = 1;
    end else if (armed) begin

      // Arbitration
      if (state == HELD) begin
        if (grant === 1'b1 && grant_lane == 2'(LANE))
          state = GRANTED;
        else
          contended = 1;
      end

      // Window registered at the lane
      if (response_valid === 1'b1) begin
        if (state != GRANTED) begin
          $error("fetch round trip lane %0d: return at cycle %0d with no granted request", LANE, cycle);
        end else begin
          round_trip = int'(cycle - loaded);
          if (contended) begin
            contended_count++;
          end else begin
            uncontended_count++;
            if (round_trip > longest)
              longest = round_trip;
            if (round_trip > LIMIT)
              $error("fetch round trip lane %0d: %0d cycles without contention, more than %0d (request loaded at cycle %0d)",
                     LANE, round_trip, LIMIT, loaded);
          end
        end
        state     = IDLE;
        contended = 0;
      end

      // Request at the port, loaded at the edge before it is first seen
      if (state == IDLE && request_valid === 1'b1) begin
        loaded = cycle - 1;
        state  = PRESENTED;
      end
      if (state == PRESENTED) begin
        if (request_valid !== 1'b1)
          state = IDLE;
        else if (request_ready === 1'b1)
          state = HELD;
      end
    end
  end

  // Figures are one name and one number each. A run in which the lane had no
  // uncontended fetch has measured nothing, so it fails.
  final begin
    $display("FIGURE fetch_round_trip_lane%0d_max %0d", LANE, longest);
    $display("FIGURE fetch_round_trip_lane%0d_uncontended %0d", LANE, uncontended_count);
    $display("FIGURE fetch_round_trip_lane%0d_contended %0d", LANE, contended_count);
    if (uncontended_count == 0)
      $error("fetch round trip lane %0d: no uncontended fetch measured", LANE);
  end

endmodule

// One monitor per lane, bound into the image store, which holds the lanes'
// fetch ports and the arbiter. The bind reaches inside the design, so this file
// is compiled with the top's testbench only by its own check and is kept out of
// the sign-off bench. A netlist of the top has no image store, and no monitor.
bind image_store fetch_round_trip_monitor #(.LANE(0)) u_round_trip_lane0 (
  .clk            (clk),
  .rst_n          (rst_n),
  .request_valid  (fetch_req_valid[0]),
  .request_ready  (fetch_req_ready[0]),
  .response_valid (fetch_rsp_valid[0]),
  .write_valid    (write_valid),
  .grant          (u_arbiter.grant),
  .grant_lane     (u_arbiter.pick)
);

bind image_store fetch_round_trip_monitor #(.LANE(1)) u_round_trip_lane1 (
  .clk            (clk),
  .rst_n          (rst_n),
  .request_valid  (fetch_req_valid[1]),
  .request_ready  (fetch_req_ready[1]),
  .response_valid (fetch_rsp_valid[1]),
  .write_valid    (write_valid),
  .grant          (u_arbiter.grant),
  .grant_lane     (u_arbiter.pick)
);

bind image_store fetch_round_trip_monitor #(.LANE(2)) u_round_trip_lane2 (
  .clk            (clk),
  .rst_n          (rst_n),
  .request_valid  (fetch_req_valid[2]),
  .request_ready  (fetch_req_ready[2]),
  .response_valid (fetch_rsp_valid[2]),
  .write_valid    (write_valid),
  .grant          (u_arbiter.grant),
  .grant_lane     (u_arbiter.pick)
);

bind image_store fetch_round_trip_monitor #(.LANE(3)) u_round_trip_lane3 (
  .clk            (clk),
  .rst_n          (rst_n),
  .request_valid  (fetch_req_valid[3]),
  .request_ready  (fetch_req_ready[3]),
  .response_valid (fetch_rsp_valid[3]),
  .write_valid    (write_valid),
  .grant          (u_arbiter.grant),
  .grant_lane     (u_arbiter.pick)
);
