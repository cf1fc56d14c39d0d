// Anchor estimator: fourth power of the QPSK lanes, centred window, vectoring CORDIC and unwrap.
module cpr_anchor (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         upstream_valid,  // input register valid, opens the gate one edge ahead
  input  logic [5:0]   window_m,
  input  logic [191:0] tag_row,
  input  logic         f_set_valid,
  input  logic [1:0]   f_set_quadrant,
  output logic [11:0]  next_phase,      // U(c+1)
  output logic [11:0]  phase,           // U(c)
  output logic [1:0]   quadrant_tag,    // F(c)
  output logic [11:0]  previous_phase,  // U(c-1)
  output logic         previous_seen    // A(c-1)
);

  localparam int LANES   = 8;
  localparam int ENTRIES = 63;

  // ARCTANGENT TABLE
  function automatic logic [15:0] cordic_angle(input int step);
    case (step)
      0:       cordic_angle = 16'd8192;
      1:       cordic_angle = 16'd4836;
      2:       cordic_angle = 16'd2555;
      3:       cordic_angle = 16'd1297;
      4:       cordic_angle = 16'd651;
      5:       cordic_angle = 16'd326;
      6:       cordic_angle = 16'd163;
      7:       cordic_angle = 16'd81;
      8:       cordic_angle = 16'd41;
      9:       cordic_angle = 16'd20;
      10:      cordic_angle = 16'd10;
      default: cordic_angle = 16'd5;
    endcase
  endfunction

  logic anchor_clk;
  logic gate_enable;
  logic [7:0] span;                 // edges until the last valid row has left the window and the unwrap

  // CLOCK GATE
  always_ff @(posedge clk) begin
    if (rst)
      span <= '0;
    else if (tag_row[186])
      span <= {2'b00, window_m[4:0], 1'b0} + 8'd20;
    else if (span != 8'd0)
      span <= span - 8'd1;
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst | upstream_valid | tag_row[186] | (span != 8'd0);
  end

  cpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (anchor_clk)
  );

  // STAGE 1: SUM AND DIFFERENCE
  logic [LANES-1:0]   s1_qpsk;
  logic signed [10:0] s1_sum  [LANES];
  logic signed [10:0] s1_diff [LANES];
  logic signed [9:0]  s1_i    [LANES];
  logic signed [9:0]  s1_q    [LANES];

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_qpsk[lane] <= ~rst & tag_row[186] & (tag_row[23*lane+20 +: 2] == 2'd0);
    end
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [9:0] i_in;
      logic signed [9:0] q_in;
      i_in = tag_row[23*lane +: 10];
      q_in = tag_row[23*lane+10 +: 10];
      s1_i[lane]    <= i_in;
      s1_q[lane]    <= q_in;
      s1_sum[lane]  <= 11'(i_in) + 11'(q_in);
      s1_diff[lane] <= 11'(i_in) - 11'(q_in);
    end
  end

  // STAGE 2: FIRST PARTIAL PRODUCTS
  // (I + Q)(I - Q) gives I I - Q Q with one multiplier. Each product is split at its second operand into an
  // upper and a lower part, and the parts are added in the next stage, so no stage holds a whole multiplier.
  logic [LANES-1:0]   s2_qpsk;
  logic signed [15:0] s2_square_high [LANES];
  logic signed [17:0] s2_square_low  [LANES];
  logic signed [14:0] s2_cross_high  [LANES];
  logic signed [15:0] s2_cross_low   [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s2_qpsk <= '0;
    else
      s2_qpsk <= s1_qpsk;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s2_square_high[lane] <= 16'(s1_sum[lane]) * 16'($signed(s1_diff[lane][10:6]));
      s2_square_low[lane]  <= 18'(s1_sum[lane]) * 18'({1'b0, s1_diff[lane][5:0]});
      s2_cross_high[lane]  <= 15'(s1_i[lane]) * 15'($signed(s1_q[lane][9:5]));
      s2_cross_low[lane]   <= 16'(s1_i[lane]) * 16'({1'b0, s1_q[lane][4:0]});
    end
  end

  // STAGE 3: A AND B
  logic [LANES-1:0]   s3_qpsk;
  logic signed [12:0] s3_a    [LANES];
  logic signed [12:0] s3_b    [LANES];
  logic signed [13:0] s3_sum  [LANES];
  logic signed [13:0] s3_diff [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s3_qpsk <= '0;
    else
      s3_qpsk <= s2_qpsk;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [21:0] square;
      logic signed [19:0] cross_term;
      logic signed [12:0] a;
      logic signed [12:0] b;
      square = (22'(s2_square_high[lane]) <<< 6) + 22'(s2_square_low[lane]);
      cross_term  = (20'(s2_cross_high[lane]) <<< 5) + 20'(s2_cross_low[lane]);
      a      = 13'(square >>> 8);
      b      = 13'(cross_term >>> 7);
      s3_a[lane]    <= a;
      s3_b[lane]    <= b;
      s3_sum[lane]  <= 14'(a) + 14'(b);
      s3_diff[lane] <= 14'(a) - 14'(b);
    end
  end

  // STAGE 4: SECOND PARTIAL PRODUCTS
  logic [LANES-1:0]   s4_qpsk;
  logic signed [20:0] s4_square_high [LANES];
  logic signed [21:0] s4_square_low  [LANES];
  logic signed [19:0] s4_cross_high  [LANES];
  logic signed [19:0] s4_cross_low   [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s4_qpsk <= '0;
    else
      s4_qpsk <= s3_qpsk;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s4_square_high[lane] <= 21'(s3_sum[lane]) * 21'($signed(s3_diff[lane][13:7]));
      s4_square_low[lane]  <= 22'(s3_sum[lane]) * 22'({1'b0, s3_diff[lane][6:0]});
      s4_cross_high[lane]  <= 20'(s3_a[lane]) * 20'($signed(s3_b[lane][12:6]));
      s4_cross_low[lane]   <= 20'(s3_a[lane]) * 20'({1'b0, s3_b[lane][5:0]});
    end
  end

  // STAGE 5: FOURTH POWER
  logic [LANES-1:0]   s5_qpsk;
  logic signed [14:0] s5_p [LANES];
  logic signed [14:0] s5_r [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s5_qpsk <= '0;
    else
      s5_qpsk <= s4_qpsk;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [24:0] square;
      logic signed [23:0] cross_term;
      square = (25'(s4_square_high[lane]) <<< 7) + 25'(s4_square_low[lane]);
      cross_term  = (24'(s4_cross_high[lane]) <<< 6) + 24'(s4_cross_low[lane]);
      s5_p[lane] <= 15'(square >>> 9);
      s5_r[lane] <= 15'(cross_term >>> 8);
    end
  end

  // STAGE 6: ROW SUM
  logic signed [17:0] row_re;
  logic signed [17:0] row_im;
  logic               row_flag;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  logic signed [17:0] lane_re [LANES];
  logic signed [17:0] lane_im [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_re[lane] = s5_qpsk[lane] ? 18'(s5_p[lane]) : 18'd0;
      lane_im[lane] = s5_qpsk[lane] ? 18'(s5_r[lane]) : 18'd0;
    end
  end

  assign sum_re = lane_re[0] + lane_re[1] + lane_re[2] + lane_re[3] + lane_re[4] + lane_re[5] + lane_re[6] + lane_re[7];
  assign sum_im = lane_im[0] + lane_im[1] + lane_im[2] + lane_im[3] + lane_im[4] + lane_im[5] + lane_im[6] + lane_im[7];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart) begin
      row_re   <= '0;
      row_im   <= '0;
      row_flag <= 1'b0;
    end else begin
      row_re   <= sum_re;
      row_im   <= sum_im;
      row_flag <= |s5_qpsk;
    end
  end

  // ROW SUM BUFFER
  // The buffer is a ring of 2M + 1 entries. The entry that leaves the window is read one edge early into
  // old_re, old_im and old_flag, through a one-hot select that is itself registered, so neither a decoder
  // nor the select tree lies in the window adder's path.
  logic [17:0]         buffer_re [ENTRIES];
  logic [17:0]         buffer_im [ENTRIES];
  logic [ENTRIES-1:0]  buffer_flag;
  logic [5:0]          write_slot;
  logic [5:0]          read_slot;
  logic [5:0]          next_read_slot;
  logic [ENTRIES-1:0]  read_select;
  logic [5:0]          last_slot;
  logic [5:0]          filled;
  logic [5:0]          next_filled;
  logic [5:0]          span_rows;
  logic signed [17:0]  leaving_re;
  logic signed [17:0]  leaving_im;
  logic                leaving_flag;
  logic signed [17:0]  old_re;
  logic signed [17:0]  old_im;
  logic                old_flag;

  assign last_slot = {window_m[4:0], 1'b0};
  assign span_rows = {window_m[4:0], 1'b1};

  always_comb begin
    if (rst | restart)
      next_read_slot = (last_slot == 6'd0) ? 6'd0 : 6'd1;
    else if (read_slot == last_slot)
      next_read_slot = 6'd0;
    else
      next_read_slot = read_slot + 6'd1;
  end

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      write_slot <= '0;
    else
      write_slot <= read_slot;
    read_slot <= next_read_slot;
    for (int entry = 0; entry < ENTRIES; entry++)
      read_select[entry] <= (next_read_slot == 6'(entry));
  end

  always_ff @(posedge anchor_clk) begin
    buffer_re[write_slot]   <= row_re;
    buffer_im[write_slot]   <= row_im;
    buffer_flag[write_slot] <= row_flag;
  end

  // With M = 0 the leaving entry is the one written at this same edge.
  always_comb begin
    leaving_re   = '0;
    leaving_im   = '0;
    leaving_flag = 1'b0;
    if (last_slot == 6'd0) begin
      leaving_re   = row_re;
      leaving_im   = row_im;
      leaving_flag = row_flag;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_select[entry]) begin
          leaving_re   = leaving_re | buffer_re[entry];
          leaving_im   = leaving_im | buffer_im[entry];
          leaving_flag = leaving_flag | buffer_flag[entry];
        end
      end
    end
  end

  always_comb begin
    next_filled = filled;
    if (restart)
      next_filled = '0;
    else if (filled < span_rows)
      next_filled = filled + 6'd1;
  end

  always_ff @(posedge anchor_clk) begin
    if (rst) begin
      filled   <= '0;
      old_re   <= '0;
      old_im   <= '0;
      old_flag <= 1'b0;
    end else begin
      filled <= next_filled;
      if (next_filled >= span_rows) begin
        old_re   <= leaving_re;
        old_im   <= leaving_im;
        old_flag <= leaving_flag;
      end else begin
        old_re   <= '0;
        old_im   <= '0;
        old_flag <= 1'b0;
      end
    end
  end

  // STAGE 7: WINDOW SUM
  logic signed [22:0] window_re;
  logic signed [22:0] window_im;
  logic [5:0]         window_flags;

  always_ff @(posedge anchor_clk) begin
    if (rst | restart) begin
      window_re    <= '0;
      window_im    <= '0;
      window_flags <= '0;
    end else begin
      window_re    <= window_re + 23'(row_re) - 23'(old_re);
      window_im    <= window_im + 23'(row_im) - 23'(old_im);
      window_flags <= window_flags + 6'(row_flag) - 6'(old_flag);
    end
  end

  // STAGE 8: NEGATION AND HALF TURN
  // (u, v) = -(Y_re, Y_im), and u < 0 turns the vector by half a turn, so x = |Y_re| in both cases. The angle
  // starts at 32 more, which is the rounding of the raw anchor.
  logic signed [25:0] cordic_x [7];
  logic signed [25:0] cordic_y [7];
  logic [15:0]        cordic_theta [7];
  logic [6:0]         cordic_update;

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      cordic_update[0] <= 1'b0;
    else
      cordic_update[0] <= (window_flags != 6'd0);
  end

  always_ff @(posedge anchor_clk) begin
    if (window_re > 23'sd0) begin
      cordic_x[0]     <= 26'(window_re);
      cordic_y[0]     <= 26'(window_im);
      cordic_theta[0] <= 16'd32800;
    end else begin
      cordic_x[0]     <= -26'(window_re);
      cordic_y[0]     <= -26'(window_im);
      cordic_theta[0] <= 16'd32;
    end
  end

  // STAGES 9 TO 14: TWO ITERATIONS EACH
  for (genvar stage = 1; stage <= 6; stage++) begin : g_cordic
    logic signed [25:0] x_mid;
    logic signed [25:0] y_mid;
    logic [15:0]        theta_mid;
    logic signed [25:0] x_end;
    logic signed [25:0] y_end;
    logic [15:0]        theta_end;

    localparam int FIRST = 2 * (stage - 1);

    always_comb begin
      if (!cordic_y[stage-1][25]) begin
        x_mid     = cordic_x[stage-1] + (cordic_y[stage-1] >>> FIRST);
        y_mid     = cordic_y[stage-1] - (cordic_x[stage-1] >>> FIRST);
        theta_mid = cordic_theta[stage-1] + cordic_angle(FIRST);
      end else begin
        x_mid     = cordic_x[stage-1] - (cordic_y[stage-1] >>> FIRST);
        y_mid     = cordic_y[stage-1] + (cordic_x[stage-1] >>> FIRST);
        theta_mid = cordic_theta[stage-1] - cordic_angle(FIRST);
      end
      if (!y_mid[25]) begin
        x_end     = x_mid + (y_mid >>> (FIRST + 1));
        y_end     = y_mid - (x_mid >>> (FIRST + 1));
        theta_end = theta_mid + cordic_angle(FIRST + 1);
      end else begin
        x_end     = x_mid - (y_mid >>> (FIRST + 1));
        y_end     = y_mid + (x_mid >>> (FIRST + 1));
        theta_end = theta_mid - cordic_angle(FIRST + 1);
      end
    end

    always_ff @(posedge anchor_clk) begin
      if (rst | restart)
        cordic_update[stage] <= 1'b0;
      else
        cordic_update[stage] <= cordic_update[stage-1];
    end

    always_ff @(posedge anchor_clk) begin
      cordic_x[stage]     <= x_end;
      cordic_y[stage]     <= y_end;
      cordic_theta[stage] <= theta_end;
    end
  end

  // RAW ANCHOR
  logic [9:0] raw_phase;
  logic       raw_update;

  assign raw_phase  = cordic_theta[6][15:6];
  assign raw_update = cordic_update[6];

  // STAGE 15: UNWRAP
  // The new low bits are the raw anchor itself, so only the quadrant bits need the carry or borrow of the
  // 10-bit modular difference.
  logic [11:0] unwrapped;
  logic        seen;
  logic [1:0]  offset;               // F register
  logic [1:0]  unwrap_tag;
  logic [9:0]  difference;
  logic        borrow;
  logic [1:0]  carry;

  assign {borrow, difference} = {1'b0, raw_phase} - {1'b0, unwrapped[9:0]};

  always_comb begin
    case ({borrow, difference[9]})
      2'b10:   carry = 2'b01;
      2'b01:   carry = 2'b11;
      default: carry = 2'b00;
    endcase
  end

  always_ff @(posedge anchor_clk) begin
    if (rst | restart) begin
      unwrapped  <= '0;
      seen       <= 1'b0;
      unwrap_tag <= '0;
    end else begin
      unwrap_tag <= offset;
      if (raw_update) begin
        unwrapped <= {unwrapped[11:10] + carry, raw_phase};
        seen      <= 1'b1;
      end
    end
  end

  // The F register stays on the free clock because a decision may arrive while the unit is gated.
  always_ff @(posedge clk) begin
    if (rst | restart)
      offset <= '0;
    else if (f_set_valid)
      offset <= f_set_quadrant;
  end

  // HISTORY FOR THE INTERPOLATOR
  logic [11:0] phase_1;
  logic [1:0]  tag_1;
  logic        seen_1;
  logic [11:0] phase_2;
  logic        seen_2;

  always_ff @(posedge anchor_clk) begin
    if (rst | restart) begin
      phase_1 <= '0;
      tag_1   <= '0;
      seen_1  <= 1'b0;
      phase_2 <= '0;
      seen_2  <= 1'b0;
    end else begin
      phase_1 <= unwrapped;
      tag_1   <= unwrap_tag;
      seen_1  <= seen;
      phase_2 <= phase_1;
      seen_2  <= seen_1;
    end
  end

  assign next_phase     = unwrapped;
  assign phase          = phase_1;
  assign quadrant_tag   = tag_1;
  assign previous_phase = phase_2;
  assign previous_seen  = seen_2;

endmodule
