// A capture reset raises cam_request, and the core side holds the FIFO's read
// side and the row writer in clear until it sees the request drop after its
// own answer (core_ack). The capture side runs from the first cycle after its
// reset and meanwhile counts the read pointer as zero. A core reset raises
// core_flag, which holds the capture side's write side in clear until the
// capture side acknowledges that its write pointer is back at zero.

module capture_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic cam_clk,
  input  logic cam_rst_n,
  output logic cam_hold,
  output logic read_cleared,
  output logic core_hold,
  output logic cam_request
);

  logic core_flag;
  logic core_ack;
  logic core_flag_seen;
  logic core_ack_seen;
  logic hold_last;
  logic cam_ack;
  logic request_seen;
  logic ack_seen;

  // Capture side
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_core_flag (
    .clk   (cam_clk),
    .rst_n (cam_rst_n),
    .d     (core_flag),
    .q     (core_flag_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_core_ack (
    .clk   (cam_clk),
    .rst_n (cam_rst_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  // The acknowledge rises one cycle after the write pointer was cleared, so
  // the core never takes it ahead of the pointer's jump.
  always_ff @(posedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      cam_request <= 1'b1;
      hold_last   <= 1'b0;
      cam_ack     <= 1'b0;
    end else begin
      cam_request <= cam_request & ~core_ack_seen;
      hold_last   <= core_flag_seen;
      cam_ack     <= core_flag_seen & hold_last;
    end
  end

  assign cam_hold = core_flag_seen;

  // Until the core has answered and dropped its answer, its read pointer may
  // still be the one from before the reset or in mid-jump, so the write side
  // counts it as zero. While cam_hold is high the write side takes nothing.
  assign read_cleared = cam_request | core_ack_seen;

  // Core side
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_request),
    .q     (request_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_flag <= 1'b1;
      core_ack  <= 1'b0;
    end else begin
      core_flag <= core_flag & ~ack_seen;
      core_ack  <= request_seen;
    end
  end

  assign core_hold = core_flag | request_seen;

endmodule
