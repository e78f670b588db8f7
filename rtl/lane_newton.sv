// Newton engine. Four iteration contexts share NEWTON_MULTS multipliers as a
// barrel: context c issues in the cycles where phase equals c, and its products
// come back two cycles later, before its next slot. For each context a read
// sequencer checks and reads the two pose samples of an iteration, skipping
// them when the iteration stays on the samples it holds, and a micro-program
// (mult_state) steps through the product slots of the iteration and of the
// projection, while the next point already reads its samples.

module lane_newton #(
  parameter int NEWTON_MULTS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               cam_stopped,
  input  logic [15:0]        cfg_rate,
  input  logic [15:0]        cfg_focal,
  input  logic [15:0]        cfg_sample0,
  input  logic               head_valid,
  input  logic               head_stop,
  input  logic [71:0]        head_point,
  input  logic [5:0]         head_tag,
  output logic               head_pop,
  input  logic signed [17:0] newest,
  input  logic signed [18:0] oldest,
  input  logic signed [18:0] oldest_whole,
  input  logic               table_busy,
  output logic               read_issue,
  output logic [7:0]         read_address,
  input  logic [62:0]        position_word,
  input  logic [62:0]        attitude_word,
  output logic               pose_hold,
  input  logic               divide_credit,
  output logic               divide_reserve,
  output logic               divide_valid,
  output logic               divide_stop,
  output logic signed [43:0] divide_numerator,
  output logic signed [25:0] divide_denominator,
  output logic [25:0]        divide_line,
  output logic [5:0]         divide_tag,
  output logic [1:0]         divide_count,
  output logic               divide_unconverged
);

  localparam int MULTS = (NEWTON_MULTS == 4) ? 4 : 3;

  // slots, also used as micro-program states
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] SLOT_S2    = 4'd1;
  localparam logic [3:0] SLOT_S3    = 4'd2;
  localparam logic [3:0] SLOT_S4    = 4'd3;
  localparam logic [3:0] SLOT_S5    = 4'd4;
  localparam logic [3:0] SLOT_S6    = 4'd5;
  localparam logic [3:0] SLOT_P0    = 4'd6;
  localparam logic [3:0] SLOT_P1    = 4'd7;
  localparam logic [3:0] SLOT_P2    = 4'd8;
  localparam logic [3:0] SLOT_EXIT  = 4'd9;
  localparam logic [3:0] STATE_HOLD = 4'd15;

  // With four multipliers the iteration needs one slot fewer and the
  // projection ends a slot earlier.
  localparam logic [3:0] SLOT_STEP  = (MULTS == 4) ? SLOT_S5 : SLOT_S6;
  localparam logic [3:0] SLOT_FINAL = (MULTS == 4) ? SLOT_P1 : SLOT_P2;

  // a_x lives in the bank of num, and v in that of the accumulator, because
  // each pair is never needed at the same time.
  localparam logic [3:0] SLOT_AXIS = (MULTS == 4) ? SLOT_S3 : SLOT_S4;
  localparam logic [3:0] SLOT_V    = (MULTS == 4) ? SLOT_S4 : SLOT_S5;

  localparam logic [1:0] READ_IDLE   = 2'd0;
  localparam logic [1:0] READ_FIRST  = 2'd1;
  localparam logic [1:0] READ_SECOND = 2'd2;
  localparam logic [1:0] READ_DONE   = 2'd3;

  localparam logic [22:0] UNIT       = 23'd4194304;
  localparam logic [25:0] LINE_LIMIT = 26'h3ffffff;

  // barrel phase
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // context control
  logic        busy               [4];
  logic        stopped            [4];
  logic [1:0]  read_state         [4];
  logic        reuse              [4];
  logic [1:0]  iteration          [4];
  logic        first_line         [4];
  logic [25:0] line               [4];
  logic [3:0]  mult_state         [4];
  logic        projecting         [4];
  logic        projection_stopped [4];

  // context banks
  logic [77:0]  point_q  [4];
  logic [125:0] base_q   [4];
  logic [131:0] delta_q  [4];
  logic [62:0]  angles_q [4];
  logic [33:0]  dx_q     [4];
  logic [67:0]  dy_dz_q    [4];
  logic [45:0]  diagonal_q   [4];
  logic [43:0]  x_terms_q  [4];
  logic [21:0]  camera_y_q     [4];
  logic [59:0]  acc_q    [4];
  logic [25:0]  num_q    [4];
  logic [34:0]  finish_q [4];

  logic         point_load  [4];
  logic         base_load   [4];
  logic         delta_load  [4];
  logic         angles_load [4];
  logic         dx_load     [4];
  logic         dy_dz_load    [4];
  logic         diagonal_load   [4];
  logic         x_terms_load  [4];
  logic         camera_y_load     [4];
  logic         acc_load    [4];
  logic         num_load    [4];
  logic         finish_load [4];

  logic [125:0] base_bus;
  logic [131:0] delta_bus;
  logic [62:0]  angles_bus;
  logic [33:0]  dx_bus;
  logic [67:0]  dy_dz_bus;
  logic [22:0]  axis_bus;
  logic [45:0]  diagonal_bus;
  logic [23:0]  v_bus;
  logic [43:0]  x_terms_bus;
  logic [21:0]  camera_y_bus;
  logic [59:0]  acc_bus;
  logic [25:0]  num_bus;
  logic [34:0]  finish_bus;

  // issue pipeline to write-back
  logic        issue_valid;
  logic [3:0]  issue_slot;
  logic [3:0]  next_state;
  logic        pipe_valid   [2];
  logic [3:0]  pipe_slot    [2];
  logic [1:0]  pipe_context [2];
  logic        back_valid;
  logic [3:0]  back_slot;
  logic [1:0]  back_context;

  // Read data come back in the same cycle as the products of the same issue.
  logic        read_pipe_valid  [2];
  logic        read_pipe_second [2];

  // multipliers
  logic signed [23:0] operand_a [MULTS];
  logic signed [33:0] operand_b [MULTS];
  logic signed [57:0] product   [MULTS];

  // dispatch
  logic [1:0] next_context;
  logic       dispatch_here;

  assign head_pop      = head_valid && !busy[next_context];
  assign dispatch_here = head_pop && next_context == phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_context <= '0;
    end else if (head_pop) begin
      next_context <= next_context + 2'd1;
    end
  end

  // A guess is raised to the oldest sample that is still whole in its slot.
  logic signed [18:0] hold_limit;
  logic [25:0]        floor_line;

  assign hold_limit = oldest + 19'sd1;
  assign floor_line = (oldest_whole > 19'sd0) ? {oldest_whole[16:0], 9'd0} : 26'd0;

  // read sequencer of the issuing context
  logic        first_iteration;
  logic        read_first;
  logic        read_second;
  logic        reuse_check;
  logic        reuse_go;
  logic [25:0] guess;
  logic [25:0] start_line;
  logic [16:0] sample;
  logic        overwritten;
  logic        waiting;
  logic        check_go;
  logic        first_issue;
  logic        second_issue;

  assign first_iteration = dispatch_here || iteration[phase] == 2'd0;
  assign read_first      = (busy[phase] && !stopped[phase] && read_state[phase] == READ_FIRST && !reuse[phase])
                        || (dispatch_here && !head_stop && !restart);
  assign read_second     = busy[phase] && !stopped[phase] && read_state[phase] == READ_SECOND;
  assign reuse_check     = busy[phase] && !stopped[phase] && read_state[phase] == READ_FIRST && reuse[phase]
                        && !dispatch_here;

  assign guess       = first_line[phase] ? {1'b0, cfg_sample0, 9'd0} : line[phase];
  assign start_line  = !first_iteration ? line[phase]
                     : (guess > floor_line) ? guess : floor_line;
  assign sample      = start_line[25:9];
  assign overwritten = $signed({2'b00, sample}) < (reuse_check ? oldest : oldest_whole);
  assign waiting     = $signed({1'b0, sample}) >= newest;

  assign reuse_go     = reuse_check && !overwritten;
  assign check_go     = read_first && !table_busy;
  assign first_issue  = check_go && !overwritten && !waiting;
  assign second_issue = read_second && !table_busy;
  assign read_issue   = first_issue || second_issue;
  assign read_address = first_issue ? sample[7:0] : line[phase][16:9] + 8'd1;

  // Writes are held off while a point is about to read the oldest sample or
  // the one after it, because one more write may already be on its way.
  always_comb begin
    pose_hold = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (busy[c] && !stopped[c] && !reuse[c]
          && (read_state[c] == READ_FIRST || read_state[c] == READ_SECOND)
          && $signed({2'b00, line[c][25:9]}) <= hold_limit) begin
        pose_hold = 1'b1;
      end
    end
  end

  // micro-program of the issuing context
  always_comb begin
    issue_valid = 1'b0;
    issue_slot  = STATE_IDLE;
    next_state  = mult_state[phase];
    case (mult_state[phase])
      STATE_IDLE: begin
        if (busy[phase] && stopped[phase]) begin
          if (divide_credit) begin
            issue_valid = 1'b1;
            issue_slot  = SLOT_EXIT;
            next_state  = STATE_HOLD;
          end
        end else if (busy[phase] && (read_state[phase] == READ_DONE || reuse_go)) begin
          issue_valid = 1'b1;
          issue_slot  = SLOT_S2;
          next_state  = SLOT_S3;
        end
      end
      SLOT_S3, SLOT_S4, SLOT_S5, SLOT_S6: begin
        if (stopped[phase]) begin
          next_state = STATE_IDLE;
        end else begin
          issue_valid = 1'b1;
          issue_slot  = mult_state[phase];
          next_state  = (mult_state[phase] == SLOT_STEP) ? STATE_HOLD : mult_state[phase] + 4'd1;
        end
      end
      SLOT_P0, SLOT_P1, SLOT_P2: begin
        if (mult_state[phase] != SLOT_FINAL) begin
          issue_valid = 1'b1;
          issue_slot  = mult_state[phase];
          next_state  = mult_state[phase] + 4'd1;
        end else if (divide_credit) begin
          issue_valid = 1'b1;
          issue_slot  = mult_state[phase];
          next_state  = STATE_IDLE;
        end
      end
      default: begin
      end
    endcase
  end

  assign divide_reserve = issue_valid && (issue_slot == SLOT_EXIT || issue_slot == SLOT_FINAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        pipe_valid[k]       <= 1'b0;
        pipe_slot[k]        <= STATE_IDLE;
        pipe_context[k]     <= '0;
        read_pipe_valid[k]  <= 1'b0;
        read_pipe_second[k] <= 1'b0;
      end
    end else begin
      pipe_valid[0]       <= issue_valid;
      pipe_slot[0]        <= issue_slot;
      pipe_context[0]     <= phase;
      pipe_valid[1]       <= pipe_valid[0];
      pipe_slot[1]        <= pipe_slot[0];
      pipe_context[1]     <= pipe_context[0];
      read_pipe_valid[0]  <= read_issue;
      read_pipe_second[0] <= second_issue;
      read_pipe_valid[1]  <= read_pipe_valid[0];
      read_pipe_second[1] <= read_pipe_second[0];
    end
  end

  assign back_valid   = pipe_valid[1];
  assign back_slot    = back_valid ? pipe_slot[1] : STATE_IDLE;
  assign back_context = pipe_context[1];

  // values of the issuing context
  logic signed [21:0] delta_x;
  logic signed [21:0] delta_y;
  logic signed [21:0] delta_z;
  logic signed [21:0] delta_roll;
  logic signed [21:0] delta_pitch;
  logic signed [21:0] delta_yaw;
  logic signed [20:0] yaw;
  logic signed [20:0] pitch;
  logic signed [20:0] roll;
  logic signed [33:0] dx;
  logic signed [33:0] dy;
  logic signed [33:0] dz;
  logic signed [23:0] axis_x;
  logic signed [23:0] cross_y;
  logic signed [23:0] camera_z;
  logic signed [23:0] v;
  logic signed [21:0] cross_x;
  logic signed [21:0] camera_x;
  logic signed [21:0] camera_y;
  logic signed [25:0] num;
  logic signed [33:0] fraction;
  logic signed [33:0] rate;
  logic signed [23:0] focal;

  assign delta_x     = delta_q[phase][21:0];
  assign delta_y     = delta_q[phase][43:22];
  assign delta_z     = delta_q[phase][65:44];
  assign delta_roll  = delta_q[phase][87:66];
  assign delta_pitch = delta_q[phase][109:88];
  assign delta_yaw   = delta_q[phase][131:110];
  assign roll        = angles_q[phase][20:0];
  assign pitch       = angles_q[phase][41:21];
  assign yaw         = angles_q[phase][62:42];
  assign dx          = dx_q[phase];
  assign dy          = dy_dz_q[phase][33:0];
  assign dz          = dy_dz_q[phase][67:34];
  assign axis_x      = {1'b0, num_q[phase][22:0]};
  assign cross_y     = {1'b0, diagonal_q[phase][22:0]};
  assign camera_z    = {1'b0, diagonal_q[phase][45:23]};
  assign v           = acc_q[phase][23:0];
  assign cross_x     = x_terms_q[phase][21:0];
  assign camera_x    = x_terms_q[phase][43:22];
  assign camera_y    = camera_y_q[phase];
  assign num         = num_q[phase];
  assign fraction    = {25'd0, line[phase][8:0]};
  assign rate        = {18'd0, cfg_rate};
  assign focal       = {8'd0, cfg_focal};

  // values of the write-back context
  logic [71:0]        back_point;
  logic signed [23:0] ground_x;
  logic signed [23:0] ground_y;
  logic signed [23:0] ground_z;
  logic signed [20:0] base_x;
  logic signed [20:0] base_y;
  logic signed [20:0] base_z;
  logic signed [20:0] base_roll;
  logic signed [20:0] base_pitch;
  logic signed [20:0] base_yaw;
  logic signed [20:0] back_yaw;
  logic signed [20:0] back_pitch;
  logic signed [20:0] back_roll;
  logic signed [59:0] back_acc;

  assign back_point = point_q[back_context][71:0];
  assign ground_x   = back_point[23:0];
  assign ground_y   = back_point[47:24];
  assign ground_z   = back_point[71:48];
  assign base_x     = base_q[back_context][20:0];
  assign base_y     = base_q[back_context][41:21];
  assign base_z     = base_q[back_context][62:42];
  assign base_roll  = base_q[back_context][83:63];
  assign base_pitch = base_q[back_context][104:84];
  assign base_yaw   = base_q[back_context][125:105];
  assign back_roll  = angles_q[back_context][20:0];
  assign back_pitch = angles_q[back_context][41:21];
  assign back_yaw   = angles_q[back_context][62:42];
  assign back_acc   = acc_q[back_context];

  // angle: q_s + ((delta * f) >>> 9)
  function automatic logic signed [20:0] interpolate(input logic signed [20:0] base,
                                                     input logic signed [57:0] term);
    return 21'(base + (term >>> 9));
  endfunction

  // position in 1/512 gu, 512 q_s + delta * f, and the ground point's offset from it
  function automatic logic signed [33:0] offset(input logic signed [23:0] ground,
                                                input logic signed [20:0] base,
                                                input logic signed [29:0] term);
    logic signed [29:0] position;
    position = (30'(base) <<< 9) + term;
    return (34'(ground) <<< 9) - 34'(position);
  endfunction

  // (a * b) >>> 22 of two angles
  function automatic logic signed [19:0] angle_term(input logic signed [57:0] term);
    return 20'(term >>> 22);
  endfunction

  function automatic logic [18:0] square_term(input logic signed [57:0] term);
    return 19'(term >>> 22);
  endfunction

  // 2^22 - ((p + q) >>> 1) of two squares
  function automatic logic [22:0] axis_term(input logic [18:0] first, input logic [18:0] second);
    logic [19:0] sum;
    sum = 20'(first) + 20'(second);
    return UNIT - 23'(sum >> 1);
  endfunction

  // along-track distance: sum >>> 22, saturated to 24 signed bits
  function automatic logic signed [23:0] along(input logic signed [59:0] sum);
    logic signed [37:0] shifted;
    shifted = 38'(sum >>> 22);
    if (shifted > 38'sd8388607) begin
      return 24'sd8388607;
    end else if (shifted < -38'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(shifted);
  endfunction

  // num and den: sum >>> 31, saturated to 26 signed bits
  function automatic logic signed [25:0] projected(input logic signed [59:0] sum);
    logic signed [28:0] shifted;
    shifted = 29'(sum >>> 31);
    if (shifted > 29'sd33554431) begin
      return 26'sd33554431;
    end else if (shifted < -29'sd33554432) begin
      return -26'sd33554432;
    end
    return 26'(shifted);
  endfunction

  // read write-back: sample s, then the deltas to sample s + 1
  logic [125:0]     read_base;
  logic [2:0][21:0] position_delta;
  logic [2:0][21:0] attitude_delta;

  assign read_base = base_q[back_context];
  assign base_bus  = {attitude_word, position_word};

  always_comb begin
    for (int f = 0; f < 3; f++) begin
      position_delta[f] = $signed(position_word[21*f +: 21]) - $signed(read_base[21*f +: 21]);
      attitude_delta[f] = $signed(attitude_word[21*f +: 21]) - $signed(read_base[63 + 21*f +: 21]);
    end
  end

  assign delta_bus = {attitude_delta, position_delta};

  // angles
  assign angles_bus = {interpolate(base_yaw, product[0]),
                       interpolate(base_pitch, product[1]),
                       interpolate(base_roll, product[2])};

  // v = (a_x dx + yaw dy - pitch dz) >>> 22
  logic signed [59:0] dot_sum;

  assign dot_sum = 60'(product[0]) + 60'(product[1]) - 60'(product[2]);
  assign v_bus   = along(dot_sum);

  // step and the next line
  logic signed [39:0] step;
  logic signed [22:0] move;
  logic               converged;
  logic signed [27:0] line_sum;
  logic signed [27:0] line_floor;
  logic [25:0]        next_line;
  logic [25:0]        final_line;

  assign step       = 40'(product[0]);
  assign move       = 23'(step >>> 17);
  assign converged  = step > -40'sd131072 && step < 40'sd131072;
  assign line_sum   = $signed({2'b00, line[back_context]}) + 28'(move);
  assign line_floor = $signed({3'b000, cfg_sample0, 9'd0});
  assign next_line  = line_sum < line_floor ? line_floor[25:0]
                    : line_sum > $signed({2'b00, LINE_LIMIT}) ? LINE_LIMIT
                    : line_sum[25:0];
  assign final_line = converged ? line[back_context] : next_line;

  // cross-track and camera axis terms
  assign x_terms_bus  = {22'(back_pitch + angle_term(product[2])),
                       22'(angle_term(product[1]) - back_yaw)};
  assign finish_bus = {!converged, iteration[back_context], point_q[back_context][77:72], final_line};

  // schedule-dependent write-backs
  logic signed [43:0] numerator;
  logic signed [25:0] denominator;

  generate
    if (MULTS == 4) begin : g_four
      logic [37:0] squares_q    [4];
      logic        squares_load [4];
      logic [37:0] squares_bus;
      logic [18:0] back_yaw_square;
      logic [18:0] back_pitch_square;
      logic [18:0] roll_square;

      // operands
      always_comb begin
        for (int m = 0; m < 4; m++) begin
          operand_a[m] = '0;
          operand_b[m] = '0;
        end
        case (issue_valid ? issue_slot : STATE_IDLE)
          SLOT_S2: begin
            operand_a[0] = 24'(delta_yaw);
            operand_b[0] = fraction;
            operand_a[1] = 24'(delta_pitch);
            operand_b[1] = fraction;
            operand_a[2] = 24'(delta_roll);
            operand_b[2] = fraction;
            operand_a[3] = 24'(delta_x);
            operand_b[3] = fraction;
          end
          SLOT_S3: begin
            operand_a[0] = 24'(yaw);
            operand_b[0] = 34'(yaw);
            operand_a[1] = 24'(pitch);
            operand_b[1] = 34'(pitch);
            operand_a[2] = 24'(delta_y);
            operand_b[2] = fraction;
            operand_a[3] = 24'(delta_z);
            operand_b[3] = fraction;
          end
          SLOT_S4: begin
            operand_a[0] = axis_x;
            operand_b[0] = dx;
            operand_a[1] = 24'(yaw);
            operand_b[1] = dy;
            operand_a[2] = 24'(pitch);
            operand_b[2] = dz;
            operand_a[3] = 24'(roll);
            operand_b[3] = 34'(roll);
          end
          SLOT_S5: begin
            operand_a[0] = v;
            operand_b[0] = rate;
            operand_a[1] = 24'(pitch);
            operand_b[1] = 34'(roll);
            operand_a[2] = 24'(yaw);
            operand_b[2] = 34'(roll);
            operand_a[3] = 24'(yaw);
            operand_b[3] = 34'(pitch);
          end
          SLOT_P0: begin
            operand_a[0] = 24'(cross_x);
            operand_b[0] = dx;
            operand_a[1] = cross_y;
            operand_b[1] = dy;
            operand_a[2] = 24'(roll);
            operand_b[2] = dz;
            operand_a[3] = camera_z;
            operand_b[3] = dz;
          end
          SLOT_P1: begin
            operand_a[0] = 24'(camera_x);
            operand_b[0] = dx;
            operand_a[1] = 24'(camera_y);
            operand_b[1] = dy;
            operand_a[3] = focal;
            operand_b[3] = 34'(num);
          end
          default: begin
          end
        endcase
      end

      // write-backs
      assign back_yaw_square   = squares_q[back_context][18:0];
      assign back_pitch_square = squares_q[back_context][37:19];
      assign roll_square       = square_term(product[3]);

      assign squares_bus = {square_term(product[1]), square_term(product[0])};
      assign axis_bus    = axis_term(square_term(product[0]), square_term(product[1]));
      assign diagonal_bus    = {axis_term(back_pitch_square, roll_square),
                            axis_term(back_yaw_square, roll_square)};
      assign dx_bus      = offset(ground_x, base_x, 30'(product[3]));
      assign dy_dz_bus     = {offset(ground_z, base_z, 30'(product[3])),
                            offset(ground_y, base_y, 30'(product[2]))};
      assign camera_y_bus      = 22'(angle_term(product[3]) - back_roll);
      assign num_bus     = back_slot == SLOT_AXIS ? 26'(axis_bus)
                         : projected(60'(product[0]) + 60'(product[1]) + 60'(product[2]));
      assign acc_bus     = back_slot == SLOT_V ? 60'(v_bus) : 60'(product[3]);
      assign denominator = projected(-(back_acc + 60'(product[0]) + 60'(product[1])));
      assign numerator   = 44'(product[3]) <<< 2;

      for (genvar c = 0; c < 4; c++) begin : g_context
        assign squares_load[c] = back_slot == SLOT_S3 && back_context == c;
        assign dx_load[c]      = back_slot == SLOT_S2 && back_context == c;
        assign dy_dz_load[c]     = back_slot == SLOT_S3 && back_context == c;
        assign diagonal_load[c]    = back_slot == SLOT_S4 && back_context == c;
        assign camera_y_load[c]      = back_slot == SLOT_S5 && back_context == c;
        assign acc_load[c]     = (back_slot == SLOT_V || back_slot == SLOT_P0) && back_context == c;
        assign num_load[c]     = (back_slot == SLOT_AXIS || back_slot == SLOT_P0) && back_context == c;

        lane_bank #(.WIDTH(38)) u_squares (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .load    (squares_load[c]),
          .d       (squares_bus),
          .q       (squares_q[c])
        );
      end
    end else begin : g_three
      logic [18:0] yaw_square;
      logic [18:0] pitch_square;
      logic [18:0] roll_square;

      // operands
      always_comb begin
        for (int m = 0; m < 3; m++) begin
          operand_a[m] = '0;
          operand_b[m] = '0;
        end
        case (issue_valid ? issue_slot : STATE_IDLE)
          SLOT_S2: begin
            operand_a[0] = 24'(delta_yaw);
            operand_b[0] = fraction;
            operand_a[1] = 24'(delta_pitch);
            operand_b[1] = fraction;
            operand_a[2] = 24'(delta_roll);
            operand_b[2] = fraction;
          end
          SLOT_S3: begin
            operand_a[0] = 24'(delta_x);
            operand_b[0] = fraction;
            operand_a[1] = 24'(delta_y);
            operand_b[1] = fraction;
            operand_a[2] = 24'(delta_z);
            operand_b[2] = fraction;
          end
          SLOT_S4: begin
            operand_a[0] = 24'(yaw);
            operand_b[0] = 34'(yaw);
            operand_a[1] = 24'(pitch);
            operand_b[1] = 34'(pitch);
            operand_a[2] = 24'(roll);
            operand_b[2] = 34'(roll);
          end
          SLOT_S5: begin
            operand_a[0] = axis_x;
            operand_b[0] = dx;
            operand_a[1] = 24'(yaw);
            operand_b[1] = dy;
            operand_a[2] = 24'(pitch);
            operand_b[2] = dz;
          end
          SLOT_S6: begin
            operand_a[0] = v;
            operand_b[0] = rate;
            operand_a[1] = 24'(pitch);
            operand_b[1] = 34'(roll);
            operand_a[2] = 24'(yaw);
            operand_b[2] = 34'(roll);
          end
          SLOT_P0: begin
            operand_a[0] = 24'(cross_x);
            operand_b[0] = dx;
            operand_a[1] = cross_y;
            operand_b[1] = dy;
            operand_a[2] = 24'(yaw);
            operand_b[2] = 34'(pitch);
          end
          SLOT_P1: begin
            operand_a[0] = 24'(camera_x);
            operand_b[0] = dx;
            operand_a[1] = 24'(camera_y);
            operand_b[1] = dy;
            operand_a[2] = 24'(roll);
            operand_b[2] = dz;
          end
          SLOT_P2: begin
            operand_a[0] = focal;
            operand_b[0] = 34'(num);
            operand_a[2] = camera_z;
            operand_b[2] = dz;
          end
          default: begin
          end
        endcase
      end

      // write-backs
      assign yaw_square   = square_term(product[0]);
      assign pitch_square = square_term(product[1]);
      assign roll_square  = square_term(product[2]);

      assign axis_bus    = axis_term(yaw_square, pitch_square);
      assign diagonal_bus    = {axis_term(pitch_square, roll_square), axis_term(yaw_square, roll_square)};
      assign dx_bus      = offset(ground_x, base_x, 30'(product[0]));
      assign dy_dz_bus     = {offset(ground_z, base_z, 30'(product[2])),
                            offset(ground_y, base_y, 30'(product[1]))};
      assign camera_y_bus      = 22'(angle_term(product[2]) - back_roll);
      assign num_bus     = back_slot == SLOT_AXIS ? 26'(axis_bus) : projected(back_acc + 60'(product[2]));
      assign acc_bus     = back_slot == SLOT_V ? 60'(v_bus) : 60'(product[0]) + 60'(product[1]);
      assign denominator = projected(-(back_acc + 60'(product[2])));
      assign numerator   = 44'(product[0]) <<< 2;

      for (genvar c = 0; c < 4; c++) begin : g_context
        assign dx_load[c]   = back_slot == SLOT_S3 && back_context == c;
        assign dy_dz_load[c]  = back_slot == SLOT_S3 && back_context == c;
        assign diagonal_load[c] = back_slot == SLOT_S4 && back_context == c;
        assign camera_y_load[c]   = back_slot == SLOT_P0 && back_context == c;
        assign acc_load[c]  = (back_slot == SLOT_V || back_slot == SLOT_P0 || back_slot == SLOT_P1)
                           && back_context == c;
        assign num_load[c]  = (back_slot == SLOT_AXIS || back_slot == SLOT_P1) && back_context == c;
      end
    end
  endgenerate

  // multipliers
  // The operands load only in issue cycles and the products a cycle later, since
  // a product is read only at its write-back.
  logic operand_clk;
  logic product_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (pipe_valid[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar m = 0; m < MULTS; m++) begin : g_mult
    lane_mult u_mult (
      .operand_clk (operand_clk),
      .product_clk (product_clk),
      .rst_n       (rst_n),
      .a           (operand_a[m]),
      .b           (operand_b[m]),
      .product     (product[m])
    );
  end

  // banks of the four contexts
  for (genvar c = 0; c < 4; c++) begin : g_bank
    assign point_load[c]  = head_pop && next_context == c;
    assign base_load[c]   = read_pipe_valid[1] && !read_pipe_second[1] && back_context == c;
    assign delta_load[c]  = read_pipe_valid[1] && read_pipe_second[1] && back_context == c;
    assign angles_load[c] = back_slot == SLOT_S2 && back_context == c;
    assign x_terms_load[c]  = back_slot == SLOT_STEP && back_context == c;
    assign finish_load[c] = back_slot == SLOT_STEP && back_context == c
                         && (converged || iteration[c] == 2'd3) && !stopped[c] && !restart;

    lane_bank #(.WIDTH(78)) u_point (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (point_load[c]),
      .d       ({head_tag, head_point}),
      .q       (point_q[c])
    );

    lane_bank #(.WIDTH(126)) u_base (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (base_load[c]),
      .d       (base_bus),
      .q       (base_q[c])
    );

    lane_bank #(.WIDTH(132)) u_delta (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (delta_load[c]),
      .d       (delta_bus),
      .q       (delta_q[c])
    );

    lane_bank #(.WIDTH(63)) u_angles (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (angles_load[c]),
      .d       (angles_bus),
      .q       (angles_q[c])
    );

    lane_bank #(.WIDTH(34)) u_dx (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (dx_load[c]),
      .d       (dx_bus),
      .q       (dx_q[c])
    );

    lane_bank #(.WIDTH(68)) u_dy_dz (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (dy_dz_load[c]),
      .d       (dy_dz_bus),
      .q       (dy_dz_q[c])
    );

    lane_bank #(.WIDTH(46)) u_diagonal (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (diagonal_load[c]),
      .d       (diagonal_bus),
      .q       (diagonal_q[c])
    );

    lane_bank #(.WIDTH(44)) u_x_terms (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (x_terms_load[c]),
      .d       (x_terms_bus),
      .q       (x_terms_q[c])
    );

    lane_bank #(.WIDTH(22)) u_camera_y (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (camera_y_load[c]),
      .d       (camera_y_bus),
      .q       (camera_y_q[c])
    );

    lane_bank #(.WIDTH(60)) u_acc (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (acc_load[c]),
      .d       (acc_bus),
      .q       (acc_q[c])
    );

    lane_bank #(.WIDTH(26)) u_num (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (num_load[c]),
      .d       (num_bus),
      .q       (num_q[c])
    );

    lane_bank #(.WIDTH(35)) u_finish (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (finish_load[c]),
      .d       (finish_bus),
      .q       (finish_q[c])
    );
  end

  // context control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        busy[c]               <= 1'b0;
        stopped[c]            <= 1'b0;
        read_state[c]         <= READ_IDLE;
        reuse[c]              <= 1'b0;
        iteration[c]          <= '0;
        first_line[c]         <= 1'b1;
        mult_state[c]         <= STATE_IDLE;
        projecting[c]         <= 1'b0;
        projection_stopped[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        // dispatch
        if (head_pop && next_context == 2'(c)) begin
          busy[c]       <= 1'b1;
          stopped[c]    <= head_stop || restart;
          read_state[c] <= READ_FIRST;
          reuse[c]      <= 1'b0;
          iteration[c]  <= '0;
        end

        // issue
        if (phase == 2'(c)) begin
          mult_state[c] <= next_state;
          if (issue_valid && issue_slot == SLOT_S2) begin
            read_state[c] <= READ_IDLE;
          end
          if (reuse_check && overwritten) begin
            stopped[c] <= 1'b1;
          end
          if (check_go) begin
            if (first_iteration) begin
              first_line[c] <= 1'b0;
            end
            if (overwritten || (waiting && cam_stopped)) begin
              stopped[c] <= 1'b1;
            end else if (!waiting) begin
              read_state[c] <= READ_SECOND;
            end
          end
          if (second_issue) begin
            read_state[c] <= READ_DONE;
          end
        end

        // strip restart
        if (restart) begin
          first_line[c] <= 1'b1;
          if (busy[c]) begin
            stopped[c] <= 1'b1;
          end
          if (projecting[c]) begin
            projection_stopped[c] <= 1'b1;
          end
        end

        // write-back
        if (back_context == 2'(c)) begin
          if (back_slot == SLOT_STEP) begin
            if (stopped[c] || restart) begin
              mult_state[c] <= STATE_IDLE;
            end else if (converged || iteration[c] == 2'd3) begin
              busy[c]               <= 1'b0;
              projecting[c]         <= 1'b1;
              projection_stopped[c] <= 1'b0;
              mult_state[c]         <= SLOT_P0;
            end else begin
              iteration[c]  <= iteration[c] + 2'd1;
              read_state[c] <= READ_FIRST;
              reuse[c]      <= next_line[25:9] == line[c][25:9];
              mult_state[c] <= STATE_IDLE;
            end
          end
          if (back_slot == SLOT_EXIT) begin
            busy[c]       <= 1'b0;
            stopped[c]    <= 1'b0;
            read_state[c] <= READ_IDLE;
            mult_state[c] <= STATE_IDLE;
          end
          if (back_slot == SLOT_FINAL) begin
            projecting[c]         <= 1'b0;
            projection_stopped[c] <= 1'b0;
          end
        end
      end
    end
  end

  // line of each context
  // A line is set when its point first checks its samples and at each step's
  // write-back, so its gate opens only then.
  for (genvar c = 0; c < 4; c++) begin : g_line
    logic        line_issue;
    logic        line_back;
    logic        line_clk;
    logic [25:0] line_q;

    assign line_issue = phase == 2'(c) && check_go && first_iteration;
    assign line_back  = back_context == 2'(c) && back_slot == SLOT_STEP && !stopped[c] && !restart;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_issue || line_back || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_q <= '0;
      end else if (line_back) begin
        line_q <= (converged || iteration[c] == 2'd3) ? final_line : next_line;
      end else begin
        line_q <= start_line;
      end
    end

    assign line[c] = line_q;
  end

  // to the divider; a stopped point carries the line and count it reached
  logic exiting;

  assign exiting            = back_slot == SLOT_EXIT;
  assign divide_valid       = exiting || back_slot == SLOT_FINAL;
  assign divide_stop        = exiting || projection_stopped[back_context] || restart;
  assign divide_numerator   = exiting ? '0 : numerator;
  assign divide_denominator = exiting ? '0 : denominator;
  assign divide_line        = exiting ? line[back_context] : finish_q[back_context][25:0];
  assign divide_tag         = exiting ? point_q[back_context][77:72] : finish_q[back_context][31:26];
  assign divide_count       = exiting ? iteration[back_context] : finish_q[back_context][33:32];
  assign divide_unconverged = !exiting && finish_q[back_context][34];

endmodule
