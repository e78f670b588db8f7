// Lane partition: finds each point's camera line by Newton iteration over its
// own pose tables, projects it to a column, fetches the 4 x 4 window there and
// resamples it. Results leave by tag, in any order.

module rect_lane #(
  parameter int NEWTON_MULTS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [71:0]  pt_data,
  input  logic [5:0]   pt_tag,
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [63:0]  pose_data,
  input  logic [7:0]   pose_index,
  input  logic         pose_table,
  input  logic         strip_restart,
  input  logic         cam_stopped,
  input  logic [15:0]  cfg_rate,
  input  logic [15:0]  cfg_focal,
  input  logic [15:0]  cfg_center,
  input  logic [15:0]  cfg_sample0,
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [19:0]  fetch_req_line,
  output logic [10:0]  fetch_req_col,
  input  logic         fetch_rsp_valid,
  input  logic         fetch_rsp_miss,
  input  logic [127:0] fetch_rsp_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic [5:0]   res_tag
);

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // control and camera model inputs
  logic        restart;
  logic        stopped;
  logic [15:0] rate;
  logic [15:0] focal;
  logic [15:0] center;
  logic [15:0] sample0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      stopped <= 1'b0;
    end else begin
      restart <= strip_restart;
      stopped <= cam_stopped;
    end
  end

  // The camera model changes only on a register write, so each of its registers
  // loads only when its port differs from it. A gate for each keeps the compare
  // short, since the ports arrive late.
  logic [3:0] camera_clk;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (cfg_rate != rate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (camera_clk[0])
  );

  clock_gate u_focal_gate (
    .clk         (clk),
    .enable      (cfg_focal != focal || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (camera_clk[1])
  );

  clock_gate u_center_gate (
    .clk         (clk),
    .enable      (cfg_center != center || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (camera_clk[2])
  );

  clock_gate u_sample0_gate (
    .clk         (clk),
    .enable      (cfg_sample0 != sample0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (camera_clk[3])
  );

  always_ff @(posedge camera_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= cfg_rate;
    end
  end

  always_ff @(posedge camera_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      focal <= '0;
    end else begin
      focal <= cfg_focal;
    end
  end

  always_ff @(posedge camera_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      center <= '0;
    end else begin
      center <= cfg_center;
    end
  end

  always_ff @(posedge camera_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= '0;
    end else begin
      sample0 <= cfg_sample0;
    end
  end

  // fetch return registers
  logic         response_valid;
  logic         response_miss;
  logic [127:0] response_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_miss  <= 1'b0;
    end else begin
      response_valid <= fetch_rsp_valid;
      response_miss  <= fetch_rsp_miss;
    end
  end

  lane_bank #(.WIDTH(128)) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fetch_rsp_valid),
    .d       (fetch_rsp_data),
    .q       (response_window)
  );

  // point queue
  logic        head_valid;
  logic        head_stop;
  logic [71:0] head_point;
  logic [5:0]  head_tag;
  logic        head_pop;

  lane_point_queue u_point_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .pt_tag     (pt_tag),
    .head_valid (head_valid),
    .head_stop  (head_stop),
    .head_point (head_point),
    .head_tag   (head_tag),
    .head_pop   (head_pop)
  );

  // pose tables
  logic               pose_hold;
  logic               read_issue;
  logic [7:0]         read_address;
  logic signed [17:0] newest;
  logic signed [18:0] oldest;
  logic signed [18:0] oldest_whole;
  logic               table_busy;
  logic [62:0]        position_word;
  logic [62:0]        attitude_word;

  lane_pose_table u_pose_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .cfg_sample0   (sample0),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_data     (pose_data),
    .pose_index    (pose_index),
    .pose_table    (pose_table),
    .pose_hold     (pose_hold),
    .read_issue    (read_issue),
    .read_address  (read_address),
    .newest        (newest),
    .oldest        (oldest),
    .oldest_whole  (oldest_whole),
    .table_busy    (table_busy),
    .position_word (position_word),
    .attitude_word (attitude_word)
  );

  // Newton engine and projection
  logic               divide_credit;
  logic               divide_reserve;
  logic               divide_valid;
  logic               divide_stop;
  logic signed [43:0] divide_numerator;
  logic signed [25:0] divide_denominator;
  logic [25:0]        divide_line;
  logic [5:0]         divide_tag;
  logic [1:0]         divide_count;
  logic               divide_unconverged;

  lane_newton #(
    .NEWTON_MULTS (NEWTON_MULTS)
  ) u_newton (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .restart            (restart),
    .cam_stopped        (stopped),
    .cfg_rate           (rate),
    .cfg_focal          (focal),
    .cfg_sample0        (sample0),
    .head_valid         (head_valid),
    .head_stop          (head_stop),
    .head_point         (head_point),
    .head_tag           (head_tag),
    .head_pop           (head_pop),
    .newest             (newest),
    .oldest             (oldest),
    .oldest_whole       (oldest_whole),
    .table_busy         (table_busy),
    .read_issue         (read_issue),
    .read_address       (read_address),
    .position_word      (position_word),
    .attitude_word      (attitude_word),
    .pose_hold          (pose_hold),
    .divide_credit      (divide_credit),
    .divide_reserve     (divide_reserve),
    .divide_valid       (divide_valid),
    .divide_stop        (divide_stop),
    .divide_numerator   (divide_numerator),
    .divide_denominator (divide_denominator),
    .divide_line        (divide_line),
    .divide_tag         (divide_tag),
    .divide_count       (divide_count),
    .divide_unconverged (divide_unconverged)
  );

  // divider
  logic        column_valid;
  logic        column_take;
  logic        column_stop;
  logic [16:0] column;
  logic        column_off;
  logic [25:0] column_line;
  logic [5:0]  column_tag;
  logic [1:0]  column_count;
  logic        column_unconverged;

  lane_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .cfg_center      (center),
    .credit          (divide_credit),
    .reserve         (divide_reserve),
    .in_valid        (divide_valid),
    .in_stop         (divide_stop),
    .in_numerator    (divide_numerator),
    .in_denominator  (divide_denominator),
    .in_line         (divide_line),
    .in_tag          (divide_tag),
    .in_count        (divide_count),
    .in_unconverged  (divide_unconverged),
    .out_valid       (column_valid),
    .out_take        (column_take),
    .out_stop        (column_stop),
    .out_column      (column),
    .out_off         (column_off),
    .out_line        (column_line),
    .out_tag         (column_tag),
    .out_count       (column_count),
    .out_unconverged (column_unconverged)
  );

  // fetch
  logic               result_credit;
  logic               credit_take;
  logic               stop_valid;
  logic [31:0]        stop_data;
  logic [5:0]         stop_tag;
  logic               stop_accept;
  logic               kernel_start;
  logic [15:0]        point_row;
  logic [5:0]         point_tag;
  logic [1:0]         point_count;
  logic               point_unconverged;
  logic               point_off;
  logic               point_restarted;
  logic [5:0]         fraction_x;
  logic [5:0]         fraction_y;

  lane_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .restart           (restart),
    .in_valid          (column_valid),
    .in_take           (column_take),
    .in_stop           (column_stop),
    .in_column         (column),
    .in_off            (column_off),
    .in_line           (column_line),
    .in_tag            (column_tag),
    .in_count          (column_count),
    .in_unconverged    (column_unconverged),
    .credit            (result_credit),
    .credit_take       (credit_take),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_line    (fetch_req_line),
    .fetch_req_col     (fetch_req_col),
    .response_valid    (response_valid),
    .stop_valid        (stop_valid),
    .stop_data         (stop_data),
    .stop_tag          (stop_tag),
    .stop_accept       (stop_accept),
    .kernel_start      (kernel_start),
    .fraction_x        (fraction_x),
    .fraction_y        (fraction_y),
    .point_row         (point_row),
    .point_tag         (point_tag),
    .point_count       (point_count),
    .point_unconverged (point_unconverged),
    .point_off         (point_off),
    .point_restarted   (point_restarted)
  );

  // kernel
  logic        kernel_valid;
  logic [31:0] kernel_data;
  logic [5:0]  kernel_tag;

  lane_kernel u_kernel (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (kernel_start),
    .miss              (response_miss),
    .window            (response_window),
    .fraction_x        (fraction_x),
    .fraction_y        (fraction_y),
    .point_row         (point_row),
    .point_tag         (point_tag),
    .point_count       (point_count),
    .point_unconverged (point_unconverged),
    .point_off         (point_off),
    .point_restarted   (point_restarted),
    .result_valid      (kernel_valid),
    .result_data       (kernel_data),
    .result_tag        (kernel_tag)
  );

  // result port
  lane_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .credit       (result_credit),
    .credit_take  (credit_take),
    .kernel_valid (kernel_valid),
    .kernel_data  (kernel_data),
    .kernel_tag   (kernel_tag),
    .stop_valid   (stop_valid),
    .stop_data    (stop_data),
    .stop_tag     (stop_tag),
    .stop_accept  (stop_accept),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_tag      (res_tag)
  );

endmodule
