// Camera receiver PHY, simulation model

`timescale 1ns/1ps

module cam_phy (
  output logic        rx_clk,
  output logic [15:0] rx_data,
  output logic        rx_line_valid,
  output logic        rx_frame_valid,
  input  logic        enable,
  input  logic [7:0]  trim
);

  import cam_phy_pkg::*;

  typedef enum {IDLE, GAP, LINE} phase_t;

  phase_t phase = IDLE;
  int countdown = 0;
  int unsigned jitter = 32'h2545f491;
  logic [15:0] data_next;
  logic line_next;
  logic frame_next;
  logic enable_last = 1'bx;
  logic [7:0] trim_last = 8'hxx;
  bit enable_seen_low = 1'b0;
  realtime enable_low_ns = 0.0;

  // Forwarded clock, 25 MHz
  initial begin
    rx_clk = 1'b0;
    #13.1;
    forever #20.0 rx_clk = ~rx_clk;
  end

  initial begin
    rx_data = 16'hxxxx;
    rx_line_valid = 1'b0;
    rx_frame_valid = 1'b0;
    data_next = 16'hxxxx;
    line_next = 1'b0;
    frame_next = 1'b0;
  end

  function automatic logic [15:0] pair_data(int line, int pair);
    return {pixel(frame_number, line, 2 * pair + 1), pixel(frame_number, line, 2 * pair)};
  endfunction

  task automatic begin_line();
    line_now = lines_done;
    line_start_cycle[line_now] = cycle;
    line_start_ns[line_now] = $realtime;
    pair_now = 1;
    line_next = 1'b1;
    data_next = pair_data(line_now, 0);
    phase = LINE;
  endtask

  task automatic begin_frame();
    int lead;
    lead = (first_gap >= 0) ? first_gap : line_gap;
    first_gap = -1;
    frame_number = frames_started;
    frames_started++;
    frame_active = 1'b1;
    frame_start_ns = $realtime;
    lines_done = 0;
    line_now = -1;
    frame_next = 1'b1;
    if (lead == 0) begin
      begin_line();
    end else begin
      phase = GAP;
      countdown = lead - 1;
    end
  endtask

  task automatic end_frame();
    frame_next = 1'b0;
    frame_active = 1'b0;
    line_now = -1;
    phase = IDLE;
    countdown = frame_gap;
  endtask

  // Line and frame sequence
  always @(posedge rx_clk) begin
    real settle;

    cycle++;
    line_next = 1'b0;
    data_next = 16'hxxxx;

    if (enable !== 1'b1) begin
      enabled = 1'b0;
      frame_next = 1'b0;
      frame_active = 1'b0;
      line_now = -1;
      phase = IDLE;
      countdown = enable_wait;
    end else begin
      enabled = 1'b1;
      enabled_cycles++;
      case (phase)
        IDLE: begin
          if (countdown > 0)
            countdown--;
          else if (frames_started < frame_count && cycle >= start_cycle)
            begin_frame();
        end
        GAP: begin
          if (countdown > 0)
            countdown--;
          else if (lines_done >= frame_lines)
            end_frame();
          else
            begin_line();
        end
        LINE: begin
          if (pair_now < line_pairs) begin
            line_next = 1'b1;
            data_next = pair_data(line_now, pair_now);
            pair_now++;
          end else begin
            line_end_cycle[line_now] = cycle;
            lines_done++;
            phase = GAP;
            countdown = (line_gap > 0) ? line_gap - 1 : 0;
          end
        end
        default: phase = IDLE;
      endcase
    end

    ->rx_edge;

    // Outputs change 1.0 to 4.0 ns after the edge and are unknown in between
    jitter = jitter * 1103515245 + 12345;
    settle = 1.0 + 0.1 * ((jitter >> 16) % 31);
    #1.0;
    if (settle > 1.0) begin
      if (rx_data !== data_next)
        rx_data = 16'hxxxx;
      if (rx_line_valid !== line_next)
        rx_line_valid = 1'bx;
      if (rx_frame_valid !== frame_next)
        rx_frame_valid = 1'bx;
      #(settle - 1.0);
    end
    rx_data = data_next;
    rx_line_valid = line_next;
    rx_frame_valid = frame_next;
  end

  // Trim may change only while the PHY is disabled. A change in the same
  // time step as the fall of enable is flagged too, because the two would
  // race at the pins. The check starts in the time step after the one in
  // which enable is first seen low: before that the pins hold whatever the
  // registers powered up with, and a power-up reset clears enable and trim
  // in one step.
  always @(enable or trim) begin
    if (enable === 1'b0 && !enable_seen_low) begin
      enable_seen_low = 1'b1;
      enable_low_ns = $realtime;
    end
    if (trim !== trim_last) begin
      if (enable_seen_low && enable_low_ns < $realtime
          && (enable === 1'b1 || enable_last === 1'b1 || enable_fall_ns == $realtime)) begin
        error_count++;
        $error("cam_phy: trim changed from %h to %h while enabled at %0.1f ns", trim_last, trim, $realtime);
      end
      trim_last = trim;
      trim_now = trim;
      trim_change_ns = $realtime;
    end
    if (enable !== enable_last) begin
      if (enable_last === 1'b1)
        enable_fall_ns = $realtime;
      if (enable === 1'b1)
        enable_rise_ns = $realtime;
      enable_last = enable;
    end
  end

endmodule
