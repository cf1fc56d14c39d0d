module cpr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 10;
  localparam int CFG_WAIT_LIMIT = 2000;         // cycles a configuration word may wait
  localparam int FLIGHT_LIMIT = 8;              // words taken on cfg_in in one cfg_out stall

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         cfg_out_ready = 1'b0;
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

  // CASE DATA
  typedef struct packed {
    logic         rst_n;
    logic         valid;
    logic         sync;
    logic         ready;
    logic [159:0] data;
  } stim_t;

  typedef struct packed {
    logic         check;
    logic         valid;
    logic         sync;
    logic [15:0]  class_bits;
    logic [7:0]   pilot;
    logic [159:0] data;
  } expect_t;

  stim_t       stim [$];
  expect_t     expected [$];
  logic [31:0] cfg_in_cycle [$];
  logic [31:0] cfg_in_word [$];
  logic [31:0] cfg_out_word [$];
  string       meta_key [$];
  int          meta_value [$];

  string test_name = "";
  string case_dir = "";
  real   period_ns = 0.709;
  int    high_ps = 354;
  int    low_ps = 355;
  int    errors = 0;
  bit    stopped = 1'b0;
  bit    concluded = 1'b0;

  function automatic void fail_now(string message);
    errors++;
    stopped = 1'b1;
    $display("ERROR %s", message);
  endfunction

  function automatic void report(string message);
    errors++;
    $display("ERROR %s", message);
    if (errors >= MAX_ERRORS && !stopped) begin
      $display("stopping after %0d errors", errors);
      stopped = 1'b1;
    end
  endfunction

  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail_now($sformatf("cannot open %s/%s", case_dir, name));
    return fd;
  endfunction

  // Every line must hold exactly the expected fields. A short or unreadable line stops the run.
  task automatic read_stim();
    int fd;
    int fields;
    int line;
    stim_t row;
    logic [3:0] rst_field, valid_field, sync_field, ready_field;
    logic [159:0] data_field;
    fd = open_case_file("stim.txt");
    line = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h\n", rst_field, valid_field, sync_field, ready_field, data_field);
      if (fields == -1)
        break;
      line++;
      if (fields != 5)
        fail_now($sformatf("stim.txt line %0d has %0d fields", line, fields));
      row.rst_n = rst_field[0];
      row.valid = valid_field[0];
      row.sync = sync_field[0];
      row.ready = ready_field[0];
      row.data = data_field;
      stim.push_back(row);
    end
    $fclose(fd);
  endtask

  task automatic read_expect();
    int fd;
    int fields;
    int line;
    expect_t row;
    logic [3:0] check_field, valid_field, sync_field;
    logic [15:0] class_field;
    logic [7:0] pilot_field;
    logic [159:0] data_field;
    fd = open_case_file("expect.txt");
    line = 0;
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h %h %h\n", check_field, valid_field, sync_field, class_field, pilot_field,
                       data_field);
      if (fields == -1)
        break;
      line++;
      if (fields != 6)
        fail_now($sformatf("expect.txt line %0d has %0d fields", line, fields));
      row.check = check_field[0];
      row.valid = valid_field[0];
      row.sync = sync_field[0];
      row.class_bits = class_field;
      row.pilot = pilot_field;
      row.data = data_field;
      expected.push_back(row);
    end
    $fclose(fd);
  endtask

  task automatic read_cfg_in();
    int fd;
    int fields;
    logic [31:0] cycle, word;
    fd = open_case_file("cfg_in.txt");
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h\n", cycle, word);
      if (fields == -1)
        break;
      if (fields != 2)
        fail_now($sformatf("cfg_in.txt line %0d has %0d fields", cfg_in_word.size() + 1, fields));
      cfg_in_cycle.push_back(cycle);
      cfg_in_word.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic read_cfg_out();
    int fd;
    int fields;
    logic [31:0] word;
    fd = open_case_file("cfg_out.txt");
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h\n", word);
      if (fields == -1)
        break;
      if (fields != 1)
        fail_now($sformatf("cfg_out.txt line %0d has %0d fields", cfg_out_word.size() + 1, fields));
      cfg_out_word.push_back(word);
    end
    $fclose(fd);
  endtask

  task automatic read_meta();
    int fd;
    int fields;
    string key;
    int value;
    fd = open_case_file("meta.txt");
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%s %d\n", key, value);
      if (fields == -1)
        break;
      if (fields != 2)
        fail_now($sformatf("meta.txt line %0d has %0d fields", meta_key.size() + 1, fields));
      meta_key.push_back(key);
      meta_value.push_back(value);
    end
    $fclose(fd);
  endtask

  function automatic int meta(string key, int fallback);
    foreach (meta_key[i])
      if (meta_key[i] == key)
        return meta_value[i];
    return fallback;
  endfunction

  function automatic real edge_ns(int cycle);
    return (low_ps + cycle * (high_ps + low_ps)) / 1000.0;
  endfunction

  // OUTPUT COMPARE
  function automatic string lane_text(logic [19:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[9:0]), $signed(word[19:10]));
  endfunction

  task automatic compare_row(int cycle, expect_t want);
    if (dm_valid !== want.valid)
      report($sformatf("cycle %0d dm_valid expected %b actual %b", cycle, want.valid, dm_valid));
    if (dm_sync !== want.sync)
      report($sformatf("cycle %0d dm_sync expected %b actual %b", cycle, want.sync, dm_sync));
    for (int lane = 0; lane < 8; lane++) begin
      if (dm_class[2*lane +: 2] !== want.class_bits[2*lane +: 2])
        report($sformatf("cycle %0d lane %0d dm_class expected %0d actual %b", cycle, lane,
                         want.class_bits[2*lane +: 2], dm_class[2*lane +: 2]));
      if (dm_pilot[lane] !== want.pilot[lane])
        report($sformatf("cycle %0d lane %0d dm_pilot expected %b actual %b", cycle, lane, want.pilot[lane],
                         dm_pilot[lane]));
      if (dm_data[20*lane +: 20] !== want.data[20*lane +: 20])
        report($sformatf("cycle %0d lane %0d dm_data expected %s actual %s (raw %h)", cycle, lane,
                         lane_text(want.data[20*lane +: 20]), lane_text(dm_data[20*lane +: 20]),
                         dm_data[20*lane +: 20]));
    end
  endtask

  // RUN STATE
  int          cycles = 0;
  int          next_in = 0;
  int          next_out = 0;
  bit          offering = 1'b0;
  int          offer_wait = 0;
  bit          in_transfer = 1'b0;
  bit          out_transfer = 1'b0;
  bit          armed = 1'b0;                    // the first reset has reached the outputs
  bit          reset_seen = 1'b0;
  int          quiet_cycles = 0;                // edges since rst_n was last sampled low
  int          fall_edge = -1;
  int          release_edge = -1;
  bit          word_since_release = 1'b0;
  bit          out_held = 1'b0;                 // a word on cfg_out that this edge leaves in place
  logic [31:0] out_held_data = '0;
  bit          stalled = 1'b0;
  int          stall_taken = 0;
  int          stall_taken_max = 0;
  int          ready_low_offers = 0;
  int          mark_edge = -1;
  int          latency = -1;
  int          load_start = -1;
  int          load_end = -1;
  bit          valid_seen [$];

  task automatic load_case();
    int period_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    case_dir = {"tests/cases/", test_name};
    read_stim();
    if (!stopped)
      read_expect();
    if (!stopped)
      read_cfg_in();
    if (!stopped)
      read_cfg_out();
    if (!stopped)
      read_meta();
    if (stopped)
      return;
    cycles = stim.size();
    if (cycles == 0 || expected.size() != cycles || meta("cycles", -1) != cycles)
      fail_now($sformatf("case %s: %0d stimulus rows, %0d expected rows, meta cycles %0d", test_name, cycles,
                         expected.size(), meta("cycles", -1)));
    mark_edge = meta("mark", -1);
    load_start = meta("load_start", -1);
    load_end = meta("load_end", -1);
    $display("case %s: %0d cycles, %0d words in, %0d words out, clock %0d ps", test_name, cycles,
             cfg_in_word.size(), cfg_out_word.size(), period_ps);
  endtask

  // inputs for one edge, driven while the clock is low
  task automatic drive(int cycle);
    if (in_transfer) begin
      offering = 1'b0;
      next_in++;
    end
    if (!offering && next_in < cfg_in_word.size() && cfg_in_cycle[next_in] <= cycle) begin
      offering = 1'b1;
      offer_wait = 0;
    end
    rst_n = stim[cycle].rst_n;
    eq_valid = stim[cycle].valid;
    eq_sync = stim[cycle].sync;
    eq_data = stim[cycle].data;
    cfg_out_ready = stim[cycle].ready;
    cfg_in_valid = offering;
    cfg_in_data = offering ? cfg_in_word[next_in] : '0;
  endtask

  // Both handshakes are decided from flop outputs that stay put until the edge, so they are read here.
  task automatic handshake(int cycle);
    in_transfer = offering && cfg_in_ready === 1'b1;
    out_transfer = armed && cfg_out_valid === 1'b1 && stim[cycle].ready;
    out_held = armed && cfg_out_valid === 1'b1 && !stim[cycle].ready;
    out_held_data = cfg_out_data;
    if (in_transfer && release_edge >= 0 && !word_since_release)
      $display("cycle %0d first word after reset taken, t_r + %0d", cycle, cycle - release_edge);
    if (in_transfer)
      word_since_release = 1'b1;
    if (offering) begin
      offer_wait++;
      if (offer_wait > CFG_WAIT_LIMIT)
        fail_now($sformatf("cycle %0d word %0d on cfg_in not taken after %0d cycles", cycle, next_in,
                           CFG_WAIT_LIMIT));
      if (cfg_in_ready === 1'b0 && quiet_cycles > 4)
        ready_low_offers++;
    end
    if (out_transfer) begin
      if (next_out >= cfg_out_word.size())
        report($sformatf("cycle %0d cfg_out word %0d (%h) beyond the %0d expected", cycle, next_out, cfg_out_data,
                         cfg_out_word.size()));
      else if (cfg_out_data !== cfg_out_word[next_out])
        report($sformatf("cycle %0d cfg_out word %0d expected %h actual %h", cycle, next_out,
                         cfg_out_word[next_out], cfg_out_data));
      next_out++;
    end

    // words taken while the next slice stalls
    if (armed && !stim[cycle].ready && cycle >= meta("stall_from", 0) && cycle < meta("stall_to", 0)) begin
      if (!stalled)
        stall_taken = 0;
      stalled = 1'b1;
      if (in_transfer)
        stall_taken++;
      if (stall_taken > stall_taken_max)
        stall_taken_max = stall_taken;
    end
    else begin
      stalled = 1'b0;
    end
  endtask

  task automatic track_reset(int cycle);
    if (!stim[cycle].rst_n) begin
      if (fall_edge < 0)
        fall_edge = cycle;
      reset_seen = 1'b1;
      quiet_cycles = 0;
    end
    else begin
      if (fall_edge >= 0) begin
        release_edge = cycle;
        word_since_release = 1'b0;
      end
      fall_edge = -1;
      if (reset_seen)
        quiet_cycles++;
    end
    if (fall_edge >= 0 && cycle >= fall_edge + 4)
      armed = 1'b1;
  endtask

  // outputs after one edge
  task automatic check_outputs(int cycle);
    if (expected[cycle].check)
      compare_row(cycle, expected[cycle]);

    // After rst_n falls, cfg_in_ready is low from the third edge and cfg_out_valid from the fifth, and both stay low
    // through edge t_r + 2.
    if ((fall_edge >= 0 && cycle >= fall_edge + 2) || (release_edge >= 0 && cycle <= release_edge + 2))
      if (cfg_in_ready !== 1'b0)
        report($sformatf("cycle %0d cfg_in_ready %b in reset", cycle, cfg_in_ready));
    if ((fall_edge >= 0 && cycle >= fall_edge + 4) || (release_edge >= 0 && cycle <= release_edge + 2))
      if (cfg_out_valid !== 1'b0)
        report($sformatf("cycle %0d cfg_out_valid %b in reset", cycle, cfg_out_valid));
    if (armed && fall_edge < 0 && !(release_edge >= 0 && cycle <= release_edge + 2)) begin
      if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid))
        report($sformatf("cycle %0d cfg_in_ready %b cfg_out_valid %b", cycle, cfg_in_ready, cfg_out_valid));
      if (out_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== out_held_data))
        report($sformatf("cycle %0d cfg_out word %h withdrawn or changed to %b %h before it was taken", cycle,
                         out_held_data, cfg_out_valid, cfg_out_data));
    end

    // latency and throughput
    if (mark_edge >= 0 && latency < 0 && cycle > mark_edge && dm_valid === 1'b1 && dm_sync === 1'b1)
      latency = cycle - mark_edge;
    valid_seen.push_back(dm_valid === 1'b1);
  endtask

  task automatic final_checks();
    int load_rows;
    if (in_transfer)
      next_in++;
    if (next_in != cfg_in_word.size())
      report($sformatf("only %0d of %0d words taken on cfg_in", next_in, cfg_in_word.size()));
    if (next_out < cfg_out_word.size())
      report($sformatf("only %0d of %0d words seen on cfg_out, next expected %h", next_out, cfg_out_word.size(),
                       cfg_out_word[next_out]));

    if (mark_edge >= 0) begin
      if (mark_edge >= cycles || !stim[mark_edge].valid || !stim[mark_edge].sync)
        report($sformatf("marked row %0d is not a valid row with eq_sync", mark_edge));
      else if (latency < 0)
        report($sformatf("marked row %0d never left", mark_edge));
      else
        $display("FIGURE latency_cycles %0d", latency);
    end
    if (load_start >= 0 && latency >= 0) begin
      load_rows = 0;
      for (int cycle = load_start + latency; cycle < load_end + latency && cycle < cycles; cycle++)
        load_rows += valid_seen[cycle];
      $display("FIGURE symbols_per_cycle %.3f", 8.0 * load_rows / (load_end - load_start));
      $display("FIGURE load_start_ns %.3f", edge_ns(load_start + latency));
      $display("FIGURE load_end_ns %.3f", edge_ns(load_end));
      $display("FIGURE idle_start_ns %.3f", edge_ns(meta("idle_start", 0)));
      $display("FIGURE idle_end_ns %.3f", edge_ns(meta("idle_end", 0)));
    end
    if (meta("expect_ready_low", 0) != 0) begin
      $display("cfg_in_ready low against %0d offers, at most %0d words taken in one stall", ready_low_offers,
               stall_taken_max);
      if (ready_low_offers == 0)
        report("cfg_in_ready never fell while a word was offered");
      if (stall_taken_max > FLIGHT_LIMIT)
        report($sformatf("%0d words taken during one cfg_out stall", stall_taken_max));
    end
    $display("FIGURE cycles %0d", cycles);
  endtask

  function automatic void conclude();
    if (concluded)
      return;
    concluded = 1'b1;
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors in case %s", errors, test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // RUN
  initial begin
    load_case();
    if (!stopped) begin
      fork
        begin
          #((cycles + 1000) * (high_ps + low_ps) * 1ps);
          fail_now("watchdog expired");
          conclude();
        end
      join_none
    end

    for (int cycle = 0; cycle < cycles && !stopped; cycle++) begin
      drive(cycle);
      handshake(cycle);
      #(low_ps * 1ps);
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
      track_reset(cycle);
      check_outputs(cycle);
    end

    if (!stopped)
      final_checks();
    conclude();
  end
endmodule
