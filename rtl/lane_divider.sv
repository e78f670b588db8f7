// Projection divider: a two-entry queue and a restoring divider that gives
// two quotient bits per cycle. A point that is stopped, behind the camera or
// far off the swath skips the division.

module lane_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic [15:0]        cfg_center,
  output logic               credit,
  input  logic               reserve,
  input  logic               in_valid,
  input  logic               in_stop,
  input  logic signed [43:0] in_numerator,
  input  logic signed [25:0] in_denominator,
  input  logic [25:0]        in_line,
  input  logic [5:0]         in_tag,
  input  logic [1:0]         in_count,
  input  logic               in_unconverged,
  output logic               out_valid,
  input  logic               out_take,
  output logic               out_stop,
  output logic [16:0]        out_column,
  output logic               out_off,
  output logic [25:0]        out_line,
  output logic [5:0]         out_tag,
  output logic [1:0]         out_count,
  output logic               out_unconverged
);

  localparam int          ENTRY       = 105;
  localparam logic [16:0] LAST_COLUMN = 17'd131008;

  localparam logic [1:0] DIVIDE_IDLE   = 2'd0;
  localparam logic [1:0] DIVIDE_RUN    = 2'd1;
  localparam logic [1:0] DIVIDE_FINISH = 2'd2;

  // queue
  logic [ENTRY-1:0] entry [2];
  logic             entry_stop [2];
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       credits;
  logic             pop;
  logic [ENTRY-1:0] head;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    lane_bank #(.WIDTH(ENTRY)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (in_valid && write_slot == e),
      .d       ({in_numerator, in_denominator, in_line, in_tag, in_count, in_unconverged}),
      .q       (entry[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stop[0] <= 1'b0;
      entry_stop[1] <= 1'b0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
      count         <= '0;
    end else begin
      if (in_valid) begin
        entry_stop[write_slot] <= in_stop;
        write_slot             <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, in_valid} - {1'b0, pop};
      if (restart) begin
        entry_stop[0] <= 1'b1;
        entry_stop[1] <= 1'b1;
      end
    end
  end

  assign head = entry[read_slot];

  // Credits are taken when a context issues its last projection slot, three
  // cycles before its entry arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, reserve} + {1'b0, pop};
    end
  end

  assign credit = credits != 2'd0;

  // divider
  logic [1:0]        state;
  logic [3:0]        steps;
  logic              stop;
  logic              special;
  logic              negative;
  logic [25:0]       remainder;
  logic [17:0]       quotient;
  logic [24:0]       divisor;
  logic [16:0]       special_column;
  logic              special_off;
  logic [34:0]       info;

  logic signed [43:0] head_numerator;
  logic signed [25:0] head_denominator;
  logic [42:0]        magnitude;
  logic               behind;
  logic               overflow;

  assign pop              = state == DIVIDE_IDLE && count != 2'd0;
  assign head_numerator   = head[104:61];
  assign head_denominator = head[60:35];
  assign magnitude        = head_numerator[43] ? 43'(-head_numerator) : head_numerator[42:0];
  assign behind           = head_denominator <= 26'sd0;
  assign overflow         = {1'b0, magnitude[42:18]} >= head_denominator;

  // two restoring steps
  logic [26:0] trial_first;
  logic [25:0] remainder_first;
  logic        bit_first;
  logic [26:0] trial_second;
  logic [25:0] remainder_second;
  logic        bit_second;

  always_comb begin
    trial_first      = {remainder, quotient[17]} - {2'b00, divisor};
    bit_first        = !trial_first[26];
    remainder_first  = bit_first ? trial_first[25:0] : {remainder[24:0], quotient[17]};
    trial_second     = {remainder_first, quotient[16]} - {2'b00, divisor};
    bit_second       = !trial_second[26];
    remainder_second = bit_second ? trial_second[25:0] : {remainder_first[24:0], quotient[16]};
  end

  // column from the quotient
  logic signed [18:0] signed_quotient;
  logic signed [19:0] column_sum;
  logic [16:0]        column;
  logic               column_off;

  assign signed_quotient = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign column_sum      = $signed({2'b00, cfg_center, 2'b00}) + signed_quotient;

  always_comb begin
    column     = column_sum[16:0];
    column_off = 1'b0;
    if (column_sum < 20'sd0) begin
      column     = '0;
      column_off = 1'b1;
    end else if (column_sum > $signed({3'b000, LAST_COLUMN})) begin
      column     = LAST_COLUMN;
      column_off = 1'b1;
    end
  end

  lane_bank #(.WIDTH(80)) u_point (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pop),
    .d       ({entry_stop[read_slot] || behind || overflow, head_numerator[43], head_denominator[24:0],
               (behind || head_numerator[43]) ? 17'd0 : LAST_COLUMN, !entry_stop[read_slot], head[34:0]}),
    .q       ({special, negative, divisor, special_column, special_off, info})
  );

  // The working registers load when a point starts and while it divides, and
  // the result register only when it takes a result.
  logic work_load;
  logic finish_load;
  logic work_clk;
  logic result_clk;

  assign work_load   = pop || state == DIVIDE_RUN;
  assign finish_load = state == DIVIDE_FINISH && (!out_valid || out_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DIVIDE_IDLE;
      stop  <= 1'b0;
    end else begin
      case (state)
        DIVIDE_IDLE: begin
          if (pop) begin
            stop <= entry_stop[read_slot] || restart;
            if (entry_stop[read_slot] || behind || overflow) begin
              state <= DIVIDE_FINISH;
            end else begin
              state <= DIVIDE_RUN;
            end
          end
        end
        DIVIDE_RUN: begin
          if (steps == 4'd8) begin
            state <= DIVIDE_FINISH;
          end
        end
        DIVIDE_FINISH: begin
          if (finish_load) begin
            state <= DIVIDE_IDLE;
          end
        end
        default: begin
          state <= DIVIDE_IDLE;
        end
      endcase
      if (restart) begin
        stop <= 1'b1;
      end
    end
  end

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps     <= '0;
      remainder <= '0;
      quotient  <= '0;
    end else if (state == DIVIDE_RUN) begin
      remainder <= remainder_second;
      quotient  <= {quotient[15:0], bit_first, bit_second};
      steps     <= steps + 4'd1;
    end else begin
      remainder <= {1'b0, magnitude[42:18]};
      quotient  <= magnitude[17:0];
      steps     <= 4'd0;
    end
  end

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_stop  <= 1'b0;
    end else begin
      if (finish_load) begin
        out_valid <= 1'b1;
        out_stop  <= stop || restart;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end else if (restart && out_valid) begin
        out_stop <= 1'b1;
      end
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column      <= '0;
      out_off         <= 1'b0;
      out_line        <= '0;
      out_tag         <= '0;
      out_count       <= '0;
      out_unconverged <= 1'b0;
    end else begin
      out_column      <= special ? special_column : column;
      out_off         <= special ? special_off : column_off;
      out_line        <= info[34:9];
      out_tag         <= info[8:3];
      out_count       <= info[2:1];
      out_unconverged <= info[0];
    end
  end

endmodule
