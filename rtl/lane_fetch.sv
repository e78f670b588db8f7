// Fetch stage: holds one projected point and requests its neighborhood

module lane_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        in_valid,
  output logic        in_take,
  input  logic        in_stop,
  input  logic [16:0] in_column,
  input  logic        in_off,
  input  logic [25:0] in_line,
  input  logic [5:0]  in_tag,
  input  logic [1:0]  in_count,
  input  logic        in_unconverged,
  input  logic        credit,
  output logic        credit_take,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic [19:0] fetch_req_line,
  output logic [10:0] fetch_req_col,
  input  logic        response_valid,
  output logic        stop_valid,
  output logic [31:0] stop_data,
  output logic [5:0]  stop_tag,
  input  logic        stop_accept,
  output logic        kernel_start,
  output logic [5:0]  fraction_x,
  output logic [5:0]  fraction_y,
  output logic [15:0] point_row,
  output logic [5:0]  point_tag,
  output logic [1:0]  point_count,
  output logic        point_unconverged,
  output logic        point_off,
  output logic        point_restarted
);

  localparam logic [2:0] FETCH_IDLE    = 3'd0;
  localparam logic [2:0] FETCH_READY   = 3'd1;
  localparam logic [2:0] FETCH_REQUEST = 3'd2;
  localparam logic [2:0] FETCH_WAIT    = 3'd3;
  localparam logic [2:0] FETCH_STOPPED = 3'd4;

  logic [2:0]  state;
  logic        stop;
  logic [16:0] column;
  logic [25:0] point_line;

  assign in_take      = state == FETCH_IDLE && in_valid;
  assign credit_take  = state == FETCH_READY && credit;
  assign stop_valid   = state == FETCH_STOPPED;
  assign stop_tag     = point_tag;
  assign stop_data    = {point_line[21:6], 2'b00, point_count, 4'b1001, 8'd0};
  assign kernel_start = state == FETCH_WAIT && response_valid;
  assign fraction_x   = column[5:0];
  assign fraction_y   = point_line[5:0];
  assign point_row    = point_line[21:6];

  lane_bank #(.WIDTH(53)) u_point (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (in_take),
    .d       ({in_column, in_off, in_line, in_tag, in_count, in_unconverged}),
    .q       ({column, point_off, point_line, point_tag, point_count, point_unconverged})
  );

  // request address, loaded as the request is raised
  logic request_load;
  logic request_clk;

  assign request_load = state == FETCH_READY && credit && !(stop || restart);

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_line <= '0;
      fetch_req_col  <= '0;
    end else begin
      fetch_req_line <= point_line[25:6];
      fetch_req_col  <= column[16:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= FETCH_IDLE;
      stop            <= 1'b0;
      point_restarted <= 1'b0;
      fetch_req_valid <= 1'b0;
    end else begin
      case (state)
        FETCH_IDLE: begin
          if (in_valid) begin
            state           <= FETCH_READY;
            stop            <= in_stop || restart;
            point_restarted <= 1'b0;
          end
        end
        FETCH_READY: begin
          if (restart) begin
            stop <= 1'b1;
          end
          if (credit) begin
            if (stop || restart) begin
              state <= FETCH_STOPPED;
            end else begin
              state           <= FETCH_REQUEST;
              fetch_req_valid <= 1'b1;
            end
          end
        end
        // A request not yet granted at a strip restart is withdrawn. One that
        // was granted comes back, and a miss then counts as stopped.
        FETCH_REQUEST: begin
          if (fetch_req_ready) begin
            state           <= FETCH_WAIT;
            fetch_req_valid <= 1'b0;
            point_restarted <= restart;
          end else if (restart) begin
            state           <= FETCH_STOPPED;
            fetch_req_valid <= 1'b0;
          end
        end
        FETCH_WAIT: begin
          if (restart) begin
            point_restarted <= 1'b1;
          end
          if (response_valid) begin
            state <= FETCH_IDLE;
          end
        end
        FETCH_STOPPED: begin
          if (stop_accept) begin
            state <= FETCH_IDLE;
          end
        end
        default: begin
          state <= FETCH_IDLE;
        end
      endcase
    end
  end

endmodule
