// Eight-word asynchronous FIFO from the capture domain to the core domain.
// The pointers cross in Gray code. The read side pops whenever a word is
// there and delivers it in its own register. Each side is cleared through
// its hold input and never runs while it is held. While read_cleared is high
// the write side counts the read pointer as zero, so it can take words before
// the core side has finished its clear.

module cam_fifo (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        cam_hold,
  input  logic        read_cleared,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_hold,
  input  logic        scan_en,
  input  logic        push,
  input  logic [65:0] push_word,
  output logic        word_valid,
  output logic [65:0] word
);

  logic [65:0] entry [8];
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_meta;
  logic [3:0]  read_gray_cam;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_meta;
  logic [3:0]  write_gray_core;

  logic [3:0] read_gray_used;
  logic       full;
  logic       write;
  logic [3:0] write_count_next;
  logic       empty;
  logic       pop;
  logic [3:0] read_count_next;
  logic       read_clk;

  // A reset moves its own domain's pointer to zero at once, while the other
  // domain may still sample it. The pointers therefore pass three stages and
  // the clear flags in capture_clear only two, so the other side stops using
  // the pointer before it can see the jump.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync_read (
      .clk   (cam_clk),
      .rst_n (cam_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_meta[bit_index])
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_sync_write (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_meta[bit_index])
    );
  end

  // Write side
  assign read_gray_used = read_cleared ? 4'd0 : read_gray_cam;

  assign full  = write_gray == {~read_gray_used[3:2], read_gray_used[1:0]};
  assign write = push & ~full & ~cam_hold;

  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      read_gray_cam <= '0;
      write_count   <= '0;
      write_gray    <= '0;
    end else begin
      read_gray_cam <= read_gray_meta;
      if (cam_hold) begin
        write_count <= '0;
        write_gray  <= '0;
      end else if (write) begin
        write_count <= write_count_next;
        write_gray  <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // Storage, one clock gate per word
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_clk;
    logic [65:0] value;

    clock_gate u_gate (
      .clk         (cam_clk),
      .enable      (write && write_count[2:0] == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge cam_rst_n) begin
      if (!cam_rst_n) begin
        value <= '0;
      end else begin
        value <= push_word;
      end
    end

    assign entry[index] = value;
  end

  // Read side
  assign empty = read_gray == write_gray_core;
  assign pop   = ~empty & ~core_hold;

  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_core <= '0;
      read_count      <= '0;
      read_gray       <= '0;
      word_valid      <= 1'b0;
    end else begin
      write_gray_core <= write_gray_meta;
      word_valid      <= pop;
      if (core_hold) begin
        read_count <= '0;
        read_gray  <= '0;
      end else if (pop) begin
        read_count <= read_count_next;
        read_gray  <= read_count_next ^ (read_count_next >> 1);
      end
    end
  end

  // Read register, loaded only by a pop
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= entry[read_count[2:0]];
    end
  end

endmodule
