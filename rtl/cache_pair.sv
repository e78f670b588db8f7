// One row group of the line cache with its bank registers and byte select

module cache_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   enable,
  input  logic         write,
  input  logic [17:0]  addr,
  input  logic [63:0]  write_data,
  input  logic         load_banks,
  input  logic         load_pixels,
  input  logic [15:0]  columns,
  output logic [31:0]  pixels
);

  logic [63:0]  even_out;
  logic [63:0]  odd_out;
  logic [127:0] bank_data;
  logic         bank_clk;
  logic         pixel_clk;
  logic [31:0]  pixels_next;

  sram_512x64 u_even (
    .clk    (clk),
    .enable (enable[0]),
    .write  (write),
    .addr   (addr[8:0]),
    .wdata  (write_data),
    .rdata  (even_out)
  );

  sram_512x64 u_odd (
    .clk    (clk),
    .enable (enable[1]),
    .write  (write),
    .addr   (addr[17:9]),
    .wdata  (write_data),
    .rdata  (odd_out)
  );

  // Bank registers beside the macros, because the read leaves only 1.4 ns
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load_banks),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_data <= '0;
    end else begin
      bank_data <= {odd_out, even_out};
    end
  end

  // Pixel i is byte columns[4i+3:4i] of {odd, even}
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixels_next[8*pixel +: 8] = bank_data[8*columns[4*pixel +: 4] +: 8];
    end
  end

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (load_pixels),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels <= '0;
    end else begin
      pixels <= pixels_next;
    end
  end

endmodule
