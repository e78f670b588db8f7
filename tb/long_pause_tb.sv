// Gatun-RECT after a pause of the correlator longer than the pose table

`timescale 1ns/1ps

module long_pause_tb;

  localparam int POINT_LIMIT = 256;
  localparam int POSE_LIMIT = 1024;
  localparam int MARK_LIMIT = 16;
  localparam int ERROR_LINES = 20;

  localparam logic [6:0] PHY_ENABLE = 7'h00;
  localparam logic [6:0] PHY_TRIM = 7'h01;
  localparam logic [6:0] RING_STATUS = 7'h02;
  localparam logic [6:0] CORE_RDATA = 7'h03;
  localparam logic [6:0] RATE = 7'h10;
  localparam logic [6:0] FOCAL = 7'h11;
  localparam logic [6:0] CENTER = 7'h12;
  localparam logic [6:0] SAMPLE0 = 7'h13;
  localparam logic [6:0] LINE = 7'h15;
  localparam logic [6:0] NEWEST_SAMPLE = 7'h16;

  // Clocks
  localparam real PERIOD_NS = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Design
  logic        rst_n = 1'b1;
  logic        cam_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        gp_valid = 1'b0;
  logic        gp_ready;
  logic [71:0] gp_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b1;
  logic [31:0] pix_data;
  logic        pose_valid = 1'b0;
  logic        pose_ready;
  logic [63:0] pose_data = '0;
  logic [7:0]  pose_index = '0;
  logic        pose_table = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] scan_out;

  gatun_rect dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cam_rst_n      (cam_rst_n),
    .gp_valid       (gp_valid),
    .gp_ready       (gp_ready),
    .gp_data        (gp_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pose_valid     (pose_valid),
    .pose_ready     (pose_ready),
    .pose_data      (pose_data),
    .pose_index     (pose_index),
    .pose_table     (pose_table),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Case files
  localparam string CASE_DIR = "tests/cases/long_pause/";
  logic [15:0] cfg [0:3];
  logic [31:0] phy [0:7];
  logic [75:0] poses [0:POSE_LIMIT-1];
  logic [19:0] pose_release [0:POSE_LIMIT-1];
  logic [91:0] points [0:POINT_LIMIT-1];
  logic [31:0] expect_word [0:POINT_LIMIT-1];
  logic [31:0] marks [0:MARK_LIMIT-1];
  int point_total = 0;
  int pose_total = 0;
  int first_line = 0;

  // Results
  int passed = 0;
  int failed = 0;
  bit finished = 0;
  realtime watchdog_ns = 2.0e6;

  function automatic void pass();
    passed++;
  endfunction

  function automatic void fail(string message);
    failed++;
    if (failed <= ERROR_LINES)
      $error("%0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic string decode(logic [31:0] word);
    return $sformatf("%h (line %0d, count %0d, stop %b, off %b, nc %b, miss %b, pixel %0d)",
                     word, word[31:16], word[13:12] + 1, word[11], word[10], word[9], word[8], word[7:0]);
  endfunction

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    foreach (points[k])
      points[k] = '1;
    foreach (expect_word[k])
      expect_word[k] = '1;
    foreach (poses[k])
      poses[k] = '1;
    foreach (marks[k])
      marks[k] = '1;
    foreach (cfg[k])
      cfg[k] = 'x;
    foreach (phy[k])
      phy[k] = 'x;
    foreach (pose_release[k])
      pose_release[k] = 'x;
    if (!file_exists({CASE_DIR, "cfg.mem"})) begin
      fail({"missing ", CASE_DIR, "cfg.mem"});
      return;
    end
    $readmemh({CASE_DIR, "cfg.mem"}, cfg);
    $readmemh({CASE_DIR, "phy.mem"}, phy);
    $readmemh({CASE_DIR, "poses.mem"}, poses);
    $readmemh({CASE_DIR, "pose_release.mem"}, pose_release);
    $readmemh({CASE_DIR, "points.mem"}, points);
    $readmemh({CASE_DIR, "expect.mem"}, expect_word);
    $readmemh({CASE_DIR, "marks.mem"}, marks);

    while (point_total < POINT_LIMIT && points[point_total] !== '1)
      point_total++;
    while (pose_total < POSE_LIMIT && poses[pose_total][75] !== 1'b1)
      pose_total++;
    for (int k = 0; k < point_total; k++)
      if (expect_word[k] === '1)
        fail($sformatf("expect.mem has no word for point %0d", k));
    for (int k = 0; k < pose_total; k++)
      if ($isunknown(pose_release[k]))
        fail($sformatf("pose_release.mem has no line for pose word %0d", k));
    if ($isunknown({cfg[0], cfg[1], cfg[2], cfg[3]})
        || $isunknown({phy[0], phy[1], phy[2], phy[3], phy[4], phy[5], phy[6], phy[7]}))
      fail("cfg.mem or phy.mem is incomplete");
    if ($isunknown({marks[0], marks[1], marks[2]}) || marks[2] === '1 || point_total == 0 || pose_total == 0)
      fail("marks.mem, points.mem or poses.mem is incomplete");
    first_line = 8 * int'(cfg[3]);

    // The frame's own length, and a millisecond more
    watchdog_ns = 1.0e6 + 40.0 * real'(phy[2]) * real'(phy[0] + phy[1] + 1);
    $display("case long_pause: %0d points, %0d pose words, strip from line %0d", point_total, pose_total, first_line);
  endtask

  // PHY model settings
  task automatic set_phy();
    cam_phy_pkg::line_pairs = phy[0];
    cam_phy_pkg::line_gap = phy[1];
    cam_phy_pkg::frame_lines = phy[2];
    cam_phy_pkg::frame_gap = phy[3];
    cam_phy_pkg::enable_wait = phy[4];
    cam_phy_pkg::frame_count = phy[5];
    cam_phy_pkg::pixel_seed = phy[6];
  endtask

  // A point or pose word is offered once the camera has sent its release line
  function automatic bit released(logic [19:0] line);
    int index;
    index = int'(line) - first_line;
    return index < 0 || cam_phy_pkg::lines_done > index;
  endfunction

  // Points and poses
  int point_next = 0;
  int point_limit = 0;
  int offered = -1;
  int accepted [$];
  int dealt = 0;
  int lane_of [0:POINT_LIMIT-1];
  bit answered [0:POINT_LIMIT-1];
  logic [31:0] result_word [0:POINT_LIMIT-1];
  int answered_count = 0;
  int pose_next = 0;
  int pose_offered = -1;
  int poses_accepted = 0;

  function automatic void take_result(logic [31:0] word);
    int k;
    if (accepted.size() == 0) begin
      fail($sformatf("result %h with no point outstanding", word));
      return;
    end
    k = accepted.pop_front();
    result_word[k] = word;
    answered[k] = 1;
    answered_count++;
    if (word === expect_word[k]) begin
      pass();
    end else begin
      fail($sformatf("point %0d (lane %0d): got %s, expected %s", k, lane_of[k], decode(word), decode(expect_word[k])));
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready)
      take_result(pix_data);

    if (gp_valid && gp_ready === 1'b1) begin
      lane_of[offered] = dealt % 4;
      dealt++;
      accepted.push_back(offered);
      offered = -1;
    end

    if (pose_valid && pose_ready === 1'b1) begin
      poses_accepted++;
      pose_offered = -1;
    end

    if (offered < 0 && point_next < point_limit && released(points[point_next][91:72])) begin
      offered = point_next;
      point_next++;
    end
    gp_valid <= (offered >= 0);
    gp_data <= (offered >= 0) ? points[offered][71:0] : '0;

    if (pose_offered < 0 && pose_next < pose_total && released(pose_release[pose_next])) begin
      pose_offered = pose_next;
      pose_next++;
    end
    pose_valid <= (pose_offered >= 0);
    pose_table <= (pose_offered >= 0) ? poses[pose_offered][72] : 1'b0;
    pose_index <= (pose_offered >= 0) ? poses[pose_offered][71:64] : '0;
    pose_data <= (pose_offered >= 0) ? poses[pose_offered][63:0] : '0;
  end

  // Register ring
  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk)
    if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1)
      ring_bytes.push_back(ring_out_data);

  task automatic ring_packet(bit write, logic [6:0] address, logic [15:0] data, output logic [15:0] reply);
    int count;
    @(negedge ring_clk);
    ring_bytes.delete();
    ring_in_valid = 1'b1;
    ring_in_data = {write, address};
    @(negedge ring_clk);
    ring_in_data = data[15:8];
    @(negedge ring_clk);
    ring_in_data = data[7:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    count = 0;
    while (ring_bytes.size() < 3 && count < 20) begin
      @(negedge ring_clk);
      count++;
    end
    if (ring_bytes.size() != 3 || ring_bytes[0] !== {write, address}) begin
      fail($sformatf("ring packet %b %h: %0d bytes came back", write, address, ring_bytes.size()));
      reply = 'x;
    end else begin
      reply = {ring_bytes[1], ring_bytes[2]};
    end
  endtask

  task automatic core_idle(output logic [15:0] status);
    int polls;
    polls = 0;
    do begin
      repeat (4) @(negedge ring_clk);
      ring_packet(1'b0, RING_STATUS, '0, status);
    end while (status[0] !== 1'b0 && ++polls < 50);
    if (status[0] !== 1'b0)
      fail($sformatf("core access still busy, RING_STATUS %h", status));
  endtask

  task automatic core_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] reply;
    ring_packet(1'b1, address, data, reply);
    core_idle(reply);
  endtask

  task automatic core_read(logic [6:0] address, output logic [15:0] value);
    logic [15:0] status;
    ring_packet(1'b0, address, '0, value);
    core_idle(status);
    if (status[2] !== 1'b1)
      fail($sformatf("core read of %h: RING_STATUS %h has no read data", address, status));
    ring_packet(1'b0, CORE_RDATA, '0, value);
  endtask

  // Start-up
  task automatic start_up();
    #1.0;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    cam_rst_n = 1'b0;
    #200.0;
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(PERIOD_NS * 0.4);
    rst_n = 1'b1;
    #33.0;
    cam_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // Waiting
  task automatic wait_answered(int limit, string what);
    int idle;
    int seen;
    idle = 0;
    seen = answered_count;
    while (!(point_next >= limit && offered < 0 && accepted.size() == 0)) begin
      @(negedge clk);
      idle = (answered_count == seen && (offered >= 0 || accepted.size() > 0)) ? idle + 1 : 0;
      seen = answered_count;
      if (idle > 20000) begin
        fail($sformatf("%s: stalled with %0d offered, %0d outstanding, next %0d of %0d",
                       what, offered >= 0, accepted.size(), point_next, limit));
        return;
      end
    end
  endtask

  // Run
  task automatic run();
    logic [15:0] value;
    int points_before;
    int newest;
    int last_before;
    int misses [4];
    int lane_points [4];

    points_before = marks[0];
    newest = marks[1];
    last_before = marks[2];

    core_write(RATE, cfg[0]);
    core_write(FOCAL, cfg[1]);
    core_write(CENTER, cfg[2]);
    core_write(SAMPLE0, cfg[3]);
    ring_packet(1'b1, PHY_TRIM, 16'(phy[7]), value);
    ring_packet(1'b1, PHY_ENABLE, 16'h0001, value);

    // Points around line 1,000, two in each context of every lane
    point_limit = points_before;
    wait_answered(points_before, "before the pause");
    $display("long pause: %0d points answered by strip line %0d", points_before, first_line + cam_phy_pkg::lines_done);

    // The correlator pauses while the camera and the pose stream run on.
    // The pose stream ends at sample N, so that every lane raises from it.
    while (!(pose_next >= pose_total && pose_offered < 0))
      @(negedge clk);
    repeat (64) @(negedge clk);
    core_read(NEWEST_SAMPLE, value);
    if (value === 16'(newest)) begin
      pass();
    end else begin
      fail($sformatf("NEWEST_SAMPLE reads %h after the pose stream, expected %h", value, 16'(newest)));
    end
    core_read(LINE, value);
    $display("long pause: newest sample %0d at writer line %0d, %0d lines after the last point's line %0d",
             newest, value, int'(value) - last_before, last_before);
    if (int'(value) - last_before > 2048) begin
      pass();
    end else begin
      fail($sformatf("the camera ran only %0d lines during the pause", int'(value) - last_before));
    end

    // Three points in every context of every lane after the pause
    point_limit = point_total;
    wait_answered(point_total, "after the pause");

    foreach (misses[n]) begin
      misses[n] = 0;
      lane_points[n] = 0;
    end
    for (int k = points_before; k < point_total; k++)
      if (answered[k]) begin
        lane_points[lane_of[k]]++;
        misses[lane_of[k]] += result_word[k][8];
      end
    foreach (misses[n]) begin
      $display("long pause: lane %0d answered %0d points after the pause, %0d of them missed",
               n, lane_points[n], misses[n]);
      if (lane_points[n] == (point_total - points_before) / 4 && misses[n] == 0) begin
        pass();
      end else begin
        fail($sformatf("lane %0d answered %0d points after the pause with %0d misses",
                       n, lane_points[n], misses[n]));
      end
    end
  endtask

  task automatic finish_run();
    int unanswered;
    if (finished)
      return;
    finished = 1;
    unanswered = 0;
    for (int k = 0; k < point_total; k++)
      unanswered += !answered[k];
    if (unanswered > 0)
      fail($sformatf("%0d points never answered", unanswered));
    if (cam_phy_pkg::error_count != 0)
      fail($sformatf("the PHY model saw %0d trim changes while enabled", cam_phy_pkg::error_count));
    if (failed > ERROR_LINES)
      $error("%0d more failures not shown", failed - ERROR_LINES);
    $display("long pause: %0d points, %0d answered, %0d pose words, %0d camera lines, %0.1f us",
             point_total, answered_count, poses_accepted, cam_phy_pkg::lines_done, $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    while ($realtime <= watchdog_ns)
      #100000.0;
    fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
    finish_run();
  end

  initial begin
    load_case();
    set_phy();
    start_up();
    if (failed == 0)
      run();
    repeat (10) @(negedge clk);
    finish_run();
  end

endmodule
