// Either reset holds both sides of the capture FIFO, the packer and the row
// writer in clear, each side through its own synchronizer. The core side
// leads: it raises core_flag at its own reset, or when it sees the capture
// side's request after a capture reset, and drops it only after it has seen
// the capture side's beat change three times. The capture side stays in
// clear while it sees core_flag and toggles its beat in every such cycle, so
// both FIFO pointers are at zero before either side moves one again.

module capture_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic cam_clk,
  input  logic cam_rst_n,
  output logic cam_hold,
  output logic core_hold,
  output logic cam_request
);

  logic       core_flag;
  logic       core_flag_seen;
  logic       cam_beat;
  logic       request_seen;
  logic       beat_seen;
  logic       beat_last;
  logic [1:0] beat_count;
  logic       beat_changed;

  // Capture side
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_core_flag (
    .clk   (cam_clk),
    .rst_n (cam_rst_n),
    .d     (core_flag),
    .q     (core_flag_seen)
  );

  always_ff @(posedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      cam_request <= 1'b1;
      cam_beat    <= 1'b0;
    end else begin
      cam_request <= cam_request & ~core_flag_seen;
      cam_beat    <= cam_beat ^ core_flag_seen;
    end
  end

  assign cam_hold = cam_request | core_flag_seen;

  // Core side
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_request),
    .q     (request_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_beat (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_beat),
    .q     (beat_seen)
  );

  assign beat_changed = beat_seen ^ beat_last;

  // Up to two changes seen after a reset can be stale (the reset value of
  // the synchronizer and a toggle still in flight), so the third one is the
  // first that proves the capture side has seen core_flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_flag  <= 1'b1;
      beat_last  <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      beat_last <= beat_seen;
      if (!core_flag) begin
        core_flag  <= request_seen;
        beat_count <= 2'd0;
      end else begin
        core_flag <= ~((beat_count == 2'd3) & ~request_seen);
        if (beat_changed && beat_count != 2'd3) begin
          beat_count <= beat_count + 2'd1;
        end
      end
    end
  end

  assign core_hold = core_flag | request_seen;

endmodule
