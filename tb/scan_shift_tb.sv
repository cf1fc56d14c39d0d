module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_REPORTS = 20;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         dm_valid;
  logic         dm_sync;
  logic [159:0] dm_data;
  logic [15:0]  dm_class;
  logic [7:0]   dm_pilot;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [31:0]  cfg_out_data;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cpr dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .eq_valid      (1'b0),
    .eq_sync       (1'b0),
    .eq_data       (160'd0),
    .dm_valid      (dm_valid),
    .dm_sync       (dm_sync),
    .dm_data       (dm_data),
    .dm_class      (dm_class),
    .dm_pilot      (dm_pilot),
    .cfg_in_valid  (1'b0),
    .cfg_in_data   (32'd0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAINS UNDER TEST
  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 256;                              // bits shifted beyond the longest chain
  int longest = 0;
  int errors = 0;
  bit pattern [CHAINS][$];

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s", message);
  endfunction

  initial begin
    int edges;
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic expected;

    void'($value$plusargs("extra=%d", extra));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $error("no +length%0d and +invert%0d given", chain, chain);
        $display("SCAN SHIFT FAIL no chain description");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    edges = longest + extra;

    // Each chain's pattern starts with its own index, so that crossed chains show up too
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++)
        pattern[chain].push_back(chain[bit_index]);
      while (pattern[chain].size() < edges)
        pattern[chain].push_back($urandom_range(1));
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // SHIFT
    // Edge k takes pattern[k - 1], so after edge k the last flop of a chain of N flops holds pattern[k - N],
    // inverted when the path from scan_in has an odd number of inversions.
    for (int k = 1; k <= edges; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][k - 1];
      #5;
      clk_core = 1'b1;
      #5;
      clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k < length[chain])
          continue;
        expected = pattern[chain][k - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          report($sformatf("edge %0d chain %0d: scan_out %b, expected %b", k, chain, scan_out[chain], expected));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d invert %0d compared %0d mismatches %0d", chain, length[chain],
               invert[chain], compared[chain], mismatches[chain]);
    $display("SCAN SHIFT %s %0d mismatches", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end
endmodule
