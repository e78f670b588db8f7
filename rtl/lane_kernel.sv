// Cubic convolution of the fetched window: one row of the horizontal pass per
// cycle, each row sum then weighted and accumulated by the vertical pass.
// A window is read from the response register in the four cycles after its
// arrival, before the next response can replace it. Because the weights of a
// row add up to 1024, a row sum is taken as 1024 p1 plus three weighted
// differences to p1.

module lane_kernel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               miss,
  input  logic [127:0]       window,
  input  logic [5:0]         fraction_x,
  input  logic [5:0]         fraction_y,
  input  logic [15:0]        point_row,
  input  logic [5:0]         point_tag,
  input  logic [1:0]         point_count,
  input  logic               point_unconverged,
  input  logic               point_off,
  input  logic               point_restarted,
  output logic               result_valid,
  output logic [31:0]        result_data,
  output logic [5:0]         result_tag
);

  // per-point copies; the weights of the columns are looked up before the
  // copy, so that a row's products start from registers
  logic signed [11:0] column_weight [4];
  logic signed [11:0] row_weight [4];
  logic signed [11:0] weight_x [4];
  logic [47:0]        column_weights;
  logic [33:0]        point;
  logic [27:0]        info_out;
  logic               info_load;

  lane_weights u_columns (
    .fraction (fraction_x),
    .weight   (weight_x)
  );

  lane_bank #(.WIDTH(48)) u_column_weights (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start),
    .d       ({weight_x[3], weight_x[2], weight_x[1], weight_x[0]}),
    .q       (column_weights)
  );

  lane_bank #(.WIDTH(34)) u_point (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (start),
    .d       ({fraction_y, miss && point_restarted, miss, point_off, point_unconverged, point_count,
               point_row, point_tag}),
    .q       (point)
  );

  // Release 1.5: a point that did not converge is returned as a miss too, since its
  // line is not known to 1/64 line. Bit 26 of the point's copy becomes the result's
  // miss bit, which also clears the pixel.
  lane_bank #(.WIDTH(28)) u_info (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (info_load),
    .d       ({point[27], point[26] || point[24], point[25:0]}),
    .q       (info_out)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_weight[k] = column_weights[12*k +: 12];
    end
  end

  lane_weights u_rows (
    .fraction (point[33:28]),
    .weight   (row_weight)
  );

  // pipeline control
  logic       rows_active;
  logic [1:0] row;
  logic       horizontal_valid;
  logic [1:0] horizontal_row;
  logic       sum_valid;
  logic [1:0] sum_row;
  logic signed [11:0] sum_weight;
  logic       vertical_valid;
  logic [1:0] vertical_row;

  assign info_load = rows_active && row == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_active <= 1'b0;
      row         <= '0;
    end else if (start) begin
      rows_active <= 1'b1;
      row         <= '0;
    end else if (rows_active) begin
      row <= row + 2'd1;
      if (row == 2'd3) begin
        rows_active <= 1'b0;
      end
    end
  end

  // horizontal pass, one row per cycle
  logic [7:0]         pixel_at [4];
  logic signed [8:0]  difference [3];
  logic signed [18:0] centre;
  logic signed [19:0] term [3];
  logic signed [19:0] row_sum;
  logic signed [19:0] row_total;
  logic signed [31:0] weighted;
  logic signed [32:0] total;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pixel_at[k] = window[8*(4*row + k) +: 8];
    end
    difference[0] = $signed({1'b0, pixel_at[0]}) - $signed({1'b0, pixel_at[1]});
    difference[1] = $signed({1'b0, pixel_at[2]}) - $signed({1'b0, pixel_at[1]});
    difference[2] = $signed({1'b0, pixel_at[3]}) - $signed({1'b0, pixel_at[1]});
  end

  // Each stage loads only behind a valid row, since nothing reads it otherwise.
  logic horizontal_clk;
  logic sum_clk;
  logic vertical_clk;
  logic total_clk;
  logic result_clk;
  logic result_load;

  clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (rows_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre         <= '0;
      term[0]        <= '0;
      term[1]        <= '0;
      term[2]        <= '0;
      horizontal_row <= '0;
    end else begin
      centre         <= $signed({1'b0, pixel_at[1], 10'd0});
      term[0]        <= 20'(difference[0]) * 20'(column_weight[0]);
      term[1]        <= 20'(difference[1]) * 20'(column_weight[2]);
      term[2]        <= 20'(difference[2]) * 20'(column_weight[3]);
      horizontal_row <= row;
    end
  end

  assign row_sum = 20'(centre) + term[0] + term[1] + term[2];

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (horizontal_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_total  <= '0;
      sum_weight <= '0;
      sum_row    <= '0;
    end else begin
      row_total  <= row_sum;
      sum_weight <= row_weight[horizontal_row];
      sum_row    <= horizontal_row;
    end
  end

  // vertical pass
  clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (sum_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted     <= '0;
      vertical_row <= '0;
    end else begin
      weighted     <= row_total * sum_weight;
      vertical_row <= sum_row;
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
      sum_valid        <= 1'b0;
      vertical_valid   <= 1'b0;
      result_valid     <= 1'b0;
    end else begin
      horizontal_valid <= rows_active;
      sum_valid        <= horizontal_valid;
      vertical_valid   <= sum_valid;
      result_valid     <= result_load;
    end
  end

  logic signed [32:0] sum_next;
  logic signed [13:0] scaled;
  logic [7:0]         pixel;

  assign sum_next = (vertical_row == 2'd0) ? 33'(weighted) : total + 33'(weighted);
  assign scaled   = 14'((sum_next + 33'sd524288) >>> 20);
  assign pixel    = scaled < 14'sd0 ? 8'd0 : scaled > 14'sd255 ? 8'd255 : scaled[7:0];

  assign result_load = vertical_valid && vertical_row == 2'd3;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (vertical_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= sum_next;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
      result_tag  <= '0;
    end else begin
      result_data <= {info_out[21:6], 2'b00, info_out[23:22], info_out[27], info_out[25],
                      info_out[24], info_out[26], info_out[26] ? 8'd0 : pixel};
      result_tag  <= info_out[5:0];
    end
  end

  // The window and the weights are reused only after the rows are done.
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !rows_active && !horizontal_valid);

endmodule
