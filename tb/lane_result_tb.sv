// Lane alone, with a result sink that raises res_ready only after res_valid

`timescale 1ns/1ps

module lane_result_tb;

  localparam int POINTS = 3;

  // Clock
  real period_ns = 8.695;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         pt_valid = 1'b0;
  logic         pt_ready;
  logic [71:0]  pt_data = '0;
  logic [5:0]   pt_tag = '0;
  logic         pose_ready;
  logic         fetch_req_valid;
  logic [19:0]  fetch_req_line;
  logic [10:0]  fetch_req_col;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic [5:0]   res_tag;
  logic [1:0]   scan_out;

  // The camera is stopped and no pose sample is written, so every point waits
  // for its first sample and ends stopped without a fetch.
  rect_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_data         (pt_data),
    .pt_tag          (pt_tag),
    .pose_valid      (1'b0),
    .pose_ready      (pose_ready),
    .pose_data       (64'd0),
    .pose_index      (8'd0),
    .pose_table      (1'b0),
    .strip_restart   (1'b0),
    .cam_stopped     (1'b1),
    .cfg_rate        (16'd25600),
    .cfg_focal       (16'd32768),
    .cfg_center      (16'd16384),
    .cfg_sample0     (16'd0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (1'b1),
    .fetch_req_line  (fetch_req_line),
    .fetch_req_col   (fetch_req_col),
    .fetch_rsp_valid (1'b0),
    .fetch_rsp_miss  (1'b0),
    .fetch_rsp_data  (128'd0),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_tag         (res_tag)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s", message);
  endtask

  // Watchdog
  initial begin
    #(20000.0 * period_ns);
    $display("BENCH FAIL: watchdog at %0.1f us, %0d errors before", $realtime / 1000.0, errors);
    $finish;
  end

  // Points, offered as the dealer offers them: one cycle, then a cycle to see pt_ready
  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int point = 0; point < POINTS; point++) begin
      do begin
        @(negedge clk);
      end while (pt_ready !== 1'b1);
      pt_valid = 1'b1;
      pt_data  = {24'(100 * point), 24'd0, 24'(2000 + 64 * point)};
      pt_tag   = 6'(4 * point);
      @(negedge clk);
      pt_valid = 1'b0;
    end
  end

  // Sink
  // res_ready rises only once res_valid has been high for a cycle, and falls after
  // each transfer, so a lane whose res_valid waits for res_ready never answers.
  bit taken [POINTS];
  int answered = 0;
  int waited;

  initial begin
    @(posedge rst_n);
    while (answered < POINTS) begin
      waited = 0;
      while (res_valid !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("no result after %0d cycles with res_ready low, %0d of %0d answered", waited, answered, POINTS));
          $display("BENCH FAIL");
          $finish;
        end
      end
      @(negedge clk);
      if (res_valid !== 1'b1)
        fail("res_valid fell with res_ready low");
      res_ready = 1'b1;
      @(posedge clk);
      if (res_tag[1:0] != 2'd0 || res_tag / 4 >= POINTS || taken[res_tag / 4])
        fail($sformatf("result with tag %0d, not one of the points' tags or taken twice", res_tag));
      else
        taken[res_tag / 4] = 1'b1;
      if (res_data[11:8] !== 4'b1001 || res_data[7:0] !== 8'd0)
        fail($sformatf("tag %0d: result %08h, not stopped (bits 8 and 11, pixel 0)", res_tag, res_data));
      $display("lane result: tag %0d, %08h, after %0d cycles with res_ready low", res_tag, res_data, waited + 1);
      answered++;
      @(negedge clk);
      res_ready = 1'b0;
    end
    repeat (20) @(negedge clk);
    if (res_valid !== 1'b0)
      fail("res_valid high with no point left");
    $display("%0d of %0d points answered, %0d errors", answered, POINTS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
