// Core registers: the camera model and the read-only status counts

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Camera model, a gate for each register
  logic [3:0] model_clk;

  for (genvar k = 0; k < 4; k++) begin : gen_model
    clock_gate u_model_gate (
      .clk         (clk),
      .enable      ((write & (address == 3'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (model_clk[k])
    );
  end

  always_ff @(posedge model_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 16'd25600;
    end else begin
      rate <= write_data;
    end
  end

  always_ff @(posedge model_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      focal <= 16'd32768;
    end else begin
      focal <= write_data;
    end
  end

  always_ff @(posedge model_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      center <= 16'd16384;
    end else begin
      center <= write_data;
    end
  end

  always_ff @(posedge model_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sample0 <= 16'd0;
    end else begin
      sample0 <= write_data;
    end
  end

  // POSE_ERRORS, saturating
  logic errors_clk;

  clock_gate u_errors_gate (
    .clk         (clk),
    .enable      ((pose_error & (pose_errors != 16'hFFFF)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_errors <= '0;
    end else begin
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
