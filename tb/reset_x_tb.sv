// Four-state run of the top from power-up: no control output unknown after each reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_NS = 400.0;
  localparam realtime POWER_UP_IDLE_NS = 20000.0;
  localparam realtime IDLE_NS = 6000.0;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #4.3475 clk = ~clk;

  initial begin
    #7.0;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Design, with every input idle at a defined value and the resets unknown at power-up
  logic        rst_n = 1'bx;
  logic        cam_rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  wire         gp_ready;
  wire         pix_valid;
  wire  [31:0] pix_data;
  wire         pose_ready;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [11:0] scan_out;

  gatun_rect dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cam_rst_n      (cam_rst_n),
    .gp_valid       (1'b0),
    .gp_ready       (gp_ready),
    .gp_data        (72'd0),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b1),
    .pix_data       (pix_data),
    .pose_valid     (1'b0),
    .pose_ready     (pose_ready),
    .pose_data      (64'd0),
    .pose_index     (8'd0),
    .pose_table     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Output classes
  // The valid/ready handshakes and scan_out are controls and must be known at
  // every sample. pix_data and ring_out_data are data, which may be unknown
  // while their valid is low.
  string phase = "power-up";
  bit judging = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  string first_unknown = "";

  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(gp_ready))
      found = {found, $sformatf(" gp_ready=%b", gp_ready)};
    if ($isunknown(pix_valid))
      found = {found, $sformatf(" pix_valid=%b", pix_valid)};
    if ($isunknown(pose_ready))
      found = {found, $sformatf(" pose_ready=%b", pose_ready)};
    if ($isunknown(ring_out_valid))
      found = {found, $sformatf(" ring_out_valid=%b", ring_out_valid)};
    if ($isunknown(scan_out))
      found = {found, $sformatf(" scan_out=%b", scan_out)};
    if (pix_valid === 1'b1 && $isunknown(pix_data))
      found = {found, $sformatf(" pix_data=%h with pix_valid high", pix_data)};
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      found = {found, $sformatf(" ring_out_data=%h with ring_out_valid high", ring_out_data)};
    return found;
  endfunction

  function automatic string levels();
    return $sformatf("gp_ready %b, pix_valid %b, pose_ready %b, ring_out_valid %b, scan_out %h",
                     gp_ready, pix_valid, pose_ready, ring_out_valid, scan_out);
  endfunction

  task automatic sample();
    string found;
    if (!judging)
      return;
    samples++;
    found = unknown_outputs();
    if (found != "") begin
      unknown_samples++;
      if (first_unknown == "")
        first_unknown = $sformatf("at %0.1f ns:%s", $realtime, found);
    end
  endtask

  always @(negedge clk)
    sample();

  always @(negedge ring_clk)
    sample();

  // Phases
  int passed = 0;
  int failed = 0;

  task automatic judge_phase(realtime released_ns);
    if (unknown_samples == 0) begin
      passed++;
      $display("xcheck: %s: %0d samples from the reset's third edge to %0.0f ns after release, none unknown (%s)",
               phase, samples, $realtime - released_ns, levels());
    end else begin
      failed++;
      $display("xcheck: %s: %0d of %0d samples with unknown outputs, first %s",
               phase, unknown_samples, samples, first_unknown);
    end
    samples = 0;
    unknown_samples = 0;
    first_unknown = "";
  endtask

  // The reset is judged from three edges of the slowest clock after it is
  // asserted, so that the synchronizers and outputs have had their clocks.
  task automatic reset_phase(string name, bit core, bit capture, bit ring, realtime idle_ns);
    realtime released_ns;
    phase = name;
    if (core)
      rst_n = 1'b0;
    if (capture)
      cam_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    judging = 1'b1;
    #(RESET_NS);
    if (core)
      rst_n = 1'b1;
    if (capture)
      cam_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
    released_ns = $realtime;
    #(idle_ns);
    judge_phase(released_ns);
  endtask

  initial begin
    $display("xcheck: controls gp_ready, pix_valid, pose_ready, ring_out_valid, scan_out[11:0]");
    $display("xcheck: data judged only while valid: pix_data (pix_valid), ring_out_data (ring_out_valid)");
    // The resets leave X before the first clock edge, so that no clocked
    // assertion of the design samples an unknown reset.
    #1.0;
    reset_phase("power-up, all three resets", 1'b1, 1'b1, 1'b1, POWER_UP_IDLE_NS);
    reset_phase("rst_n alone", 1'b1, 1'b0, 1'b0, IDLE_NS);
    reset_phase("cam_rst_n alone", 1'b0, 1'b1, 1'b0, IDLE_NS);
    reset_phase("ring_rst_n alone", 1'b0, 1'b0, 1'b1, IDLE_NS);
    reset_phase("all three again", 1'b1, 1'b1, 1'b1, IDLE_NS);
    $display("xcheck: %0.0f ns simulated, clk 8.695 ns, ring_clk 50 ns", $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("xcheck: a control output of the top was unknown after %0d of %0d resets", failed, passed + failed);
    $finish;
  end

endmodule
