// Pose broadcast. Words from the pose port are checked against the next sample,
// N + 1, and written into all four lanes together once every lane was ready in the
// cycle before. A lane whose ready fell in that cycle is offered the word again,
// alone, until it takes it. The word of a strip that ends is dropped at the
// restart, when N goes back to SAMPLE0 - 1.

module pose_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pose_valid,
  output logic        pose_ready,
  input  logic [63:0] pose_data,
  input  logic [7:0]  pose_index,
  input  logic        pose_table,
  input  logic        frame_active,
  input  logic        cam_stopped,
  input  logic        strip_restart,
  input  logic [19:0] oldest_line,
  input  logic [15:0] sample0,
  output logic [16:0] newest_sample,
  output logic        pose_error,
  output logic [3:0]  lane_pose_valid,
  input  logic [3:0]  lane_pose_ready,
  output logic [63:0] lane_pose_data,
  output logic [7:0]  lane_pose_index,
  output logic        lane_pose_table,
  output logic        lane_strip_restart,
  output logic        lane_cam_stopped
);

  logic [3:0]  lane_ready;
  logic        restart_hold;
  logic        restart;
  logic        frame_seen;
  logic        stopped_seen;
  logic [16:0] oldest_seen;
  logic [16:0] window_margin;
  logic        window_block;
  logic        take;
  logic        finish;
  logic [1:0]  queued;
  logic [2:0]  queued_tables;
  logic [1:0]  port_ahead;
  logic [1:0]  port_ahead_taken;
  logic [16:0] port_margin;
  logic [16:0] port_margin_taken;
  logic        port_block;
  logic        allow;
  logic        word_valid;
  logic        word_ready;
  logic [72:0] word;
  logic        stage_full;
  logic        started;
  logic        stage_clk;
  logic [7:0]  expected_index;
  logic        index_ok;
  logic        launch;
  logic [3:0]  offer;
  logic [3:0]  check;
  logic [3:0]  written;
  logic [3:0]  written_next;
  logic        complete;
  logic [1:0]  tables;

  // Landing registers
  // The image store's status comes from the far end of the strip, so it lands
  // here first. The lanes get the restart from the same register stage as the
  // pose words, so a lane never takes a word of the old strip after the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready         <= '0;
      restart            <= 1'b0;
      frame_seen         <= 1'b0;
      stopped_seen       <= 1'b1;
      oldest_seen        <= '0;
      restart_hold       <= 1'b0;
      lane_strip_restart <= 1'b0;
      lane_cam_stopped   <= 1'b1;
    end else begin
      lane_ready         <= lane_pose_ready;
      restart            <= strip_restart;
      frame_seen         <= frame_active;
      stopped_seen       <= cam_stopped;
      oldest_seen        <= oldest_line[19:3];
      restart_hold       <= restart;
      lane_strip_restart <= restart;
      lane_cam_stopped   <= cam_stopped;
    end
  end

  // Window rule
  // Slot (N + 1) mod 256 still holds sample N - 255. The write must wait while the
  // oldest line of the window reads that sample, so while oldest / 8 <= N - 255,
  // taken modulo 2^17. The flag is registered, which is safe because a word
  // reaches the write stage no sooner than two cycles after N last moved, and
  // the oldest line only moves on within a strip.
  assign window_margin = oldest_seen - newest_sample + 17'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_block <= 1'b0;
    end else begin
      window_block <= window_margin[16] | (window_margin == 17'd0);
    end
  end

  // Port rule
  // Up to three accepted words wait ahead of the port, so the next word taken
  // can be for sample N + 2 or N + 3. We apply the window rule to the highest
  // sample that it can fill, and count a word taken in this cycle as waiting,
  // because the ready register loads at the same edge.
  assign take   = pose_valid & pose_ready;
  assign finish = pose_error | complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
    end else if (restart) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(take) - 2'(finish);
    end
  end

  assign queued_tables     = {1'b0, queued} + 3'(|tables);
  assign port_ahead        = queued_tables[2:1];
  assign port_ahead_taken  = 2'((queued_tables + 3'd1) >> 1);
  assign port_margin       = window_margin - 17'(port_ahead);
  assign port_margin_taken = window_margin - 17'(port_ahead_taken);

  always_comb begin
    if (take) begin
      port_block = port_margin_taken[16] | (port_margin_taken == 17'd0);
    end else begin
      port_block = port_margin[16] | (port_margin == 17'd0);
    end
  end

  // Port
  assign allow = frame_seen & ~stopped_seen & ~restart & ~restart_hold
               & ~port_block & (&lane_ready);

  skid_buffer #(.WIDTH(73)) u_pose_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (allow),
    .flush     (restart),
    .in_valid  (pose_valid),
    .in_ready  (pose_ready),
    .in_data   ({pose_table, pose_index, pose_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  // Write stage
  assign word_ready = ~stage_full & ~restart;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (word_valid & word_ready),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pose_table <= 1'b0;
      lane_pose_index <= '0;
      lane_pose_data  <= '0;
    end else begin
      {lane_pose_table, lane_pose_index, lane_pose_data} <= word;
    end
  end

  assign expected_index = newest_sample[7:0] + 8'd1;
  assign index_ok       = lane_pose_index == expected_index;
  assign pose_error     = stage_full & ~started & ~index_ok & ~restart;
  assign launch         = stage_full & ~started & index_ok & ~window_block
                        & (&lane_ready) & ~restart;
  assign written_next   = written | (check & lane_ready);
  assign complete       = started & (&written_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      started    <= 1'b0;
      offer      <= '0;
      check      <= '0;
      written    <= '0;
    end else if (restart) begin
      stage_full <= 1'b0;
      started    <= 1'b0;
      offer      <= '0;
      check      <= '0;
      written    <= '0;
    end else if (word_valid & word_ready) begin
      stage_full <= 1'b1;
    end else if (pose_error | complete) begin
      stage_full <= 1'b0;
      started    <= 1'b0;
      offer      <= '0;
      check      <= '0;
      written    <= '0;
    end else if (launch) begin
      started <= 1'b1;
      offer   <= 4'b1111;
    end else if (started) begin
      offer   <= check & ~lane_ready;
      check   <= offer;
      written <= written_next;
    end
  end

  assign lane_pose_valid = offer;

  // Newest complete sample
  logic newest_clk;

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (restart | complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_sample <= 17'h1FFFF;
      tables        <= '0;
    end else if (restart) begin
      newest_sample <= {1'b0, sample0} - 17'd1;
      tables        <= '0;
    end else if (complete) begin
      if (tables[~lane_pose_table]) begin
        newest_sample <= newest_sample + 17'd1;
        tables        <= '0;
      end else begin
        tables[lane_pose_table] <= 1'b1;
      end
    end
  end

endmodule
