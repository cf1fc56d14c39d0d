// Slot sequencer: tags each lane of a row with its slot class and pilot flag and forms the tag register.
module cpr_slot_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         activate,
  input  logic [5:0]   pattern_length,
  input  logic [159:0] slots,
  input  logic         in_valid,
  input  logic         in_sync,
  input  logic [159:0] in_data,
  output logic [191:0] tag_row
);

  localparam int LANES = 8;

  // PATTERN CONSTANTS
  function automatic logic [4:0] lane_start(input int lane, input logic [5:0] length);
    case (length)
      6'd1:    lane_start = 5'd0;
      6'd2:    lane_start = 5'(lane % 2);
      6'd3:    lane_start = 5'(lane % 3);
      6'd4:    lane_start = 5'(lane % 4);
      6'd5:    lane_start = 5'(lane % 5);
      6'd6:    lane_start = 5'(lane % 6);
      6'd7:    lane_start = 5'(lane % 7);
      default: lane_start = 5'(lane);
    endcase
  endfunction

  function automatic logic [4:0] row_step(input logic [5:0] length);
    case (length)
      6'd3:    row_step = 5'd2;
      6'd5:    row_step = 5'd3;
      6'd6:    row_step = 5'd2;
      6'd7:    row_step = 5'd1;
      default: row_step = (length > 6'd8) ? 5'd8 : 5'd0;
    endcase
  endfunction

  // SLOT POSITIONS
  logic [4:0] next_slot [LANES];
  logic [4:0] slot      [LANES];
  logic [5:0] stepped   [LANES];
  logic [4:0] step;

  assign step = row_step(pattern_length);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot[lane]    = in_sync ? lane_start(lane, pattern_length) : next_slot[lane];
      stepped[lane] = 6'(slot[lane]) + 6'(step);
      if (stepped[lane] >= pattern_length)
        stepped[lane] = stepped[lane] - pattern_length;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst)
        next_slot[lane] <= lane_start(lane, pattern_length);
      else if (in_valid)
        next_slot[lane] <= stepped[lane][4:0];
    end
  end

  // SEGMENTS
  // The first segment after reset or a restart has parity 0.
  logic previous_valid;
  logic parity;
  logic row_parity;

  assign row_parity = (in_sync | ~previous_valid | activate) ? ~parity : parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      parity         <= 1'b1;
    end else begin
      previous_valid <= in_valid;
      if (activate)
        parity <= 1'b0;
      else if (in_valid)
        parity <= row_parity;
    end
  end

  // TAG REGISTER
  // Only valid and sync are loaded for a bubble. The other fields of a bubble row are left as they were.
  logic [4:0] slot_entry [LANES];
  logic [1:0] pilot_symbol;

  always_comb begin
    pilot_symbol = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      slot_entry[lane] = slots[5*slot[lane] +: 5];
      if (slot_entry[lane][2])
        pilot_symbol = slot_entry[lane][4:3];
    end
  end

  logic         tag_valid;
  logic         tag_sync;
  logic [183:0] tag_lanes;
  logic         tag_parity;
  logic [1:0]   tag_symbol;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_sync  <= 1'b0;
    end else begin
      tag_valid <= in_valid;
      tag_sync  <= in_valid & in_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        tag_lanes[23*lane +: 20]   <= in_data[20*lane +: 20];
        tag_lanes[23*lane+20 +: 3] <= slot_entry[lane][2:0];
      end
      tag_parity <= activate ? 1'b0 : row_parity;
      tag_symbol <= pilot_symbol;
    end
  end

  assign tag_row = {1'b0, tag_symbol, tag_parity, tag_sync, tag_valid, 2'd0, tag_lanes};

endmodule
