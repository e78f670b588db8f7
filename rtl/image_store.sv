// Camera capture, line cache and fetch path of the top

module image_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cam_clk,
  input  logic         cam_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  rx_data,
  input  logic         rx_line_valid,
  input  logic         rx_frame_valid,
  input  logic         phy_enabled,
  input  logic [15:0]  cfg_sample0,
  input  logic [3:0]   fetch_req_valid,
  output logic [3:0]   fetch_req_ready,
  input  logic [79:0]  fetch_req_line,
  input  logic [43:0]  fetch_req_col,
  output logic [3:0]   fetch_rsp_valid,
  output logic [3:0]   fetch_rsp_miss,
  output logic [511:0] fetch_rsp_data,
  output logic         strip_restart,
  output logic         cam_stopped,
  output logic         frame_active,
  output logic [19:0]  writer_line,
  output logic [19:0]  oldest_line
);

  logic         cam_hold;
  logic         read_cleared;
  logic         core_hold;
  logic         cam_request;

  logic [15:0]  pair_data;
  logic         line_valid;
  logic         frame_valid;
  logic         line_valid_before;
  logic         frame_valid_before;
  logic         push;
  logic [65:0]  push_word;
  logic         word_valid;
  logic [65:0]  word;

  logic         write_valid;
  logic [3:0]   write_row;
  logic [7:0]   write_word;
  logic [63:0]  write_data;
  logic [8:0]   writer_words;
  logic [19:0]  first_line;
  logic [4:0]   strip_depth;

  logic [7:0]   bank_enable;
  logic         bank_write;
  logic [71:0]  bank_addr;
  logic         grant_valid;
  logic         grant_miss;
  logic [1:0]   grant_lane;
  logic [7:0]   grant_rows;
  logic [15:0]  grant_columns;

  logic         pair_valid;
  logic         pair_miss;
  logic [1:0]   pair_lane;
  logic [7:0]   pair_rows;
  logic [127:0] pair_data_out;

  // Clears across the two domains
  capture_clear u_clear (
    .clk          (clk),
    .rst_n        (rst_n),
    .cam_clk      (cam_clk),
    .cam_rst_n    (cam_rst_n),
    .cam_hold     (cam_hold),
    .read_cleared (read_cleared),
    .core_hold    (core_hold),
    .cam_request  (cam_request)
  );

  // Capture domain
  cam_capture u_capture (
    .cam_clk            (cam_clk),
    .cam_rst_n          (cam_rst_n),
    .rx_data            (rx_data),
    .rx_line_valid      (rx_line_valid),
    .rx_frame_valid     (rx_frame_valid),
    .pair_data          (pair_data),
    .line_valid         (line_valid),
    .frame_valid        (frame_valid),
    .line_valid_before  (line_valid_before),
    .frame_valid_before (frame_valid_before)
  );

  cam_packer u_packer (
    .cam_clk            (cam_clk),
    .cam_rst_n          (cam_rst_n),
    .cam_hold           (cam_hold),
    .pair_data          (pair_data),
    .line_valid         (line_valid),
    .frame_valid        (frame_valid),
    .line_valid_before  (line_valid_before),
    .frame_valid_before (frame_valid_before),
    .push               (push),
    .push_word          (push_word)
  );

  cam_fifo u_fifo (
    .cam_clk      (cam_clk),
    .cam_rst_n    (cam_rst_n),
    .cam_hold     (cam_hold),
    .read_cleared (read_cleared),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_hold    (core_hold),
    .scan_en      (scan_en),
    .push         (push),
    .push_word    (push_word),
    .word_valid   (word_valid),
    .word         (word)
  );

  // Core domain
  row_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_hold     (core_hold),
    .cam_request   (cam_request),
    .phy_enabled   (phy_enabled),
    .cfg_sample0   (cfg_sample0),
    .word_valid    (word_valid),
    .word          (word),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_word    (write_word),
    .write_data    (write_data),
    .writer_line   (writer_line),
    .writer_words  (writer_words),
    .first_line    (first_line),
    .strip_depth   (strip_depth),
    .frame_active  (frame_active),
    .strip_restart (strip_restart),
    .oldest_line   (oldest_line)
  );

  assign cam_stopped = ~frame_active;

  fetch_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_line  (fetch_req_line),
    .fetch_req_col   (fetch_req_col),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_word      (write_word),
    .writer_line     (writer_line),
    .writer_words    (writer_words),
    .first_line      (first_line),
    .strip_depth     (strip_depth),
    .frame_active    (frame_active),
    .strip_restart   (strip_restart),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_addr       (bank_addr),
    .grant_valid     (grant_valid),
    .grant_miss      (grant_miss),
    .grant_lane      (grant_lane),
    .grant_rows      (grant_rows),
    .grant_columns   (grant_columns)
  );

  line_cache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .write_data    (write_data),
    .grant_valid   (grant_valid),
    .grant_miss    (grant_miss),
    .grant_lane    (grant_lane),
    .grant_rows    (grant_rows),
    .grant_columns (grant_columns),
    .pair_valid    (pair_valid),
    .pair_miss     (pair_miss),
    .pair_lane     (pair_lane),
    .pair_rows     (pair_rows),
    .pair_data     (pair_data_out)
  );

  fetch_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pair_valid      (pair_valid),
    .pair_miss       (pair_miss),
    .pair_lane       (pair_lane),
    .pair_rows       (pair_rows),
    .pair_data       (pair_data_out),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_miss  (fetch_rsp_miss),
    .fetch_rsp_data  (fetch_rsp_data)
  );

endmodule
