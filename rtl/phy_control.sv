// PHY enable and trim registers of the register ring

module phy_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       enable_write,
  input  logic       trim_write,
  input  logic       enable_data,
  input  logic [7:0] trim_data,
  output logic       phy_enable,
  output logic       phy_enable_pin,
  output logic [7:0] phy_trim,
  output logic [7:0] phy_trim_pin
);

  logic       trim_hold_n;
  logic       trim_delay_rst_n;
  logic       trim_rst_n;
  logic [7:0] trim_next;
  logic       enable_stays_low;

  // Enable clears at once with the ring reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_enable <= 1'b0;
    end else if (enable_write) begin
      phy_enable <= enable_data;
    end
  end

  assign phy_enable_pin = phy_enable & ~test_mode;

  // Trim reset, two ring clocks late
  // The delay synchronizer is held at 1 while the ring runs and starts counting
  // when the ring reset asserts, so trim clears two clocks after enable has. Its
  // own reset is off in test mode, where the ring reset reaches trim directly.
  assign trim_delay_rst_n = test_mode | ~rst_n;

  sync_2ff #(.RESET_VALUE(1'b1)) u_trim_delay (
    .clk   (clk),
    .rst_n (trim_delay_rst_n),
    .d     (1'b0),
    .q     (trim_hold_n)
  );

  assign trim_rst_n = test_mode ? rst_n : trim_hold_n;

  always_ff @(posedge clk or negedge trim_rst_n) begin
    if (!trim_rst_n) begin
      phy_trim <= '0;
    end else if (trim_write) begin
      phy_trim <= trim_data;
    end
  end

  // Trim pin
  // The pin follows the register only across an edge at which the enable pin
  // is 0 before and after, so a trim written while enabled waits for the
  // disable and never moves in the same step as enable.
  assign trim_next        = trim_write ? trim_data : phy_trim;
  assign enable_stays_low = test_mode | ~(phy_enable | (enable_write & enable_data));

  always_ff @(posedge clk or negedge trim_rst_n) begin
    if (!trim_rst_n) begin
      phy_trim_pin <= '0;
    end else if (enable_stays_low) begin
      phy_trim_pin <= trim_next;
    end
  end

endmodule
