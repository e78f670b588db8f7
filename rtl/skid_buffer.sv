// Two-entry skid buffer with registered ready, valid and data

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign take      = in_valid & in_ready;
  assign main_free = out_ready | ~out_valid;
  assign main_load = main_free & (skid_valid | take);
  assign skid_load = ~main_free & take;

  // Occupancy
  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      out_valid_next  = skid_valid | take;
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
    if (flush) begin
      out_valid_next  = 1'b0;
      skid_valid_next = 1'b0;
    end
  end

  // The ready output is a register of its own, so it stays low through reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & allow;
    end
  end

  // Data banks
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
