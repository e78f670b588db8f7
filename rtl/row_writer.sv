// Turns the camera words into line cache writes and keeps the writer's
// position. The front end, beside the FIFO, follows frames and counts the
// words of a line, dropping words outside a frame and beyond the 256th. Two
// register stages carry each write to the spine, where it is committed with
// priority over every fetch and moves the line count W and word count V in
// the same cycle. The frame state travels with the writes, so a camera stop
// reaches the arbiter behind the last word of its frame.

module row_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_hold,
  input  logic        cam_request,
  input  logic        phy_enabled,
  input  logic [15:0] cfg_sample0,
  input  logic        word_valid,
  input  logic [65:0] word,
  output logic        write_valid,
  output logic [3:0]  write_row,
  output logic [7:0]  write_word,
  output logic [63:0] write_data,
  output logic [19:0] writer_line,
  output logic [8:0]  writer_words,
  output logic [19:0] first_line,
  output logic [4:0]  strip_depth,
  output logic        frame_active,
  output logic        strip_restart,
  output logic [19:0] oldest_line
);

  localparam logic [1:0] KIND_WORD        = 2'b00;
  localparam logic [1:0] KIND_LINE_START  = 2'b01;
  localparam logic [1:0] KIND_FRAME_END   = 2'b10;
  localparam logic [1:0] KIND_FRAME_START = 2'b11;

  logic [1:0]  kind;
  logic [63:0] data;

  logic        in_frame;
  logic [8:0]  word_count;

  logic        emit;
  logic        emit_frame;
  logic        emit_line;
  logic [7:0]  emit_index;
  logic        in_frame_next;

  logic        near_valid;
  logic        near_frame;
  logic        near_line;
  logic        near_in_frame;
  logic [71:0] near_payload;
  logic        near_clk;

  logic        far_valid;
  logic        far_frame;
  logic        far_line;
  logic        far_in_frame;
  logic [71:0] far_payload;
  logic        far_clk;

  logic        request_seen;
  logic [19:0] first_line_next;
  logic [4:0]  oldest_distance;

  assign kind = word[65:64];
  assign data = word[63:0];

  // Frames and word count
  always_comb begin
    emit          = 1'b0;
    emit_frame    = 1'b0;
    emit_line     = 1'b0;
    emit_index    = word_count[7:0];
    in_frame_next = in_frame & phy_enabled;
    if (word_valid) begin
      case (kind)
        KIND_FRAME_START: begin
          in_frame_next = phy_enabled;
          emit          = phy_enabled;
          emit_frame    = 1'b1;
          emit_line     = 1'b1;
          emit_index    = 8'd0;
        end
        KIND_LINE_START: begin
          emit       = in_frame_next;
          emit_line  = 1'b1;
          emit_index = 8'd0;
        end
        KIND_FRAME_END: begin
          in_frame_next = 1'b0;
        end
        KIND_WORD: begin
          emit = in_frame_next & ~word_count[8];
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      word_count <= 9'd0;
    end else if (core_hold) begin
      in_frame   <= 1'b0;
      word_count <= 9'd0;
    end else begin
      in_frame <= in_frame_next;
      if (emit) begin
        word_count <= {1'b0, emit_index} + 9'd1;
      end
    end
  end

  // Write bus, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid    <= 1'b0;
      near_frame    <= 1'b0;
      near_line     <= 1'b0;
      near_in_frame <= 1'b0;
    end else begin
      near_valid    <= emit & ~core_hold;
      near_frame    <= emit_frame;
      near_line     <= emit_line;
      near_in_frame <= in_frame_next & ~core_hold;
    end
  end

  clock_gate u_near_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_payload <= '0;
    end else begin
      near_payload <= {emit_index, data};
    end
  end

  // Write bus, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_valid    <= 1'b0;
      far_frame    <= 1'b0;
      far_line     <= 1'b0;
      far_in_frame <= 1'b0;
    end else begin
      far_valid    <= near_valid;
      far_frame    <= near_frame;
      far_line     <= near_line;
      far_in_frame <= near_in_frame;
    end
  end

  clock_gate u_far_gate (
    .clk         (clk),
    .enable      (near_valid),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk or negedge rst_n) begin
    if (!rst_n) begin
      far_payload <= '0;
    end else begin
      far_payload <= near_payload;
    end
  end

  // A capture reset clears the FIFO words asynchronously, so the word popped
  // in that cycle can be corrupt. This second synchronizer of the capture
  // side's request, at the spine, holds back the writes still on the bus.
  sync_2ff #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cam_request),
    .q     (request_seen)
  );

  // Commit at the spine
  assign first_line_next = {1'b0, cfg_sample0, 3'b000};

  assign write_valid = far_valid & ~request_seen;
  assign write_word  = far_payload[71:64];
  assign write_data  = far_payload[63:0];

  always_comb begin
    if (far_frame) begin
      write_row = first_line_next[3:0];
    end else if (far_line) begin
      write_row = writer_line[3:0] + 4'd1;
    end else begin
      write_row = writer_line[3:0];
    end
  end

  // The position moves only with a write, and the oldest line follows it a
  // cycle later.
  logic position_clk;
  logic oldest_clk;
  logic write_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active  <= 1'b0;
      strip_restart <= 1'b0;
      write_seen    <= 1'b0;
    end else begin
      frame_active  <= far_in_frame & ~request_seen;
      strip_restart <= write_valid & far_frame;
      write_seen    <= write_valid;
    end
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (write_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_line  <= '0;
      writer_words <= '0;
      first_line   <= '0;
      strip_depth  <= '0;
    end else begin
      writer_words <= {1'b0, write_word} + 9'd1;
      if (far_frame) begin
        writer_line <= first_line_next;
        first_line  <= first_line_next;
        strip_depth <= '0;
      end else if (far_line) begin
        writer_line <= writer_line + 20'd1;
        if (strip_depth != 5'd31) begin
          strip_depth <= strip_depth + 5'd1;
        end
      end
    end
  end

  // Oldest line with a word present, for the pose rule
  assign oldest_distance = writer_words[8] ? 5'd15 : 5'd16;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (write_seen | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_line <= '0;
    end else if (strip_depth >= oldest_distance) begin
      oldest_line <= writer_line - 20'(oldest_distance);
    end else begin
      oldest_line <= first_line;
    end
  end

endmodule
