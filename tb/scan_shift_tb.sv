// Scan shift through every chain of a routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int LEAD_BITS = 16;
  localparam int PATTERN_BITS = 8 + 64 + 64 + 128;
  localparam int CYCLE_LIMIT = 16384;

  // Tester
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire        gp_ready;
  wire        pix_valid;
  wire [31:0] pix_data;
  wire        pose_ready;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;

  // The resets stay released for the whole shift, as the shift mode's constraints hold them.
  gatun_rect dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cam_rst_n      (1'b1),
    .gp_valid       (1'b0),
    .gp_ready       (gp_ready),
    .gp_data        (72'd0),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b0),
    .pix_data       (pix_data),
    .pose_valid     (1'b0),
    .pose_ready     (pose_ready),
    .pose_data      (64'd0),
    .pose_index     (8'd0),
    .pose_table     (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wire         pt_ready;
  wire         pose_ready;
  wire         fetch_req_valid;
  wire [19:0]  fetch_req_line;
  wire [10:0]  fetch_req_col;
  wire         res_valid;
  wire [31:0]  res_data;
  wire [5:0]   res_tag;

  rect_lane dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pt_valid        (1'b0),
    .pt_ready        (pt_ready),
    .pt_data         (72'd0),
    .pt_tag          (6'd0),
    .pose_valid      (1'b0),
    .pose_ready      (pose_ready),
    .pose_data       (64'd0),
    .pose_index      (8'd0),
    .pose_table      (1'b0),
    .strip_restart   (1'b0),
    .cam_stopped     (1'b0),
    .cfg_rate        (16'd0),
    .cfg_focal       (16'd0),
    .cfg_center      (16'd0),
    .cfg_sample0     (16'd0),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (1'b0),
    .fetch_req_line  (fetch_req_line),
    .fetch_req_col   (fetch_req_col),
    .fetch_rsp_valid (1'b0),
    .fetch_rsp_miss  (1'b0),
    .fetch_rsp_data  (128'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_data        (res_data),
    .res_tag         (res_tag)
  );
`endif

  // Flops per chain, as traced in the netlist (-1 where the trace failed)
  int expected [CHAINS];
  int search_cycles;

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int flops;
    int longest = 0;
    for (int index = 0; index < CHAINS; index++)
      expected[index] = -2;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE with the chains traced in the netlist");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read %s", path);
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "scan: %s names chain %0d, which the design does not have", path, chain);
      expected[chain] = flops;
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (expected[index] == -2)
        $fatal(1, "scan: %s has no line for chain %0d", path, index);
    search_cycles = (longest > 0) ? longest + 256 : 8192;
  endtask

  // Pattern
  // The chain's number comes first, so that two chains of one length cannot pass
  // for each other, then a walking one, a walking zero and 0011 repeated.
  function automatic logic pattern_bit(int chain, int position);
    int byte_index;
    int bit_index;
    if (position < 8)
      return chain[7 - position];
    position -= 8;
    byte_index = position / 8;
    bit_index = position % 8;
    if (position < 64)
      return bit_index == (byte_index + chain) % 8;
    if (position < 128)
      return bit_index != (byte_index + chain) % 8;
    position -= 128;
    return position % 4 >= 2;
  endfunction

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < LEAD_BITS || cycle >= LEAD_BITS + PATTERN_BITS)
      return 1'b0;
    return pattern_bit(chain, cycle - LEAD_BITS);
  endfunction

  // Shift
  // scan_in changes while clk is low and scan_out is strobed at the same point,
  // just ahead of the rising edge. The falling-edge flops at the head of the
  // capture chain then take each bit half a cycle after the first rising-edge
  // flop would, and a chain of N flops delivers a bit N cycles after it is applied.
  logic [CHAINS-1:0] observed [CYCLE_LIMIT];
  int total_cycles;

  task automatic shift();
    total_cycles = LEAD_BITS + PATTERN_BITS + search_cycles;
    if (total_cycles > CYCLE_LIMIT)
      $fatal(1, "scan: %0d shift cycles exceed the bench's limit of %0d", total_cycles, CYCLE_LIMIT);
    #30.0;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #10.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #20.0;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10.0;
    end
  endtask

  // Judge
  // A chain's first known output starts its flush. The first change after it
  // gives the delay, and every later bit must then match the applied stream at
  // that delay, in polarity.
  task automatic judge(int chain, output string problem, output int cycles);
    int first_known = -1;
    int first_change = -1;
    int first_one = -1;
    logic settled;
    logic inverted;
    logic wanted;
    problem = "";
    cycles = -1;

    for (int cycle = 0; cycle < total_cycles; cycle++)
      if (!$isunknown(observed[cycle][chain])) begin
        first_known = cycle;
        break;
      end
    if (first_known < 0) begin
      problem = "scan_out stays unknown";
      return;
    end

    settled = observed[first_known][chain];
    for (int cycle = first_known + 1; cycle < total_cycles; cycle++)
      if (observed[cycle][chain] !== settled) begin
        first_change = cycle;
        break;
      end
    if (first_change < 0) begin
      problem = $sformatf("scan_out stays at %b from shift cycle %0d", settled, first_known);
      return;
    end
    if ($isunknown(observed[first_change][chain])) begin
      problem = $sformatf("scan_out is unknown at shift cycle %0d, after the flush", first_change);
      return;
    end

    for (int cycle = 0; cycle < total_cycles; cycle++)
      if (stream_bit(chain, cycle) == 1'b1) begin
        first_one = cycle;
        break;
      end
    cycles = first_change - first_one;
    if (cycles < 0) begin
      problem = $sformatf("scan_out changes at shift cycle %0d, before the pattern can reach it", first_change);
      return;
    end

    inverted = settled;
    for (int cycle = cycles; cycle < total_cycles; cycle++) begin
      wanted = stream_bit(chain, cycle - cycles) ^ inverted;
      if (observed[cycle][chain] !== wanted) begin
        problem = $sformatf("scan_out is %b at shift cycle %0d, where bit %0d applied %0d cycles earlier gives %b",
                            observed[cycle][chain], cycle, cycle - cycles, cycles, wanted);
        return;
      end
    end
    if (inverted)
      problem = "the stream comes out inverted";
    else if (expected[chain] < 0)
      problem = "the netlist trace found no whole chain";
    else if (cycles != expected[chain])
      problem = $sformatf("the chain takes %0d shift cycles, not one per flop", cycles);
  endtask

  initial begin
    int passed;
    int failed;
    int cycles;
    string problem;

    passed = 0;
    failed = 0;
    read_expected();
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain, problem, cycles);
      if (problem == "") begin
        passed++;
        $display("scan: chain %0d shifts through in %0d cycles, %0d flops in the netlist: pass",
                 chain, cycles, expected[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d (%0d flops in the netlist, %0d shift cycles measured): %s",
                 chain, expected[chain], cycles, problem);
      end
    end
    $display("scan: %0d shift cycles of 40 ns, %0d-bit pattern", total_cycles, PATTERN_BITS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
