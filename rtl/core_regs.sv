// Core registers: the camera model and the read-only status counts

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [2:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        pose_error,
  input  logic [15:0] writer_line,
  input  logic [15:0] newest_sample,
  output logic [15:0] rate,
  output logic [15:0] focal,
  output logic [15:0] center,
  output logic [15:0] sample0
);

  logic [15:0] pose_errors;

  // Camera model
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate    <= 16'd25600;
      focal   <= 16'd32768;
      center  <= 16'd16384;
      sample0 <= 16'd0;
    end else if (write) begin
      case (address)
        3'd0:    rate    <= write_data;
        3'd1:    focal   <= write_data;
        3'd2:    center  <= write_data;
        3'd3:    sample0 <= write_data;
        default: ;
      endcase
    end
  end

  // POSE_ERRORS, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_errors <= '0;
    end else if (pose_error & (pose_errors != 16'hFFFF)) begin
      pose_errors <= pose_errors + 16'd1;
    end
  end

  // Read select
  always_comb begin
    case (address)
      3'd0:    read_data = rate;
      3'd1:    read_data = focal;
      3'd2:    read_data = center;
      3'd3:    read_data = sample0;
      3'd4:    read_data = pose_errors;
      3'd5:    read_data = writer_line;
      3'd6:    read_data = newest_sample;
      default: read_data = '0;
    endcase
  end

endmodule
