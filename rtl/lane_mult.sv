// Signed 24 x 34 multiplier between an operand and a product register

module lane_mult (
  input  logic               operand_clk,
  input  logic               product_clk,
  input  logic               rst_n,
  input  logic signed [23:0] a,
  input  logic signed [33:0] b,
  output logic signed [57:0] product
);

  logic signed [23:0] a_q;
  logic signed [33:0] b_q;

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= a_q * b_q;
    end
  end

endmodule
