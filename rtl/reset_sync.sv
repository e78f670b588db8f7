// Reset synchronizer: asserts at once, releases after two clocks.
// In test mode the raw reset passes straight through so that scan controls it.

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n = test_mode ? arst_n : released;

endmodule
