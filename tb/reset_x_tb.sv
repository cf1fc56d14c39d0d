module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_EDGES = 8;               // minimum reset length
  localparam int POWER_UP_EDGES = 20;
  localparam int IDLE_EDGES = 600;              // long enough for every unit gate to close
  localparam int LOAD_ROWS = 300;               // long enough for every unit gate to open
  localparam int CHECK_EDGES = 400;
  localparam int TRAFFIC_START = 40;            // edges after t_r
  localparam int TRAFFIC_ROWS = 150;
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         eq_valid = 1'b0;
  logic         eq_sync = 1'b0;
  logic [159:0] eq_data = '0;
  logic         dm_valid;
  logic         dm_sync;
  logic [159:0] dm_data;
  logic [15:0]  dm_class;
  logic [7:0]   dm_pilot;
  logic         cfg_in_valid = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cpr dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .eq_valid      (eq_valid),
    .eq_sync       (eq_sync),
    .eq_data       (eq_data),
    .dm_valid      (dm_valid),
    .dm_sync       (dm_sync),
    .dm_data       (dm_data),
    .dm_class      (dm_class),
    .dm_pilot      (dm_pilot),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  // Inputs change while the clock is low and outputs are read on the falling edge after each rising edge.
  int edge_count = 0;
  int errors = 0;
  string start = "x";

  task automatic cycle();
    #0.354;
    clk_core = 1'b1;
    edge_count++;
    #0.355;
    clk_core = 1'b0;
  endtask

  function automatic logic [159:0] random_row();
    logic [159:0] row;
    for (int word = 0; word < 5; word++)
      row[32*word +: 32] = $urandom;
    return row;
  endfunction

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("edge %0d (%s start): %s", edge_count, start, message);
  endfunction

  // STIMULUS PHASES
  task automatic idle(int edges);
    repeat (edges) begin
      eq_valid = 1'b0;
      eq_sync = 1'b0;
      eq_data = random_row();
      cycle();
    end
  endtask

  task automatic traffic(int rows);
    for (int row = 0; row < rows; row++) begin
      eq_valid = 1'b1;
      eq_sync = (row == 0);
      eq_data = random_row();
      cycle();
    end
    eq_valid = 1'b0;
    eq_sync = 1'b0;
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    idle(RESET_EDGES);
    rst_n = 1'b1;
  endtask

  // RESET UNDER CHECK
  // Edge n = 1 is the first that samples rst_n low, and t_r = RESET_EDGES + 1 the first that samples it high.
  task automatic checked_reset();
    int release_edge;
    int rows_out;
    int first_edge;
    release_edge = RESET_EDGES + 1;
    rows_out = 0;
    first_edge = edge_count;
    rst_n = 1'b0;
    for (int n = 1; n <= release_edge + CHECK_EDGES; n++) begin
      rst_n = (n > RESET_EDGES);
      if (n > release_edge + TRAFFIC_START && n <= release_edge + TRAFFIC_START + TRAFFIC_ROWS) begin
        eq_valid = 1'b1;
        eq_sync = (n == release_edge + TRAFFIC_START + 1);
      end
      else begin
        eq_valid = 1'b0;
        eq_sync = 1'b0;
      end
      eq_data = random_row();
      cycle();

      if (n >= 3 && n <= release_edge + 2 && cfg_in_ready !== 1'b0)
        report($sformatf("cfg_in_ready %b at reset edge %0d", cfg_in_ready, n));
      if (n > release_edge + 2 && $isunknown(cfg_in_ready))
        report($sformatf("cfg_in_ready %b at edge t_r + %0d", cfg_in_ready, n - release_edge));
      if (n >= 5) begin
        if ($isunknown(dm_valid) || $isunknown(dm_sync) || $isunknown(cfg_out_valid))
          report($sformatf("dm_valid %b dm_sync %b cfg_out_valid %b at reset edge %0d", dm_valid, dm_sync,
                           cfg_out_valid, n));
        if (cfg_out_valid === 1'b1)
          report($sformatf("cfg_out_valid high at reset edge %0d with no word sent", n));
        if (dm_valid === 1'b1 && n <= release_edge + TRAFFIC_START)
          report($sformatf("dm_valid high at reset edge %0d before any row was sent", n));
        if (dm_valid === 1'b0 && (dm_sync !== 1'b0 || dm_data !== '0 || dm_class !== '0 || dm_pilot !== '0))
          report($sformatf("dm_valid low but dm_sync %b dm_class %h dm_pilot %h dm_data %h at reset edge %0d",
                           dm_sync, dm_class, dm_pilot, dm_data, n));
        rows_out += (dm_valid === 1'b1);
      end
    end

    // The traffic after reset must come out, or the window above proved nothing about dm_valid rising and falling.
    if (rows_out != TRAFFIC_ROWS)
      report($sformatf("%0d of %0d rows sent after reset came out", rows_out, TRAFFIC_ROWS));
    if (dm_valid !== 1'b0)
      report("dm_valid not low at the end of the window");
    $display("reset from edge %0d, %s start: %0d rows out, %0d errors so far", first_edge + 1, start, rows_out,
             errors);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("start=%s", start))
      start = "x";
    if (start != "x" && start != "closed" && start != "open") begin
      $error("+start=%s is not x, closed or open", start);
      $finish;
    end
    fork
      begin
        #5000;
        $error("watchdog expired at edge %0d", edge_count);
        $finish;
      end
    join_none

    // Every register and the gate latches start unknown, and rst_n stays high for a while before its first fall.
    idle(POWER_UP_EDGES);
    if (start == "closed") begin
      reset_pulse();
      idle(IDLE_EDGES);
    end
    else if (start == "open") begin
      reset_pulse();
      traffic(LOAD_ROWS);
    end
    checked_reset();

    if (errors > MAX_ERRORS)
      $display("%0d more errors not shown", errors - MAX_ERRORS);
    $display("RESET X %s %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end
endmodule
