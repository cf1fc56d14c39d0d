// Small stand-in of the slice whose cfg_out_valid flop has lost its reset.
module cpr (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         eq_valid,
  input  logic         eq_sync,
  input  logic [159:0] eq_data,
  output logic         dm_valid,
  output logic         dm_sync,
  output logic [159:0] dm_data,
  output logic [15:0]  dm_class,
  output logic [7:0]   dm_pilot,
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LATENCY = 62;

  logic first_stage;
  logic reset_sync_n;
  logic rst;

  always_ff @(posedge clk_core) begin
    first_stage  <= rst_n;
    reset_sync_n <= first_stage;
    rst          <= ~reset_sync_n;
  end

  logic [LATENCY-1:0] valid_line;
  logic [LATENCY-1:0] sync_line;
  logic [159:0]       data_line [LATENCY];

  always_ff @(posedge clk_core) begin
    valid_line <= rst ? '0 : {valid_line[LATENCY-2:0], eq_valid};
    sync_line  <= {sync_line[LATENCY-2:0], eq_sync};
    data_line[0] <= eq_data;
    for (int stage = 1; stage < LATENCY; stage++)
      data_line[stage] <= data_line[stage-1];
  end

  assign dm_valid = valid_line[LATENCY-1];
  assign dm_sync  = dm_valid & sync_line[LATENCY-1];
  assign dm_data  = dm_valid ? data_line[LATENCY-1] : '0;
  assign dm_class = '0;
  assign dm_pilot = '0;

  always_ff @(posedge clk_core) begin
    cfg_in_ready <= reset_sync_n & ~rst;
  end

  always_ff @(posedge clk_core) begin
    if (cfg_out_valid && cfg_out_ready)
      cfg_out_valid <= 1'b0;
    else if (cfg_in_valid && cfg_in_ready)
      cfg_out_valid <= 1'b1;
  end
  assign cfg_out_data = cfg_in_data;
  assign scan_out     = '0;

endmodule
