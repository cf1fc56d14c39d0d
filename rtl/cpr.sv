// Carrier phase recovery slice: eight symbols per cycle from the equalizer to the demapper.
module cpr #(
  parameter int TEST_PHASES = 4
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // EQUALIZER INPUT
  input  logic         eq_valid,
  input  logic         eq_sync,
  input  logic [159:0] eq_data,

  // DEMAPPER OUTPUT
  output logic         dm_valid,
  output logic         dm_sync,
  output logic [159:0] dm_data,
  output logic [15:0]  dm_class,
  output logic [7:0]   dm_pilot,

  // CONFIGURATION CHANNEL
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  // The synchronizer output clears cfg_in_ready, and one more stage resets all other control registers.
  logic reset_sync_n;
  logic rst_early;
  logic rst;

  cpr_sync u_reset_sync (
    .clk      (clk_core),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  assign rst_early = ~reset_sync_n;

  always_ff @(posedge clk_core) begin
    rst <= rst_early;
  end

  // INPUT REGISTER
  // The data flops have a local gate at the west pins, because a gate near the root would see its clock too
  // early for the input delay.
  logic         input_clk;
  logic         in_valid;
  logic         in_sync;
  logic [159:0] in_data;

  cpr_clock_gate u_input_gate (
    .clk       (clk_core),
    .enable    (eq_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk_core) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= eq_valid;
  end

  always_ff @(posedge input_clk) begin
    in_sync <= eq_sync;
    in_data <= eq_data;
  end

  // CONFIGURATION
  logic         activate;
  logic         restart;
  logic [5:0]   pattern_length;
  logic [159:0] slots;
  logic [5:0]   window_m;
  logic [4:0]   window_k;
  logic [6:0]   slip_depth;
  logic [7:0]   anchor_depth;
  logic [7:0]   search_depth;

  cpr_cfg u_cfg (
    .clk            (clk_core),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_ready  (cfg_out_ready),
    .row_valid      (in_valid),
    .row_sync       (in_sync),
    .activate       (activate),
    .restart        (restart),
    .pattern_length (pattern_length),
    .slots          (slots),
    .window_m       (window_m),
    .window_k       (window_k),
    .slip_depth     (slip_depth),
    .anchor_depth   (anchor_depth),
    .search_depth   (search_depth)
  );

  // SLOT TAGS
  logic [191:0] tag_row;

  cpr_slot_seq u_slot_seq (
    .clk            (clk_core),
    .rst            (rst),
    .activate       (activate),
    .pattern_length (pattern_length),
    .slots          (slots),
    .in_valid       (in_valid),
    .in_sync        (in_sync),
    .in_data        (in_data),
    .tag_row        (tag_row)
  );

  // ANCHOR ESTIMATOR
  logic        f_set_valid;
  logic [1:0]  f_set_quadrant;
  logic [11:0] next_phase;
  logic [11:0] phase;
  logic [1:0]  quadrant_tag;
  logic [11:0] previous_phase;
  logic        previous_seen;

  cpr_anchor u_anchor (
    .clk            (clk_core),
    .rst            (rst),
    .restart        (restart),
    .scan_en        (scan_en),
    .upstream_valid (in_valid),
    .window_m       (window_m),
    .tag_row        (tag_row),
    .f_set_valid    (f_set_valid),
    .f_set_quadrant (f_set_quadrant),
    .next_phase     (next_phase),
    .phase          (phase),
    .quadrant_tag   (quadrant_tag),
    .previous_phase (previous_phase),
    .previous_seen  (previous_seen)
  );

  // ANCHOR LINE
  // Its restart comes one cycle early, with the restart row still in the input register, so that the row in the
  // tag register at that time is the last one dropped.
  logic [191:0] anchored_row;
  logic         anchor_line_busy;

  cpr_line #(
    .DEPTH     (128),
    .ADDR_BITS (7)
  ) u_anchor_line (
    .clk     (clk_core),
    .rst     (rst),
    .restart (activate),
    .scan_en (scan_en),
    .delay   (anchor_depth),
    .in_row  (tag_row),
    .out_row (anchored_row),
    .busy    (anchor_line_busy)
  );

  // INTERPOLATOR AND COARSE ROTATION
  logic [191:0] coarse_row;

  cpr_interp u_interp (
    .clk            (clk_core),
    .rst            (rst),
    .restart        (restart),
    .activate       (activate),
    .scan_en        (scan_en),
    .upstream_busy  (anchor_line_busy),
    .held_row       (anchored_row),
    .next_phase     (next_phase),
    .phase          (phase),
    .quadrant_tag   (quadrant_tag),
    .previous_phase (previous_phase),
    .previous_seen  (previous_seen),
    .coarse_row     (coarse_row)
  );

  // SEARCH LINE
  logic [191:0] held_row;

  cpr_line #(
    .DEPTH     (64),
    .ADDR_BITS (6)
  ) u_search_line (
    .clk     (clk_core),
    .rst     (rst),
    .restart (restart),
    .scan_en (scan_en),
    .delay   (search_depth),
    .in_row  (coarse_row),
    .out_row (held_row),
    .busy    ()
  );

  // SEARCH ARRAY
  logic [31:0] choice;

  cpr_search #(
    .TEST_PHASES (TEST_PHASES)
  ) u_search (
    .clk        (clk_core),
    .rst        (rst),
    .restart    (restart),
    .scan_en    (scan_en),
    .window_k   (window_k),
    .coarse_row (coarse_row),
    .choice     (choice)
  );

  // DEROTATOR
  logic [191:0] derot_row;

  cpr_derot #(
    .TEST_PHASES (TEST_PHASES)
  ) u_derot (
    .clk       (clk_core),
    .rst       (rst),
    .restart   (restart),
    .scan_en   (scan_en),
    .held_row  (held_row),
    .choice    (choice),
    .derot_row (derot_row)
  );

  // SLIP CORRECTOR AND OUTPUT REGISTER
  cpr_slip u_slip (
    .clk            (clk_core),
    .rst            (rst),
    .restart        (restart),
    .scan_en        (scan_en),
    .slip_depth     (slip_depth),
    .derot_row      (derot_row),
    .f_set_valid    (f_set_valid),
    .f_set_quadrant (f_set_quadrant),
    .dm_valid       (dm_valid),
    .dm_sync        (dm_sync),
    .dm_data        (dm_data),
    .dm_class       (dm_class),
    .dm_pilot       (dm_pilot)
  );

  // SCAN
  // The chains are stitched after placement, which also connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
