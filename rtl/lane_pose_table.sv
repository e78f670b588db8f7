// Pose write port, the position and attitude tables and the lane's sample count

module lane_pose_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic [15:0]        cfg_sample0,
  input  logic               pose_valid,
  output logic               pose_ready,
  input  logic [63:0]        pose_data,
  input  logic [7:0]         pose_index,
  input  logic               pose_table,
  input  logic               pose_hold,
  input  logic               read_issue,
  input  logic [7:0]         read_address,
  output logic signed [17:0] newest,
  output logic signed [18:0] oldest,
  output logic signed [18:0] oldest_whole,
  output logic               table_busy,
  output logic [62:0]        position_word,
  output logic [62:0]        attitude_word
);

  localparam logic signed [17:0] NEWEST_LIMIT = 18'sd131071;

  logic        valid_pin;
  logic        ready_shown;
  logic [63:0] data_pin;
  logic [7:0]  index_pin;
  logic        table_pin;
  logic        write_now;

  logic               position_written;
  logic               attitude_written;
  logic               completes;
  logic signed [17:0] newest_next;
  logic               position_next;
  logic               attitude_next;

  logic        position_enable;
  logic        position_write;
  logic        attitude_enable;
  logic        attitude_write;
  logic [7:0]  position_address;
  logic [7:0]  attitude_address;
  logic [63:0] position_rdata;
  logic [63:0] attitude_rdata;
  logic        read_issued;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin   <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      valid_pin   <= pose_valid;
      ready_shown <= pose_ready;
    end
  end

  lane_bank #(.WIDTH(73)) u_pin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (pose_ready && pose_valid),
    .d       ({pose_table, pose_index, pose_data}),
    .q       ({table_pin, index_pin, data_pin})
  );

  assign write_now  = valid_pin && ready_shown;
  assign table_busy = write_now;

  // Newest complete sample. The oldest sample, N - 255, is registered with it,
  // and so is the oldest one still whole in its slot, which is N - 254 once a
  // word of sample N + 1 has replaced part of N - 255.
  assign completes = write_now && (table_pin ? position_written : attitude_written);

  always_comb begin
    newest_next   = newest;
    position_next = position_written;
    attitude_next = attitude_written;
    if (restart) begin
      newest_next   = $signed({2'b00, cfg_sample0}) - 18'sd1;
      position_next = 1'b0;
      attitude_next = 1'b0;
    end else if (completes) begin
      if (newest != NEWEST_LIMIT) begin
        newest_next = newest + 18'sd1;
      end
      position_next = 1'b0;
      attitude_next = 1'b0;
    end else if (write_now) begin
      position_next = position_written || !table_pin;
      attitude_next = attitude_written || table_pin;
    end
  end

  // The counts move only at a restart or a write.
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (restart || write_now || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest           <= -18'sd1;
      oldest           <= -19'sd256;
      oldest_whole     <= -19'sd256;
      position_written <= 1'b0;
      attitude_written <= 1'b0;
    end else begin
      newest           <= newest_next;
      oldest           <= 19'(newest_next) - 19'sd255;
      oldest_whole     <= 19'(newest_next) - 19'sd255 + 19'(position_next || attitude_next);
      position_written <= position_next;
      attitude_written <= attitude_next;
    end
  end

  // A point about to read the oldest samples holds off the next write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_ready <= 1'b0;
    end else begin
      pose_ready <= !pose_hold;
    end
  end

  // The write takes the port; the engine never reads in the same cycle.
  assign position_write   = write_now && !table_pin;
  assign attitude_write   = write_now && table_pin;
  assign position_enable  = position_write || read_issue;
  assign attitude_enable  = attitude_write || read_issue;
  assign position_address = position_write ? index_pin : read_address;
  assign attitude_address = attitude_write ? index_pin : read_address;

  sram_256x64 u_pos_table (
    .clk    (clk),
    .enable (position_enable),
    .write  (position_write),
    .addr   (position_address),
    .wdata  (data_pin),
    .rdata  (position_rdata)
  );

  sram_256x64 u_att_table (
    .clk    (clk),
    .enable (attitude_enable),
    .write  (attitude_write),
    .addr   (attitude_address),
    .wdata  (data_pin),
    .rdata  (attitude_rdata)
  );

  // read data registers beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_issue;
    end
  end

  lane_bank #(.WIDTH(126)) u_read_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_issued),
    .d       ({attitude_rdata[62:0], position_rdata[62:0]}),
    .q       ({attitude_word, position_word})
  );

endmodule
