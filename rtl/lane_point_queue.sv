// Point input registers and the lane's two-entry point queue

module lane_point_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [71:0] pt_data,
  input  logic [5:0]  pt_tag,
  output logic        head_valid,
  output logic        head_stop,
  output logic [71:0] head_point,
  output logic [5:0]  head_tag,
  input  logic        head_pop
);

  logic        valid_pin;
  logic        ready_shown;
  logic [77:0] word_pin;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin   <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      valid_pin   <= pt_valid;
      ready_shown <= pt_ready;
    end
  end

  lane_bank #(.WIDTH(78)) u_pin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pt_ready && pt_valid),
    .d       ({pt_tag, pt_data}),
    .q       (word_pin)
  );

  // A point that finds both entries taken waits in the pin register, which
  // loads only while pt_ready is high. It loads only a point, since nothing
  // reads it in the cycle after an empty one.
  logic       arriving;
  logic       holding;
  logic       holding_stop;
  logic       pin_full;
  logic       move;
  logic       move_stop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_slot;
  logic       read_slot;

  assign arriving   = valid_pin && ready_shown;
  assign pin_full   = arriving || holding;
  assign move       = pin_full && (count != 2'd2 || head_pop);
  assign move_stop  = !arriving && (holding_stop || restart);
  assign count_next = count + {1'b0, move} - {1'b0, head_pop};

  // pt_ready is set a cycle ahead. It stays high while an entry is free, and
  // otherwise while the pin register is sure to be empty for the next point.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding      <= 1'b0;
      holding_stop <= 1'b0;
      count        <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      pt_ready     <= 1'b0;
    end else begin
      holding      <= pin_full && !move;
      holding_stop <= move_stop;
      count        <= count_next;
      pt_ready     <= count_next != 2'd2 || !((pin_full && !move) || pt_ready);
      if (move) begin
        write_slot <= !write_slot;
      end
      if (head_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // entries
  logic [77:0] entry [2];
  logic        entry_stop [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    lane_bank #(.WIDTH(78)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (move && write_slot == e),
      .d       (word_pin),
      .q       (entry[e])
    );

    // At a strip restart every point already queued ends stopped.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_stop[e] <= 1'b0;
      end else if (move && write_slot == e) begin
        entry_stop[e] <= move_stop;
      end else if (restart) begin
        entry_stop[e] <= 1'b1;
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head_stop  = entry_stop[read_slot];
  assign head_point = entry[read_slot][71:0];
  assign head_tag   = entry[read_slot][77:72];

endmodule
