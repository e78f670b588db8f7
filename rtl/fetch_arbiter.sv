// Holds one fetch request per lane and grants one line cache access per
// cycle. A write from the row writer always wins; the lanes share the other
// cycles round-robin from the one after the last granted. Each held request
// is checked against the writer's position in every cycle: it is read once
// all its words are present, and ends as a miss once any word is overwritten
// or, while words are still missing, once the camera stops.

module fetch_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  fetch_req_valid,
  output logic [3:0]  fetch_req_ready,
  input  logic [79:0] fetch_req_line,
  input  logic [43:0] fetch_req_col,
  input  logic        write_valid,
  input  logic [3:0]  write_row,
  input  logic [7:0]  write_word,
  input  logic [19:0] writer_line,
  input  logic [8:0]  writer_words,
  input  logic [19:0] first_line,
  input  logic [4:0]  strip_depth,
  input  logic        frame_active,
  input  logic        strip_restart,
  output logic [7:0]  bank_enable,
  output logic        bank_write,
  output logic [71:0] bank_addr,
  output logic        grant_valid,
  output logic        grant_miss,
  output logic [1:0]  grant_lane,
  output logic [7:0]  grant_rows,
  output logic [15:0] grant_columns
);

  logic [3:0]  held;
  logic [3:0]  forced_miss;
  logic [19:0] line [4];
  logic [10:0] column [4];
  logic [1:0]  last_lane;
  logic [2:0]  guard_count;

  logic [3:0]  lane_due;
  logic [3:0]  lane_miss;
  logic [7:0]  lane_rows [4];
  logic [15:0] lane_columns [4];
  logic [7:0]  lane_groups [4];
  logic [6:0]  lane_even [4];
  logic [6:0]  lane_odd [4];

  logic        guard_active;
  logic        strip_young;
  logic        pick_found;
  logic [1:0]  pick;
  logic [1:0]  candidate;
  logic        grant;
  logic [8:0]  write_address;

  assign guard_active = strip_restart | (guard_count != 3'd0);

  // Window rule and bank addresses, one copy per lane
  assign strip_young = strip_depth < 5'd17;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [19:0] distance;
    logic        ahead;
    logic [3:0]  clamp;
    logic [3:0]  row [4];
    logic        oldest_gone;
    logic        oldest_edge;
    logic        newest_ahead;
    logic        newest_current;
    logic        first_word_done;
    logic        last_word_pending;
    logic [10:0] column_first;
    logic [3:0]  column_second;
    logic [3:0]  column_third;
    logic [10:0] column_last;
    logic [7:0]  word_first;
    logic [7:1]  word_last;
    logic        overwritten;
    logic        unwritten;
    logic [1:0]  group_high [4];
    logic        accept;
    logic        granted;
    logic        held_next;
    logic        request_clk;
    logic [19:0] request_line;
    logic [10:0] request_column;

    // Line W - R, taken as ahead of the writer when negative
    assign distance = writer_line - line[lane];
    assign ahead    = distance[19];

    // Rows before the strip's first line (F - (R - 1 + k) >= 0 as a signed
    // difference) are replaced by it. That can only change the outcome while
    // the first line is still in the window.
    for (genvar k = 0; k < 4; k++) begin : g_row
      assign clamp[k] = strip_young & (first_line - line[lane] - 20'(k) < 20'h80000);
      assign row[k]   = clamp[k] ? first_line[3:0] : line[lane][3:0] + 4'(k) - 4'd1;
    end

    // Oldest row against W - 16, newest row against W
    always_comb begin
      if (clamp[0]) begin
        oldest_gone = 1'b0;
        oldest_edge = strip_depth == 5'd16;
      end else begin
        oldest_gone = ~ahead & (distance[18:0] >= 19'd16);
        oldest_edge = distance == 20'd15;
      end
      if (clamp[3]) begin
        newest_ahead   = 1'b0;
        newest_current = strip_depth == 5'd0;
      end else begin
        newest_ahead   = ahead | (distance < 20'd2);
        newest_current = distance == 20'd2;
      end
    end

    // The words are compared with V through the column itself, which keeps
    // the clamps off this path. The first word lies below V when C <= 8V and
    // V > 0, and the last word is not below V when C + 2 >= 8V and V < 256.
    assign first_word_done   = (writer_words != 9'd0) & ({1'b0, column[lane]} <= {writer_words, 3'b000});
    assign last_word_pending = ~writer_words[8] & ({1'b0, column[lane]} + 12'd2 >= {writer_words, 3'b000});

    assign overwritten = forced_miss[lane]
                       | strip_restart
                       | oldest_gone
                       | (oldest_edge & first_word_done);
    assign unwritten   = newest_ahead
                       | (newest_current & last_word_pending);

    assign lane_miss[lane] = overwritten | (unwritten & ~frame_active);
    assign lane_due[lane]  = held[lane] & (lane_miss[lane] | ~unwritten);

    // Columns clamped to the image
    assign column_first  = (column[lane] == 11'd0) ? 11'd0 : column[lane] - 11'd1;
    assign column_second = column[lane][3:0];
    assign column_third  = (column[lane] == 11'd2047) ? 4'd15 : column[lane][3:0] + 4'd1;
    assign column_last   = (column[lane] >= 11'd2046) ? 11'd2047 : column[lane] + 11'd2;

    assign word_first = column_first[10:3];
    assign word_last  = column_last[10:4];

    // Bank addresses of the read
    always_comb begin
      for (int group = 0; group < 4; group++) begin
        group_high[group] = 2'd0;
        for (int k = 0; k < 4; k++) begin
          if (row[k][1:0] == 2'(group)) begin
            group_high[group] = row[k][3:2];
          end
        end
      end
    end

    assign lane_groups[lane]  = {group_high[3], group_high[2], group_high[1], group_high[0]};
    assign lane_even[lane]    = word_first[0] ? word_last[7:1] : word_first[7:1];
    assign lane_odd[lane]     = word_first[0] ? word_first[7:1] : word_last[7:1];
    assign lane_rows[lane]    = {row[3][1:0], row[2][1:0], row[1][1:0], row[0][1:0]};
    assign lane_columns[lane] = {column_last[3:0], column_third, column_second, column_first[3:0]};

    // Request slot
    assign accept    = fetch_req_valid[lane] & fetch_req_ready[lane];
    assign granted   = grant & (pick == 2'(lane));
    assign held_next = accept | (held[lane] & ~granted);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane]            <= 1'b0;
        fetch_req_ready[lane] <= 1'b0;
        forced_miss[lane]     <= 1'b0;
      end else begin
        held[lane]            <= held_next;
        fetch_req_ready[lane] <= ~held_next;
        if (accept) begin
          forced_miss[lane] <= guard_active;
        end else if (strip_restart) begin
          forced_miss[lane] <= 1'b1;
        end
      end
    end

    clock_gate u_request_gate (
      .clk         (clk),
      .enable      (accept | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        request_line   <= '0;
        request_column <= '0;
      end else begin
        request_line   <= fetch_req_line[20*lane +: 20];
        request_column <= fetch_req_col[11*lane +: 11];
      end
    end

    assign line[lane]   = request_line;
    assign column[lane] = request_column;
  end

  // Round-robin among the lanes that are due
  always_comb begin
    pick_found = 1'b0;
    pick       = last_lane;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_lane + 2'(step);
      if (!pick_found && lane_due[candidate]) begin
        pick_found = 1'b1;
        pick       = candidate;
      end
    end
  end

  assign grant = pick_found & ~write_valid;

  // Bank b holds row group b / 2, even words for even b. A granted miss
  // reads the banks too, which keeps the outcome off the enable path.
  assign write_address = {write_row[3:2], write_word[7:1]};
  assign bank_write    = write_valid;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int GROUP = bank / 2;
    localparam logic ODD = 1'(bank % 2);

    logic [8:0] read_address;

    assign read_address = {lane_groups[pick][2*GROUP +: 2], ODD ? lane_odd[pick] : lane_even[pick]};

    assign bank_enable[bank]       = write_valid ? (write_row[1:0] == 2'(GROUP)) & (write_word[0] == ODD) : grant;
    assign bank_addr[9*bank +: 9]  = write_valid ? write_address : read_address;
  end

  // Grant register, and the guard after a strip restart
  // The grant's word is read only behind grant_valid, so it loads only on a grant.
  logic grant_clk;

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_miss    <= 1'b0;
      grant_lane    <= '0;
      grant_rows    <= '0;
      grant_columns <= '0;
    end else begin
      grant_miss    <= lane_miss[pick];
      grant_lane    <= pick;
      grant_rows    <= lane_rows[pick];
      grant_columns <= lane_columns[pick];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      last_lane     <= 2'd3;
      guard_count   <= '0;
    end else begin
      grant_valid   <= grant;
      if (grant) begin
        last_lane <= pick;
      end
      if (strip_restart) begin
        guard_count <= 3'd7;
      end else if (guard_count != 3'd0) begin
        guard_count <= guard_count - 3'd1;
      end
    end
  end

endmodule
