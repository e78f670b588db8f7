// Row order of the window and its return to the lanes

module fetch_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic         pair_miss,
  input  logic [1:0]   pair_lane,
  input  logic [7:0]   pair_rows,
  input  logic [127:0] pair_data,
  output logic [3:0]   fetch_rsp_valid,
  output logic [3:0]   fetch_rsp_miss,
  output logic [511:0] fetch_rsp_data
);

  logic [127:0] window_next;
  logic [127:0] window;
  logic         window_clk;

  // Window row k comes from the row group of line R - 1 + k
  for (genvar k = 0; k < 4; k++) begin : g_row
    assign window_next[32*k +: 32] = pair_data[32*pair_rows[2*k +: 2] +: 32];
  end

  // One window register drives the data of all four lanes, because a lane
  // takes the data only in the cycle in which its own valid is high.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (pair_valid & ~pair_miss),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_next;
    end
  end

  assign fetch_rsp_data = {4{window}};

  // Valid and miss, one lane at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_rsp_valid <= '0;
      fetch_rsp_miss  <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fetch_rsp_valid[lane] <= pair_valid & (pair_lane == 2'(lane));
        fetch_rsp_miss[lane]  <= pair_valid & pair_miss & (pair_lane == 2'(lane));
      end
    end
  end

endmodule
