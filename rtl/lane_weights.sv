// Cubic convolution weights of a 6-bit fraction, 1024 in all, as a table of constants

module lane_weights (
  input  logic [5:0]         fraction,
  output logic signed [11:0] weight [4]
);

  // W0 = -f^3 + 128 f^2 - 4096 f, W2 = -3 f^3 + 256 f^2 + 4096 f, W3 = f^3 - 64 f^2,
  // w_k = (W_k + 256) >>> 9, and w1 takes the rest of 1024
  function automatic logic [47:0] weights_of(input int f);
    logic signed [11:0] first;
    logic signed [11:0] second;
    logic signed [11:0] third;
    logic signed [11:0] fourth;
    first  = 12'((-f * f * f + 128 * f * f - 4096 * f + 256) >>> 9);
    third  = 12'((-3 * f * f * f + 256 * f * f + 4096 * f + 256) >>> 9);
    fourth = 12'((f * f * f - 64 * f * f + 256) >>> 9);
    second = 12'sd1024 - first - third - fourth;
    return {fourth, third, second, first};
  endfunction

  logic [47:0] row;

  always_comb begin
    row = '0;
    for (int f = 0; f < 64; f++) begin
      if (fraction == 6'(f)) begin
        row = weights_of(f);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      weight[k] = row[12*k +: 12];
    end
  end

endmodule
