// Gatun-RECT top-level testbench

`timescale 1ns/1ps

module gatun_rect_tb;

  localparam int POINT_LIMIT = 4096;
  localparam int POSE_LIMIT = 1024;
  localparam int MARK_LIMIT = 256;
  localparam int PACKET_LIMIT = 4096;

  localparam logic [6:0] PHY_ENABLE = 7'h00;
  localparam logic [6:0] PHY_TRIM = 7'h01;
  localparam logic [6:0] RING_STATUS = 7'h02;
  localparam logic [6:0] CORE_RDATA = 7'h03;
  localparam logic [6:0] RATE = 7'h10;
  localparam logic [6:0] FOCAL = 7'h11;
  localparam logic [6:0] CENTER = 7'h12;
  localparam logic [6:0] SAMPLE0 = 7'h13;
  localparam logic [6:0] POSE_ERRORS = 7'h14;
  localparam logic [6:0] LINE = 7'h15;
  localparam logic [6:0] NEWEST_SAMPLE = 7'h16;

  // Clocks
  real period_ns = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #7.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Design
  logic        rst_n = 1'b1;
  logic        cam_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  int          reset_cycles_seen = 0;
  logic        gp_valid = 1'b0;
  logic        gp_ready;
  logic [71:0] gp_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case files
  string test_name = "workload";
  string case_dir;
  logic [15:0]  cfg [0:3];
  logic [31:0]  phy [0:15];
  logic [75:0]  poses [0:POSE_LIMIT-1];
  logic [19:0]  pose_release [0:POSE_LIMIT-1];
  logic [91:0]  points [0:POINT_LIMIT-1];
  logic [15:0]  point_wait [0:POINT_LIMIT-1];
  logic [31:0]  expect_word [0:POINT_LIMIT-1];
  logic [127:0] alternative [0:POINT_LIMIT-1];
  logic [31:0]  marks [0:MARK_LIMIT-1];
  int point_total;
  int pose_total;
  int mark_total;

  // Run state
  int errors = 0;
  real watchdog_ns = 1.0e6;
  longint clk_cycle = 0;
  longint core_settled = 1 << 30;
  int first_line = 0;
  bit finished = 0;

  // Points
  int point_next = 0;
  int point_limit = 0;
  int offered = -1;
  int accepted [$];
  int accepted_count = 0;
  int answered_count = 0;
  int outstanding_peak = 0;
  longint accept_cycle [0:POINT_LIMIT-1];
  int outstanding_at_accept [0:POINT_LIMIT-1];
  longint result_cycle [0:POINT_LIMIT-1];
  logic [31:0] result_word [0:POINT_LIMIT-1];
  int outcome [0:POINT_LIMIT-1];
  int lane_of [0:POINT_LIMIT-1];
  int dealt = 0;
  bit answered [0:POINT_LIMIT-1];
  bit flushed [0:POINT_LIMIT-1];
  bit defer_checks = 0;
  int boundary = -1;

  // Points that a run adds to its case, offered ahead of the case's own
  localparam int DIRECTED_FIRST = 3072;
  int directed_next = DIRECTED_FIRST;
  int directed_queue [$];

  // Poses
  int pose_next = 0;
  int pose_limit = 0;
  int pose_offered = -1;
  int poses_accepted = 0;
  longint pose_accept_cycle [0:POSE_LIMIT-1];
  int pose_accept_line [0:POSE_LIMIT-1];

  // Pixel stream back-pressure: 0 always ready, 1 random, 2 stalled
  int ready_mode = 0;
  int ready_percent = 50;
  logic [31:0] ready_lfsr = 32'h1d872b41;
  bit pix_waiting = 0;
  logic [31:0] pix_waiting_word;

  // Reset bookkeeping
  longint reset_release_cycle = -1;
  longint ready_after_reset = -1;
  bit reset_outputs_reported = 0;
  realtime reset_fall_ns = -1.0;
  bit test_pose_reported = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string decode(logic [31:0] word);
    return $sformatf("%h (line %0d, count %0d, stop %b, off %b, nc %b, miss %b, pixel %0d)",
                     word, word[31:16], word[13:12] + 1, word[11], word[10], word[9], word[8], word[7:0]);
  endfunction

  // Loading
  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  bit loaded = 0;

  task automatic load_case();
    string name;
    for (int k = 0; k < POINT_LIMIT; k++) begin
      points[k] = '1;
      expect_word[k] = '1;
      alternative[k] = '0;
      point_wait[k] = '0;
      accept_cycle[k] = -1;
      result_cycle[k] = -1;
      answered[k] = 0;
      flushed[k] = 0;
      outcome[k] = -1;
    end
    for (int k = 0; k < POSE_LIMIT; k++) begin
      poses[k] = '1;
      pose_release[k] = '1;
      pose_accept_cycle[k] = -1;
    end
    for (int k = 0; k < MARK_LIMIT; k++)
      marks[k] = '1;
    for (int k = 0; k < 16; k++)
      phy[k] = '0;

    foreach (cfg[k])
      cfg[k] = 'x;
    name = {case_dir, "cfg.mem"};
    if (!file_exists(name)) begin
      fail({"missing ", name});
      return;
    end
    $readmemh(name, cfg);
    $readmemh({case_dir, "phy.mem"}, phy);
    $readmemh({case_dir, "poses.mem"}, poses);
    $readmemh({case_dir, "points.mem"}, points);
    $readmemh({case_dir, "expect.mem"}, expect_word);
    if (file_exists({case_dir, "alt.mem"}))
      $readmemh({case_dir, "alt.mem"}, alternative);
    if (file_exists({case_dir, "wait.mem"}))
      $readmemh({case_dir, "wait.mem"}, point_wait);
    if (file_exists({case_dir, "pose_release.mem"}))
      $readmemh({case_dir, "pose_release.mem"}, pose_release);
    if (file_exists({case_dir, "marks.mem"}))
      $readmemh({case_dir, "marks.mem"}, marks);

    point_total = 0;
    while (point_total < POINT_LIMIT && points[point_total] !== '1)
      point_total++;
    pose_total = 0;
    while (pose_total < POSE_LIMIT && poses[pose_total][75] !== 1'b1)
      pose_total++;
    mark_total = 0;
    while (mark_total < MARK_LIMIT && marks[mark_total] !== '1)
      mark_total++;
    for (int k = 0; k < point_total; k++)
      if (expect_word[k] === '1)
        fail($sformatf("expect.mem has no word for point %0d", k));
    if ($isunknown({cfg[0], cfg[1], cfg[2], cfg[3]}))
      fail("cfg.mem is incomplete");
    $display("case %s: %0d points, %0d pose words, %0d marks", test_name, point_total, pose_total, mark_total);
    loaded = (errors == 0);
  endtask

  // PHY model settings from phy.mem
  task automatic set_phy();
    cam_phy_pkg::line_pairs = phy[0];
    cam_phy_pkg::line_gap = phy[1];
    cam_phy_pkg::frame_lines = phy[2];
    cam_phy_pkg::frame_gap = phy[3];
    cam_phy_pkg::enable_wait = phy[4];
    cam_phy_pkg::frame_count = phy[5];
    cam_phy_pkg::pixel_seed = phy[6];
  endtask

  function automatic int phy_line();
    return (cam_phy_pkg::line_now >= 0) ? cam_phy_pkg::line_now : cam_phy_pkg::lines_done;
  endfunction

  function automatic bit point_released(int k);
    int line;
    int index;
    line = int'(points[k][91:72]);
    if (line == 20'hFFFFF)
      return 1;
    index = line - first_line;
    if (index < 0)
      return 1;
    if (cam_phy_pkg::lines_done <= index)
      return 0;
    return cam_phy_pkg::cycle >= cam_phy_pkg::line_end_cycle[index] + longint'(point_wait[k]);
  endfunction

  function automatic bit pose_released(int k);
    int line;
    int index;
    line = int'(pose_release[k]);
    if (line == 20'hFFFFF)
      return 1;
    index = line - first_line;
    if (index < 0)
      return 1;
    return cam_phy_pkg::lines_done > index;
  endfunction

  // Result checks
  function automatic int match(int k, logic [31:0] word);
    logic [31:0] mask;
    logic [31:0] value;
    if (boundary >= 0)
      return (k < boundary) ? ((word === expect_word[k]) ? 0 : -1)
                            : ((word === alternative[k][31:0]) ? 1 : -1);
    if (word === expect_word[k])
      return 0;
    mask = alternative[k][63:32];
    value = alternative[k][31:0];
    if (mask != 0 && (word & mask) === value)
      return 1;
    mask = alternative[k][127:96];
    value = alternative[k][95:64];
    if (mask != 0 && (word & mask) === value)
      return 2;
    return -1;
  endfunction

  function automatic void judge(int k);
    outcome[k] = match(k, result_word[k]);
    if (outcome[k] < 0)
      fail($sformatf("point %0d (lane %0d, accepted cycle %0d, answered cycle %0d): got %s, expected %s",
                     k, lane_of[k], accept_cycle[k], result_cycle[k], decode(result_word[k]), decode(expect_word[k])));
  endfunction

  function automatic void take_result(logic [31:0] word);
    int k;
    if (accepted.size() == 0) begin
      fail($sformatf("result %h with no point outstanding", word));
      return;
    end
    k = accepted.pop_front();
    result_word[k] = word;
    result_cycle[k] = clk_cycle;
    answered[k] = 1;
    answered_count++;
    if (!defer_checks)
      judge(k);
  endfunction

  // Core clock side: handshakes, results and drivers
  always @(posedge clk) begin
    clk_cycle++;

    if (rst_n !== 1'b1) begin
      reset_cycles_seen++;
      // The power-up reset is judged from its third edge: a netlist starts
      // from random registers, and the reset may act only at the first edge.
      // A reset that falls on this very edge is judged from the next one.
      if ((gp_ready !== 1'b0 || pose_ready !== 1'b0 || pix_valid !== 1'b0) && !reset_outputs_reported
          && reset_cycles_seen > 2 && $realtime != reset_fall_ns) begin
        fail($sformatf("during rst_n: gp_ready %b, pose_ready %b, pix_valid %b", gp_ready, pose_ready, pix_valid));
        reset_outputs_reported = 1;
      end
    end else begin
      if (test_mode && pose_ready !== 1'b0 && !test_pose_reported) begin
        fail($sformatf("test mode: pose_ready %b with the camera stopped", pose_ready));
        test_pose_reported = 1;
      end
      if (clk_cycle > core_settled && $isunknown({gp_ready, pose_ready, pix_valid}))
        fail($sformatf("unknown handshake: gp_ready %b, pose_ready %b, pix_valid %b", gp_ready, pose_ready, pix_valid));
      if (ready_after_reset < 0 && reset_release_cycle >= 0 && gp_ready === 1'b1)
        ready_after_reset = clk_cycle;
    end

    // Result taken, and a held result must not change
    if (rst_n === 1'b1 && pix_waiting) begin
      if (pix_valid !== 1'b1 || pix_data !== pix_waiting_word)
        fail($sformatf("pix_valid %b pix_data %h changed before pix_ready took %h", pix_valid, pix_data, pix_waiting_word));
    end
    if (pix_valid === 1'b1 && pix_ready)
      take_result(pix_data);
    pix_waiting = (pix_valid === 1'b1) && !pix_ready;
    pix_waiting_word = pix_data;

    // Point accepted
    if (gp_valid && gp_ready === 1'b1) begin
      if (offered < 0) begin
        fail("gp handshake with no point offered");
      end else begin
        accept_cycle[offered] = clk_cycle;
        outstanding_at_accept[offered] = accepted.size();
        lane_of[offered] = dealt % 4;
        dealt++;
        accepted.push_back(offered);
        accepted_count++;
        if (accepted.size() > outstanding_peak)
          outstanding_peak = accepted.size();
        if (accepted.size() > 68)
          fail($sformatf("%0d points outstanding, more than the 64 tags and two skid buffers", accepted.size()));
        offered = -1;
      end
    end

    // Pose word accepted
    if (pose_valid && pose_ready === 1'b1) begin
      pose_accept_cycle[pose_offered] = clk_cycle;
      pose_accept_line[pose_offered] = phy_line();
      poses_accepted++;
      pose_offered = -1;
    end

    // Next point
    if (offered < 0 && directed_queue.size() > 0)
      offered = directed_queue.pop_front();
    if (offered < 0 && point_next < point_limit && point_next < point_total && point_released(point_next)) begin
      offered = point_next;
      point_next++;
    end
    gp_valid <= (offered >= 0);
    gp_data <= (offered >= 0) ? points[offered][71:0] : '0;

    // Next pose word
    if (pose_offered < 0 && pose_next < pose_limit && pose_next < pose_total && pose_released(pose_next)) begin
      pose_offered = pose_next;
      pose_next++;
    end
    pose_valid <= (pose_offered >= 0);
    pose_table <= (pose_offered >= 0) ? poses[pose_offered][72] : 1'b0;
    pose_index <= (pose_offered >= 0) ? poses[pose_offered][71:64] : '0;
    pose_data <= (pose_offered >= 0) ? poses[pose_offered][63:0] : '0;

    // Back-pressure
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    case (ready_mode)
      0: pix_ready <= 1'b1;
      1: pix_ready <= (ready_lfsr[6:0] % 100) < ready_percent;
      default: pix_ready <= 1'b0;
    endcase
  end

  // A core reset loses every point in flight
  always @(negedge rst_n) begin
    foreach (accepted[i])
      flushed[accepted[i]] = 1;
    accepted.delete();
    dealt = 0;
    pix_waiting = 0;
    reset_outputs_reported = 0;
  end

  // Register ring: bytes out, and the packet seen four ring cycles later
  longint ring_cycle = 0;
  longint ring_settled = 1 << 30;
  int ring_packets = 0;
  bit send_valid [$];
  logic [7:0] send_data [$];
  int send_packet [$];
  int send_position [$];
  bit send_exact [$];
  logic [7:0] expect_data [longint];
  int expect_packet [longint];
  int expect_position [longint];
  bit expect_exact [longint];
  logic [23:0] ring_reply [0:PACKET_LIMIT-1];
  int ring_reply_count [0:PACKET_LIMIT-1];
  logic [31:0] idle_lfsr = 32'h6a09e667;

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (ring_rst_n === 1'b1 && ring_cycle > ring_settled) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (expect_packet.exists(ring_cycle)) begin
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("ring packet %0d byte %0d missing at ring cycle %0d",
                         expect_packet[ring_cycle], expect_position[ring_cycle], ring_cycle));
        end else begin
          if (expect_exact[ring_cycle] && ring_out_data !== expect_data[ring_cycle])
            fail($sformatf("ring packet %0d byte %0d: out %h, in %h", expect_packet[ring_cycle],
                           expect_position[ring_cycle], ring_out_data, expect_data[ring_cycle]));
          ring_reply[expect_packet[ring_cycle]][8 * (2 - expect_position[ring_cycle]) +: 8] = ring_out_data;
          ring_reply_count[expect_packet[ring_cycle]]++;
        end
        expect_data.delete(ring_cycle);
        expect_packet.delete(ring_cycle);
        expect_position.delete(ring_cycle);
        expect_exact.delete(ring_cycle);
      end else if (ring_out_valid === 1'b1) begin
        fail($sformatf("ring byte %h out at ring cycle %0d with none sent", ring_out_data, ring_cycle));
      end
    end

    // Bytes driven now are taken at the next edge and come out four edges later
    idle_lfsr = {idle_lfsr[30:0], idle_lfsr[31] ^ idle_lfsr[21] ^ idle_lfsr[1] ^ idle_lfsr[0]};
    if (send_valid.size() > 0) begin
      ring_in_valid <= send_valid[0];
      ring_in_data <= send_valid[0] ? send_data[0] : idle_lfsr[7:0];
      if (send_valid[0]) begin
        expect_data[ring_cycle + 5] = send_data[0];
        expect_packet[ring_cycle + 5] = send_packet[0];
        expect_position[ring_cycle + 5] = send_position[0];
        expect_exact[ring_cycle + 5] = send_exact[0];
      end
      void'(send_valid.pop_front());
      void'(send_data.pop_front());
      void'(send_packet.pop_front());
      void'(send_position.pop_front());
      void'(send_exact.pop_front());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= idle_lfsr[7:0];
    end
  end

  function automatic void forget_ring_bytes();
    expect_data.delete();
    expect_packet.delete();
    expect_position.delete();
    expect_exact.delete();
  endfunction

  always @(negedge ring_rst_n)
    forget_ring_bytes();

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_lines(int count, string what);
    longint start;
    start = cam_phy_pkg::cycle;
    while (cam_phy_pkg::lines_done < count) begin
      @(negedge clk);
      if (cam_phy_pkg::cycle - start > 40000) begin
        fail($sformatf("%s: the PHY did not finish line %0d", what, count - 1));
        return;
      end
    end
  endtask

  task automatic wait_line_position(int line, int pair, string what);
    longint start;
    start = cam_phy_pkg::cycle;
    while (!(cam_phy_pkg::line_now > line || cam_phy_pkg::lines_done > line ||
             (cam_phy_pkg::line_now == line && cam_phy_pkg::pair_now >= pair))) begin
      @(negedge clk);
      if (cam_phy_pkg::cycle - start > 40000) begin
        fail($sformatf("%s: the PHY did not reach pair %0d of line %0d", what, pair, line));
        return;
      end
    end
  endtask

  task automatic wait_frames(int count, string what);
    longint start;
    start = cam_phy_pkg::cycle;
    while (cam_phy_pkg::frames_started < count) begin
      @(negedge clk);
      if (cam_phy_pkg::cycle - start > 40000) begin
        fail($sformatf("%s: frame %0d did not start", what, count - 1));
        return;
      end
    end
  endtask

  task automatic wait_frame_end(string what);
    longint start;
    start = cam_phy_pkg::cycle;
    while (cam_phy_pkg::frame_active) begin
      @(negedge clk);
      if (cam_phy_pkg::cycle - start > 80000) begin
        fail($sformatf("%s: the frame did not end", what));
        return;
      end
    end
  endtask

  // Every point below the limit accepted and answered
  task automatic wait_answered(int limit, int budget, string what);
    int idle;
    int seen;
    idle = 0;
    seen = answered_count;
    while (!(point_next >= limit && offered < 0 && accepted.size() == 0)) begin
      @(negedge clk);

      // Time spent waiting for the camera to reach a point's lines is not idle
      idle = (answered_count == seen && (offered >= 0 || accepted.size() > 0)) ? idle + 1 : 0;
      seen = answered_count;
      if (idle > budget) begin
        fail($sformatf("%s: stalled with %0d offered, %0d outstanding, next %0d of %0d",
                       what, offered >= 0, accepted.size(), point_next, limit));
        return;
      end
    end
  endtask

  task automatic wait_poses(int limit, int budget, string what);
    int count;
    count = 0;
    while (!(pose_next >= limit && pose_offered < 0)) begin
      @(negedge clk);
      if (++count > budget) begin
        fail($sformatf("%s: pose word %0d not accepted", what, pose_offered));
        return;
      end
    end
  endtask

  // Ring packets
  function automatic void queue_ring_byte(bit valid, logic [7:0] data, int packet, int position, bit exact);
    send_valid.push_back(valid);
    send_data.push_back(data);
    send_packet.push_back(packet);
    send_position.push_back(position);
    send_exact.push_back(exact);
  endfunction

  task automatic ring_send(bit write, logic [6:0] address, logic [15:0] data, output int packet);
    bit exact;
    @(negedge ring_clk);
    packet = ring_packets++;
    ring_reply_count[packet] = 0;
    ring_reply[packet] = 'x;
    exact = write || address > CORE_RDATA;
    queue_ring_byte(1'b1, {write, address}, packet, 0, 1'b1);
    queue_ring_byte(1'b1, data[15:8], packet, 1, exact);
    queue_ring_byte(1'b1, data[7:0], packet, 2, exact);
    repeat (packet % 3)
      queue_ring_byte(1'b0, 8'h00, packet, -1, 1'b0);
  endtask

  // A read cut after its high byte by a cycle with ring_in_valid low
  task automatic ring_send_cut(logic [6:0] address, logic [7:0] high);
    int packet;
    @(negedge ring_clk);
    packet = ring_packets++;
    ring_reply_count[packet] = 0;
    ring_reply[packet] = 'x;
    queue_ring_byte(1'b1, {1'b0, address}, packet, 0, 1'b1);
    queue_ring_byte(1'b1, high, packet, 1, address > CORE_RDATA);
    queue_ring_byte(1'b0, 8'h00, packet, -1, 1'b0);
  endtask

  task automatic ring_reply_wait(int packet, output logic [15:0] value);
    int count;
    count = 0;
    while (ring_reply_count[packet] < 3) begin
      @(negedge ring_clk);
      if (++count > 40) begin
        fail($sformatf("ring packet %0d: no reply", packet));
        value = 'x;
        return;
      end
    end
    value = ring_reply[packet][15:0];
  endtask

  task automatic ring_write(logic [6:0] address, logic [15:0] data);
    int packet;
    logic [15:0] value;
    ring_send(1'b1, address, data, packet);
    ring_reply_wait(packet, value);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [15:0] value);
    int packet;
    ring_send(1'b0, address, 16'h5aa5 ^ 16'(ring_packets), packet);
    ring_reply_wait(packet, value);
  endtask

  task automatic check_ring(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: ring register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_not_busy(int budget, string what, output logic [15:0] status);
    int polls;
    polls = 0;
    ring_cycles(8);
    ring_read(RING_STATUS, status);
    while (status[0] !== 1'b0) begin
      if (++polls > budget) begin
        fail($sformatf("%s: core access still busy, RING_STATUS %h", what, status));
        return;
      end
      ring_cycles(4);
      ring_read(RING_STATUS, status);
    end
  endtask

  task automatic core_write(logic [6:0] address, logic [15:0] data, int budget, string what);
    logic [15:0] status;
    ring_write(address, data);
    if (budget > 0)
      wait_not_busy(budget, what, status);
  endtask

  task automatic core_read(logic [6:0] address, output logic [15:0] value, input string what);
    logic [15:0] status;
    int packet;
    ring_send(1'b0, address, 16'hc33c ^ 16'(ring_packets), packet);
    ring_reply_wait(packet, value);
    wait_not_busy(200, what, status);
    if (status[2] !== 1'b1)
      fail($sformatf("%s: RING_STATUS %h after a core read has no read data valid", what, status));
    ring_read(CORE_RDATA, value);
  endtask

  task automatic check_core(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    core_read(address, value, what);
    if (value !== expected)
      fail($sformatf("%s: core register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // Start-up and camera model

  // The resets fall after time zero so that every asynchronous clear sees an edge
  task automatic start_up();
    #1.0;
    hold_resets();
    #200.0;
    release_resets();
  endtask

  task automatic hold_resets();
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    cam_rst_n = 1'b0;
    ring_settled = 1 << 30;
    reset_release_cycle = -1;
    ready_after_reset = -1;
  endtask

  task automatic release_resets();
    @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    reset_release_cycle = clk_cycle;
    core_settled = clk_cycle + 4;
    #33.0;
    cam_rst_n = 1'b1;
    ring_settled = ring_cycle + 1;
    ring_cycles(4);
    cycles(4);
  endtask

  task automatic configure();
    core_write(RATE, cfg[0], 200, "camera model");
    core_write(FOCAL, cfg[1], 200, "camera model");
    core_write(CENTER, cfg[2], 200, "camera model");
    core_write(SAMPLE0, cfg[3], 200, "camera model");
    first_line = 8 * int'(cfg[3]);
  endtask

  task automatic enable_phy();
    ring_write(PHY_TRIM, 16'(phy[7]));
    ring_write(PHY_ENABLE, 16'h0001);
  endtask

  // Points never to be offered, and the one on gp_data, count as lost
  task automatic skip_points(int next);
    if (offered >= 0) begin
      flushed[offered] = 1;
      offered = -1;
    end
    for (int k = point_next; k < next; k++)
      flushed[k] = 1;
    if (next > point_next)
      point_next = next;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_release_cycle = -1;
    ready_after_reset = -1;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    reset_release_cycle = clk_cycle;
    core_settled = clk_cycle + 4;
  endtask

  // Directed points
  task automatic deal_directed(logic [71:0] data, logic [31:0] word);
    points[directed_next] = {20'hfffff, data};
    expect_word[directed_next] = word;
    directed_queue.push_back(directed_next);
    directed_next++;
  endtask

  task automatic wait_directed(int budget, string what);
    int count;
    count = 0;
    for (int k = DIRECTED_FIRST; k < directed_next; k++)
      while (!answered[k] && !flushed[k]) begin
        @(negedge clk);
        if (++count > budget) begin
          fail($sformatf("%s: directed point %0d not answered", what, k));
          return;
        end
      end
  endtask

  // Closing
  task automatic finish_run();
    int unanswered;
    if (finished)
      return;
    finished = 1;
    if (defer_checks)
      for (int k = 0; k < point_total; k++)
        if (answered[k])
          judge(k);
    unanswered = 0;
    for (int k = 0; k < point_limit && k < point_total; k++)
      if (!answered[k] && !flushed[k])
        unanswered++;
    if (unanswered > 0)
      fail($sformatf("%0d points never answered", unanswered));
    if (cam_phy_pkg::error_count != 0)
      fail($sformatf("the PHY model saw %0d trim changes while enabled", cam_phy_pkg::error_count));
    $display("run %s: %0d points, %0d answered, %0d lost to reset, %0d pose words, %0d ring packets, %0d errors, %0.1f us",
             test_name, point_total, answered_count, accepted_count - answered_count, poses_accepted, ring_packets,
             errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
        finish_run();
      end
    end
  end

  // Runs

  // Cycles per pixel from the first point accepted to the last result
  task automatic measure_throughput(string what, output real per_pixel, output real steady);
    longint first_accept;
    longint last_result;
    configure();
    enable_phy();
    wait_frames(1, what);
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, what);
    first_accept = accept_cycle[0];
    last_result = 0;
    for (int k = 0; k < point_total; k++)
      if (result_cycle[k] > last_result)
        last_result = result_cycle[k];
    per_pixel = real'(last_result - first_accept) / real'(point_total);
    $display("FIGURE cycles_per_pixel %0.2f", per_pixel);
    $display("FIGURE cycles %0d", last_result - first_accept);
    $display("FIGURE workload_from_ns %0.0f", real'(first_accept) * period_ns);
    $display("FIGURE workload_to_ns %0.0f", real'(last_result) * period_ns);

    // Between the reorder buffer's fill and drain
    steady = real'(result_cycle[point_total - 65] - result_cycle[64]) / real'(point_total - 129);
    $display("%s: %0.2f cycles per pixel from result 64 to result %0d, %0.2f per point in each lane",
             what, steady, point_total - 65, 4.0 * steady);
  endtask

  task automatic run_workload();
    real per_pixel;
    real steady;
    watchdog_ns = 2.0e6;
    measure_throughput("workload", per_pixel, steady);

    // Three multipliers keep up with the smooth descent, so every lane takes
    // a point in 20 cycles at most, and the top a pixel in 5
    if (per_pixel > 5.0)
      fail($sformatf("workload: %0.2f cycles per pixel, more than the 5.0 at which the lanes keep up", per_pixel));

    // A lane alone takes 17.3 cycles per point on this descent. Dealing is
    // strictly in turn, so the steady rate is that of the slowest lane, and
    // we allow it 2% for four lanes sharing the fetch arbiter.
    if (4.0 * steady > 17.3 * 1.02)
      fail($sformatf("workload: %0.2f cycles per point in the slowest lane, more than 17.3 and 2%%", 4.0 * steady));
  endtask

  // The same patch on the rough descent. Its figure is judged outside the
  // bench, which checks only the pixels.
  task automatic run_rough_workload();
    real per_pixel;
    real steady;
    watchdog_ns = 2.0e6;
    measure_throughput("rough workload", per_pixel, steady);
  endtask

  // rst_n alone in mid-line, then the next frame
  task automatic run_core_reset();
    int first_after;
    int in_flight;
    logic [15:0] status;
    int packet;
    watchdog_ns = 1.5e6;
    first_after = marks[0];
    configure();
    enable_phy();
    wait_frames(1, "core reset");
    pose_limit = marks[1];
    point_limit = first_after;
    wait_line_position(marks[2], cam_phy_pkg::line_pairs / 2, "core reset");
    while (accepted.size() < 8 && point_next < first_after)
      @(negedge clk);
    if (accepted.size() == 0)
      fail("core reset: no point in flight when rst_n was asserted");
    assert_core_reset();
    in_flight = accepted.size();

    // The point on gp_data during the reset is the first one after it
    @(negedge clk);
    skip_points(first_after);
    point_limit = first_after + 1;

    // A core access during the reset is lost
    ring_send(1'b0, RATE, 16'h0bad, packet);
    ring_reply_wait(packet, status);
    ring_cycles(8);
    cycles(20);
    release_core_reset();
    cycles(64);
    if (ready_after_reset < 0)
      fail("core reset: gp_ready did not rise after the reset");
    else if (accept_cycle[first_after] != ready_after_reset)
      fail($sformatf("core reset: the point offered at release was not taken in the first ready cycle (%0d)", ready_after_reset));
    $display("core reset: %0d points in flight lost, first point after the reset taken at cycle %0d", in_flight, ready_after_reset);

    // The lost access, ring registers kept, core registers at reset values
    ring_read(RING_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("core reset: RING_STATUS %h does not flag the access lost during the reset", status));
    ring_read(RING_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("core reset: RING_STATUS %h keeps the lost flag after it was read", status));
    check_ring(PHY_ENABLE, 16'h0001, "core reset");
    check_ring(PHY_TRIM, 16'(phy[7]), "core reset");
    check_core(RATE, 16'd25600, "core reset");
    check_core(FOCAL, 16'd32768, "core reset");
    check_core(CENTER, 16'd16384, "core reset");
    check_core(SAMPLE0, 16'd0, "core reset");
    check_core(POSE_ERRORS, 16'd0, "core reset");
    check_core(NEWEST_SAMPLE, 16'hffff, "core reset");
    check_core(LINE, 16'd0, "core reset");

    // The next frame is a new strip at the default camera model
    first_line = 0;
    wait_frames(2, "core reset");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, "core reset");

    // Core reset over a core read, camera stopped
    ring_write(PHY_ENABLE, 16'h0000);
    sweep_core_reset();
  endtask

  // A reset swept over a ring access falls at each offset from the packet's
  // first byte until the handshake is idle again. Until the command byte
  // reaches the core registers' node at the fourth ring edge, only the ring
  // domain acts, so a coarse step serves there.
  localparam real SWEEP_COARSE_STEP_NS = 25.0;
  localparam real SWEEP_COARSE_END_NS = 200.0;

  // The step is prime to the ring period, so the reset meets every phase of
  // the ring clock.
  localparam real CORE_SWEEP_STEP_NS = 9.0;
  localparam real CORE_SWEEP_END_NS = 900.0;

  task automatic sweep_core_reset();
    logic [15:0] focal;
    logic [15:0] status;
    logic [15:0] value;
    bit lost;
    int polls;
    int packet;
    int offsets;
    int cut;
    int read_before;
    int read_after;
    real offset_ns;
    string where;
    offsets = 0;
    cut = 0;
    read_before = 0;
    read_after = 0;
    for (offset_ns = 0.0; offset_ns <= CORE_SWEEP_END_NS;
         offset_ns += (offset_ns < SWEEP_COARSE_END_NS) ? SWEEP_COARSE_STEP_NS : CORE_SWEEP_STEP_NS) begin
      where = $sformatf("core reset %0.0f ns after the first byte of a FOCAL read", offset_ns);
      focal = 16'h1000 + 16'(offsets) * 16'h0123;
      offsets++;

      // FOCAL away from its reset value and from the last read's value
      ring_write(FOCAL, focal);
      wait_not_busy(200, where, status);
      if (status[1] !== 1'b0)
        fail($sformatf("%s: the FOCAL write before it was lost, RING_STATUS %h", where, status));

      ring_send(1'b0, FOCAL, 16'hc33c ^ 16'(ring_packets), packet);
      @(posedge ring_clk);
      #(offset_ns);
      reset_fall_ns = $realtime;
      rst_n = 1'b0;
      reset_release_cycle = -1;
      ready_after_reset = -1;
      #200.0;
      release_core_reset();

      // Every poll clears bit 1, so it is gathered over the polls
      ring_cycles(8);
      lost = 0;
      polls = 0;
      do begin
        ring_read(RING_STATUS, status);
        lost |= status[1];
        if (++polls > 200) begin
          fail($sformatf("%s: core access still busy, RING_STATUS %h", where, status));
          break;
        end
      end while (status[0] !== 1'b0);
      ring_read(CORE_RDATA, value);

      if (status[2] === 1'b1 && value !== focal && value !== 16'h8000)
        fail($sformatf("%s: read completed with CORE_RDATA %h, expected %h (before the reset) or 8000 (after it)",
                       where, value, focal));
      else if (status[2] !== 1'b1 && !lost)
        fail($sformatf("%s: read neither completed nor flagged lost, RING_STATUS %h", where, status));
      else if (status[2] !== 1'b1)
        cut++;
      else if (value === focal)
        read_before++;
      else
        read_after++;
    end
    $display("core reset sweep: %0d offsets, %0.1f ns apart from %0.0f ns, reads cut short %0d, completed before the reset %0d, after it %0d",
             offsets, CORE_SWEEP_STEP_NS, SWEEP_COARSE_END_NS, cut, read_before, read_after);
  endtask

  // cam_rst_n alone in mid-line, held until the next frame starts in the
  // first capture cycle after its release
  task automatic run_capture_reset();
    int during;
    int after;
    longint reset_cycle;
    longint start;
    watchdog_ns = 1.5e6;
    during = marks[0];
    after = marks[1];
    configure();
    enable_phy();
    wait_frames(1, "capture reset");
    pose_limit = marks[2];
    point_limit = during;
    wait_line_position(marks[3], cam_phy_pkg::line_pairs / 2, "capture reset");
    if (accepted.size() == 0)
      fail("capture reset: no point in flight when cam_rst_n was asserted");
    #3.7;
    cam_rst_n = 1'b0;
    reset_cycle = clk_cycle;

    // Points and poses are untouched by the capture reset
    point_limit = after;
    wait_answered(after, 4000, "capture reset");
    for (int k = 0; k < after; k++)
      if (answered[k] && result_cycle[k] < reset_cycle && outcome[k] != 0)
        fail($sformatf("capture reset: point %0d answered before the reset took an alternative", k));
    check_core(SAMPLE0, cfg[3], "capture reset");
    check_core(NEWEST_SAMPLE, 16'(marks[4]), "capture reset");

    // Release two PHY cycles before the next frame starts with its first pair
    wait_frame_end("capture reset");
    start = cam_phy_pkg::cycle + cam_phy_pkg::frame_gap + 8;
    cam_phy_pkg::start_cycle = start;
    cam_phy_pkg::first_gap = 0;
    while (cam_phy_pkg::cycle < start - 2)
      @(cam_phy_pkg::rx_edge);
    #5.0;
    cam_rst_n = 1'b1;
    wait_frames(2, "capture reset");
    if (cam_phy_pkg::line_start_cycle[0] != start)
      fail("capture reset: the next frame did not start at the planned cycle");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, "capture reset");
  endtask

  // ring_rst_n alone with the PHY enabled, with a camera-model write waiting
  task automatic run_ring_reset();
    int stopped_points;
    int second;
    int accepted_before;
    int packet;
    longint assert_ns;
    real gap;
    logic [15:0] value;
    watchdog_ns = 1.5e6;
    stopped_points = marks[0];
    second = marks[1];
    configure();
    enable_phy();
    wait_frames(1, "ring reset");
    pose_limit = marks[2];
    point_limit = stopped_points;
    wait_line_position(marks[3], cam_phy_pkg::line_pairs / 2, "ring reset");

    // Results held back so that tags stay outstanding while the write waits
    while (accepted.size() < 8 && point_next < stopped_points)
      @(negedge clk);
    ready_mode = 2;
    cycles(100);
    if (accepted.size() == 0)
      fail("ring reset: no point in flight before the camera-model write");
    ring_send(1'b1, CENTER, 16'(marks[4]), packet);
    ring_reply_wait(packet, value);
    ring_cycles(2);
    cycles(16);
    accepted_before = accepted_count;
    cycles(40);
    if (accepted_count != accepted_before)
      fail("ring reset: points were dealt while a camera-model write was waiting");

    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b0;
    ring_settled = 1 << 30;
    assert_ns = longint'($realtime);
    ring_cycles(6);
    if (cam_phy_pkg::trim_now !== 8'h00)
      fail($sformatf("ring reset: PHY trim pin %h after the reset, expected 00", cam_phy_pkg::trim_now));
    gap = cam_phy_pkg::trim_change_ns - cam_phy_pkg::enable_fall_ns;
    if (cam_phy_pkg::enable_fall_ns < real'(assert_ns) || gap < 50.0)
      fail($sformatf("ring reset: trim changed %0.1f ns after enable fell", gap));
    $display("ring reset: enable fell %0.1f ns after the reset, trim %0.1f ns after enable",
             cam_phy_pkg::enable_fall_ns - real'(assert_ns), gap);

    // First packet in the first ring cycle after the synchronizer releases
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    ring_settled = ring_cycle + 2;

    // The packet is queued after the first edge, driven at the second and
    // taken at the third, when the synchronizer has released the ring
    @(negedge ring_clk);
    ring_write(PHY_TRIM, 16'h003c);
    ready_mode = 0;
    check_ring(PHY_TRIM, 16'h003c, "ring reset");
    check_ring(PHY_ENABLE, 16'h0000, "ring reset");
    check_ring(RING_STATUS, 16'h0000, "ring reset");
    if (cam_phy_pkg::trim_now !== 8'h3c)
      fail($sformatf("ring reset: PHY trim pin %h after the first write, expected 3c", cam_phy_pkg::trim_now));
    check_core(CENTER, cfg[2], "ring reset");
    wait_answered(stopped_points, 4000, "ring reset");

    // A second ring reset with no access in progress fakes no transfer
    point_limit = second;
    cycles(30);
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b0;
    ring_settled = 1 << 30;
    ring_cycles(4);
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    ring_settled = ring_cycle + 2;
    wait_answered(second, 400, "ring reset");
    check_core(RATE, cfg[0], "ring reset");
    check_core(FOCAL, cfg[1], "ring reset");
    check_core(CENTER, cfg[2], "ring reset");
    check_core(SAMPLE0, cfg[3], "ring reset");

    // A new strip, with a trim write while enabled
    ring_write(PHY_TRIM, 16'h003c);
    ring_write(PHY_ENABLE, 16'h0001);
    wait_frames(2, "ring reset");
    pose_limit = pose_total;
    point_limit = point_total;
    ring_write(PHY_TRIM, 16'h0096);
    check_ring(PHY_TRIM, 16'h0096, "ring reset");
    wait_answered(point_total, 20000, "ring reset");
    if (cam_phy_pkg::trim_now !== 8'h3c)
      fail($sformatf("ring reset: PHY trim pin %h while enabled, expected 3c", cam_phy_pkg::trim_now));
    ring_write(PHY_ENABLE, 16'h0000);
    ring_cycles(8);
    if (cam_phy_pkg::trim_now !== 8'h96)
      fail($sformatf("ring reset: PHY trim pin %h after disable, expected 96", cam_phy_pkg::trim_now));

    // Ring reset over a camera-model write
    sweep_ring_reset();
  endtask

  // At each offset a CENTER write and a SAMPLE0 write are cut in turn, and
  // the registers are read back once for both.
  localparam real RING_SWEEP_STEP_NS = 7.0;
  localparam real RING_SWEEP_END_NS = 900.0;
  localparam logic [15:0] CAMERA_RESET [4] = '{16'd25600, 16'd32768, 16'd16384, 16'd0};
  localparam string CAMERA_NAME [4] = '{"RATE", "FOCAL", "CENTER", "SAMPLE0"};

  // RATE, FOCAL, CENTER and SAMPLE0 read back in a row. A few ring cycles
  // after each core read has been sent, RING_STATUS and CORE_RDATA are read,
  // and the next core read goes right behind them. Bit 2 clears when a core
  // read starts, so a RING_STATUS with bit 2 set and bit 1 clear vouches for
  // the CORE_RDATA behind it. Otherwise all four are read again one by one.
  localparam int CAMERA_READ_CYCLES = 4;

  task automatic read_camera_model(string where, output logic [15:0] value [4], output bit slow);
    logic [15:0] status [5];
    int packet;
    int status_packet [5];
    int data_packet [4];
    for (int r = 0; r < 4; r++) begin
      ring_send(1'b0, RATE + 7'(r), 16'hc33c ^ 16'(ring_packets), packet);
      while (send_valid.size() > 0)
        @(negedge ring_clk);
      ring_cycles(CAMERA_READ_CYCLES);
      ring_send(1'b0, RING_STATUS, 16'h5aa5 ^ 16'(ring_packets), status_packet[r]);
      ring_send(1'b0, CORE_RDATA, 16'h5aa5 ^ 16'(ring_packets), data_packet[r]);
    end
    ring_send(1'b0, RING_STATUS, 16'h5aa5 ^ 16'(ring_packets), status_packet[4]);
    slow = 0;
    for (int r = 0; r < 4; r++) begin
      ring_reply_wait(status_packet[r], status[r]);
      ring_reply_wait(data_packet[r], value[r]);
      slow |= (status[r][2:1] !== 2'b10);
    end
    ring_reply_wait(status_packet[4], status[4]);
    slow |= (status[4] !== 16'h0004);
    if (slow) begin
      wait_not_busy(200, where, status[4]);
      foreach (value[r])
        core_read(RATE + 7'(r), value[r], where);
    end
  endtask

  // A camera-model write with ring_rst_n falling offset_ns after its first byte
  task automatic cut_write(logic [6:0] address, logic [15:0] data, real offset_ns);
    int packet;
    ring_send(1'b1, address, data, packet);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    ring_settled = 1 << 30;
    #200.0;
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b1;
    ring_settled = ring_cycle + 2;

    // Bytes of the write that were driven during the reset never come out.
    // The next packet is taken at the third ring edge after the release.
    forget_ring_bytes();
    ring_cycles(1);
  endtask

  task automatic sweep_ring_reset();
    logic [15:0] held [4];
    logic [15:0] written [4];
    logic [15:0] value [4];
    bit slow;
    int offsets;
    int applied;
    int slow_reads;
    real offset_ns;
    string where;

    // Every camera-model register away from its reset value
    held = '{16'h5a17, 16'h7c40, 16'h3a00, 16'h0021};
    foreach (held[r])
      core_write(RATE + 7'(r), held[r], 200, "ring reset sweep");

    offsets = 0;
    applied = 0;
    slow_reads = 0;
    for (offset_ns = 0.0; offset_ns <= RING_SWEEP_END_NS;
         offset_ns += (offset_ns < SWEEP_COARSE_END_NS) ? SWEEP_COARSE_STEP_NS : RING_SWEEP_STEP_NS) begin
      offsets++;
      written = held;
      for (int r = 2; r < 4; r++) begin
        written[r] = held[r] + 16'h0111;
        if (written[r] == CAMERA_RESET[r])
          written[r] += 16'h0111;
        cut_write(RATE + 7'(r), written[r], offset_ns);
      end
      where = $sformatf("ring reset %0.1f ns after the first byte of a CENTER write and of a SAMPLE0 write", offset_ns);

      // Each write whole or not at all, RATE and FOCAL as they were.
      // A register found wrong is written back, so that the next offset
      // starts from known values.
      read_camera_model(where, value, slow);
      slow_reads += slow;
      foreach (held[r]) begin
        if (r >= 2 && value[r] === written[r]) begin
          held[r] = written[r];
          applied++;
        end else if (value[r] !== held[r]) begin
          if (r >= 2)
            fail($sformatf("%s: %s reads %h, neither its old value %h nor the written %h",
                           where, CAMERA_NAME[r], value[r], held[r], written[r]));
          else
            fail($sformatf("%s: %s reads %h, expected it unchanged at %h",
                           where, CAMERA_NAME[r], value[r], held[r]));
          core_write(RATE + 7'(r), held[r], 200, where);
        end
      end
    end
    $display("ring reset sweep: %0d offsets, %0.1f ns apart from %0.0f ns, writes applied %0d, dropped %0d, read back one by one %0d",
             offsets, RING_SWEEP_STEP_NS, SWEEP_COARSE_END_NS, applied, 2 * offsets - applied, slow_reads);
  endtask

  // Camera-model write under continuous traffic
  task automatic run_camera_model();
    int packet;
    logic [15:0] value;
    longint sent;
    longint drained;
    int first;
    watchdog_ns = 1.5e6;
    defer_checks = 1;
    configure();
    enable_phy();
    wait_frames(1, "camera model");
    pose_limit = pose_total;
    point_limit = point_total;
    while (accepted_count < marks[0])
      @(negedge clk);
    ring_send(1'b1, CENTER, 16'(marks[1]), packet);
    ring_reply_wait(packet, value);
    sent = clk_cycle;
    first = accepted_count;
    wait_answered(point_total, 20000, "camera model");

    // The first point dealt with no tag outstanding is the first of the new model
    for (int k = first; k < point_total && boundary < 0; k++)
      if (accept_cycle[k] > sent && outstanding_at_accept[k] == 0)
        boundary = k;
    if (boundary < 0) begin
      fail("camera model: the tags never drained for the write");
      boundary = point_total;
      return;
    end
    drained = accept_cycle[boundary - 1];
    for (int k = 0; k < boundary; k++)
      drained = (result_cycle[k] > drained) ? result_cycle[k] : drained;
    $display("camera model: write sent at cycle %0d, tags drained at cycle %0d, new model from point %0d at cycle %0d",
             sent, drained, boundary, accept_cycle[boundary]);
    if (accept_cycle[boundary] - drained > 200)
      fail($sformatf("camera model: dealing resumed %0d cycles after the drain", accept_cycle[boundary] - drained));
    check_core(CENTER, 16'(marks[1]), "camera model");
  endtask

  // Pose table across its wrap, early and late streams, wrong indices
  task automatic run_pose_table();
    int held;
    int point;
    int pose;
    watchdog_ns = 1.5e6;
    configure();
    enable_phy();
    wait_frames(1, "pose table");
    pose_limit = marks[1];
    point_limit = marks[0];
    wait_poses(marks[1], 200000, "pose table");
    held = marks[2];
    $display("pose table: word %0d taken while the PHY sent line %0d", held, pose_accept_line[held]);
    if (pose_accept_line[held] < int'(marks[3]) || pose_accept_line[held] > int'(marks[4]))
      fail($sformatf("pose table: word %0d taken at line %0d, expected lines %0d to %0d",
                     held, pose_accept_line[held], marks[3], marks[4]));
    wait_answered(marks[0], 20000, "pose table");
    wait_frame_end("pose table");

    // The second frame waits for the directed points below
    cam_phy_pkg::start_cycle = cam_phy_pkg::cycle + 200;
    cycles(50);
    check_core(NEWEST_SAMPLE, 16'(marks[6]), "pose table");

    // With the table wrapped, a point far behind the camera steps back to the
    // strip's first line, whose sample is overwritten, and ends stopped there
    // in its second iteration. One such point goes to each lane.
    for (int k = 0; k < 4; k++)
      deal_directed({24'd0, 24'd0, -24'sd8000000}, {16'(8 * int'(cfg[3])), 16'h1900});
    wait_directed(2000, "pose table");

    wait_frames(2, "pose table");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, "pose table");
    wait_poses(pose_total, 20000, "pose table");
    check_core(POSE_ERRORS, 16'(marks[5]), "pose table");
    check_core(NEWEST_SAMPLE, 16'(marks[7]), "pose table");
    for (int k = 8; k + 1 < mark_total; k += 2) begin
      point = marks[k];
      pose = marks[k + 1];
      if (answered[point] && result_cycle[point] <= pose_accept_cycle[pose])
        fail($sformatf("pose table: point %0d answered at cycle %0d, before pose word %0d at %0d",
                       point, result_cycle[point], pose, pose_accept_cycle[pose]));
    end
  endtask

  // Line cache window: held, overwritten, oldest line, camera stop
  task automatic run_window();
    int stop_first;
    int point;
    int line;
    int pair;
    real needed_ns;
    watchdog_ns = 1.5e6;
    stop_first = marks[0];
    configure();
    enable_phy();
    wait_frames(1, "window");
    pose_limit = pose_total;
    point_limit = stop_first;
    wait_lines(marks[1], "window");
    wait_answered(stop_first, 20000, "window");

    // Requests held ahead of the writer and a point waiting for its sample
    point_limit = point_total;
    while (point_next < point_total || offered >= 0)
      @(negedge clk);
    cycles(400);
    for (int k = stop_first; k < point_total; k++)
      if (answered[k])
        fail($sformatf("window: point %0d was answered before the camera stopped", k));
    ring_write(PHY_ENABLE, 16'h0000);
    wait_answered(point_total, 4000, "window");

    for (int k = 2; k + 2 < mark_total; k += 3) begin
      point = marks[k];
      line = marks[k + 1];
      pair = marks[k + 2];
      needed_ns = cam_phy_pkg::line_start_ns[line] + 40.0 * (pair + 1);
      if (answered[point] && real'(result_cycle[point]) * period_ns < needed_ns)
        fail($sformatf("window: point %0d answered before pair %0d of line %0d was sent", point, pair, line));
    end
  endtask

  // Image edges and first lines
  task automatic run_edges();
    watchdog_ns = 1.5e6;
    configure();
    enable_phy();
    wait_frames(1, "edges");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 60000, "edges");
  endtask

  // Strip restart with points in flight
  task automatic run_restart();
    int burst_first;
    int burst_end;
    int stopped;
    int point;
    int pose;
    real frame_ns;
    watchdog_ns = 1.5e6;
    burst_first = marks[0];
    burst_end = marks[1];
    configure();
    enable_phy();
    wait_frames(1, "restart");
    pose_limit = marks[2];
    point_limit = burst_first;
    wait_answered(burst_first, 20000, "restart");

    // Points dealt while the camera is between frames, all before the next
    // frame valid. The writer takes the frame start no earlier than the
    // fourth pair of the first line. The gap lets the burst's fetches get
    // under way before the restart. With the present lanes, at 20 PHY cycles
    // a request of lane 1 moves in the very cycle in which the lane acts on
    // it, and those points must end with bits 8 and 11 like the others.
    // The restart window check runs this case with a monitor on the lane
    // ports, which fails when no request moves in that cycle.
    if (!$value$plusargs("restart_gap=%d", cam_phy_pkg::frame_gap))
      cam_phy_pkg::frame_gap = 20;
    cam_phy_pkg::first_gap = 4;
    wait_frame_end("restart");
    point_limit = burst_end;
    wait_frames(2, "restart");
    wait_lines(1, "restart");
    frame_ns = cam_phy_pkg::line_start_ns[0] + 4.0 * 40.0;
    $display("restart: points %0d to %0d dealt at cycles %0d to %0d, frame valid rose at cycle %0d, first word sent by cycle %0d",
             burst_first, burst_end - 1, accept_cycle[burst_first], accept_cycle[burst_end - 1],
             longint'(cam_phy_pkg::frame_start_ns / period_ns), longint'(frame_ns / period_ns));
    for (int k = burst_first; k < burst_end; k++)
      if (k >= point_next || accept_cycle[k] < 0 || real'(accept_cycle[k]) * period_ns > cam_phy_pkg::frame_start_ns)
        fail($sformatf("restart: burst point %0d was not dealt before the next frame", k));
    wait_answered(burst_end, 4000, "restart");
    stopped = 0;
    for (int k = burst_first; k < burst_end; k++)
      stopped += (outcome[k] == 1);
    $display("restart: %0d of %0d points in flight ended stopped", stopped, burst_end - burst_first);
    if (stopped == 0)
      fail("restart: no point in flight ended with bits 8 and 11");

    // The new strip starts with empty pose tables
    check_core(NEWEST_SAMPLE, 16'(cfg[3] - 1), "restart");
    point_limit = burst_end + 1;
    while (point_next <= burst_end || offered >= 0)
      @(negedge clk);
    cycles(300);
    if (answered[burst_end])
      fail("restart: the first point of the new strip did not wait for its poses");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, "restart");
    for (int k = 3; k + 1 < mark_total; k += 2) begin
      point = marks[k];
      pose = marks[k + 1];
      if (answered[point] && result_cycle[point] <= pose_accept_cycle[pose])
        fail($sformatf("restart: point %0d answered before pose word %0d", point, pose));
    end
  endtask

  // Reordering under back-pressure
  task automatic run_reorder();
    int four;
    watchdog_ns = 1.5e6;
    configure();
    enable_phy();
    wait_frames(1, "reorder");
    pose_limit = pose_total;
    point_limit = point_total;
    ready_mode = 1;
    ready_percent = 40;
    while (accepted_count < point_total / 3)
      @(negedge clk);
    ready_mode = 2;
    cycles(1500);
    ready_mode = 1;
    ready_percent = 70;
    wait_answered(point_total, 20000, "reorder");
    four = 0;
    for (int k = 0; k < point_total; k++)
      four += (answered[k] && result_word[k][13:12] == 2'd3);
    $display("reorder: %0d points outstanding at most, %0d answered after four iterations", outstanding_peak, four);
    if (outstanding_peak > 64)
      $display("note: %0d points were accepted and unanswered at once, beyond the 64 tags", outstanding_peak);
    if (outstanding_peak < 64)
      fail("reorder: the reorder buffer never filled");
    if (four == 0)
      fail("reorder: no point took four iterations");
  endtask

  // Test mode. test_mode is static, so it changes only while every reset is held.

  // With the PHY held disabled and no pose sample, every point ends at the first
  // check of its first iteration, at its initial guess
  function automatic logic [31:0] stopped_word(int sample0);
    return {16'(8 * sample0), 2'b00, 2'd0, 1'b1, 1'b0, 1'b0, 1'b1, 8'd0};
  endfunction

  // SAMPLE0 is at its reset value whenever these points are dealt
  task automatic deal_stopped(int count);
    repeat (count)
      deal_directed(points[directed_next - DIRECTED_FIRST][71:0], stopped_word(0));
  endtask

  // The release comes within 17 ns of a ring edge, so the core read queued
  // before that edge has its command byte on ring_in at the first ring edge
  // after the release. The points are on gp_* from the last clk edge before it.
  task automatic release_in_test(string which, int count, logic [6:0] address,
                                 output int packet, output longint release_cycle);
    ring_send(1'b0, address, 16'hc33c ^ 16'(ring_packets), packet);
    @(posedge ring_clk);
    @(negedge clk);
    deal_stopped(count);
    @(posedge clk);
    #(period_ns * 0.4);
    case (which)
      "rst_n": begin
        rst_n = 1'b1;
        reset_release_cycle = clk_cycle;
        core_settled = clk_cycle + 4;
      end
      "ring_rst_n": begin
        ring_rst_n = 1'b1;
        ring_settled = ring_cycle;
      end
      default: cam_rst_n = 1'b1;
    endcase
    release_cycle = clk_cycle;
  endtask

  // The core read of the first ring cycle, neither lost nor cut short
  task automatic check_core_reply(int packet, logic [15:0] expected, string what);
    logic [15:0] value;
    logic [15:0] status;
    ring_reply_wait(packet, value);
    wait_not_busy(200, what, status);
    if (status[2:1] !== 2'b10)
      fail($sformatf("%s: RING_STATUS %h after the core read of the first ring cycle, expected read data valid and no loss",
                     what, status));
    ring_read(CORE_RDATA, value);
    if (value !== expected)
      fail($sformatf("%s: the core read of the first ring cycle returned %h, expected %h", what, value, expected));
  endtask

  // Accepted at edge 2 after rst_n rises, and its result taken 23 edges later
  task automatic check_first_point(int point, string what);
    wait_directed(400, what);
    if (accept_cycle[point] != reset_release_cycle + 2)
      fail($sformatf("%s: the point offered at the release was accepted at edge %0d after rst_n rose, expected edge 2",
                     what, accept_cycle[point] - reset_release_cycle));
    else if (result_cycle[point] != accept_cycle[point] + 23)
      fail($sformatf("%s: the result of the point accepted at edge 2 was taken %0d edges after it, expected 23",
                     what, result_cycle[point] - accept_cycle[point]));
  endtask

  // Points 1 to 16 after an rst_n reset give every lane one point in each of its
  // contexts. Each is offered 3 to 6 cycles after the previous result, so it is
  // alone in the core, and the wait turns with lane and context so that every
  // lane takes results 20, 21, 22 and 23 edges after acceptance.
  task automatic check_context_slots(longint release_cycle, string what);
    int point;
    int lane_context;
    longint accepted_edge;
    longint result_edge;
    longint expected_edge;
    for (int j = 1; j <= 16; j++) begin
      cycles(3 + (j + j / 4) % 4);
      point = directed_next;
      deal_stopped(1);
      wait_directed(400, what);
      if (!answered[point]) begin
        fail($sformatf("%s: point %0d after the reset has no result", what, j));
        return;
      end

      lane_context = (j / 4) % 4;
      accepted_edge = accept_cycle[point] - release_cycle;
      result_edge = result_cycle[point] - release_cycle;
      expected_edge = accepted_edge + 20;
      while (expected_edge % 4 != (lane_context + 1) % 4)
        expected_edge++;
      if (result_edge != expected_edge)
        fail($sformatf("%s: point %0d after the reset (lane %0d, context %0d), accepted at edge %0d, was taken at edge %0d, expected edge %0d",
                       what, j, j % 4, lane_context, accepted_edge, result_edge, expected_edge));
    end
  endtask

  // A reset of another domain leaves the ground point port ready
  task automatic check_taken_at_once(int point, longint release_cycle, string what);
    wait_directed(400, what);
    if (accept_cycle[point] != release_cycle + 1)
      fail($sformatf("%s: the point on gp_* at the release was accepted at edge %0d after it, expected edge 1",
                     what, accept_cycle[point] - release_cycle));
  endtask

  task automatic run_test_mode();
    real rise_before;
    longint enabled_before;
    longint release_cycle;
    int first;
    int packet;
    rise_before = cam_phy_pkg::enable_rise_ns;
    enabled_before = cam_phy_pkg::enabled_cycles;
    hold_resets();
    #200.0;
    test_mode = 1'b1;

    // Every reset released, with a point, a pose word and a core read waiting.
    // The pose word stays offered for as long as test_mode is high.
    first = directed_next;
    deal_stopped(1);
    pose_limit = 1;
    ring_send(1'b0, RATE, 16'hc33c ^ 16'(ring_packets), packet);
    release_resets();
    check_first_point(first, "test mode release");
    check_core_reply(packet, 16'd25600, "test mode release");

    // Enable pin held low, trim pins following PHY_TRIM
    ring_write(PHY_TRIM, 16'h0033);
    ring_write(PHY_ENABLE, 16'h0001);
    check_ring(PHY_ENABLE, 16'h0001, "test mode");
    ring_write(PHY_TRIM, 16'h00cc);
    if (cam_phy_pkg::trim_now !== 8'hcc)
      fail($sformatf("test mode: PHY trim pin %h after a write with PHY_ENABLE set, expected cc", cam_phy_pkg::trim_now));
    ring_cycles(4);
    if (cam_phy_pkg::enabled_cycles != enabled_before || cam_phy_pkg::enable_rise_ns != rise_before)
      fail($sformatf("test mode: PHY enable pin high for %0d PHY cycles with PHY_ENABLE set",
                     cam_phy_pkg::enabled_cycles - enabled_before));

    // rst_n alone, with SAMPLE0 away from its reset value
    core_write(SAMPLE0, 16'h0123, 200, "test mode rst_n");
    check_core(SAMPLE0, 16'h0123, "test mode rst_n");
    assert_core_reset();
    cycles(20);
    first = directed_next;
    release_in_test("rst_n", 1, SAMPLE0, packet, release_cycle);
    check_first_point(first, "test mode rst_n");
    check_core_reply(packet, 16'd0, "test mode rst_n");
    check_context_slots(release_cycle, "test mode rst_n");

    // ring_rst_n alone: the ring registers clear, the core registers stay
    core_write(FOCAL, 16'h2345, 200, "test mode ring_rst_n");
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 1'b0;
    ring_settled = 1 << 30;
    ring_cycles(4);
    first = directed_next;
    release_in_test("ring_rst_n", 2, FOCAL, packet, release_cycle);
    check_taken_at_once(first, release_cycle, "test mode ring_rst_n");
    check_core_reply(packet, 16'h2345, "test mode ring_rst_n");
    check_ring(PHY_TRIM, 16'h0000, "test mode ring_rst_n");
    check_ring(PHY_ENABLE, 16'h0000, "test mode ring_rst_n");
    if (cam_phy_pkg::trim_now !== 8'h00)
      fail($sformatf("test mode ring_rst_n: PHY trim pin %h after the reset, expected 00", cam_phy_pkg::trim_now));

    // cam_rst_n alone
    #3.7;
    cam_rst_n = 1'b0;
    cycles(20);
    first = directed_next;
    release_in_test("cam_rst_n", 2, CENTER, packet, release_cycle);
    check_taken_at_once(first, release_cycle, "test mode cam_rst_n");
    check_core_reply(packet, 16'd16384, "test mode cam_rst_n");

    // The pose word is withdrawn while the resets are held
    hold_resets();
    pose_limit = 0;
    pose_offered = -1;
    pose_next = 0;
    #200.0;
    test_mode = 1'b0;
    release_resets();
  endtask

  // Register ring
  task automatic run_ring();
    logic [15:0] status;
    logic [15:0] value;
    int packet;
    watchdog_ns = 1.5e6;
    run_test_mode();

    // Reset values
    check_ring(PHY_ENABLE, 16'h0000, "ring");
    check_ring(PHY_TRIM, 16'h0000, "ring");
    check_ring(RING_STATUS, 16'h0000, "ring");
    check_ring(CORE_RDATA, 16'h0000, "ring");
    check_core(RATE, 16'd25600, "ring");
    check_core(FOCAL, 16'd32768, "ring");
    check_core(CENTER, 16'd16384, "ring");
    check_core(SAMPLE0, 16'd0, "ring");
    check_core(POSE_ERRORS, 16'd0, "ring");
    check_core(LINE, 16'd0, "ring");
    check_core(NEWEST_SAMPLE, 16'hffff, "ring");
    check_ring(CORE_RDATA, 16'hffff, "ring");

    // Unknown addresses and read-only registers pass writes unchanged
    ring_read(7'h04, value);
    ring_read(7'h0f, value);
    ring_read(7'h20, value);
    ring_read(7'h7f, value);
    ring_write(7'h05, 16'h1234);
    ring_write(7'h7e, 16'hfedc);
    ring_write(RING_STATUS, 16'hffff);
    ring_write(CORE_RDATA, 16'h1234);
    check_ring(RING_STATUS, 16'h0004, "ring");
    check_ring(CORE_RDATA, 16'hffff, "ring");

    // Read and write registers
    ring_write(PHY_TRIM, 16'h00a5);
    check_ring(PHY_TRIM, 16'h00a5, "ring");
    ring_write(PHY_TRIM, 16'h005a);
    check_ring(PHY_TRIM, 16'h005a, "ring");
    configure();
    check_core(RATE, cfg[0], "ring");
    check_core(FOCAL, cfg[1], "ring");
    check_core(CENTER, cfg[2], "ring");
    check_core(SAMPLE0, cfg[3], "ring");
    check_ring(CORE_RDATA, cfg[3], "ring");
    ring_write(PHY_TRIM, 16'(phy[7]));
    ring_write(PHY_ENABLE, 16'h0001);
    check_ring(PHY_ENABLE, 16'h0001, "ring");

    // Traffic, then a write that waits and a core access lost behind it
    wait_frames(1, "ring");
    pose_limit = marks[2];
    point_limit = marks[0];
    wait_poses(marks[2], 20000, "ring");
    while (point_next < marks[0] || offered >= 0)
      @(negedge clk);
    ready_mode = 2;
    cycles(50);
    if (accepted.size() == 0)
      fail("ring: no point in flight for the waiting write");
    ring_send(1'b1, CENTER, 16'(marks[1]), packet);
    ring_reply_wait(packet, value);
    ring_cycles(4);
    ring_send(1'b0, FOCAL, 16'h0f0f, packet);
    ring_reply_wait(packet, value);

    // A RING_STATUS read cut after its high byte leaves bit 1 set
    ring_send_cut(RING_STATUS, 8'h3c);
    ring_cycles(8);
    ring_read(RING_STATUS, status);
    if (status !== 16'h0003)
      fail($sformatf("ring: RING_STATUS %h after a read of it cut after its high byte, expected 0003 (busy and lost)",
                     status));
    ring_read(RING_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("ring: RING_STATUS %h keeps the lost flag after it was read", status));
    ready_mode = 0;
    wait_not_busy(400, "ring", status);
    wait_answered(marks[0], 4000, "ring");
    check_core(CENTER, 16'(marks[1]), "ring");
    check_core(FOCAL, cfg[1], "ring");
    pose_limit = pose_total;
    point_limit = point_total;
    wait_answered(point_total, 20000, "ring");
    wait_poses(pose_total, 20000, "ring");

    // Status of the finished frame
    wait_frame_end("ring");
    cycles(50);
    check_core(POSE_ERRORS, 16'(marks[3]), "ring");
    check_core(LINE, 16'(marks[4]), "ring");
    check_core(NEWEST_SAMPLE, 16'(marks[5]), "ring");
    check_ring(CORE_RDATA, 16'(marks[5]), "ring");
  endtask

  // Strip across line 65,536 on a rough descent
  task automatic run_far_strip();
    watchdog_ns = 1.5e6;
    configure();

    // Points dealt while the camera is stopped and the table empty end
    // stopped at their first check, at the strip's first line. After three
    // in each lane, the strip's first point in every lane is alone in its
    // context 3 until it is answered, so its projection can use only its
    // own iteration's terms.
    for (int k = 0; k < 12; k++)
      deal_directed(points[k][71:0], {16'(8 * int'(cfg[3])), 16'h0900});
    wait_directed(2000, "far strip");
    enable_phy();
    wait_frames(1, "far strip");
    pose_limit = pose_total;
    point_limit = 4;
    wait_answered(4, 20000, "far strip");
    point_limit = point_total;
    wait_answered(point_total, 20000, "far strip");
    wait_frame_end("far strip");
    cycles(50);
    check_core(LINE, 16'(marks[0]), "far strip");
    check_core(NEWEST_SAMPLE, 16'(marks[1]), "far strip");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name, "/"};
    load_case();
    set_phy();
    start_up();
    if (loaded) begin
      case (test_name)
        "workload": run_workload();
        "core_reset": run_core_reset();
        "capture_reset": run_capture_reset();
        "ring_reset": run_ring_reset();
        "camera_model": run_camera_model();
        "pose_table": run_pose_table();
        "window": run_window();
        "edges": run_edges();
        "restart": run_restart();
        "reorder": run_reorder();
        "ring": run_ring();
        "far_strip": run_far_strip();
        "rough_workload": run_rough_workload();
        default: fail({"no run named ", test_name});
      endcase
    end
    cycles(10);
    finish_run();
  end

endmodule
