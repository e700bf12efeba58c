module denoise_tb;

  parameter int LANES = 2;

  localparam int MAX_PAIRS = 256;
  localparam int PAIRS_PER_OCCASION = 4;
  localparam int PAIR_BUDGET = 260;
  localparam int TIMEOUT = 20000;

  typedef enum int {
    MODE_FAST,
    MODE_RANDOM,
    MODE_SLOW_READY,
    MODE_STALLS
  } mode_t;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic [5:0]   cfg_win_late = '0;
  logic [5:0]   cfg_win_early = '0;
  logic [15:0]  cfg_threshold = '0;
  logic [15:0]  cfg_pass = '0;
  logic [15:0]  pass_out;
  logic         pair_ready;
  logic         pair_start = 1'b0;
  logic         pair_occ_first = 1'b0;
  logic         pair_occ_last = 1'b0;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         unload_ready = 1'b0;
  logic         unload_valid;
  logic [127:0] unload_data;
  logic         unload_first;
  logic         unload_occ_first;
  logic         unload_occ_last;

  denoise #(
    .LANES(LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_win_late    (cfg_win_late),
    .cfg_win_early   (cfg_win_early),
    .cfg_threshold   (cfg_threshold),
    .cfg_pass        (cfg_pass),
    .pass_out        (pass_out),
    .pair_ready      (pair_ready),
    .pair_start      (pair_start),
    .pair_occ_first  (pair_occ_first),
    .pair_occ_last   (pair_occ_last),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .unload_ready    (unload_ready),
    .unload_valid    (unload_valid),
    .unload_data     (unload_data),
    .unload_first    (unload_first),
    .unload_occ_first(unload_occ_first),
    .unload_occ_last (unload_occ_last)
  );

  // vectors
  string       case_dir;
  int          pairs;
  logic [27:0] settings [MAX_PAIRS];
  logic [31:0] samples [MAX_PAIRS * 64];
  logic [31:0] expected [MAX_PAIRS * 64];
  bit          occasion_first [MAX_PAIRS];
  bit          occasion_last [MAX_PAIRS];
  logic [15:0] pass_value [MAX_PAIRS];

  function automatic int count_lines(string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1)
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  // bench state
  int     errors = 0;
  int     cycle = 0;
  int     last_progress = 0;
  int     checked = 0;
  int     out_pair = 0;
  int     out_beat = 0;
  int     natural_stalls = 0;
  int     injected_stalls = 0;
  bit     injecting = 1'b0;
  bit     aborting = 1'b0;
  bit     finished = 1'b0;
  int     start_cycle [MAX_PAIRS];
  int     interval_max = 0;
  int     interval_min = 0;
  int     unload_ready_low = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // unload checker
  always @(posedge clk) begin
    if (rst) begin
      out_beat <= 0;
    end else if (unload_valid && !aborting) begin
      if (out_beat == 0) begin
        if (!unload_first)
          error("first beat without unload_first");
        if (!unload_ready)
          error("unload started while unload_ready was low");
        if (unload_occ_first != occasion_first[out_pair] || unload_occ_last != occasion_last[out_pair])
          error($sformatf("pair %0d occasion flags %0b%0b", out_pair, unload_occ_first, unload_occ_last));
        if (pass_out != pass_value[out_pair])
          error($sformatf("pair %0d pass_out %h, expected %h", out_pair, pass_out, pass_value[out_pair]));
      end else if (unload_first) begin
        error("unload_first inside a pair");
      end
      for (int word = 0; word < 4; word++) begin
        if (unload_data[32 * word +: 32] !== expected[out_pair * 64 + out_beat * 4 + word])
          error($sformatf("pair %0d sample %0d is %h, expected %h", out_pair, out_beat * 4 + word,
                          unload_data[32 * word +: 32], expected[out_pair * 64 + out_beat * 4 + word]));
      end
      last_progress <= cycle;
      if (out_beat == 15) begin
        out_beat <= 0;
        out_pair <= out_pair + 1;
        checked <= checked + 1;
      end else begin
        out_beat <= out_beat + 1;
      end
    end else if (out_beat != 0 && !aborting) begin
      error("gap inside an unload");
      out_beat <= 0;
    end
  end

  // pair_ready only while no pair waits in the file for its unload
  int starts = 0;
  int firsts = 0;

  always @(posedge clk) begin
    if (rst) begin
      starts <= 0;
      firsts <= 0;
    end else begin
      if (pair_ready && starts != firsts && !aborting)
        error("pair_ready high while a pair waits in the file");
      if (pair_start)
        starts <= starts + 1;
      if (unload_valid && unload_first)
        firsts <= firsts + 1;
    end
  end

  // scoreboard stalls that the issue order itself causes
  always @(posedge clk) begin
    if (!rst && dut.sequencer.running && dut.sequencer.hazard) begin
      if (injecting)
        injected_stalls <= injected_stalls + 1;
      else
        natural_stalls <= natural_stalls + 1;
    end
  end

  // loader, driven on the falling edge
  task automatic load_pairs(mode_t mode);
    for (int pair = 0; pair < pairs && !aborting; pair++) begin
      int delay;
      while (!pair_ready && !aborting)
        @(negedge clk);
      if (aborting)
        break;
      delay = mode == MODE_RANDOM ? $urandom_range(4) : 0;
      repeat (delay) @(negedge clk);
      pair_start = 1'b1;
      pair_occ_first = occasion_first[pair];
      pair_occ_last = occasion_last[pair];
      cfg_pass = pass_value[pair];
      if (occasion_first[pair]) begin
        cfg_win_late = settings[pair][5:0];
        cfg_win_early = settings[pair][11:6];
        cfg_threshold = settings[pair][27:12];
      end
      start_cycle[pair] = cycle;
      last_progress = cycle;
      @(negedge clk);
      pair_start = 1'b0;
      pair_occ_first = 1'(($urandom));
      pair_occ_last = 1'(($urandom));
      cfg_win_late = 6'($urandom);
      cfg_win_early = 6'($urandom);
      cfg_threshold = 16'($urandom);
      cfg_pass = 16'($urandom);
      if (mode == MODE_SLOW_READY)
        @(negedge clk);
      if (mode == MODE_RANDOM)
        repeat ($urandom_range(3)) @(negedge clk);
      for (int beat = 0; beat < 16 && !aborting; beat++) begin
        if (mode == MODE_RANDOM && $urandom_range(9) < 3)
          repeat ($urandom_range(3, 1)) @(negedge clk);
        load_valid = 1'b1;
        for (int word = 0; word < 4; word++) begin
          load_data[32 * word +: 32] = samples[pair * 64 + beat * 4 + word];
        end
        @(negedge clk);
        load_valid = 1'b0;
        load_data = {4{$urandom}};
      end
    end
  endtask

  // smoothing side
  task automatic drive_ready(mode_t mode);
    while (checked < pairs && !aborting) begin
      @(negedge clk);
      case (mode)
        MODE_RANDOM: begin
          if ($urandom_range(99) < 2) begin
            int low;
            low = $urandom_range(300, 1);
            unload_ready = 1'b0;
            unload_ready_low = low > unload_ready_low ? low : unload_ready_low;
            repeat (low) @(negedge clk);
          end
          unload_ready = 1'b1;
        end
        MODE_SLOW_READY: begin
          unload_ready = (cycle % 7) == 3;
        end
        default: begin
          unload_ready = 1'b1;
        end
      endcase
    end
  endtask

  // stalls forced into the sequencer while it issues
  task automatic inject_stalls();
    while (checked < pairs && !aborting) begin
      @(negedge clk);
      if ($urandom_range(99) < 3) begin
        int length;
        length = $urandom_range(10, 1);
        injecting = 1'b1;
        force dut.sequencer.hazard = 1'b1;
        repeat (length) @(negedge clk);
        release dut.sequencer.hazard;
        injecting = 1'b0;
      end
    end
  endtask

  task automatic run(mode_t mode, string name);
    checked = 0;
    out_pair = 0;
    last_progress = cycle;
    fork
      load_pairs(mode);
      drive_ready(mode);
      if (mode == MODE_STALLS)
        inject_stalls();
    join_none
    wait (checked == pairs || cycle - last_progress > TIMEOUT);
    if (checked != pairs) begin
      error($sformatf("%s run stopped after %0d of %0d pairs", name, checked, pairs));
      aborting = 1'b1;
      return;
    end
    wait fork;
    $display("run %s: %0d pairs checked", name, checked);
  endtask

  // reset with a pair in flight, one cycle long, then everything again
  task automatic reset_in_flight();
    checked = 0;
    out_pair = 0;
    fork
      load_pairs(MODE_FAST);
      drive_ready(MODE_FAST);
    join_none
    repeat (700) @(negedge clk);
    aborting = 1'b1;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    wait fork;
    pair_start = 1'b0;
    load_valid = 1'b0;
    aborting = 1'b0;
    repeat (4) @(negedge clk);
    if (!pair_ready)
      error("pair_ready low after reset");
  endtask

  initial begin
    int lines;
    // count assertion failures instead of stopping at the first, so the verdict is always the last line
    $c("Verilated::threadContextp()->errorLimit(1000000);");
    $c("Verilated::threadContextp()->quiet(true);");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/denoise";
    pairs = count_lines({case_dir, "/settings.hex"});
    if (pairs < 1 || pairs > MAX_PAIRS) begin
      error($sformatf("cannot use %s/settings.hex (%0d lines)", case_dir, pairs));
      $finish;
    end
    lines = count_lines({case_dir, "/input.hex"});
    if (lines != pairs * 64)
      error($sformatf("input.hex has %0d lines for %0d pairs", lines, pairs));
    lines = count_lines({case_dir, "/expect.hex"});
    if (lines != pairs * 64)
      error($sformatf("expect.hex has %0d lines for %0d pairs", lines, pairs));
    $readmemh({case_dir, "/settings.hex"}, settings, 0, pairs - 1);
    $readmemh({case_dir, "/input.hex"}, samples, 0, pairs * 64 - 1);
    $readmemh({case_dir, "/expect.hex"}, expected, 0, pairs * 64 - 1);

    // a new occasion at every settings change and every few pairs
    for (int pair = 0, size = 0, occasion = 0; pair < pairs; pair++) begin
      occasion_first[pair] = pair == 0 || settings[pair] != settings[pair - 1] || size == PAIRS_PER_OCCASION;
      if (occasion_first[pair]) begin
        size = 0;
        occasion++;
      end
      size++;
      pass_value[pair] = 16'(16'hc000 + occasion);
      if (pair > 0)
        occasion_last[pair - 1] = occasion_first[pair];
    end
    occasion_last[pairs - 1] = 1'b1;

    repeat (5) @(negedge clk);
    rst = 1'b0;

    run(MODE_FAST, "fast");
    interval_min = PAIR_BUDGET * 100;
    for (int pair = 1; pair < pairs; pair++) begin
      int interval;
      interval = start_cycle[pair] - start_cycle[pair - 1];
      interval_max = interval > interval_max ? interval : interval_max;
      interval_min = interval < interval_min ? interval : interval_min;
    end
    $display("FIGURE pair_cycles_min %0d", interval_min);
    $display("FIGURE pair_cycles_max %0d", interval_max);
    if (LANES == 2 && interval_max > PAIR_BUDGET)
      error($sformatf("pair interval %0d above %0d cycles", interval_max, PAIR_BUDGET));

    if (!aborting)
      run(MODE_RANDOM, "random");
    $display("longest unload_ready low stretch %0d cycles", unload_ready_low);
    if (!aborting)
      run(MODE_SLOW_READY, "slow_ready");
    if (!aborting)
      run(MODE_STALLS, "stalls");
    $display("forced stall cycles %0d", injected_stalls);
    if (injected_stalls == 0)
      error("no stall was forced");
    if (!aborting) begin
      reset_in_flight();
      run(MODE_FAST, "after_reset");
    end
    $display("scoreboard stalls in normal operation %0d", natural_stalls);
    if (natural_stalls != 0)
      error("the issue order stalled on the scoreboard");
    finished = 1'b1;
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 2000000) begin
      error("simulation time limit");
      $finish;
    end
  end

  final begin
    int assertion_errors;
    assertion_errors = $c32("Verilated::threadContextp()->errorCount()");
    $display("assertion failures %0d, bench errors %0d", assertion_errors, errors);
    if (finished && errors == 0 && assertion_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
