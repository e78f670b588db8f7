// Result queue and the result port, with the credits that keep the queue from
// overflowing

module lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        credit,
  input  logic        credit_take,
  input  logic        kernel_valid,
  input  logic [31:0] kernel_data,
  input  logic [5:0]  kernel_tag,
  input  logic        stop_valid,
  input  logic [31:0] stop_data,
  input  logic [5:0]  stop_tag,
  output logic        stop_accept,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,
  output logic [5:0]  res_tag
);

  logic [1:0]  credits;
  logic        taken;
  logic        write;
  logic [37:0] write_word;
  logic [37:0] entry [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        load;

  assign taken       = res_valid && res_ready;
  assign stop_accept = !kernel_valid;
  assign write       = kernel_valid || stop_valid;
  assign write_word  = kernel_valid ? {kernel_tag, kernel_data} : {stop_tag, stop_data};
  assign load        = count != 2'd0 && (!res_valid || res_ready);

  // One credit for each queue entry and one for the port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd3;
    end else begin
      credits <= credits - {1'b0, credit_take} + {1'b0, taken};
    end
  end

  assign credit = credits != 2'd0;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    lane_bank #(.WIDTH(38)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write && write_slot == e),
      .d       (write_word),
      .q       (entry[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      count      <= '0;
    end else begin
      if (write) begin
        write_slot <= !write_slot;
      end
      if (load) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, write} - {1'b0, load};
    end
  end

  // port registers
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (taken) begin
      res_valid <= 1'b0;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_tag  <= '0;
    end else begin
      res_data <= entry[read_slot][31:0];
      res_tag  <= entry[read_slot][37:32];
    end
  end

endmodule
