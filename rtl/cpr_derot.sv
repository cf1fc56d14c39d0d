// Final rotation of each held row by the test offset that the search chose for each lane.
module cpr_derot #(
  parameter int TEST_PHASES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [191:0] held_row,
  input  logic [31:0]  choice,
  output logic [191:0] derot_row
);

  localparam int VALID = 186;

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

  function automatic logic signed [7:0] sine_of_phase(input logic [3:0] phase);
    logic signed [7:0] sine;
    sine = 8'sd0;
    for (int k = 0; k < TEST_PHASES; k++) begin
      if (phase == 4'(k)) begin
        if (2 * k > TEST_PHASES - 1) begin
          sine = 8'(sine_of_step(2 * k - (TEST_PHASES - 1)));
        end else begin
          sine = -8'(sine_of_step(TEST_PHASES - 1 - 2 * k));
        end
      end
    end
    return sine;
  endfunction

  function automatic logic [2:0] deficit_of_phase(input logic [3:0] phase);
    logic [2:0] deficit;
    deficit = 3'd0;
    for (int k = 0; k < TEST_PHASES; k++) begin
      if (phase == 4'(k)) begin
        deficit = 3'(cosine_deficit_of_step((2 * k > TEST_PHASES - 1) ? 2 * k - (TEST_PHASES - 1)
                                                                      : TEST_PHASES - 1 - 2 * k));
      end
    end
    return deficit;
  endfunction

  function automatic logic signed [9:0] round_saturate(input logic signed [10:0] whole,
                                                      input logic half,
                                                      input logic sticky);
    logic               half_up;
    logic signed [10:0] rounded;
    half_up = half & (sticky | ~whole[10]);
    rounded = whole + 11'(half_up);
    if (rounded > 11'sd511) begin
      return 10'sd511;
    end
    if (rounded < -11'sd512) begin
      return -10'sd512;
    end
    return rounded[9:0];
  endfunction

  // UNIT CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic input_valid;
  logic product_valid;
  logic rounded_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst || restart || held_row[VALID] || input_valid || product_valid;
  end

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // INPUT REGISTER
  // The unit gate opens one edge after a valid row arrives, so the row and choice flops have a gate of their
  // own, enabled by the row's valid bit, and load valid rows only. The search line holds each row, and the
  // search each choice, one edge longer than the derotator's own stages would need, so the rounded row is the
  // unit's output without a register of its own.
  logic         input_clk;
  logic [191:0] input_row;
  logic [31:0]  input_choice;

  cpr_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (held_row[VALID]),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= held_row[VALID];
    end
  end

  always_ff @(posedge input_clk) begin
    input_row <= held_row;
    input_choice <= choice;
  end

  // PRODUCTS
  // A component is 512 x - deficit x + sine y. Only its integer part, its half bit and whether any lower bit
  // is set are kept.
  logic signed [10:0] whole_i  [8];
  logic signed [10:0] whole_q  [8];
  logic        [7:0]  half_i;
  logic        [7:0]  half_q;
  logic        [7:0]  sticky_i;
  logic        [7:0]  sticky_q;
  logic        [31:0] product_tags;             // class and pilot of each lane, then bits 191:184

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_tags[31:24] <= input_row[191:184];
    for (int lane = 0; lane < 8; lane++) begin
      product_tags[3*lane +: 3] <= input_row[23*lane+20 +: 3];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_product
    logic [1:0]         lane_class;
    logic               searched;
    logic signed [7:0]  sine;
    logic        [6:0]  sine_magnitude;
    logic signed [3:0]  deficit;
    logic signed [9:0]  lane_i;
    logic signed [9:0]  lane_q;
    logic signed [19:0] scaled_i;
    logic signed [19:0] scaled_q;
    logic signed [19:0] i_sine;
    logic signed [19:0] q_sine;
    logic signed [19:0] rotated_i;
    logic signed [19:0] rotated_q;

    assign lane_class = input_row[23*lane+21 -: 2];
    assign searched = (lane_class == 2'd1) || (lane_class == 2'd2);
    assign sine = searched ? sine_of_phase(input_choice[4*lane +: 4]) : 8'sd0;
    assign deficit = searched ? {1'b0, deficit_of_phase(input_choice[4*lane +: 4])} : 4'sd0;
    assign lane_i = input_row[23*lane +: 10];
    assign lane_q = input_row[23*lane+10 +: 10];

    // The product is taken of the sine magnitude and the sign picks the sum, which synthesizes smaller
    // than a signed product.
    assign sine_magnitude = sine[7] ? 7'(-sine) : sine[6:0];
    assign i_sine = 20'(lane_i * $signed({1'b0, sine_magnitude}));
    assign q_sine = 20'(lane_q * $signed({1'b0, sine_magnitude}));
    assign scaled_i = {lane_i[9], lane_i, 9'd0} - 20'(lane_i * deficit);
    assign scaled_q = {lane_q[9], lane_q, 9'd0} - 20'(lane_q * deficit);
    assign rotated_i = sine[7] ? scaled_i - q_sine : scaled_i + q_sine;
    assign rotated_q = sine[7] ? scaled_q + i_sine : scaled_q - i_sine;

    always_ff @(posedge gated_clk) begin
      whole_i[lane] <= rotated_i[19:9];
      whole_q[lane] <= rotated_q[19:9];
      half_i[lane] <= rotated_i[8];
      half_q[lane] <= rotated_q[8];
      sticky_i[lane] <= |rotated_i[7:0];
      sticky_q[lane] <= |rotated_q[7:0];
    end
  end

  // ROUNDING
  logic [191:0] rounded_row;

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    rounded_row[191:184] <= product_tags[31:24];
    for (int lane = 0; lane < 8; lane++) begin
      rounded_row[23*lane +: 10] <= round_saturate(whole_i[lane], half_i[lane], sticky_i[lane]);
      rounded_row[23*lane+10 +: 10] <= round_saturate(whole_q[lane], half_q[lane], sticky_q[lane]);
      rounded_row[23*lane+20 +: 3] <= product_tags[3*lane +: 3];
    end
  end

  assign derot_row = {rounded_row[191:VALID+1], rounded_valid, rounded_row[VALID-1:0]};

endmodule
