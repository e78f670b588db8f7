// Miter of the point queue and a mutated copy, for the unbounded proof

module point_queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        restart,
  input logic        pt_valid,
  input logic [71:0] pt_data,
  input logic [5:0]  pt_tag,
  input logic        pop_request
);

  logic        ready_original;
  logic        ready_mutant;
  logic        valid_original;
  logic        valid_mutant;
  logic        stop_original;
  logic        stop_mutant;
  logic [71:0] point_original;
  logic [71:0] point_mutant;
  logic [5:0]  tag_original;
  logic [5:0]  tag_mutant;

  // The Newton engine pops only a valid head, so each copy pops its own.
  queue_original u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (restart),
    .pt_valid   (pt_valid),
    .pt_ready   (ready_original),
    .pt_data    (pt_data),
    .pt_tag     (pt_tag),
    .head_valid (valid_original),
    .head_stop  (stop_original),
    .head_point (point_original),
    .head_tag   (tag_original),
    .head_pop   (valid_original && pop_request)
  );

  queue_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .restart    (restart),
    .pt_valid   (pt_valid),
    .pt_ready   (ready_mutant),
    .pt_data    (pt_data),
    .pt_tag     (pt_tag),
    .head_valid (valid_mutant),
    .head_stop  (stop_mutant),
    .head_point (point_mutant),
    .head_tag   (tag_mutant),
    .head_pop   (valid_mutant && pop_request)
  );

  // Both start in reset, and the reset may come again at any time.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The engine reads the head's point, tag and stop flag only in the cycle
  // that pops it, so they are compared only while the head is valid.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (ready_original == ready_mutant);
    assert (valid_original == valid_mutant);
    if (valid_original) begin
      assert (stop_original == stop_mutant);
      assert (point_original == point_mutant);
      assert (tag_original == tag_mutant);
    end
  end

endmodule
