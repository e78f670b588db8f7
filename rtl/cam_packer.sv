// Packs four captured pairs into one line cache word and marks line and
// frame starts. A pair is taken while both valids are high, and a line start
// drops the partial word left from the line before. Edges come from the
// capture registers' own history, which runs through every reset and clear,
// so a frame that is already running when the capture path leaves its clear
// is not taken. The fall of frame_valid is sent as a frame end word behind
// the last word of the frame.

module cam_packer (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic        cam_hold,
  input  logic [15:0] pair_data,
  input  logic        line_valid,
  input  logic        frame_valid,
  input  logic        line_valid_before,
  input  logic        frame_valid_before,
  output logic        push,
  output logic [65:0] push_word
);

  localparam logic [1:0] KIND_WORD        = 2'b00;
  localparam logic [1:0] KIND_LINE_START  = 2'b01;
  localparam logic [1:0] KIND_FRAME_END   = 2'b10;
  localparam logic [1:0] KIND_FRAME_START = 2'b11;

  logic        line_pending;
  logic        frame_pending;
  logic [1:0]  pair_count;
  logic [47:0] word_low;

  logic       take;
  logic       take_last;
  logic       line_begin;
  logic       frame_rise;
  logic       frame_fall;
  logic [1:0] slot;
  logic       word_done;
  logic       frame_mark;
  logic       line_mark;
  logic [1:0] kind;

  // Edges of the valids
  assign take       = line_valid & frame_valid;
  assign take_last  = line_valid_before & frame_valid_before;
  assign line_begin = take & ~take_last;
  assign frame_rise = frame_valid & ~frame_valid_before;
  assign frame_fall = ~frame_valid & frame_valid_before;

  assign slot      = line_begin ? 2'd0 : pair_count;
  assign word_done = take & (slot == 2'd3);

  assign frame_mark = frame_pending | frame_rise;
  assign line_mark  = line_pending | line_begin;

  always_comb begin
    if (frame_fall) begin
      kind = KIND_FRAME_END;
    end else if (frame_mark) begin
      kind = KIND_FRAME_START;
    end else if (line_mark) begin
      kind = KIND_LINE_START;
    end else begin
      kind = KIND_WORD;
    end
  end

  assign push      = ~cam_hold & (word_done | frame_fall);
  assign push_word = {kind, pair_data, word_low};

  // Pair slots and marks
  always_ff @(posedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      pair_count    <= 2'd0;
      line_pending  <= 1'b0;
      frame_pending <= 1'b0;
    end else if (cam_hold) begin
      pair_count    <= 2'd0;
      line_pending  <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      if (take) begin
        pair_count <= slot + 2'd1;
      end
      if (word_done | frame_fall) begin
        line_pending  <= 1'b0;
        frame_pending <= 1'b0;
      end else begin
        line_pending  <= line_mark;
        frame_pending <= frame_mark;
      end
    end
  end

  // First three pairs of the word
  always_ff @(posedge cam_clk or negedge cam_rst_n) begin
    if (!cam_rst_n) begin
      word_low <= '0;
    end else if (take) begin
      case (slot)
        2'd0:    word_low[15:0]  <= pair_data;
        2'd1:    word_low[31:16] <= pair_data;
        2'd2:    word_low[47:32] <= pair_data;
        default: word_low        <= word_low;
      endcase
    end
  end

endmodule
