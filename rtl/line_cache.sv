// Line cache of four row groups, with the read pipeline beside them

module line_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   bank_enable,
  input  logic         bank_write,
  input  logic [71:0]  bank_addr,
  input  logic [63:0]  write_data,
  input  logic         grant_valid,
  input  logic         grant_miss,
  input  logic [1:0]   grant_lane,
  input  logic [7:0]   grant_rows,
  input  logic [15:0]  grant_columns,
  output logic         pair_valid,
  output logic         pair_miss,
  output logic [1:0]   pair_lane,
  output logic [7:0]   pair_rows,
  output logic [127:0] pair_data
);

  logic        bank_valid;
  logic        bank_miss;
  logic [1:0]  bank_lane;
  logic [7:0]  bank_rows;
  logic [15:0] bank_columns;

  for (genvar group = 0; group < 4; group++) begin : g_pair
    cache_pair u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .enable      (bank_enable[2*group +: 2]),
      .write       (bank_write),
      .addr        (bank_addr[18*group +: 18]),
      .write_data  (write_data),
      .load_banks  (grant_valid & ~grant_miss),
      .load_pixels (bank_valid & ~bank_miss),
      .columns     (bank_columns),
      .pixels      (pair_data[32*group +: 32])
    );
  end

  // Read pipeline beside the banks and the pixels
  // Lane, rows and columns are read only behind their stage's valid.
  logic bank_clk;
  logic pair_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      bank_miss  <= 1'b0;
      pair_valid <= 1'b0;
      pair_miss  <= 1'b0;
    end else begin
      bank_valid <= grant_valid;
      bank_miss  <= grant_miss;
      pair_valid <= bank_valid;
      pair_miss  <= bank_miss;
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (grant_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_lane    <= '0;
      bank_rows    <= '0;
      bank_columns <= '0;
    end else begin
      bank_lane    <= grant_lane;
      bank_rows    <= grant_rows;
      bank_columns <= grant_columns;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (bank_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_lane <= '0;
      pair_rows <= '0;
    end else begin
      pair_lane <= bank_lane;
      pair_rows <= bank_rows;
    end
  end

endmodule
