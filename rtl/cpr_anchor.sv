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

  // LANE LOADS
  // Only QPSK lanes carry data through stages 1 to 5, and the other lanes hold zeros, so each lane's stage
  // registers load only when their value can change. Stage 1 of a lane loads for a valid QPSK symbol and once
  // more after it, to take its zeros back, which s1_live marks. Stage k of a lane loads at the edge after its
  // stage k - 1 loaded: otherwise that stage still holds the value that stage k last loaded from, and stage k
  // would load the same value again. Reset loads every stage. Each load flag is a register enable, which
  // synthesis turns into clock gates that scan_en opens.
  logic [LANES-1:0] s1_qpsk;
  logic [LANES-1:0] s1_live;        // stage 1 of the lane holds a QPSK symbol
  logic [LANES-1:0] s1_load;
  logic [LANES-1:0] s2_load;
  logic [LANES-1:0] s3_load;
  logic [LANES-1:0] s4_load;
  logic [LANES-1:0] s5_load;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      s1_qpsk[lane] = tag_row[186] & (tag_row[23*lane+20 +: 2] == 2'd0);
  end

  assign s1_load = s1_qpsk | s1_live | {LANES{rst}};

  always_ff @(posedge anchor_clk) begin
    s1_live <= s1_qpsk;
    s2_load <= s1_load | {LANES{rst}};
    s3_load <= s2_load | {LANES{rst}};
    s4_load <= s3_load | {LANES{rst}};
    s5_load <= s4_load | {LANES{rst}};
  end

  // STAGE 1: SUM AND DIFFERENCE
  // Lanes other than valid QPSK lanes are zeroed here, which makes their fourth power 0.
  logic               s1_any;
  logic signed [10:0] s1_sum  [LANES];
  logic signed [10:0] s1_diff [LANES];
  logic signed [9:0]  s1_i    [LANES];
  logic signed [9:0]  s1_q    [LANES];

  always_ff @(posedge anchor_clk) begin
    logic any;
    any = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      any = any | (tag_row[23*lane+20 +: 2] == 2'd0);
    s1_any <= ~rst & tag_row[186] & any;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [9:0] i_in;
      logic signed [9:0] q_in;
      i_in = s1_qpsk[lane] ? tag_row[23*lane +: 10] : 10'd0;
      q_in = s1_qpsk[lane] ? tag_row[23*lane+10 +: 10] : 10'd0;
      if (s1_load[lane]) begin
        s1_i[lane]    <= i_in;
        s1_q[lane]    <= q_in;
        s1_sum[lane]  <= 11'(i_in) + 11'(q_in);
        s1_diff[lane] <= 11'(i_in) - 11'(q_in);
      end
    end
  end

  // STAGE 2: FIRST PARTIAL PRODUCTS
  // (I + Q)(I - Q) gives I I - Q Q with one multiplier. Each product is split at its second operand, and the
  // parts are added in the next stage.
  logic               s2_any;
  logic signed [15:0] s2_square_high [LANES];
  logic signed [16:0] s2_square_low  [LANES];
  logic signed [14:0] s2_cross_high  [LANES];
  logic signed [14:0] s2_cross_low   [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s2_any <= 1'b0;
    else
      s2_any <= s1_any;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s2_load[lane]) begin
        s2_square_high[lane] <= 16'(s1_sum[lane]) * 16'($signed(s1_diff[lane][10:6]));
        s2_square_low[lane]  <= 17'(s1_sum[lane]) * 17'({1'b0, s1_diff[lane][5:0]});
        s2_cross_high[lane]  <= 15'(s1_i[lane]) * 15'($signed(s1_q[lane][9:5]));
        s2_cross_low[lane]   <= 15'(s1_i[lane]) * 15'({1'b0, s1_q[lane][4:0]});
      end
    end
  end

  // STAGE 3: A AND B
  // a = (I I - Q Q) >>> 8 and b = (I Q) >>> 7, and with them a + b and a - b for the next products.
  logic               s3_any;
  logic signed [11:0] s3_a    [LANES];
  logic signed [12:0] s3_b    [LANES];
  logic signed [12:0] s3_sum  [LANES];
  logic signed [11:0] s3_diff [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s3_any <= 1'b0;
    else
      s3_any <= s2_any;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [20:0] square;
      logic signed [19:0] cross_term;
      logic signed [11:0] a;
      logic signed [12:0] b;
      square     = (21'(s2_square_high[lane]) <<< 6) + 21'(s2_square_low[lane]);
      cross_term = (20'(s2_cross_high[lane]) <<< 5) + 20'(s2_cross_low[lane]);
      a          = 12'(square >>> 8);
      b          = 13'(cross_term >>> 7);
      if (s3_load[lane]) begin
        s3_a[lane]    <= a;
        s3_b[lane]    <= b;
        s3_sum[lane]  <= 13'(a) + 13'(b);
        s3_diff[lane] <= 12'(a) - 12'(b);
      end
    end
  end

  // STAGE 4: SECOND PARTIAL PRODUCTS
  logic               s4_any;
  logic signed [17:0] s4_square_high [LANES];
  logic signed [17:0] s4_square_low  [LANES];
  logic signed [16:0] s4_cross_high  [LANES];
  logic signed [17:0] s4_cross_low   [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s4_any <= 1'b0;
    else
      s4_any <= s3_any;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s4_load[lane]) begin
        s4_square_high[lane] <= 18'(s3_sum[lane]) * 18'($signed(s3_diff[lane][11:6]));
        s4_square_low[lane]  <= 18'(s3_sum[lane]) * 18'({1'b0, s3_diff[lane][5:0]});
        s4_cross_high[lane]  <= 17'(s3_b[lane]) * 17'($signed(s3_a[lane][11:6]));
        s4_cross_low[lane]   <= 18'(s3_b[lane]) * 18'({1'b0, s3_a[lane][5:0]});
      end
    end
  end

  // STAGE 5: FOURTH POWER
  logic               s5_any;
  logic signed [13:0] s5_p [LANES];
  logic signed [12:0] s5_r [LANES];

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      s5_any <= 1'b0;
    else
      s5_any <= s4_any;
  end

  always_ff @(posedge anchor_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [23:0] square;
      logic signed [22:0] cross_term;
      square     = (24'(s4_square_high[lane]) <<< 6) + 24'(s4_square_low[lane]);
      cross_term = (23'(s4_cross_high[lane]) <<< 6) + 23'(s4_cross_low[lane]);
      if (s5_load[lane]) begin
        s5_p[lane] <= 14'(square >>> 9);
        s5_r[lane] <= 13'(cross_term >>> 8);
      end
    end
  end

  // STAGE 6: ROW SUM
  // A row that the restart or reset has dropped leaves zeros, whatever its lanes still hold. The row is held
  // twice, once for the window adder and once for the 63 buffer entries that load it.
  logic signed [16:0] row_re;
  logic signed [15:0] row_im;
  logic               row_flag;
  logic signed [16:0] store_re;
  logic signed [15:0] store_im;
  logic               store_flag;
  logic signed [16:0] sum_re;
  logic signed [15:0] sum_im;

  assign sum_re = 17'(s5_p[0]) + 17'(s5_p[1]) + 17'(s5_p[2]) + 17'(s5_p[3])
                + 17'(s5_p[4]) + 17'(s5_p[5]) + 17'(s5_p[6]) + 17'(s5_p[7]);
  assign sum_im = 16'(s5_r[0]) + 16'(s5_r[1]) + 16'(s5_r[2]) + 16'(s5_r[3])
                + 16'(s5_r[4]) + 16'(s5_r[5]) + 16'(s5_r[6]) + 16'(s5_r[7]);

  always_ff @(posedge anchor_clk) begin
    if (rst | restart | ~s5_any) begin
      row_re     <= '0;
      row_im     <= '0;
      row_flag   <= 1'b0;
      store_re   <= '0;
      store_im   <= '0;
      store_flag <= 1'b0;
    end else begin
      row_re     <= sum_re;
      row_im     <= sum_im;
      row_flag   <= 1'b1;
      store_re   <= sum_re;
      store_im   <= sum_im;
      store_flag <= 1'b1;
    end
  end

  // ROW SUM BUFFER
  // The buffer is a ring of 2M + 1 entries. The entry that leaves the window is read one edge early into
  // old_re, old_im and old_flag, through a one-hot select that is itself registered, so neither a decoder
  // nor the select tree lies in the window adder's path.
  logic [16:0]         buffer_re [ENTRIES];
  logic [15:0]         buffer_im [ENTRIES];
  logic [ENTRIES-1:0]  buffer_flag;
  logic [5:0]          write_slot;
  logic [5:0]          read_slot;
  logic [5:0]          next_read_slot;
  logic [ENTRIES-1:0]  read_select;
  logic [5:0]          last_slot;
  logic [5:0]          filled;
  logic [5:0]          next_filled;
  logic [5:0]          span_rows;
  logic signed [16:0]  leaving_re;
  logic signed [15:0]  leaving_im;
  logic                leaving_flag;
  logic signed [16:0]  old_re;
  logic signed [15:0]  old_im;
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
    buffer_re[write_slot]   <= store_re;
    buffer_im[write_slot]   <= store_im;
    buffer_flag[write_slot] <= store_flag;
  end

  // With M = 0 the leaving entry is the one written at this same edge.
  always_comb begin
    leaving_re   = '0;
    leaving_im   = '0;
    leaving_flag = 1'b0;
    if (last_slot == 6'd0) begin
      leaving_re   = store_re;
      leaving_im   = store_im;
      leaving_flag = store_flag;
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
  // The zero tests of the new sums are registered with them for the half turn in the next stage.
  logic signed [22:0] window_re;
  logic signed [21:0] window_im;
  logic [5:0]         window_flags;
  logic               re_zero;
  logic               im_zero;

  always_ff @(posedge anchor_clk) begin
    logic signed [22:0] next_re;
    logic signed [21:0] next_im;
    next_re = window_re + 23'(row_re) - 23'(old_re);
    next_im = window_im + 22'(row_im) - 22'(old_im);
    if (rst | restart) begin
      window_re    <= '0;
      window_im    <= '0;
      window_flags <= '0;
      re_zero      <= 1'b1;
      im_zero      <= 1'b1;
    end else begin
      window_re    <= next_re;
      window_im    <= next_im;
      window_flags <= window_flags + 6'(row_flag) - 6'(old_flag);
      re_zero      <= (next_re == 23'sd0);
      im_zero      <= (next_im == 22'sd0);
    end
  end

  // CORDIC
  // x stays positive and under 2^23. The bound of y falls with every iteration, so each stage keeps only the
  // bits that its bound needs. The angle is summed from decisions already registered, one stage behind.
  localparam logic [15:0] ANGLE_BASE = 16'd32 - 16'd18177;   // raw anchor rounding less the sum of all steps

  function automatic logic [15:0] step_angle(input int step);
    step_angle = cordic_angle(step) << 1;
  endfunction

  // Two iterations at shifts i and i + 1, returned as {second decision, x, y}. Both outcomes of the second
  // iteration are summed from the stage inputs and its decision selects one. The first iteration's results
  // enter them shifted, as the shifts of their terms plus the carry out of the bits below the shift, because
  // the floor of a sum is not the sum of the floors.
  function automatic logic [48:0] cordic_pair(input logic signed [23:0] x, input logic signed [23:0] y,
                                              input logic up_x, input logic up_y, input int shift,
                                              input int mid_bits);
    logic signed [23:0] x_term;       // the first iteration gives x + x_term + x_carry_in
    logic signed [23:0] y_term;       // and y + y_term + y_carry_in
    logic signed [23:0] x_carry_in;
    logic signed [23:0] y_carry_in;
    logic signed [23:0] y_first;
    logic [23:0]        low_mask;
    logic [24:0]        x_low;
    logic [24:0]        y_low;
    logic signed [23:0] x_carry;
    logic signed [23:0] y_carry;
    logic signed [23:0] x_half;
    logic signed [23:0] y_half;
    logic signed [23:0] x_term_half;
    logic signed [23:0] y_term_half;
    logic               up_mid;
    logic signed [23:0] x_up;
    logic signed [23:0] x_down;
    logic signed [23:0] y_up;
    logic signed [23:0] y_down;
    x_term      = up_x ? (y >>> shift) : ~(y >>> shift);
    y_term      = up_y ? ~(x >>> shift) : (x >>> shift);
    x_carry_in  = {23'd0, ~up_x};
    y_carry_in  = {23'd0, up_y};
    y_first     = y + y_term + y_carry_in;
    up_mid      = ~y_first[mid_bits-1];
    low_mask    = (24'd1 << (shift + 1)) - 24'd1;
    x_low       = {1'b0, x & low_mask} + {1'b0, x_term & low_mask} + {24'd0, ~up_x};
    y_low       = {1'b0, y & low_mask} + {1'b0, y_term & low_mask} + {24'd0, up_y};
    x_carry     = {23'd0, x_low[shift+1]};
    y_carry     = {23'd0, y_low[shift+1]};
    x_half      = x >>> (shift + 1);
    y_half      = y >>> (shift + 1);
    x_term_half = x_term >>> (shift + 1);
    y_term_half = y_term >>> (shift + 1);
    x_up        = x + x_term + x_carry_in + y_half + y_term_half + y_carry;
    x_down      = x + x_term + x_carry_in - y_half - y_term_half - y_carry;
    y_up        = y + y_term + y_carry_in - x_half - x_term_half - x_carry;
    y_down      = y + y_term + y_carry_in + x_half + x_term_half + x_carry;
    cordic_pair = up_mid ? {up_mid, x_up, y_up} : {up_mid, x_down, y_down};
  endfunction

  logic [6:0] cordic_update;

  always_ff @(posedge anchor_clk) begin
    if (rst | restart)
      cordic_update <= '0;
    else
      cordic_update <= {cordic_update[5:0], (window_flags != 6'd0)};
  end

  // STAGE 8: HALF TURN AND ITERATION 0
  // For u = -Y_re and v = -Y_im the half turn and iteration 0 end at x = |Y_re| + |Y_im| and
  // y = +-(|Y_im| - |Y_re|), which are summed directly. The sign of y is held twice from here on, one copy for
  // the x adders and one for the y adders.
  logic signed [23:0] x1;
  logic signed [22:0] y1;
  logic               y1_up_x;
  logic               y1_up_y;
  logic               turned_1;
  logic               up0_1;

  always_ff @(posedge anchor_clk) begin
    logic               re_sign;
    logic               im_sign;
    logic signed [23:0] re_size;
    logic signed [23:0] im_size;
    logic signed [23:0] rise;
    logic signed [23:0] fall;
    logic signed [22:0] y_first;
    logic               turned;
    logic               up;
    re_sign  = window_re[22];
    im_sign  = window_im[21];
    re_size  = 24'(window_re ^ {23{re_sign}});
    im_size  = 24'(window_im ^ {22{im_sign}});
    turned   = ~re_sign & ~re_zero;
    up       = turned ? ~im_sign : (im_sign | im_zero);
    rise     = im_size + 24'(im_sign) - re_size - 24'(re_sign);
    fall     = re_size + 24'(re_sign) - im_size - 24'(im_sign);
    y_first  = 23'(up ? rise : fall);
    x1       <= re_size + im_size + 24'(re_sign) + 24'(im_sign);
    y1       <= y_first;
    y1_up_x  <= ~y_first[22];
    y1_up_y  <= ~y_first[22];
    turned_1 <= turned;
    up0_1    <= up;
  end

  // STAGE 9: ITERATION 1
  logic signed [23:0] x2;
  logic signed [22:0] y2;
  logic               y2_up_x;
  logic               y2_up_y;
  logic [15:0]        theta_2;

  always_ff @(posedge anchor_clk) begin
    logic signed [23:0] y_wide;
    logic signed [22:0] y_next;
    logic [15:0]        first_steps;
    y_wide      = 24'(y1);
    y_next      = 23'(y1_up_y ? y_wide - (x1 >>> 1) : y_wide + (x1 >>> 1));
    first_steps = (up0_1 ? step_angle(0) : 16'd0) + (~y1[22] ? step_angle(1) : 16'd0);
    x2      <= y1_up_x ? x1 + (y_wide >>> 1) : x1 - (y_wide >>> 1);
    y2      <= y_next;
    y2_up_x <= ~y_next[22];
    y2_up_y <= ~y_next[22];
    theta_2 <= ANGLE_BASE + {turned_1, 15'd0} + first_steps;
  end

  // STAGE 10: ITERATIONS 2 AND 3
  logic signed [23:0] x4;
  logic signed [20:0] y4;
  logic               y4_up_x;
  logic               y4_up_y;
  logic               up3_4;
  logic [15:0]        theta_4;

  always_ff @(posedge anchor_clk) begin
    logic [48:0] pair;
    pair = cordic_pair(x2, 24'(y2), y2_up_x, y2_up_y, 2, 22);
    x4      <= pair[47:24];
    y4      <= pair[20:0];
    y4_up_x <= ~pair[20];
    y4_up_y <= ~pair[20];
    up3_4   <= pair[48];
    theta_4 <= theta_2 + (~y2[22] ? step_angle(2) : 16'd0);
  end

  // STAGE 11: ITERATIONS 4 AND 5
  logic signed [23:0] x6;
  logic signed [18:0] y6;
  logic               y6_up_x;
  logic               y6_up_y;
  logic               up5_6;
  logic [15:0]        theta_6;

  always_ff @(posedge anchor_clk) begin
    logic [48:0] pair;
    pair = cordic_pair(x4, 24'(y4), y4_up_x, y4_up_y, 4, 20);
    x6      <= pair[47:24];
    y6      <= pair[18:0];
    y6_up_x <= ~pair[18];
    y6_up_y <= ~pair[18];
    up5_6   <= pair[48];
    theta_6 <= theta_4 + (up3_4 ? step_angle(3) : 16'd0) + (~y4[20] ? step_angle(4) : 16'd0);
  end

  // STAGE 12: ITERATIONS 6 AND 7
  logic signed [23:0] x8;
  logic signed [16:0] y8;
  logic               y8_up_x;
  logic               y8_up_y;
  logic               up7_8;
  logic [15:0]        theta_8;

  always_ff @(posedge anchor_clk) begin
    logic [48:0] pair;
    pair = cordic_pair(x6, 24'(y6), y6_up_x, y6_up_y, 6, 18);
    x8      <= pair[47:24];
    y8      <= pair[16:0];
    y8_up_x <= ~pair[16];
    y8_up_y <= ~pair[16];
    up7_8   <= pair[48];
    theta_8 <= theta_6 + (up5_6 ? step_angle(5) : 16'd0) + (~y6[18] ? step_angle(6) : 16'd0);
  end

  // STAGE 13: ITERATIONS 8 AND 9
  logic signed [23:0] x10;
  logic signed [14:0] y10;
  logic               y10_up;
  logic               up9_10;
  logic [15:0]        theta_10;

  always_ff @(posedge anchor_clk) begin
    logic [48:0] pair;
    pair = cordic_pair(x8, 24'(y8), y8_up_x, y8_up_y, 8, 16);
    x10      <= pair[47:24];
    y10      <= pair[14:0];
    y10_up   <= ~pair[14];
    up9_10   <= pair[48];
    theta_10 <= theta_8 + (up7_8 ? step_angle(7) : 16'd0) + (~y8[16] ? step_angle(8) : 16'd0);
  end

  // STAGE 14: ITERATION 10 AND THE ANGLE
  // Only the sign of y after iteration 10 is needed, and it picks one of two angles formed beforehand.
  logic [9:0] raw_phase;
  logic       raw_update;

  always_ff @(posedge anchor_clk) begin
    logic signed [23:0] y_wide;
    logic signed [13:0] y_last;
    logic [15:0]        theta_low;
    logic [15:0]        theta_high;
    y_wide     = 24'(y10);
    y_last     = 14'(y10_up ? y_wide - (x10 >>> 10) : y_wide + (x10 >>> 10));
    theta_low  = theta_10 + (up9_10 ? step_angle(9) : 16'd0) + (~y10[14] ? step_angle(10) : 16'd0);
    theta_high = theta_low + step_angle(11);
    raw_phase <= y_last[13] ? theta_low[15:6] : theta_high[15:6];
  end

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
