// Interpolator and coarse rotator: lane phases from neighbouring anchors, sine table and rotation of every lane.
module cpr_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         activate,        // opens the gate for the restart edge
  input  logic         scan_en,
  input  logic         upstream_busy,   // a valid row is inside the anchor line
  input  logic [191:0] held_row,        // anchor line output, row c three edges after its phase
  input  logic [11:0]  next_phase,      // U(c+1)
  input  logic [11:0]  phase,           // U(c)
  input  logic [1:0]   quadrant_tag,    // F(c)
  input  logic [11:0]  previous_phase,  // U(c-1)
  input  logic         previous_seen,   // A(c-1)
  output logic [191:0] coarse_row
);

  localparam int LANES = 8;
  localparam int VALID = 186;

  logic       interp_clk;
  logic       gate_enable;
  logic [2:0] valids;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    gate_enable <= rst | activate | upstream_busy | (|valids);
  end

  cpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (interp_clk)
  );

  // VALID PIPE
  // The anchor line holds each row three edges longer than the anchor takes, so a row reaches held_row as
  // stages 1 to 3 end the lane phases of that row. Those stages read only the anchor, and the row enters at
  // stage 4. Each bit of valids marks the row in one of stages 4 to 6.
  always_ff @(posedge interp_clk) begin
    if (rst | restart)
      valids <= '0;
    else
      valids <= {valids[1:0], held_row[VALID]};
  end

  // STAGE 1: ANCHOR DIFFERENCES
  // The first anchor after reset or a restart is not interpolated from the reset value of U.
  logic signed [11:0] minus_1;
  logic signed [11:0] plus_1;
  logic [11:0]        phase_1;
  logic [1:0]         tag_1;

  always_ff @(posedge interp_clk) begin
    minus_1 <= previous_seen ? phase - previous_phase : 12'd0;
    plus_1  <= next_phase - phase;
    phase_1 <= phase;
    tag_1   <= quadrant_tag;
  end

  // STAGE 2: WEIGHTED OFFSETS
  // Weights 2l - 7 are formed by shifts and adds: 3D = 2D + D, 5D = 4D + D, 7D = 8D - D.
  logic [11:0]        phase_2;
  logic [1:0]         tag_2;
  logic signed [11:0] offset_2 [LANES];

  always_ff @(posedge interp_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [15:0] step;
      logic signed [15:0] weighted;
      step = (lane < 4) ? 16'(minus_1) : 16'(plus_1);
      case (lane)
        0:       weighted = -((step <<< 3) - step);
        1:       weighted = -((step <<< 2) + step);
        2:       weighted = -((step <<< 1) + step);
        3:       weighted = -step;
        4:       weighted = step;
        5:       weighted = (step <<< 1) + step;
        6:       weighted = (step <<< 2) + step;
        default: weighted = (step <<< 3) - step;
      endcase
      offset_2[lane] <= 12'((weighted + 16'sd8) >>> 4);
    end
    phase_2 <= phase_1;
    tag_2   <= tag_1;
  end

  // STAGE 3: LANE PHASE
  logic [191:0] row_3;
  logic [1:0]   tag_3;
  logic [9:0]   coarse_3 [LANES];

  assign row_3 = {held_row[191:186], tag_3, held_row[183:0]};

  always_ff @(posedge interp_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] lane_phase;
      logic [11:0] rounded;
      lane_phase      = phase_2 + offset_2[lane] + {tag_2, 10'd0};
      rounded         = lane_phase + 12'd2;
      coarse_3[lane] <= rounded[11:2];
    end
    tag_3 <= tag_2;
  end

  // STAGE 4: COEFFICIENTS
  // The rotation takes three products. With A = S[256 - i] and B = S[i]:
  //   real = K1 E + K2 Q and imag = K1 E + K3 I
  // where E is +-(I + Q), K1 is A or B, and K2 and K3 are sums +-A +-B, chosen by the quadrant:
  //   q  K1  E         K2       K3
  //   0  A   I + Q     B - A    -A - B
  //   1  B   -(I + Q)  A + B    B - A
  //   2  A   -(I + Q)  A - B    A + B
  //   3  B   I + Q     -A - B   A - B
  // The products are exact, so the sums equal I cos + Q sin and Q cos - I sin bit for bit.
  logic [191:0]       row_4;
  logic [9:0]         size_4    [LANES];   // K1
  logic signed [11:0] common_4  [LANES];   // E
  logic signed [10:0] across_4  [LANES];   // K2
  logic signed [10:0] down_4    [LANES];   // K3
  logic [9:0]         table_a   [LANES];
  logic [9:0]         table_b   [LANES];

  // +-a +-b as one sum: a negated term is inverted and its one is added
  function automatic logic signed [10:0] signed_sum(input logic [9:0] a, input logic a_negative,
                                                    input logic [9:0] b, input logic b_negative);
    signed_sum = ({1'b0, a} ^ {11{a_negative}}) + ({1'b0, b} ^ {11{b_negative}}) + {10'd0, a_negative}
               + {10'd0, b_negative};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_table
    cpr_sine_table u_table_a (
      .index (9'd256 - 9'(coarse_3[lane][7:0])),
      .value (table_a[lane])
    );

    cpr_sine_table u_table_b (
      .index ({1'b0, coarse_3[lane][7:0]}),
      .value (table_b[lane])
    );
  end

  always_ff @(posedge interp_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]         quadrant;
      logic               flip;                 // quadrants 1 and 2
      logic signed [11:0] i_in;
      logic signed [11:0] q_in;
      quadrant = coarse_3[lane][9:8];
      flip     = quadrant[1] ^ quadrant[0];
      i_in     = 12'($signed(row_3[23*lane +: 10] ^ {10{flip}}));
      q_in     = 12'($signed(row_3[23*lane+10 +: 10] ^ {10{flip}}));
      size_4[lane]   <= quadrant[0] ? table_b[lane] : table_a[lane];
      common_4[lane] <= i_in + q_in + {10'd0, flip, 1'b0};
      across_4[lane] <= signed_sum(table_a[lane], ~flip, table_b[lane], quadrant[1]);
      down_4[lane]   <= signed_sum(table_a[lane], ~quadrant[1], table_b[lane], ~flip);
    end
    row_4 <= row_3;
  end

  // STAGE 5: PRODUCTS
  logic [191:0]       row_5;
  logic signed [20:0] common_5 [LANES];   // K1 E
  logic signed [20:0] real_5   [LANES];   // K2 Q
  logic signed [20:0] imag_5   [LANES];   // K3 I

  always_ff @(posedge interp_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [9:0] i_in;
      logic signed [9:0] q_in;
      i_in = row_4[23*lane +: 10];
      q_in = row_4[23*lane+10 +: 10];
      common_5[lane] <= 21'(common_4[lane]) * 21'({1'b0, size_4[lane]});
      real_5[lane]   <= 21'(q_in) * 21'(across_4[lane]);
      imag_5[lane]   <= 21'(i_in) * 21'(down_4[lane]);
    end
    row_5 <= row_4;
  end

  // STAGE 6: COARSE REGISTER
  // rhaz(x, 9) is (x + 256) >>> 9, less one where x is negative and x + 256 is a multiple of 512.
  logic         coarse_valid;
  logic [183:0] coarse_lanes;
  logic [1:0]   coarse_tag;
  logic [4:0]   coarse_flags;

  function automatic logic [9:0] round_saturate(input logic signed [21:0] biased);
    logic signed [12:0] rounded;
    logic               lower;
    rounded = 13'(biased >>> 9);
    lower   = (biased[8:0] == 9'd0) & (rounded[12] | (rounded == 13'sd0));
    if (rounded > 13'sd511)
      round_saturate = 10'h1FF;
    else if (rounded < -13'sd512 || (rounded == -13'sd512 && lower))
      round_saturate = 10'h200;
    else
      round_saturate = rounded[9:0] - 10'(lower);
  endfunction

  always_ff @(posedge interp_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      coarse_lanes[23*lane +: 10]    <= round_saturate(22'(common_5[lane]) + 22'(real_5[lane]) + 22'sd256);
      coarse_lanes[23*lane+10 +: 10] <= round_saturate(22'(common_5[lane]) + 22'(imag_5[lane]) + 22'sd256);
      coarse_lanes[23*lane+20 +: 3]  <= row_5[23*lane+20 +: 3];
    end
    coarse_tag   <= row_5[185:184];
    coarse_flags <= row_5[191:187];
  end

  always_ff @(posedge interp_clk) begin
    if (rst | restart)
      coarse_valid <= 1'b0;
    else
      coarse_valid <= valids[1];
  end

  assign coarse_row = {coarse_flags, coarse_valid, coarse_tag, coarse_lanes};

endmodule
