// Blind phase search over fixed test offsets around the coarse phase of each high-order symbol.
module cpr_search #(
  parameter int TEST_PHASES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [4:0]   window_k,
  input  logic [191:0] coarse_row,
  output logic [31:0]  choice
);

  localparam int GROUPS = (TEST_PHASES + 1) / 2;            // offsets of equal magnitude share products
  localparam int LEVELS = $clog2(TEST_PHASES);
  localparam int MIN_STAGES = (LEVELS + 1) / 2 + ((LEVELS % 2 == 0) ? 1 : 0);
  localparam int PAD_STAGES = 7 - MIN_STAGES;                  // thirteen stages from coarse_row to choice
  localparam int IDLE_SPAN = 24;                               // a row has left the history and the delay
  localparam int FLUSH_SPAN = 15;                              // rows in flight have left the history

  // Coefficients by offset magnitude in steps of 8 phase units: R(512 sin(2 pi 8n / 4096)) and
  // 512 - R(512 cos(2 pi 8n / 4096)).
  function automatic int sine_of_step(input int step);
    case (step)
      0:       return 0;
      1:       return 6;
      2:       return 13;
      3:       return 19;
      4:       return 25;
      5:       return 31;
      6:       return 38;
      7:       return 44;
      8:       return 50;
      9:       return 56;
      10:      return 63;
      11:      return 69;
      default: return 0;
    endcase
  endfunction

  function automatic int cosine_deficit_of_step(input int step);
    case (step)
      0, 1, 2, 3: return 0;
      4, 5, 6:    return 1;
      7, 8:       return 2;
      9:          return 3;
      10:         return 4;
      11:         return 5;
      default:    return 0;
    endcase
  endfunction

  function automatic int abs_int(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Rounds a rotated component and returns its error to the nearest level, with the 64QAM error doubled so
  // that both classes share one distance shift. Within 90 of a level the error keeps the low bits of the
  // component under a new top, and further out it becomes -128, whose square saturates the distance as the
  // clamped error would.
  function automatic logic signed [7:0] point_error(input logic signed [19:0] product, input logic wide);
    logic signed [10:0] whole;
    logic               half_up;
    logic signed [10:0] rounded;
    logic               inner;
    logic               outer_high;
    logic               outer_low;
    logic               top;
    logic        [5:0]  low;
    whole = product[19:9];
    half_up = product[8] & ((|product[7:0]) | ~product[19]);
    rounded = whole + 11'(half_up);
    inner = (rounded[10:8] == 3'b000) || (rounded[10:8] == 3'b111);
    outer_high = (rounded[10:8] == 3'b001) && (rounded[7:0] <= (wide ? 8'd13 : 8'd26));
    outer_low = (rounded[10:8] == 3'b110) && (rounded[7:0] >= (wide ? 8'd243 : 8'd230));
    top = wide ? ~rounded[5] : ~rounded[6];
    low = wide ? {rounded[4:0], 1'b0} : rounded[5:0];
    if (inner) begin
      return {top, top, low};
    end
    if (outer_high) begin
      return {2'b01, low};
    end
    if (outer_low) begin
      return {2'b10, low};
    end
    return -8'sd128;
  endfunction

  // UNIT CLOCK GATE
  logic       gated_clk;
  logic       gate_enable;
  logic [4:0] idle_count;
  logic [3:0] flush_count;
  logic       row_valid;

  assign row_valid = coarse_row[186];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      flush_count <= 4'(FLUSH_SPAN);
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 5'd0;
    end else if (row_valid) begin
      idle_count <= 5'(IDLE_SPAN);
    end else if (idle_count != 5'd0) begin
      idle_count <= idle_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= rst || restart || row_valid || (idle_count != 5'd0) || (flush_count != 4'd0);
  end

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // WINDOW SETTINGS
  // The symbol that leaves a window lies 2K+1 symbols back, which is K / 4 rows back or one more, shifted by
  // 2K+1 mod 8 lanes. Both selects are one-hot because they fan out to every distance bit.
  logic [3:0] shift_select;
  logic [3:0] align_offset;

  always_ff @(posedge clk) begin
    for (int shift = 0; shift < 4; shift++) begin
      shift_select[shift] <= (window_k[1:0] == 2'(shift));
    end
    align_offset <= (window_k[2:0] == 3'd0) ? 4'd8 : {1'b0, window_k[2:0]};
  end

  // HISTORY POINTERS
  // The history is a ring of eight slots, and each edge of the unit clock writes the newest distances into
  // the slot that write_select names. A row written a edges ago therefore stands in slot write_slot - a. The
  // pointers run on the free clock and step when the unit gate passes the edge, so that the read selects can
  // follow window_k on every edge.
  logic [2:0] write_slot;
  logic [2:0] next_write_slot;
  logic [7:0] write_select;
  logic [7:0] slot_select [8];
  logic [7:0] current_select;

  always_comb begin
    if (rst) begin
      next_write_slot = 3'd0;
    end else if (gate_enable) begin
      next_write_slot = write_slot + 3'd1;
    end else begin
      next_write_slot = write_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= next_write_slot;
    for (int slot = 0; slot < 8; slot++) begin
      write_select[slot] <= (next_write_slot == 3'(slot));
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_tap
    logic [3:0] tap;
    logic [2:0] read_slot;
    assign tap = {1'b0, window_k[4:2]} + ((lane >= 7 - 2 * window_k[1:0]) ? 4'd1 : 4'd0);
    assign read_slot = next_write_slot - tap[2:0];

    always_ff @(posedge clk) begin
      current_select[lane] <= (tap == 4'd0);
      for (int slot = 0; slot < 8; slot++) begin
        slot_select[lane][slot] <= (tap != 4'd0) && (read_slot == 3'(slot));
      end
    end
  end

  // INPUT REGISTER
  // The unit gate opens one edge after a valid row arrives, so the symbol flops of each lane have a gate of
  // their own, which opens for a valid 16QAM or 64QAM symbol only. A QPSK lane adds zero to every sum, so its
  // symbol and errors are never read and may hold. The symbol is held twice, once for the products and once
  // for the sums, to halve the fan-out of each flop.
  logic signed [9:0] in_i      [8];
  logic signed [9:0] in_q      [8];
  logic signed [9:0] in_i_copy [8];
  logic signed [9:0] in_q_copy [8];
  logic        [7:0] in_wide;
  logic        [7:0] in_active;

  for (genvar lane = 0; lane < 8; lane++) begin : g_input
    logic [1:0] lane_class;
    logic       lane_load;
    logic       input_clk;
    assign lane_class = coarse_row[23*lane+21 -: 2];
    assign lane_load = row_valid && (lane_class == 2'd1 || lane_class == 2'd2);

    cpr_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (lane_load),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        in_active[lane] <= 1'b0;
      end else begin
        in_active[lane] <= lane_load;
      end
    end

    // Each lane's registers are its own, so that no array is written under two clocks.
    logic signed [9:0] symbol_i;
    logic signed [9:0] symbol_q;
    logic signed [9:0] symbol_i_copy;
    logic signed [9:0] symbol_q_copy;
    logic              symbol_wide;

    always_ff @(posedge input_clk) begin
      symbol_i <= coarse_row[23*lane +: 10];
      symbol_q <= coarse_row[23*lane+10 +: 10];
      symbol_i_copy <= coarse_row[23*lane +: 10];
      symbol_q_copy <= coarse_row[23*lane+10 +: 10];
      symbol_wide <= (lane_class == 2'd2);
    end

    assign in_i[lane] = symbol_i;
    assign in_q[lane] = symbol_q;
    assign in_i_copy[lane] = symbol_i_copy;
    assign in_q_copy[lane] = symbol_q_copy;
    assign in_wide[lane] = symbol_wide;
  end

  // TEST ROTATIONS AND NEAREST POINT
  logic signed [7:0] error_i [8][TEST_PHASES];
  logic signed [7:0] error_q [8][TEST_PHASES];
  logic        [7:0] error_active;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      error_active <= 8'd0;
    end else begin
      error_active <= in_active;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rotate
    logic               error_clk;
    logic signed [19:0] i_sine    [GROUPS];
    logic signed [19:0] q_sine    [GROUPS];
    logic signed [19:0] i_deficit [GROUPS];
    logic signed [19:0] q_deficit [GROUPS];
    logic signed [19:0] i_scaled;
    logic signed [19:0] q_scaled;

    // The errors of a lane load only with a symbol of its own, below the unit gate.
    cpr_clock_gate u_error_gate (
      .clk       (gated_clk),
      .enable    (in_active[lane]),
      .scan_en   (scan_en),
      .gated_clk (error_clk)
    );

    assign i_scaled = {in_i[lane][9], in_i[lane], 9'd0};
    assign q_scaled = {in_q[lane][9], in_q[lane], 9'd0};

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int STEP = TEST_PHASES - 1 - 2 * group;
      localparam logic signed [19:0] SINE = 20'(sine_of_step(STEP));
      localparam logic signed [19:0] DEFICIT = 20'(cosine_deficit_of_step(STEP));
      assign i_sine[group] = in_i_copy[lane] * SINE;
      assign q_sine[group] = in_q_copy[lane] * SINE;
      assign i_deficit[group] = in_i_copy[lane] * DEFICIT;
      assign q_deficit[group] = in_q_copy[lane] * DEFICIT;
    end

    for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
      localparam int OFFSET_STEPS = 2 * phase - (TEST_PHASES - 1);
      localparam int GROUP = (TEST_PHASES - 1 - abs_int(OFFSET_STEPS)) / 2;
      logic signed [19:0] rotated_i;
      logic signed [19:0] rotated_q;

      if (OFFSET_STEPS > 0) begin : g_positive
        assign rotated_i = i_scaled - i_deficit[GROUP] + q_sine[GROUP];
        assign rotated_q = q_scaled - q_deficit[GROUP] - i_sine[GROUP];
      end else begin : g_negative
        assign rotated_i = i_scaled - i_deficit[GROUP] - q_sine[GROUP];
        assign rotated_q = q_scaled - q_deficit[GROUP] + i_sine[GROUP];
      end

      logic signed [7:0] phase_error_i;
      logic signed [7:0] phase_error_q;

      always_ff @(posedge error_clk) begin
        phase_error_i <= point_error(rotated_i, in_wide[lane]);
        phase_error_q <= point_error(rotated_q, in_wide[lane]);
      end

      assign error_i[lane][phase] = phase_error_i;
      assign error_q[lane][phase] = phase_error_q;
    end
  end

  // DISTANCES
  logic [7:0] distance [8][TEST_PHASES];

  for (genvar lane = 0; lane < 8; lane++) begin : g_distance
    for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
      logic [15:0] square_sum;
      assign square_sum = 16'(error_i[lane][phase] * error_i[lane][phase])
                        + 16'(error_q[lane][phase] * error_q[lane][phase]);

      always_ff @(posedge gated_clk) begin
        if (!error_active[lane]) begin
          distance[lane][phase] <= 8'd0;
        end else if (square_sum[15:13] != 3'd0) begin
          distance[lane][phase] <= 8'hFF;
        end else begin
          distance[lane][phase] <= square_sum[12:5];
        end
      end
    end
  end

  // DISTANCE HISTORY
  // Each slot has a gate of its own below the unit gate, open for one edge in eight, so that a row is written
  // once and the other seven slots hold still.
  logic [7:0] history [8][8][TEST_PHASES];

  for (genvar slot = 0; slot < 8; slot++) begin : g_history
    logic slot_clk;

    cpr_clock_gate u_slot_gate (
      .clk       (gated_clk),
      .enable    (write_select[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [7:0] row [8][TEST_PHASES];

    always_ff @(posedge slot_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int phase = 0; phase < TEST_PHASES; phase++) begin
          row[lane][phase] <= distance[lane][phase];
        end
      end
    end

    assign history[slot] = row;
  end

  // TRAILING TERMS AND PAIR SUMS
  logic        [7:0] trailing_source [8][TEST_PHASES];
  logic        [7:0] trailing        [8][TEST_PHASES];
  logic signed [8:0] single_sum      [4][TEST_PHASES];
  logic signed [9:0] pair_sum        [4][TEST_PHASES];

  for (genvar lane = 0; lane < 8; lane++) begin : g_trailing
    for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
      always_comb begin
        trailing_source[lane][phase] = {8{current_select[lane]}} & distance[lane][phase];
        for (int slot = 0; slot < 8; slot++) begin
          trailing_source[lane][phase] |= {8{slot_select[lane][slot]}} & history[slot][lane][phase];
        end
      end

      always_comb begin
        trailing[lane][phase] = 8'd0;
        for (int shift = 0; shift < 4; shift++) begin
          trailing[lane][phase] |= {8{shift_select[shift]}} & trailing_source[(lane + 7 - 2 * shift) % 8][phase];
        end
      end
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_phase
      logic signed [8:0] change_low;
      logic signed [8:0] change_high;
      assign change_low = $signed({1'b0, distance[2*pair][phase]}) - $signed({1'b0, trailing[2*pair][phase]});
      assign change_high = $signed({1'b0, distance[2*pair+1][phase]})
                         - $signed({1'b0, trailing[2*pair+1][phase]});

      always_ff @(posedge gated_clk) begin
        single_sum[pair][phase] <= change_low;
        pair_sum[pair][phase] <= 10'(change_low) + 10'(change_high);
      end
    end
  end

  // PREFIX SUMS ACROSS LANES
  logic signed [11:0] prefix [8][TEST_PHASES];

  for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_prefix
    logic signed [11:0] first_half;
    logic signed [11:0] third_quarter;
    assign first_half = 12'(pair_sum[0][phase]) + 12'(pair_sum[1][phase]);
    assign third_quarter = 12'(pair_sum[2][phase]) + 12'(single_sum[3][phase]);

    always_ff @(posedge gated_clk) begin
      prefix[0][phase] <= 12'(single_sum[0][phase]);
      prefix[1][phase] <= 12'(pair_sum[0][phase]);
      prefix[2][phase] <= 12'(pair_sum[0][phase]) + 12'(single_sum[1][phase]);
      prefix[3][phase] <= first_half;
      prefix[4][phase] <= first_half + 12'(single_sum[2][phase]);
      prefix[5][phase] <= first_half + 12'(pair_sum[2][phase]);
      prefix[6][phase] <= first_half + third_quarter;
      prefix[7][phase] <= first_half + 12'(pair_sum[2][phase]) + 12'(pair_sum[3][phase]);
    end
  end

  // WINDOW SUMS
  // Sums are kept modulo 2^14, which is exact because a window holds at most 63 x 255.
  logic [13:0] running [TEST_PHASES];
  logic [13:0] window_sum [8][TEST_PHASES];

  for (genvar phase = 0; phase < TEST_PHASES; phase++) begin : g_window
    always_ff @(posedge gated_clk) begin
      if (flush_count != 4'd0) begin
        running[phase] <= 14'd0;
      end else begin
        running[phase] <= running[phase] + 14'(prefix[7][phase]);
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign window_sum[lane][phase] = running[phase] + 14'(prefix[lane][phase]);
    end
  end

  // MINIMUM SELECT
  // The left child wins a tie, so the lowest index wins. Levels 1, 3 and the last are registered.
  localparam int NODES_1 = (TEST_PHASES + 1) / 2;
  localparam int NODES_2 = (NODES_1 + 1) / 2;
  localparam int NODES_3 = (NODES_2 + 1) / 2;

  function automatic logic [17:0] smaller(input logic [17:0] left, input logic [17:0] right);
    return (right[17:4] < left[17:4]) ? right : left;
  endfunction

  logic [7:0][3:0] final_index;

  for (genvar lane = 0; lane < 8; lane++) begin : g_minimum
    logic [17:0] level_1 [NODES_1];
    logic [17:0] level_2 [NODES_2];

    for (genvar node = 0; node < NODES_1; node++) begin : g_level_1
      logic [17:0] left;
      assign left = {window_sum[lane][2*node], 4'(2 * node)};

      if (2 * node + 1 < TEST_PHASES) begin : g_pair
        always_ff @(posedge gated_clk) begin
          level_1[node] <= smaller(left, {window_sum[lane][2*node+1], 4'(2 * node + 1)});
        end
      end else begin : g_single
        always_ff @(posedge gated_clk) begin
          level_1[node] <= left;
        end
      end
    end

    always_comb begin
      for (int node = 0; node < NODES_2; node++) begin
        if (2 * node + 1 < NODES_1) begin
          level_2[node] = smaller(level_1[2*node], level_1[2*node+1]);
        end else begin
          level_2[node] = level_1[2*node];
        end
      end
    end

    if (LEVELS == 2) begin : g_two_levels
      logic [3:0] index_2;
      always_ff @(posedge gated_clk) begin
        index_2 <= level_2[0][3:0];
      end
      assign final_index[lane] = index_2;
    end else begin : g_more_levels
      logic [17:0] level_3 [NODES_3];

      always_ff @(posedge gated_clk) begin
        for (int node = 0; node < NODES_3; node++) begin
          if (2 * node + 1 < NODES_2) begin
            level_3[node] <= smaller(level_2[2*node], level_2[2*node+1]);
          end else begin
            level_3[node] <= level_2[2*node];
          end
        end
      end

      if (LEVELS == 3) begin : g_three_levels
        assign final_index[lane] = level_3[0][3:0];
      end else begin : g_four_levels
        logic [17:0] level_4;
        logic [3:0]  index_4;
        assign level_4 = smaller(level_3[0], level_3[1]);
        always_ff @(posedge gated_clk) begin
          index_4 <= level_4[3:0];
        end
        assign final_index[lane] = index_4;
      end
    end
  end

  // LANE ALIGNMENT
  // The minimum for a symbol appears K symbols after it, so a row of choices is taken from two rows of
  // results starting at lane K mod 8.
  logic [7:0][3:0]  previous_index;
  logic [15:0][3:0] joined_index;
  logic [31:0]      aligned [PAD_STAGES+1];

  assign joined_index = {final_index, previous_index};

  always_ff @(posedge gated_clk) begin
    previous_index <= final_index;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_align
    always_ff @(posedge gated_clk) begin
      aligned[0][4*lane +: 4] <= joined_index[4'(lane) + align_offset];
    end
  end

  // OUTPUT DELAY
  for (genvar stage = 1; stage <= PAD_STAGES; stage++) begin : g_delay
    always_ff @(posedge gated_clk) begin
      aligned[stage] <= aligned[stage-1];
    end
  end

  assign choice = aligned[PAD_STAGES];

endmodule
