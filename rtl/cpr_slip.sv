// Pilot slip decisions, the slip line, and the quadrant correction of each row as it leaves.
module cpr_slip (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic         scan_en,
  input  logic [6:0]   slip_depth,
  input  logic [191:0] derot_row,
  output logic         f_set_valid,
  output logic [1:0]   f_set_quadrant,
  output logic         dm_valid,
  output logic         dm_sync,
  output logic [159:0] dm_data,
  output logic [15:0]  dm_class,
  output logic [7:0]   dm_pilot
);

  localparam int VALID = 186;
  localparam int SYNC = 187;
  localparam int PARITY = 188;

  function automatic logic [7:0] pilot_lanes(input logic [191:0] row);
    logic [7:0] lanes;
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = row[23*lane+22];
    end
    return lanes;
  endfunction

  function automatic logic signed [9:0] negate(input logic signed [9:0] value);
    return (value == -10'sd512) ? 10'sd511 : -value;
  endfunction

  // UNIT CLOCK GATE
  logic         gated_clk;
  logic         gate_enable;
  logic         line_busy;
  logic [191:0] line_row;
  logic         pilot_valid;
  logic         slip_valid;
  logic         queue_empty;
  logic         turned_valid;

  always_ff @(posedge clk) begin
    gate_enable <= rst || restart || derot_row[VALID] || pilot_valid || slip_valid || f_set_valid || line_busy
                || line_row[VALID] || !queue_empty || turned_valid;
  end

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SLIP LINE
  cpr_line #(
    .DEPTH     (64),
    .ADDR_BITS (6)
  ) u_slip_line (
    .clk     (clk),
    .rst     (rst),
    .restart (restart),
    .scan_en (scan_en),
    .delay   ({1'b0, slip_depth}),
    .in_row  (derot_row),
    .out_row (line_row),
    .busy    (line_busy)
  );

  // SEGMENT COUNT ON THE WRITE SIDE
  // Both sides of the line count segment starts, a valid row whose parity differs from the previous valid
  // row's, so that a decision and a row can be matched to one segment. The first segment has parity 0.
  logic       write_parity;
  logic [5:0] write_segment;
  logic       write_start;
  logic [5:0] row_segment;

  assign write_start = derot_row[VALID] && (derot_row[PARITY] != write_parity);
  assign row_segment = write_segment + 6'(write_start);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_parity <= 1'b1;
      write_segment <= 6'd0;
    end else if (derot_row[VALID]) begin
      write_parity <= derot_row[PARITY];
      write_segment <= row_segment;
    end
  end

  // PILOT DECISION
  // This stage runs on the ungated clock, because the unit gate opens one edge after a valid row arrives.
  logic [7:0] pilots;
  logic [1:0] pilot_quadrant;
  logic [1:0] pilot_symbol;
  logic [1:0] pilot_tag;
  logic [5:0] pilot_segment;

  assign pilots = pilot_lanes(derot_row);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= derot_row[VALID] && (pilots != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    pilot_symbol <= derot_row[190:189];
    pilot_tag <= derot_row[185:184];
    pilot_segment <= row_segment;
    pilot_quadrant <= 2'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (pilots[lane]) begin
        pilot_quadrant <= {derot_row[23*lane+19], derot_row[23*lane+19] ^ derot_row[23*lane+9]};
      end
    end
  end

  // SLIP
  logic [1:0] slip;
  logic [5:0] slip_segment;

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      slip_valid <= 1'b0;
    end else begin
      slip_valid <= pilot_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    slip <= pilot_symbol - pilot_quadrant - pilot_tag;
    slip_segment <= pilot_segment;
  end

  // FEEDBACK TO THE UNWRAP
  logic [1:0] decided_slip;
  logic [5:0] decided_segment;

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      f_set_valid <= 1'b0;
    end else begin
      f_set_valid <= slip_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    f_set_quadrant <= -slip;
    decided_slip <= slip;
    decided_segment <= slip_segment;
  end

  // DECISION QUEUE
  // A decision is pushed four edges after its row left the derotator and is visible to the read side from
  // then on. The oldest entry is kept in its own register, so that the read side does not wait for the
  // 64-entry mux.
  logic [7:0] queue [64];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] next_read_pointer;
  logic [7:0] decided;
  logic [7:0] head;
  logic       pop;

  assign decided = {decided_segment, decided_slip};
  assign next_read_pointer = read_pointer + 6'd1;
  assign queue_empty = (write_pointer == read_pointer);

  always_ff @(posedge gated_clk) begin
    if (f_set_valid) begin
      queue[write_pointer] <= decided;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      if (f_set_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      head <= (next_read_pointer == write_pointer) ? decided : queue[next_read_pointer];
    end else if (queue_empty) begin
      head <= decided;
    end
  end

  // SEGMENT COUNT ON THE READ SIDE
  logic       read_parity;
  logic [5:0] read_segment;
  logic       read_start;
  logic [5:0] leaving_segment;

  assign read_start = line_row[VALID] && (line_row[PARITY] != read_parity);
  assign leaving_segment = read_segment + 6'(read_start);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_parity <= 1'b1;
      read_segment <= 6'd0;
    end else if (line_row[VALID]) begin
      read_parity <= line_row[PARITY];
      read_segment <= leaving_segment;
    end
  end

  // ROW SLIP
  // The oldest waiting decision applies to the row if it is of the same segment, and the last decision taken
  // out applies otherwise. A pilot row takes its own decision out as it leaves.
  logic [1:0] last_slip;
  logic [1:0] row_slip;
  logic [1:0] turns;
  logic       row_pilot;

  assign row_pilot = (pilot_lanes(line_row) != 8'd0);
  assign pop = line_row[VALID] && row_pilot;
  assign row_slip = (!queue_empty && head[7:2] == leaving_segment) ? head[1:0] : last_slip;
  assign turns = row_slip + line_row[185:184];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      last_slip <= 2'd0;
    end else if (pop) begin
      last_slip <= head[1:0];
    end
  end

  // QUADRANT ROTATION
  logic         turned_sync;
  logic [159:0] turned_data;
  logic [15:0]  turned_class;
  logic [7:0]   turned_pilot;

  always_ff @(posedge gated_clk) begin
    if (rst || restart) begin
      turned_valid <= 1'b0;
    end else begin
      turned_valid <= line_row[VALID];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_turn
    logic signed [9:0] lane_i;
    logic signed [9:0] lane_q;
    assign lane_i = line_row[23*lane +: 10];
    assign lane_q = line_row[23*lane+10 +: 10];

    always_ff @(posedge gated_clk) begin
      case (turns)
        2'd0:    turned_data[20*lane +: 20] <= {lane_q, lane_i};
        2'd1:    turned_data[20*lane +: 20] <= {lane_i, negate(lane_q)};
        2'd2:    turned_data[20*lane +: 20] <= {negate(lane_q), negate(lane_i)};
        default: turned_data[20*lane +: 20] <= {negate(lane_i), lane_q};
      endcase
      turned_class[2*lane +: 2] <= line_row[23*lane+20 +: 2];
      turned_pilot[lane] <= line_row[23*lane+22];
    end
  end

  always_ff @(posedge gated_clk) begin
    turned_sync <= line_row[SYNC];
  end

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (rst || restart || !turned_valid) begin
      dm_valid <= 1'b0;
      dm_sync <= 1'b0;
      dm_data <= 160'd0;
      dm_class <= 16'd0;
      dm_pilot <= 8'd0;
    end else begin
      dm_valid <= 1'b1;
      dm_sync <= turned_sync;
      dm_data <= turned_data;
      dm_class <= turned_class;
      dm_pilot <= turned_pilot;
    end
  end

endmodule
