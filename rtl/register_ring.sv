// Register ring: four nodes in the ring clock domain, the core node last

module register_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        phy_enable,
  output logic        phy_enable_pin,
  output logic [7:0]  phy_trim_pin,
  input  logic [2:0]  ring_status,
  input  logic [15:0] core_rdata,
  output logic        status_taken,
  output logic        status_read,
  output logic        core_access,
  output logic        core_write,
  output logic [6:0]  core_address,
  output logic [15:0] core_wdata
);

  logic [7:0]  phy_trim;
  logic        enable_valid;
  logic [7:0]  enable_data;
  logic        enable_access;
  logic        enable_write;
  logic [15:0] enable_wdata;
  logic        trim_valid;
  logic [7:0]  trim_data;
  logic        trim_access;
  logic        trim_write;
  logic [15:0] trim_wdata;
  logic        status_valid;
  logic [7:0]  status_data;
  logic        status_read_taken;
  logic        status_read_done;
  logic [6:0]  status_address;
  logic [15:0] status_value;

  // PHY_ENABLE
  ring_node #(
    .FIRST_ADDRESS (7'h00),
    .LAST_ADDRESS  (7'h00)
  ) u_node_enable (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (enable_valid),
    .out_data   (enable_data),
    .read_data  ({15'd0, phy_enable}),
    .read_taken (),
    .read_done  (),
    .access     (enable_access),
    .write      (enable_write),
    .address    (),
    .write_data (enable_wdata)
  );

  // PHY_TRIM
  ring_node #(
    .FIRST_ADDRESS (7'h01),
    .LAST_ADDRESS  (7'h01)
  ) u_node_trim (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (enable_valid),
    .in_data    (enable_data),
    .out_valid  (trim_valid),
    .out_data   (trim_data),
    .read_data  ({8'd0, phy_trim}),
    .read_taken (),
    .read_done  (),
    .access     (trim_access),
    .write      (trim_write),
    .address    (),
    .write_data (trim_wdata)
  );

  phy_control u_phy_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable_write   (enable_access & enable_write),
    .trim_write     (trim_access & trim_write),
    .enable_data    (enable_wdata[0]),
    .trim_data      (trim_wdata[7:0]),
    .phy_enable     (phy_enable),
    .phy_enable_pin (phy_enable_pin),
    .phy_trim       (phy_trim),
    .phy_trim_pin   (phy_trim_pin)
  );

  // RING_STATUS and CORE_RDATA
  // A RING_STATUS read counts as done only as its low byte passes, so a read cut
  // after its high byte leaves the loss bit set.
  assign status_value = status_address[0] ? core_rdata : {13'd0, ring_status};
  assign status_taken = status_read_taken & ~status_address[0];
  assign status_read  = status_read_done & ~status_address[0];

  ring_node #(
    .FIRST_ADDRESS (7'h02),
    .LAST_ADDRESS  (7'h03)
  ) u_node_status (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (trim_valid),
    .in_data    (trim_data),
    .out_valid  (status_valid),
    .out_data   (status_data),
    .read_data  (status_value),
    .read_taken (status_read_taken),
    .read_done  (status_read_done),
    .access     (),
    .write      (),
    .address    (status_address),
    .write_data ()
  );

  // Core registers, reached through the handshake
  ring_node #(
    .FIRST_ADDRESS (7'h10),
    .LAST_ADDRESS  (7'h16),
    .RETURNS_DATA  (1'b0)
  ) u_node_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (status_valid),
    .in_data    (status_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .read_data  (16'd0),
    .read_taken (),
    .read_done  (),
    .access     (core_access),
    .write      (core_write),
    .address    (core_address),
    .write_data (core_wdata)
  );

endmodule
