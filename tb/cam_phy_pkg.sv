// Camera PHY model settings and state, shared by the model and the testbench

`timescale 1ns/1ps

package cam_phy_pkg;

  // Enable response
  int enable_wait = 16;

  // Line and blanking lengths, in rx_clk cycles
  int line_pairs = 1024;
  int line_gap = 16;
  int frame_lines = 16;
  int frame_gap = 64;

  // Frames sent while enabled, counted from the start of the simulation
  int frame_count = 0;

  // The next frame starts no earlier than this cycle, and its first line
  // follows the frame start after first_gap cycles instead of line_gap.
  longint start_cycle = 0;
  int first_gap = -1;

  // Pixel function
  int pixel_seed = 0;
  int frame_step = 37;

  // Trim checks
  int error_count = 0;

  // State written by the model
  longint cycle = 0;
  event rx_edge;
  bit enabled = 0;
  longint enabled_cycles = 0;
  bit frame_active = 0;
  int frames_started = 0;
  int frame_number = -1;
  int lines_done = 0;
  int line_now = -1;
  int pair_now = 0;
  longint line_start_cycle [0:4095];
  longint line_end_cycle [0:4095];
  realtime line_start_ns [0:4095];
  realtime frame_start_ns = -1.0;
  realtime enable_rise_ns = -1.0;
  realtime enable_fall_ns = -1.0;
  realtime trim_change_ns = -1.0;
  logic [7:0] trim_now = 8'hxx;

  function automatic logic [7:0] pixel(int frame, int line, int column);
    longint unsigned value;
    value = longint'(column) + 3 * longint'(line) + ((longint'(column) * longint'(line)) >> 7);
    value = value + longint'(frame_step) * longint'(frame) + longint'(pixel_seed);
    return value[7:0];
  endfunction

endpackage
