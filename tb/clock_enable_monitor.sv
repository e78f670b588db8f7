// Enable and change activity of register groups that are to be clock gated

`timescale 1ns/1ps

// One instance watches COUNT groups of WIDTH bits, group n being value[n*WIDTH +: WIDTH],
// or bits n, n + COUNT, n + 2 COUNT and so on when INTERLEAVED is set. A group changes
// at an edge when any of its bits differs from the value before that edge, and the
// enable that governs the edge is the one of the cycle before it, or of the cycle
// before that when ENABLE_DELAY is set. EXACT groups must never change without it.
module clock_enable_monitor #(
  parameter string LEVEL        = "lane",
  parameter string GROUP        = "",
  parameter int    COUNT        = 1,
  parameter int    WIDTH        = 1,
  parameter bit    EXACT        = 1'b0,
  parameter bit    INTERLEAVED  = 1'b0,
  parameter bit    ENABLE_DELAY = 1'b0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [COUNT-1:0]       enable,
  input logic [COUNT*WIDTH-1:0] value
);

  logic [WIDTH-1:0] element [COUNT];

  for (genvar n = 0; n < COUNT; n++) begin : g_element
    for (genvar k = 0; k < WIDTH; k++) begin : g_bit
      assign element[n][k] = INTERLEAVED ? value[k*COUNT + n] : value[n*WIDTH + k];
    end
  end

  longint           cycle = 0;
  bit               running = 0;
  logic [WIDTH-1:0] last_value [COUNT];
  bit               last_enable [COUNT];
  bit               older_enable [COUNT];
  longint           cycles [COUNT];
  longint           enabled [COUNT];
  longint           changes [COUNT];
  longint           unenabled [COUNT];
  longint           first_miss [COUNT];

  initial begin
    for (int n = 0; n < COUNT; n++) begin
      cycles[n]       = 0;
      enabled[n]      = 0;
      changes[n]      = 0;
      unenabled[n]    = 0;
      first_miss[n]   = 0;
      last_enable[n]  = 0;
      older_enable[n] = 0;
    end
  end

  function automatic string name(int n);
    if (COUNT == 1)
      return {LEVEL, ".", GROUP};
    return $sformatf("%s.%s[%0d]", LEVEL, GROUP, n);
  endfunction

  // A cycle counts when the reset is released at both of its edges.
  always @(posedge clk) begin
    bit gate;
    bit changed;
    cycle++;
    for (int n = 0; n < COUNT; n++) begin
      if (running && rst_n === 1'b1) begin
        gate    = ENABLE_DELAY ? older_enable[n] : last_enable[n];
        changed = element[n] !== last_value[n];
        cycles[n]++;
        if (gate)
          enabled[n]++;
        if (changed)
          changes[n]++;
        if (changed && !gate) begin
          unenabled[n]++;
          if (EXACT && first_miss[n] == 0) begin
            first_miss[n] = cycle;
            $error("clock enable: %m, %s changed at cycle %0d without its enable (%h to %h)",
                   name(n), cycle, last_value[n], element[n]);
          end
        end
      end
      older_enable[n] = rst_n === 1'b1 && last_enable[n];
      last_enable[n]  = rst_n === 1'b1 && enable[n] === 1'b1;
      last_value[n]   = element[n];
    end
    running = rst_n === 1'b1;
  end

  final begin
    for (int n = 0; n < COUNT; n++) begin
      $display("FIGURE enable %s %0d %0d %0d %0d %s", name(n), cycles[n], enabled[n], changes[n],
               unenabled[n], EXACT ? "exact" : "dontcare");
      if (cycles[n] == 0)
        $error("clock enable: %m, %s saw no cycle out of reset", name(n));
      if (EXACT && unenabled[n] != 0)
        $error("clock enable: %m, %s changed %0d times without its enable, first at cycle %0d",
               name(n), unenabled[n], first_miss[n]);
    end
  end

endmodule

// The binds reach inside the design, so this file is compiled with the top's
// testbench only by its own check and is kept out of the sign-off bench.

// Newton engine
bind rect_lane clock_enable_monitor #(.GROUP("mult_operands"), .WIDTH(174)) u_enable_mult_operands (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_newton.issue_valid),
  .value  ({u_newton.g_mult[2].u_mult.a_q, u_newton.g_mult[2].u_mult.b_q,
            u_newton.g_mult[1].u_mult.a_q, u_newton.g_mult[1].u_mult.b_q,
            u_newton.g_mult[0].u_mult.a_q, u_newton.g_mult[0].u_mult.b_q})
);

bind rect_lane clock_enable_monitor #(.GROUP("mult_products"), .WIDTH(174)) u_enable_mult_products (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_newton.pipe_valid[0]),
  .value  ({u_newton.g_mult[2].u_mult.product, u_newton.g_mult[1].u_mult.product,
            u_newton.g_mult[0].u_mult.product})
);

// Line c loads at the first issue of a point and at the write-back of each step
// (SLOT_STEP, 4'd5 with three multipliers) unless the context is stopped.
bind rect_lane clock_enable_monitor #(.GROUP("newton_line"), .COUNT(4), .WIDTH(26), .EXACT(1'b1)) u_enable_newton_line (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({(u_newton.phase == 2'd3 && u_newton.check_go && u_newton.first_iteration)
              || (u_newton.back_context == 2'd3 && u_newton.back_slot == 4'd5
                  && !(u_newton.stopped[3] || u_newton.restart)),
            (u_newton.phase == 2'd2 && u_newton.check_go && u_newton.first_iteration)
              || (u_newton.back_context == 2'd2 && u_newton.back_slot == 4'd5
                  && !(u_newton.stopped[2] || u_newton.restart)),
            (u_newton.phase == 2'd1 && u_newton.check_go && u_newton.first_iteration)
              || (u_newton.back_context == 2'd1 && u_newton.back_slot == 4'd5
                  && !(u_newton.stopped[1] || u_newton.restart)),
            (u_newton.phase == 2'd0 && u_newton.check_go && u_newton.first_iteration)
              || (u_newton.back_context == 2'd0 && u_newton.back_slot == 4'd5
                  && !(u_newton.stopped[0] || u_newton.restart))}),
  .value  ({u_newton.line[3], u_newton.line[2], u_newton.line[1], u_newton.line[0]})
);

// Kernel
bind rect_lane clock_enable_monitor #(.GROUP("kernel_horizontal"), .WIDTH(81)) u_enable_kernel_horizontal (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_kernel.rows_active),
  .value  ({u_kernel.centre, u_kernel.term[0], u_kernel.term[1], u_kernel.term[2], u_kernel.horizontal_row})
);

bind rect_lane clock_enable_monitor #(.GROUP("kernel_sum"), .WIDTH(34)) u_enable_kernel_sum (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_kernel.horizontal_valid),
  .value  ({u_kernel.row_total, u_kernel.sum_weight, u_kernel.sum_row})
);

bind rect_lane clock_enable_monitor #(.GROUP("kernel_vertical"), .WIDTH(34)) u_enable_kernel_vertical (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_kernel.sum_valid),
  .value  ({u_kernel.weighted, u_kernel.vertical_row})
);

bind rect_lane clock_enable_monitor #(.GROUP("kernel_total"), .WIDTH(33), .EXACT(1'b1)) u_enable_kernel_total (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_kernel.vertical_valid),
  .value  (u_kernel.total)
);

bind rect_lane clock_enable_monitor #(.GROUP("kernel_result"), .WIDTH(38), .EXACT(1'b1)) u_enable_kernel_result (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_kernel.vertical_valid && u_kernel.vertical_row == 2'd3),
  .value  ({u_kernel.result_data, u_kernel.result_tag})
);

// Divider, with its states DIVIDE_RUN = 1 and DIVIDE_FINISH = 2
bind rect_lane clock_enable_monitor #(.GROUP("divider_work"), .WIDTH(48), .EXACT(1'b1)) u_enable_divider_work (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_divider.pop || u_divider.state == 2'd1),
  .value  ({u_divider.remainder, u_divider.quotient, u_divider.steps})
);

bind rect_lane clock_enable_monitor #(.GROUP("divider_result"), .WIDTH(53), .EXACT(1'b1)) u_enable_divider_result (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_divider.state == 2'd2 && (!u_divider.out_valid || u_divider.out_take)),
  .value  ({u_divider.out_column, u_divider.out_off, u_divider.out_line, u_divider.out_tag,
            u_divider.out_count, u_divider.out_unconverged})
);

// Fetch request, loaded in FETCH_READY = 1
bind rect_lane clock_enable_monitor #(.GROUP("fetch_request"), .WIDTH(31), .EXACT(1'b1)) u_enable_fetch_request (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_fetch.state == 3'd1 && u_fetch.credit && !(u_fetch.stop || u_fetch.restart)),
  .value  ({u_fetch.fetch_req_line, u_fetch.fetch_req_col})
);

// Pose table
bind rect_lane clock_enable_monitor #(.GROUP("pose_counts"), .WIDTH(58), .EXACT(1'b1)) u_enable_pose_counts (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_pose_table.restart || u_pose_table.write_now),
  .value  ({u_pose_table.newest, u_pose_table.oldest, u_pose_table.oldest_whole,
            u_pose_table.position_written, u_pose_table.attitude_written})
);

bind rect_lane clock_enable_monitor #(.GROUP("pose_pin"), .WIDTH(73)) u_enable_pose_pin (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (pose_ready && pose_valid),
  .value  (u_pose_table.u_pin.q)
);

// Point pins and result port
bind rect_lane clock_enable_monitor #(.GROUP("point_pin"), .WIDTH(78)) u_enable_point_pin (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (pt_ready && pt_valid),
  .value  (u_point_queue.word_pin)
);

bind rect_lane clock_enable_monitor #(.GROUP("result_port"), .WIDTH(38), .EXACT(1'b1)) u_enable_result_port (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_result.load),
  .value  ({u_result.res_data, u_result.res_tag})
);

// Camera model copies
bind rect_lane clock_enable_monitor #(.GROUP("camera_model"), .WIDTH(64), .EXACT(1'b1)) u_enable_camera_model (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({cfg_rate, cfg_focal, cfg_center, cfg_sample0} != {rate, focal, center, sample0}),
  .value  ({rate, focal, center, sample0})
);

// Reorder buffer. The landing registers follow the lanes' result ports, which
// change only with a valid result, so they are exact in the top alone.
bind reorder_buffer clock_enable_monitor #(.LEVEL("top"), .GROUP("reorder_landing"), .COUNT(4), .WIDTH(34),
                                           .EXACT(1'b1)) u_enable_reorder_landing (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (res_valid),
  .value  ({landed_word[3], landed_slot[3], landed_word[2], landed_slot[2],
            landed_word[1], landed_slot[1], landed_word[0], landed_slot[0]})
);

bind reorder_buffer clock_enable_monitor #(.LEVEL("top"), .GROUP("reorder_valid"), .COUNT(4), .WIDTH(16),
                                           .EXACT(1'b1), .INTERLEAVED(1'b1)) u_enable_reorder_valid (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({landed[3] || (tag_release && head[1:0] == 2'd3),
            landed[2] || (tag_release && head[1:0] == 2'd2),
            landed[1] || (tag_release && head[1:0] == 2'd1),
            landed[0] || (tag_release && head[1:0] == 2'd0)}),
  .value  (entry_valid)
);

bind reorder_buffer clock_enable_monitor #(.LEVEL("top"), .GROUP("reorder_head"), .WIDTH(70),
                                           .EXACT(1'b1)) u_enable_reorder_head (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (tag_release),
  .value  ({head, head_select})
);

// Fetch arbiter and the line cache's read pipeline
bind fetch_arbiter clock_enable_monitor #(.LEVEL("top"), .GROUP("arbiter_request"), .COUNT(4), .WIDTH(31),
                                          .EXACT(1'b1)) u_enable_arbiter_request (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (fetch_req_valid & fetch_req_ready),
  .value  ({line[3], column[3], line[2], column[2], line[1], column[1], line[0], column[0]})
);

bind fetch_arbiter clock_enable_monitor #(.LEVEL("top"), .GROUP("arbiter_grant"), .WIDTH(27)) u_enable_arbiter_grant (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (grant),
  .value  ({grant_miss, grant_lane, grant_rows, grant_columns})
);

bind line_cache clock_enable_monitor #(.LEVEL("top"), .GROUP("cache_bank_stage"), .WIDTH(26)) u_enable_cache_bank_stage (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (grant_valid),
  .value  ({bank_lane, bank_rows, bank_columns})
);

bind line_cache clock_enable_monitor #(.LEVEL("top"), .GROUP("cache_pair_stage"), .WIDTH(10)) u_enable_cache_pair_stage (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (bank_valid),
  .value  ({pair_lane, pair_rows})
);

// Row writer. The oldest line follows the position a cycle later.
bind row_writer clock_enable_monitor #(.LEVEL("top"), .GROUP("writer_position"), .WIDTH(54),
                                       .EXACT(1'b1)) u_enable_writer_position (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (write_valid),
  .value  ({writer_line, writer_words, first_line, strip_depth})
);

bind row_writer clock_enable_monitor #(.LEVEL("top"), .GROUP("writer_oldest"), .WIDTH(20), .EXACT(1'b1),
                                       .ENABLE_DELAY(1'b1)) u_enable_writer_oldest (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (write_valid),
  .value  (oldest_line)
);

// Core registers
bind core_regs clock_enable_monitor #(.LEVEL("top"), .GROUP("core_model"), .COUNT(4), .WIDTH(16),
                                      .EXACT(1'b1)) u_enable_core_model (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({write && address == 3'd3, write && address == 3'd2, write && address == 3'd1,
            write && address == 3'd0}),
  .value  ({sample0, center, focal, rate})
);

bind core_regs clock_enable_monitor #(.LEVEL("top"), .GROUP("core_pose_errors"), .WIDTH(16),
                                      .EXACT(1'b1)) u_enable_core_pose_errors (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (pose_error && pose_errors != 16'hFFFF),
  .value  (pose_errors)
);

// Pose broadcast
bind pose_broadcast clock_enable_monitor #(.LEVEL("top"), .GROUP("pose_newest"), .WIDTH(19),
                                           .EXACT(1'b1)) u_enable_pose_newest (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (restart || complete),
  .value  ({newest_sample, tables})
);
