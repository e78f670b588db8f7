// Point dealer. Every accepted ground point takes the next of 64 result tags, and
// point j goes to lane j mod 4, so the lane is the tag's low two bits. The port
// closes while all 64 tags are out or a camera-model write waits for the drain.
// Each lane has an output slot at the spine that offers its point for one cycle
// and checks the lane's ready, registered on our side, in the next, so a point
// can never be taken twice.

module point_dealer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gp_valid,
  output logic             gp_ready,
  input  logic [71:0]      gp_data,
  input  logic             hold,
  input  logic             tag_release,
  output logic             drained,
  output logic [3:0]       pt_valid,
  input  logic [3:0]       pt_ready,
  output logic [3:0][71:0] pt_data,
  output logic [3:0][5:0]  pt_tag
);

  logic [6:0]  outstanding;
  logic [6:0]  outstanding_next;
  logic        allow;
  logic        point_valid;
  logic        point_ready;
  logic [71:0] point_data;
  logic [5:0]  next_tag;
  logic [1:0]  lane;
  logic        deal;
  logic [3:0]  slot_free;
  logic [3:0]  offer;
  logic [3:0]  check;
  logic [3:0]  full;
  logic [3:0]  lane_ready;

  // Tag count
  assign outstanding_next = outstanding + 7'(gp_valid & gp_ready) - 7'(tag_release);
  assign allow            = (outstanding_next < 7'd64) & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  assign drained = (outstanding == 7'd0) & ~gp_ready;

  // Port
  skid_buffer #(.WIDTH(72)) u_gp_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (allow),
    .flush     (1'b0),
    .in_valid  (gp_valid),
    .in_ready  (gp_ready),
    .in_data   (gp_data),
    .out_valid (point_valid),
    .out_ready (point_ready),
    .out_data  (point_data)
  );

  // Round robin
  assign lane        = next_tag[1:0];
  assign point_ready = slot_free[lane];
  assign deal        = point_valid & point_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag <= '0;
    end else if (deal) begin
      next_tag <= next_tag + 6'd1;
    end
  end

  // Lane slots
  for (genvar n = 0; n < 4; n++) begin : gen_slot
    logic        load;
    logic        slot_clk;
    logic [71:0] slot_data;
    logic [3:0]  tag_high;

    assign load         = deal & (lane == 2'(n));
    assign slot_free[n] = ~full[n] | (check[n] & lane_ready[n]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_ready[n] <= 1'b0;
        full[n]       <= 1'b0;
        offer[n]      <= 1'b0;
        check[n]      <= 1'b0;
      end else begin
        lane_ready[n] <= pt_ready[n];
        if (load) begin
          full[n]  <= 1'b1;
          offer[n] <= 1'b1;
          check[n] <= 1'b0;
        end else if (offer[n]) begin
          offer[n] <= 1'b0;
          check[n] <= 1'b1;
        end else if (check[n]) begin
          check[n] <= 1'b0;
          if (lane_ready[n]) begin
            full[n] <= 1'b0;
          end else begin
            offer[n] <= 1'b1;
          end
        end
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_data <= '0;
        tag_high  <= '0;
      end else begin
        slot_data <= point_data;
        tag_high  <= next_tag[5:2];
      end
    end

    assign pt_valid[n] = offer[n];
    assign pt_data[n]  = slot_data;
    assign pt_tag[n]   = {tag_high, 2'(n)};
  end

  // Checks
  outstanding_in_range : assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 7'd64);

endmodule
