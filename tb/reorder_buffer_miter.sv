// Miter of the reorder buffer and a mutated copy, for the unbounded proof

module reorder_buffer_miter (
  input logic             rst_n,
  input logic             scan_en,
  input logic [3:0]       res_valid,
  input logic [3:0][31:0] res_data,
  input logic [3:0][5:0]  res_tag,
  input logic             pix_ready
);

  logic        clk = 1'b0;
  logic        clk_before = 1'b0;
  logic        started = 1'b0;
  logic [3:0]  ready_original;
  logic [3:0]  ready_mutant;
  logic        free_original;
  logic        free_mutant;
  logic        valid_original;
  logic        valid_mutant;
  logic [31:0] pixel_original;
  logic [31:0] pixel_mutant;

  reorder_original u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_ready (ready_original),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .tag_free  (free_original),
    .pix_valid (valid_original),
    .pix_ready (pix_ready),
    .pix_data  (pixel_original)
  );

  reorder_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_ready (ready_mutant),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .tag_free  (free_mutant),
    .pix_valid (valid_mutant),
    .pix_ready (pix_ready),
    .pix_data  (pixel_mutant)
  );

  // Clock
  // Each step of the proof is half a clock period, so the gates' latches see
  // the low phase in which they follow their enables.
  always @($global_clock) begin
    clk        <= ~clk;
    clk_before <= clk;
    started    <= 1'b1;
  end

  // Inputs held through the period
  logic             scan_en_before;
  logic [3:0]       res_valid_before;
  logic [3:0][31:0] res_data_before;
  logic [3:0][5:0]  res_tag_before;
  logic             pix_ready_before;

  always @($global_clock) begin
    scan_en_before   <= scan_en;
    res_valid_before <= res_valid;
    res_data_before  <= res_data;
    res_tag_before   <= res_tag;
    pix_ready_before <= pix_ready;
  end

  // The inputs come from registers on the core clock and change only with its
  // rising edge. The core reset is left free in every step, which covers its
  // synchronizer's release just after an edge. Scan enable and the result tags
  // are free too, since the buffer never reads a tag's low two bits.
  logic rising;

  assign rising = clk & ~clk_before;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (!rising) begin
      assume (scan_en == scan_en_before);
      assume (res_valid == res_valid_before);
      assume (res_data == res_data_before);
      assume (res_tag == res_tag_before);
      assume (pix_ready == pix_ready_before);
    end
  end

  // Outputs
  always_comb begin
    assert (ready_original == ready_mutant);
    assert (free_original == free_mutant);
    assert (valid_original == valid_mutant);
    assert (pixel_original == pixel_mutant);
  end

endmodule
