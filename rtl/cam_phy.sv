// Camera receiver PHY, a black box; its supplies are in its abstract only

module cam_phy (
  output logic        rx_clk,
  output logic [15:0] rx_data,
  output logic        rx_line_valid,
  output logic        rx_frame_valid,
  input  logic        enable,
  input  logic [7:0]  trim
);

endmodule
