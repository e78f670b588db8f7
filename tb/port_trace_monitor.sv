// Port traces of the top and of each lane, for comparing two versions of the RTL

`timescale 1ns/1ps

module port_trace_top (
  input logic        clk,
  input logic        gp_ready,
  input logic        pix_valid,
  input logic [31:0] pix_data,
  input logic        pose_ready,
  input logic        ring_out_valid,
  input logic [7:0]  ring_out_data,
  input logic [11:0] scan_out
);

  longint cycle = 0;
  logic [55:0] last = 'x;
  logic [55:0] now;

  assign now = {gp_ready, pix_valid, pix_data, pose_ready, ring_out_valid, ring_out_data, scan_out};

  // One line at each edge where a port changed since the last edge
  always @(posedge clk) begin
    cycle++;
    if (now !== last) begin
      $display("TRACE top %0d %h", cycle, now);
      last = now;
    end
  end

endmodule

module port_trace_lane (
  input logic         clk,
  input logic         pt_ready,
  input logic         pose_ready,
  input logic         fetch_req_valid,
  input logic [19:0]  fetch_req_line,
  input logic [10:0]  fetch_req_col,
  input logic         res_valid,
  input logic [31:0]  res_data,
  input logic [5:0]   res_tag
);

  longint cycle = 0;
  logic [72:0] last = 'x;
  logic [72:0] now;

  assign now = {pt_ready, pose_ready, fetch_req_valid, fetch_req_line, fetch_req_col, res_valid,
                res_data, res_tag};

  always @(posedge clk) begin
    cycle++;
    if (now !== last) begin
      $display("TRACE %m %0d %h", cycle, now);
      last = now;
    end
  end

endmodule

// The binds reach inside the design, so this file is compiled with the top's RTL.
bind gatun_rect port_trace_top u_port_trace (.*);
bind rect_lane port_trace_lane u_port_trace (.*);
