// Reset register stage at a lane's pins
// The core reset is asserted here at once from the port and released one clock
// after the core synchronizer's output, so the wire from that synchronizer to a
// distant lane is a whole-cycle path between registers. In test mode the port
// passes straight through, as in the synchronizer, so that scan controls it.

module reset_stage (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic release_n,
  output logic rst_n
);

  logic held_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= release_n;
    end
  end

  assign rst_n = test_mode ? arst_n : held_n;

endmodule
