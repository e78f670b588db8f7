// PHY outputs registered on the falling edge of the capture clock

module cam_capture (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_line_valid,
  input  logic        rx_frame_valid,
  output logic [15:0] pair_data,
  output logic        line_valid,
  output logic        frame_valid,
  output logic        line_valid_before,
  output logic        frame_valid_before
);

  // The PHY changes its outputs 1.0 to 4.0 ns after the rising edge, so the
  // falling edge samples them with about 16 ns of margin on either side.
  // These flops must stay at the head of the capture scan chain.
  always_ff @(negedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      pair_data <= '0;
    end else begin
      pair_data <= rx_data;
    end
  end

  // The two valids have no reset and keep sampling through a capture reset.
  // A frame that rises in the first cycle after the reset is then seen with
  // its valid low in the cycle before and is taken, while one that rose
  // during the reset is not.
  always_ff @(negedge cam_clk) begin
    line_valid  <= rx_line_valid;
    frame_valid <= rx_frame_valid;
  end

  // Valids of the cycle before, for the packer's edges
  always_ff @(negedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      line_valid_before  <= 1'b1;
      frame_valid_before <= 1'b1;
    end else begin
      line_valid_before  <= line_valid;
      frame_valid_before <= frame_valid;
    end
  end

endmodule
