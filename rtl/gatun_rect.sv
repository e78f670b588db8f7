// Gatun-RECT top level. Ground points are dealt to four lanes in turn and their
// pixels return in arrival order through the reorder buffer. The image store
// holds the camera's rolling window, and the register ring on its own clock sets
// the PHY and the camera model. Every port lands on or leaves from a register
// beside its pins.

module gatun_rect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cam_rst_n,
  input  logic        gp_valid,
  output logic        gp_ready,
  input  logic [71:0] gp_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [31:0] pix_data,
  input  logic        pose_valid,
  output logic        pose_ready,
  input  logic [63:0] pose_data,
  input  logic [7:0]  pose_index,
  input  logic        pose_table,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic              core_rst_n;
  logic              capture_rst_n;
  logic              ring_domain_rst_n;
  logic              cam_clk;
  logic              phy_rx_clk;
  logic [15:0]       phy_rx_data;
  logic              phy_rx_line_valid;
  logic              phy_rx_frame_valid;
  logic              phy_enable;
  logic              phy_enable_pin;
  logic [7:0]        phy_trim_pin;
  logic              phy_enabled;
  logic [2:0]        ring_status;
  logic [15:0]       core_rdata;
  logic              status_taken;
  logic              status_read;
  logic              core_access;
  logic              core_write;
  logic [6:0]        core_address;
  logic [15:0]       core_wdata;
  logic              drained;
  logic              write_pending;
  logic              reg_write;
  logic [2:0]        reg_address;
  logic [15:0]       reg_wdata;
  logic [15:0]       reg_rdata;
  logic [15:0]       cfg_rate;
  logic [15:0]       cfg_focal;
  logic [15:0]       cfg_center;
  logic [15:0]       cfg_sample0;
  logic              pose_error;
  logic [16:0]       newest_sample;
  logic              strip_restart;
  logic              cam_stopped;
  logic              frame_active;
  logic [19:0]       writer_line;
  logic [19:0]       oldest_line;
  logic              tag_release;
  logic [3:0]        pt_valid;
  logic [3:0]        pt_ready;
  logic [3:0][71:0]  pt_data;
  logic [3:0][5:0]   pt_tag;
  logic [3:0]        lane_pose_valid;
  logic [3:0]        lane_pose_ready;
  logic [63:0]       lane_pose_data;
  logic [7:0]        lane_pose_index;
  logic              lane_pose_table;
  logic              lane_strip_restart;
  logic              lane_cam_stopped;
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0][31:0]  res_data;
  logic [3:0][5:0]   res_tag;
  logic [3:0]        fetch_req_valid;
  logic [3:0]        fetch_req_ready;
  logic [3:0][19:0]  fetch_req_line;
  logic [3:0][10:0]  fetch_req_col;
  logic [3:0]        fetch_rsp_valid;
  logic [3:0]        fetch_rsp_miss;
  logic [3:0][127:0] fetch_rsp_data;

  // Clocks and resets
  clock_mux u_cam_clk_mux (
    .clk0    (phy_rx_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (cam_clk)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Lane resets
  // Each lane's reset leaves the core synchronizer through a register of its
  // own beside the lane's pins, so the long wire to the lane is timed as a
  // path between registers and not through the lane's reset tree.
  logic [3:0] lane_rst_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_stage u_stage (
      .clk       (clk),
      .arst_n    (rst_n),
      .test_mode (test_mode),
      .release_n (core_rst_n),
      .rst_n     (lane_rst_n[lane])
    );
  end

  reset_sync u_capture_reset (
    .clk       (cam_clk),
    .arst_n    (cam_rst_n),
    .test_mode (test_mode),
    .rst_n     (capture_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_domain_rst_n)
  );

  // Camera PHY
  cam_phy u_phy (
    .rx_clk         (phy_rx_clk),
    .rx_data        (phy_rx_data),
    .rx_line_valid  (phy_rx_line_valid),
    .rx_frame_valid (phy_rx_frame_valid),
    .enable         (phy_enable_pin),
    .trim           (phy_trim_pin)
  );

  sync_2ff u_phy_enabled_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (phy_enable),
    .q     (phy_enabled)
  );

  // Register ring
  register_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_domain_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .phy_enable     (phy_enable),
    .phy_enable_pin (phy_enable_pin),
    .phy_trim_pin   (phy_trim_pin),
    .ring_status    (ring_status),
    .core_rdata     (core_rdata),
    .status_taken   (status_taken),
    .status_read    (status_read),
    .core_access    (core_access),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_wdata     (core_wdata)
  );

  ring_core_bridge u_bridge (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_domain_rst_n),
    .access         (core_access),
    .access_write   (core_write),
    .access_address (core_address),
    .access_data    (core_wdata),
    .status_taken   (status_taken),
    .status_read    (status_read),
    .ring_status    (ring_status),
    .core_rdata     (core_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .drained        (drained),
    .write_pending  (write_pending),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  core_regs u_core_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write         (reg_write),
    .address       (reg_address),
    .write_data    (reg_wdata),
    .read_data     (reg_rdata),
    .pose_error    (pose_error),
    .writer_line   (writer_line[15:0]),
    .newest_sample (newest_sample[15:0]),
    .rate          (cfg_rate),
    .focal         (cfg_focal),
    .center        (cfg_center),
    .sample0       (cfg_sample0)
  );

  // Point dealer
  point_dealer u_dealer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .gp_valid    (gp_valid),
    .gp_ready    (gp_ready),
    .gp_data     (gp_data),
    .hold        (write_pending),
    .tag_release (tag_release),
    .drained     (drained),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .pt_tag      (pt_tag)
  );

  // Pose broadcast
  pose_broadcast u_pose (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pose_valid         (pose_valid),
    .pose_ready         (pose_ready),
    .pose_data          (pose_data),
    .pose_index         (pose_index),
    .pose_table         (pose_table),
    .frame_active       (frame_active),
    .cam_stopped        (cam_stopped),
    .strip_restart      (strip_restart),
    .oldest_line        (oldest_line),
    .sample0            (cfg_sample0),
    .newest_sample      (newest_sample),
    .pose_error         (pose_error),
    .lane_pose_valid    (lane_pose_valid),
    .lane_pose_ready    (lane_pose_ready),
    .lane_pose_data     (lane_pose_data),
    .lane_pose_index    (lane_pose_index),
    .lane_pose_table    (lane_pose_table),
    .lane_strip_restart (lane_strip_restart),
    .lane_cam_stopped   (lane_cam_stopped)
  );

  // Reorder buffer
  reorder_buffer u_reorder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .tag_free    (tag_release),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data)
  );

  // Image store
  image_store u_image_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cam_clk         (cam_clk),
    .cam_rst_n       (capture_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rx_data         (phy_rx_data),
    .rx_line_valid   (phy_rx_line_valid),
    .rx_frame_valid  (phy_rx_frame_valid),
    .phy_enabled     (phy_enabled),
    .cfg_sample0     (cfg_sample0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_line  (fetch_req_line),
    .fetch_req_col   (fetch_req_col),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_miss  (fetch_rsp_miss),
    .fetch_rsp_data  (fetch_rsp_data),
    .strip_restart   (strip_restart),
    .cam_stopped     (cam_stopped),
    .frame_active    (frame_active),
    .writer_line     (writer_line),
    .oldest_line     (oldest_line)
  );

  // Lanes
  rect_lane u_lane0 (
    .clk             (clk),
    .rst_n           (lane_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .pt_valid        (pt_valid[0]),
    .pt_ready        (pt_ready[0]),
    .pt_data         (pt_data[0]),
    .pt_tag          (pt_tag[0]),
    .pose_valid      (lane_pose_valid[0]),
    .pose_ready      (lane_pose_ready[0]),
    .pose_data       (lane_pose_data),
    .pose_index      (lane_pose_index),
    .pose_table      (lane_pose_table),
    .strip_restart   (lane_strip_restart),
    .cam_stopped     (lane_cam_stopped),
    .cfg_rate        (cfg_rate),
    .cfg_focal       (cfg_focal),
    .cfg_center      (cfg_center),
    .cfg_sample0     (cfg_sample0),
    .fetch_req_valid (fetch_req_valid[0]),
    .fetch_req_ready (fetch_req_ready[0]),
    .fetch_req_line  (fetch_req_line[0]),
    .fetch_req_col   (fetch_req_col[0]),
    .fetch_rsp_valid (fetch_rsp_valid[0]),
    .fetch_rsp_miss  (fetch_rsp_miss[0]),
    .fetch_rsp_data  (fetch_rsp_data[0]),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_data        (res_data[0]),
    .res_tag         (res_tag[0])
  );

  rect_lane u_lane1 (
    .clk             (clk),
    .rst_n           (lane_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .pt_valid        (pt_valid[1]),
    .pt_ready        (pt_ready[1]),
    .pt_data         (pt_data[1]),
    .pt_tag          (pt_tag[1]),
    .pose_valid      (lane_pose_valid[1]),
    .pose_ready      (lane_pose_ready[1]),
    .pose_data       (lane_pose_data),
    .pose_index      (lane_pose_index),
    .pose_table      (lane_pose_table),
    .strip_restart   (lane_strip_restart),
    .cam_stopped     (lane_cam_stopped),
    .cfg_rate        (cfg_rate),
    .cfg_focal       (cfg_focal),
    .cfg_center      (cfg_center),
    .cfg_sample0     (cfg_sample0),
    .fetch_req_valid (fetch_req_valid[1]),
    .fetch_req_ready (fetch_req_ready[1]),
    .fetch_req_line  (fetch_req_line[1]),
    .fetch_req_col   (fetch_req_col[1]),
    .fetch_rsp_valid (fetch_rsp_valid[1]),
    .fetch_rsp_miss  (fetch_rsp_miss[1]),
    .fetch_rsp_data  (fetch_rsp_data[1]),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_data        (res_data[1]),
    .res_tag         (res_tag[1])
  );

  rect_lane u_lane2 (
    .clk             (clk),
    .rst_n           (lane_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .pt_valid        (pt_valid[2]),
    .pt_ready        (pt_ready[2]),
    .pt_data         (pt_data[2]),
    .pt_tag          (pt_tag[2]),
    .pose_valid      (lane_pose_valid[2]),
    .pose_ready      (lane_pose_ready[2]),
    .pose_data       (lane_pose_data),
    .pose_index      (lane_pose_index),
    .pose_table      (lane_pose_table),
    .strip_restart   (lane_strip_restart),
    .cam_stopped     (lane_cam_stopped),
    .cfg_rate        (cfg_rate),
    .cfg_focal       (cfg_focal),
    .cfg_center      (cfg_center),
    .cfg_sample0     (cfg_sample0),
    .fetch_req_valid (fetch_req_valid[2]),
    .fetch_req_ready (fetch_req_ready[2]),
    .fetch_req_line  (fetch_req_line[2]),
    .fetch_req_col   (fetch_req_col[2]),
    .fetch_rsp_valid (fetch_rsp_valid[2]),
    .fetch_rsp_miss  (fetch_rsp_miss[2]),
    .fetch_rsp_data  (fetch_rsp_data[2]),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_data        (res_data[2]),
    .res_tag         (res_tag[2])
  );

  rect_lane u_lane3 (
    .clk             (clk),
    .rst_n           (lane_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .pt_valid        (pt_valid[3]),
    .pt_ready        (pt_ready[3]),
    .pt_data         (pt_data[3]),
    .pt_tag          (pt_tag[3]),
    .pose_valid      (lane_pose_valid[3]),
    .pose_ready      (lane_pose_ready[3]),
    .pose_data       (lane_pose_data),
    .pose_index      (lane_pose_index),
    .pose_table      (lane_pose_table),
    .strip_restart   (lane_strip_restart),
    .cam_stopped     (lane_cam_stopped),
    .cfg_rate        (cfg_rate),
    .cfg_focal       (cfg_focal),
    .cfg_center      (cfg_center),
    .cfg_sample0     (cfg_sample0),
    .fetch_req_valid (fetch_req_valid[3]),
    .fetch_req_ready (fetch_req_ready[3]),
    .fetch_req_line  (fetch_req_line[3]),
    .fetch_req_col   (fetch_req_col[3]),
    .fetch_rsp_valid (fetch_rsp_valid[3]),
    .fetch_rsp_miss  (fetch_rsp_miss[3]),
    .fetch_rsp_data  (fetch_rsp_data[3]),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_data        (res_data[3]),
    .res_tag         (res_tag[3])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[11:8] = 4'd0;

  // Checks
  // The lanes leave a core reset one cycle after the rest of the core, and
  // nothing is handed to a lane while it is held.
  // The two checks of a lane in reset judge only once the core reset has acted:
  // from the clock edge after one at which rst_n was low. Before that the registers
  // hold a simulator's start values, which are no state of the design: a reset that
  // is low from the start gives no falling edge, and a register whose reset input
  // started low is reset only at the first clock edge. The flag is set by an initial
  // block that waits for that edge: simulation code alone, which synthesis leaves
  // out with every timing control, so that nothing reads the flag there.
  bit core_reset_acted = 1'b0;
  initial begin
    @(posedge clk iff !rst_n);
    core_reset_acted = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_reset_check
    lane_reset_with_core : assert property (@(posedge clk) disable iff (test_mode)
      core_reset_acted && !core_rst_n |-> !lane_rst_n[lane]);
    lane_idle_in_reset : assert property (@(posedge clk) disable iff (test_mode)
      core_reset_acted && !lane_rst_n[lane]
        |-> !(pt_valid[lane] || lane_pose_valid[lane] || lane_strip_restart || fetch_rsp_valid[lane]));
    lane_reset_follows_core : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
      lane_rst_n[lane] == $past(core_rst_n));
  end

endmodule
