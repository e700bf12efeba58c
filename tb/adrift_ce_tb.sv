module adrift_ce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_OCCASIONS = 1024;
  localparam int MAX_INSTANCES = 512;
  localparam int STALL_LIMIT = 100;
  localparam int EARLY_BEAT_LIMIT = 4;
  localparam int LATENCY_LIMIT = 40000;
  localparam int PROGRESS_LIMIT = 100000;
  localparam int INITIAL_RESET = 8;
  localparam int TAIL_CYCLES = 400;
  localparam int SLOW_READER_DELAY = 4000;
  localparam int PAIR_BUDGET = 600;
  localparam int FAILURE_PRINTS = 20;

  localparam int READ_PROMPT = 0;
  localparam int READ_RANDOM = 1;
  localparam int READ_SLOW = 2;
  localparam int READ_SAME_CYCLE = 3;

  localparam int ROLE_RAW = 0;
  localparam int ROLE_CONFIG = 1;
  localparam int ROLE_DATA = 2;
  localparam int ROLE_FIRST = 4;
  localparam int ROLE_LAST = 8;

  localparam int COMMAND_BEAT = 0;
  localparam int COMMAND_IDLE = 1;
  localparam int COMMAND_AFTER_LAST = 2;
  localparam int COMMAND_AFTER_RELEASE = 3;
  localparam int COMMAND_AFTER_READS = 4;
  localparam int COMMAND_RESET = 5;
  localparam int COMMAND_RESET_END = 6;

  localparam int PROBE_READ = 1;
  localparam int PROBE_DONE = 2;

  localparam int READER_IDLE = 0;
  localparam int READER_WAIT = 1;
  localparam int READER_READ = 2;
  localparam int READER_DRAIN = 3;
  localparam int READER_HOLD = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  logic cb_rd_en = 1'b0;
  logic [7:0] cb_rd_addr = '0;
  wire cb_rd_done;
  wire cb_rd_valid;
  wire [255:0] cb_rd_data;
  wire stat_done;
  wire stat_release;
  wire stat_error;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // the same-cycle reader answers stat_done combinationally, within the cycle in which it is high
  logic done_pulse = 1'b0;
  logic same_cycle_arm = 1'b0;
  assign cb_rd_done = done_pulse | (same_cycle_arm & stat_done);

  adrift_ce dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .cb_rd_en(cb_rd_en),
    .cb_rd_addr(cb_rd_addr),
    .cb_rd_done(cb_rd_done),
    .cb_rd_valid(cb_rd_valid),
    .cb_rd_data(cb_rd_data),
    .stat_done(stat_done),
    .stat_release(stat_release),
    .stat_error(stat_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.9042;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9042;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case data
  string test_name = "";
  string case_name = "";
  logic [260:0] beat_memory [MAX_BEATS];
  logic [272:0] expect_memory [MAX_WORDS];
  logic [32:0] meta_memory [MAX_OCCASIONS + 5];
  int beat_count = 0;
  int word_count = 0;
  int done_expected = 0;
  int error_expected = 0;
  int occasion_count = 0;
  int occasion_config [MAX_OCCASIONS];
  int occasion_end [MAX_OCCASIONS];
  int occasion_ports [MAX_OCCASIONS];
  int occasion_blocks [MAX_OCCASIONS];
  bit occasion_half [MAX_OCCASIONS];
  int expect_first [MAX_OCCASIONS];
  int expect_words [MAX_OCCASIONS];

  // run settings
  bit raw_mode = 1'b0;
  bit whole_case = 1'b0;
  bit idle_junk = 1'b0;
  int gap_percent = 0;
  int gap_limit = 0;
  int config_gap = 0;
  int stray_percent = 0;
  bit background_reads = 1'b0;

  // scheduled occasions
  int instance_count = 0;
  int instance_occasion [MAX_INSTANCES];
  int instance_expect [MAX_INSTANCES];
  int instance_reader [MAX_INSTANCES];
  int instance_sequence [MAX_INSTANCES];
  int instance_phase [MAX_INSTANCES];
  int instance_checked [MAX_INSTANCES];
  int instance_reads [MAX_INSTANCES];
  int instance_early [MAX_INSTANCES];
  bit instance_stray [MAX_INSTANCES];
  bit instance_cut [MAX_INSTANCES];
  bit instance_read_cut [MAX_INSTANCES];
  bit instance_read_finished [MAX_INSTANCES];
  bit instance_sent_last [MAX_INSTANCES];
  bit instance_released [MAX_INSTANCES];
  bit instance_done [MAX_INSTANCES];
  longint instance_config_cycle [MAX_INSTANCES];
  longint instance_last_cycle [MAX_INSTANCES];
  longint instance_release_cycle [MAX_INSTANCES];
  longint instance_done_cycle [MAX_INSTANCES];
  longint instance_cut_cycle [MAX_INSTANCES];

  // command queue of the source
  typedef struct {
    int kind;
    int first;
    int second;
    int third;
  } command_t;

  command_t commands [$];

  // source state
  bit presenting = 1'b0;
  int present_index = 0;
  int present_instance = -1;
  int present_role = ROLE_RAW;
  bit gap_chosen = 1'b0;
  int gap_left = 0;
  bit idle_started = 1'b0;
  int idle_left = 0;
  longint last_transfer_cycle = 0;
  longint last_error_cycle = -1;

  // reset generator state
  bit reset_busy = 1'b1;
  bit reset_ending = 1'b0;
  int reset_left = INITIAL_RESET;
  int reset_probes = 0;
  int resets_applied = 0;
  int probes_sent = 0;

  // monitor state
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint pending_budget = 0;
  longint last_progress = 0;
  bit armed = 1'b0;
  bit rst_sample_1 = 1'b1;
  bit rst_sample_2 = 1'b1;
  bit done_previous = 1'b0;
  bit release_previous = 1'b0;
  bit error_previous = 1'b0;
  bit valid_previous = 1'b0;
  bit ready_previous = 1'b0;
  logic [257:0] beat_previous = '0;
  bit pipe_valid [3] = '{default: 1'b0};
  int pipe_address [3] = '{default: 0};
  int pipe_expect [3] = '{default: -1};
  int pipe_instance [3] = '{default: -1};
  longint pipe_cycle [3] = '{default: 0};
  int pipe_old [3] = '{default: -1};
  int pipe_new [3] = '{default: -1};
  int bus_read_expect = -1;
  int bus_read_instance = -1;
  int bus_read_old = -1;
  int bus_read_new = -1;
  int image [256] = '{default: -1};
  int background_left = 0;
  int background_checked = 0;
  int same_cycle_returns = 0;
  int release_count = 0;
  int done_count = 0;
  int sequence_next = 0;
  int total_dones = 0;
  int total_releases = 0;
  int total_errors = 0;
  int words_checked = 0;
  int reads_answered = 0;
  bit reader_owns = 1'b0;
  int awaiting [$];
  int stall_used = 0;
  longint stray_cycle = -1;
  int strays_sent = 0;
  int failures = 0;
  bit finished = 1'b0;

  // reader state
  int jobs [$];
  int reader_state = READER_IDLE;
  int reader_instance = -1;
  int reader_pass = 0;
  int reader_delay = 0;
  int reads_issued = 0;
  int read_address [$];
  int read_expect [$];

  // reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_PRINTS) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string instance_name(int index);
    return $sformatf("occasion %0d (case occasion %0d)", index, instance_occasion[index]);
  endfunction

  task automatic end_run();
    if (!finished) begin
      finished = 1'b1;
      $display("SUMMARY test=%s case=%s occasions=%0d words=%0d background=%0d reads=%0d done=%0d release=%0d error=%0d resets=%0d cycles=%0d failures=%0d",
               test_name, case_name, instance_count, words_checked, background_checked, reads_answered, total_dones,
               total_releases, total_errors, resets_applied, cycle, failures);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  endtask

  // case loading
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int end_index;
    int previous;
    logic [255:0] config_word;
    folder = {"tests/cases/", name, "/"};

    foreach (beat_memory[index]) beat_memory[index] = {1'b1, 260'd0};
    foreach (expect_memory[index]) expect_memory[index] = {1'b1, 272'd0};
    foreach (meta_memory[index]) meta_memory[index] = {1'b1, 32'd0};
    foreach (expect_first[index]) begin
      expect_first[index] = 0;
      expect_words[index] = 0;
    end

    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "beats.hex"}) || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case files missing in %s", folder));
      return 1'b0;
    end
    $readmemh({folder, "meta.hex"}, meta_memory);
    $readmemh({folder, "beats.hex"}, beat_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);

    for (int line = 0; line < 5; line++) begin
      if (meta_memory[line][32]) begin
        fail($sformatf("%smeta.hex has fewer than five lines", folder));
        return 1'b0;
      end
    end
    beat_count = int'(meta_memory[0][31:0]);
    word_count = int'(meta_memory[1][31:0]);
    done_expected = int'(meta_memory[2][31:0]);
    error_expected = int'(meta_memory[3][31:0]);
    occasion_count = int'(meta_memory[4][31:0]);
    if (beat_count < 1 || beat_count >= MAX_BEATS - 4 || word_count >= MAX_WORDS || occasion_count >= MAX_OCCASIONS
        || done_expected >= MAX_OCCASIONS) begin
      fail($sformatf("%smeta.hex counts out of range", folder));
      return 1'b0;
    end
    if (meta_memory[5 + occasion_count - 1][32] || !meta_memory[5 + occasion_count][32]) begin
      fail($sformatf("%smeta.hex does not list exactly %0d occasions", folder, occasion_count));
      return 1'b0;
    end
    if (beat_memory[beat_count - 1][260] || !beat_memory[beat_count][260]) begin
      fail($sformatf("%sbeats.hex does not hold exactly %0d lines", folder, beat_count));
      return 1'b0;
    end
    if ((word_count > 0 && expect_memory[word_count - 1][272]) || !expect_memory[word_count][272]) begin
      fail($sformatf("%sexpect.hex does not hold exactly %0d lines", folder, word_count));
      return 1'b0;
    end
    for (int index = 0; index < beat_count; index++) begin
      if (beat_memory[index][259:258] != 2'b00) begin
        fail($sformatf("%sbeats.hex line %0d has reserved bits set", folder, index));
        return 1'b0;
      end
    end

    // result words per occasion
    previous = -1;
    for (int index = 0; index < word_count; index++) begin
      int ordinal;
      ordinal = int'(expect_memory[index][271:264]);
      if (ordinal < previous || ordinal >= done_expected) begin
        fail($sformatf("%sexpect.hex line %0d: occasion %0d out of order", folder, index, ordinal));
        return 1'b0;
      end
      if (ordinal != previous) expect_first[ordinal] = index;
      expect_words[ordinal]++;
      previous = ordinal;
    end

    // occasions
    for (int occasion = 0; occasion < occasion_count; occasion++) begin
      occasion_config[occasion] = int'(meta_memory[5 + occasion][31:0]);
      if (occasion_config[occasion] >= beat_count || !beat_memory[occasion_config[occasion]][257]
          || (occasion > 0 && occasion_config[occasion] <= occasion_config[occasion - 1])) begin
        fail($sformatf("%smeta.hex: occasion %0d does not start at a configuration beat", folder, occasion));
        return 1'b0;
      end
    end
    for (int occasion = 0; occasion < occasion_count; occasion++) begin
      end_index = (occasion + 1 < occasion_count) ? occasion_config[occasion + 1] - 1 : beat_count - 1;
      occasion_end[occasion] = end_index;
      config_word = beat_memory[occasion_config[occasion]][255:0];
      occasion_half[occasion] = config_word[5];
      occasion_ports[occasion] = int'(config_word[11:6]);
      occasion_blocks[occasion] = int'(config_word[29:23]);
    end
    return 1'b1;
  endfunction

  // checks that let the bench cut a case into occasions
  function automatic bit check_occasions();
    if (error_expected != 0 || occasion_config[0] != 0 || (case_name != "reset" && done_expected != occasion_count)) begin
      fail($sformatf("case %s cannot be split into occasions", case_name));
      return 1'b0;
    end
    for (int occasion = 0; occasion < occasion_count; occasion++) begin
      int first;
      int last;
      first = occasion_config[occasion] + 1;
      last = occasion_end[occasion];
      if (last - first + 1 != occasion_ports[occasion] * occasion_blocks[occasion] / 2 || !beat_memory[occasion_config[occasion]][256]) begin
        fail($sformatf("case %s occasion %0d: %0d RE beats for P %0d and N %0d", case_name, occasion,
                       last - first + 1, occasion_ports[occasion], occasion_blocks[occasion]));
        return 1'b0;
      end
      for (int index = first; index <= last; index++) begin
        if (beat_memory[index][257] || beat_memory[index][256] != (index == last)) begin
          fail($sformatf("case %s beat %0d: unexpected tuser or tlast", case_name, index));
          return 1'b0;
        end
      end
      if (expect_of(occasion) >= 0) begin
        int ordinal;
        ordinal = expect_of(occasion);
        if (expect_words[ordinal] != 8 * occasion_ports[occasion]) begin
          fail($sformatf("case %s occasion %0d: %0d result words listed for P %0d", case_name, occasion, expect_words[ordinal],
                         occasion_ports[occasion]));
          return 1'b0;
        end
        for (int word = 0; word < expect_words[ordinal]; word++) begin
          if (int'(expect_memory[expect_first[ordinal] + word][263:256]) != word) begin
            fail($sformatf("case %s occasion %0d: result words not listed in address order", case_name, occasion));
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // result ordinal of a case occasion, the reset case lists results of its last occasion only
  function automatic int expect_of(int occasion);
    if (case_name == "reset") return (occasion == occasion_count - 1) ? 0 : -1;
    return occasion;
  endfunction

  // scheduling
  function automatic void push_command(int kind, int first, int second, int third);
    command_t command;
    command.kind = kind;
    command.first = first;
    command.second = second;
    command.third = third;
    commands.push_back(command);
  endfunction

  function automatic int new_instance(int occasion, int expect_id, int reader);
    int index;
    if (instance_count >= MAX_INSTANCES) begin
      fail("too many occasions scheduled");
      return MAX_INSTANCES - 1;
    end
    index = instance_count;
    instance_count++;
    instance_occasion[index] = occasion;
    instance_expect[index] = expect_id;
    instance_reader[index] = reader;
    instance_sequence[index] = -1;
    instance_phase[index] = -1;
    instance_checked[index] = 0;
    instance_reads[index] = 0;
    instance_early[index] = 0;
    instance_stray[index] = 1'b0;
    instance_cut[index] = 1'b0;
    instance_read_cut[index] = 1'b0;
    instance_read_finished[index] = 1'b0;
    instance_sent_last[index] = 1'b0;
    instance_released[index] = 1'b0;
    instance_done[index] = 1'b0;
    instance_config_cycle[index] = -1;
    instance_last_cycle[index] = -1;
    instance_release_cycle[index] = -1;
    instance_done_cycle[index] = -1;
    instance_cut_cycle[index] = -1;
    return index;
  endfunction

  function automatic void add_budget(int occasion, int extra);
    longint cycles;
    cycles = 4000 + extra;
    if (occasion >= 0) cycles += occasion_end[occasion] - occasion_config[occasion] + occasion_ports[occasion] * 4 * PAIR_BUDGET;
    pending_budget += cycles;
    cycle_limit += cycles;
  endfunction

  function automatic void push_beats(int entry, int first, int last, bit with_first, bit with_last);
    for (int index = first; index <= last; index++) begin
      int role;
      role = ROLE_DATA;
      if (with_first && index == first) role |= ROLE_FIRST;
      if (with_last && index == last) role |= ROLE_LAST;
      push_command(COMMAND_BEAT, index, entry, role);
    end
  endfunction

  function automatic int schedule_occasion(int occasion, int reader);
    int index;
    index = new_instance(occasion, expect_of(occasion), reader);
    push_command(COMMAND_BEAT, occasion_config[occasion], index, ROLE_CONFIG);
    push_beats(index, occasion_config[occasion] + 1, occasion_end[occasion], 1'b1, 1'b1);
    add_budget(occasion, 0);
    return index;
  endfunction

  function automatic int find_sequence(int number);
    for (int index = 0; index < instance_count; index++) begin
      if (instance_sequence[index] == number && !instance_cut[index] && !instance_released[index] && !instance_done[index]) return index;
    end
    return -1;
  endfunction

  function automatic bit bench_idle();
    return commands.size() == 0 && !presenting && !reset_busy && awaiting.size() == 0 && jobs.size() == 0
           && reader_state == READER_IDLE && !reader_owns;
  endfunction

  // read port checks
  task automatic check_read_port();
    if (armed) begin
      if (pipe_valid[2]) begin
        if (!cb_rd_valid) begin
          fail($sformatf("read of word %0d sampled at cycle %0d not answered three cycles later", pipe_address[2], pipe_cycle[2]));
        end else begin
          reads_answered++;
          if (pipe_expect[2] >= 0) begin
            logic [272:0] entry;
            entry = expect_memory[pipe_expect[2]];
            if (int'(entry[263:256]) != pipe_address[2]) begin
              fail("bench read the wrong address");
            end else if (cb_rd_data !== entry[255:0]) begin
              fail($sformatf("%s word %0d: read %h, expected %h", instance_name(pipe_instance[2]), pipe_address[2],
                             cb_rd_data, entry[255:0]));
            end else begin
              words_checked++;
              instance_checked[pipe_instance[2]]++;
            end
          end else if (pipe_expect[2] == -3) begin
            check_background();
          end
        end
      end else if (cb_rd_valid) begin
        fail("cb_rd_valid high without a read three cycles earlier");
      end
    end

    for (int stage = 2; stage > 0; stage--) begin
      pipe_valid[stage] = pipe_valid[stage - 1];
      pipe_address[stage] = pipe_address[stage - 1];
      pipe_expect[stage] = pipe_expect[stage - 1];
      pipe_instance[stage] = pipe_instance[stage - 1];
      pipe_cycle[stage] = pipe_cycle[stage - 1];
      pipe_old[stage] = pipe_old[stage - 1];
      pipe_new[stage] = pipe_new[stage - 1];
    end
    pipe_valid[0] = cb_rd_en && rst_n && rst_sample_1;
    pipe_address[0] = int'(cb_rd_addr);
    pipe_expect[0] = bus_read_expect;
    pipe_instance[0] = bus_read_instance;
    pipe_cycle[0] = cycle;
    pipe_old[0] = bus_read_old;
    pipe_new[0] = bus_read_new;

    // reads sampled at this edge or in flight are dropped by a reset
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) pipe_valid[stage] = 1'b0;
    end
  endtask

  // a read while the writer owns the memory sees the old word or the new one, and a word no occasion writes keeps its value
  task automatic check_background();
    logic [255:0] old_word;
    logic [255:0] new_word;
    old_word = expect_memory[pipe_old[2] < 0 ? 0 : pipe_old[2]][255:0];
    new_word = expect_memory[pipe_new[2] < 0 ? 0 : pipe_new[2]][255:0];
    if (pipe_old[2] < 0) return;
    if (pipe_new[2] == -2) begin
      if (cb_rd_data !== old_word) begin
        fail($sformatf("word %0d read %h while no occasion writes it, expected %h", pipe_address[2], cb_rd_data, old_word));
      end else begin
        background_checked++;
      end
    end else if (pipe_new[2] >= 0) begin
      if (cb_rd_data !== old_word && cb_rd_data !== new_word) begin
        fail($sformatf("word %0d read %h during writes, neither old %h nor new %h", pipe_address[2], cb_rd_data, old_word,
                       new_word));
      end else begin
        background_checked++;
      end
    end
  endtask

  // ingress stall budget
  task automatic count_stall();
    bit excused;
    excused = 1'b0;
    if (present_instance >= 0 && !instance_cut[present_instance]) begin
      if ((present_role & ROLE_CONFIG) != 0) excused = release_count < sequence_next - 1;
      else excused = release_count < instance_sequence[present_instance];
    end
    if (!excused) begin
      stall_used++;
      if (stall_used == STALL_LIMIT + 1) begin
        fail($sformatf("s_axis_tready low for more than %0d cycles while the estimate store is free (beat %0d)",
                       STALL_LIMIT, present_index));
      end
    end
  endtask

  task automatic note_transfer();
    int index;
    last_transfer_cycle = cycle;
    last_progress = cycle;
    index = present_instance;
    if (index >= 0 && !instance_cut[index]) begin
      if ((present_role & ROLE_CONFIG) != 0) begin
        instance_sequence[index] = sequence_next;
        instance_config_cycle[index] = cycle;
        sequence_next++;
      end
      // RE beats that arrive before the store is free must wait in the small ingress buffer
      if ((present_role & ROLE_DATA) != 0 && release_count < instance_sequence[index]) begin
        instance_early[index]++;
        if (instance_early[index] == EARLY_BEAT_LIMIT + 1) begin
          fail($sformatf("%s: more than %0d RE beats accepted before the previous stat_release", instance_name(index),
                         EARLY_BEAT_LIMIT));
        end
      end
      if ((present_role & ROLE_LAST) != 0) begin
        instance_sent_last[index] = 1'b1;
        instance_last_cycle[index] = cycle;
        awaiting.push_back(index);
        if (instance_stray[index]) stray_cycle = cycle + 2;
        else if (stray_percent > 0 && $urandom_range(99) < stray_percent) stray_cycle = cycle + $urandom_range(16, 1);
      end
    end
  endtask

  task automatic note_status();
    if (stat_done) begin
      last_progress = cycle;
      total_dones++;
      if (reader_owns) fail("stat_done while the reader still owns the result memory");
      if (release_count <= done_count) fail("stat_done without an earlier stat_release of its occasion");
      if (awaiting.size() == 0) begin
        fail("stat_done with no occasion outstanding");
      end else begin
        int index;
        index = awaiting.pop_front();
        instance_done[index] = 1'b1;
        instance_done_cycle[index] = cycle;
        if (!raw_mode && instance_expect[index] >= 0) begin
          int ordinal;
          ordinal = instance_expect[index];
          for (int word = expect_first[ordinal]; word < expect_first[ordinal] + expect_words[ordinal]; word++) begin
            image[int'(expect_memory[word][263:256])] = word;
          end
        end
        if (instance_reader[index] != READ_SAME_CYCLE) jobs.push_back(index);
        else instance_read_finished[index] = 1'b1;
      end
      reader_owns = 1'b1;
      done_count++;
    end

    if (cb_rd_done && reader_owns) begin
      if (stat_done) same_cycle_returns++;
      reader_owns = 1'b0;
    end

    if (stat_release) begin
      last_progress = cycle;
      total_releases++;
      if (!raw_mode) begin
        int index;
        index = find_sequence(release_count);
        if (index < 0) begin
          fail("stat_release with no occasion in the estimate store");
        end else begin
          if (!instance_sent_last[index]) fail($sformatf("stat_release of %s before its last RE beat", instance_name(index)));
          instance_released[index] = 1'b1;
          instance_release_cycle[index] = cycle;
        end
      end
      release_count++;
    end

    if (stat_error) begin
      last_error_cycle = cycle;
      last_progress = cycle;
      total_errors++;
      if (total_errors > error_expected) fail($sformatf("stat_error number %0d, %0d expected", total_errors, error_expected));
    end
  endtask

  task automatic apply_reset_model();
    for (int index = 0; index < instance_count; index++) begin
      if (instance_sequence[index] >= 0 && !instance_done[index] && !instance_cut[index]) begin
        instance_cut[index] = 1'b1;
        instance_cut_cycle[index] = cycle;
        instance_phase[index] = instance_released[index] ? 2 : instance_sent_last[index] ? 1 : 0;
      end
    end
    if (reader_instance >= 0) instance_read_cut[reader_instance] = 1'b1;
    foreach (jobs[index]) instance_read_cut[jobs[index]] = 1'b1;
    jobs.delete();
    awaiting.delete();
    reader_state = READER_IDLE;
    reader_instance = -1;
    reader_owns = 1'b0;
    release_count = 0;
    done_count = 0;
    sequence_next = 0;
    stall_used = 0;
    stray_cycle = -1;
    background_left = 0;
    foreach (image[address]) image[address] = -1;
  endtask

  task automatic monitor_edge(bit transfer);
    bit window;
    window = !rst_sample_1 || !rst_sample_2;

    if (armed) begin
      if (window && (s_axis_tready || cb_rd_valid || stat_done || stat_release || stat_error)) begin
        fail($sformatf("output high while reset is registered (tready %0d, rd_valid %0d, done %0d, release %0d, error %0d)",
                       s_axis_tready, cb_rd_valid, stat_done, stat_release, stat_error));
      end
      if (valid_previous && !ready_previous && (!s_axis_tvalid || {s_axis_tuser, s_axis_tlast, s_axis_tdata} != beat_previous)) begin
        fail("source dropped or changed a beat before it transferred");
      end
      if (stat_done && done_previous) fail("stat_done high for two cycles");
      if (stat_release && release_previous) fail("stat_release high for two cycles");
      if (stat_error && error_previous) fail("stat_error high for two cycles");
    end

    check_read_port();

    if (armed) begin
      if (!raw_mode && !window && s_axis_tvalid && !s_axis_tready) count_stall();
      if (transfer) note_transfer();
      note_status();
      if (cb_rd_valid) last_progress = cycle;
    end
  endtask

  // reader
  task automatic build_reads(int index);
    int ordinal;
    read_address.delete();
    read_expect.delete();
    ordinal = instance_expect[index];
    if (ordinal >= 0) begin
      for (int word = expect_first[ordinal]; word < expect_first[ordinal] + expect_words[ordinal]; word++) begin
        read_address.push_back(int'(expect_memory[word][263:256]));
        read_expect.push_back(word);
      end
    end
    if (instance_reader[index] == READ_RANDOM) begin
      int count;
      count = read_address.size();
      for (int word = 0; word < count; word++) begin
        if ($urandom_range(7) == 0) begin
          read_address.push_back(read_address[word]);
          read_expect.push_back(read_expect[word]);
        end
      end
      for (int word = read_address.size() - 1; word > 0; word--) begin
        int other;
        int swap;
        other = $urandom_range(word);
        swap = read_address[word];
        read_address[word] = read_address[other];
        read_address[other] = swap;
        swap = read_expect[word];
        read_expect[word] = read_expect[other];
        read_expect[other] = swap;
      end
      // reads of arbitrary words, checked against the memory image
      for (int extra = 0; extra < 2; extra++) begin
        int position;
        position = $urandom_range(read_address.size());
        read_address.insert(position, $urandom_range(255));
        read_expect.insert(position, -2);
      end
    end
    foreach (read_expect[word]) begin
      if (read_expect[word] >= 0) instance_reads[index]++;
    end
  endtask

  task automatic issue_read();
    bit skip;
    skip = 1'b0;
    if (instance_reader[reader_instance] == READ_RANDOM) skip = $urandom_range(3) == 0;
    if (!skip && read_address.size() > 0) begin
      int address;
      address = read_address.pop_front();
      cb_rd_en <= 1'b1;
      cb_rd_addr <= 8'(address);
      bus_read_expect = read_expect.pop_front();
      bus_read_instance = reader_instance;
      if (bus_read_expect == -2) begin
        bus_read_expect = -3;
        bus_read_old = image[address];
        bus_read_new = -2;
      end
      reads_issued++;
    end
    if (read_address.size() == 0) begin
      reader_state = READER_DRAIN;
      reader_delay = 3;
    end
  endtask

  task automatic issue_background_read();
    int address;
    address = $urandom_range(255);
    cb_rd_en <= 1'b1;
    cb_rd_addr <= 8'(address);
    bus_read_expect = -3;
    bus_read_old = image[address];
    bus_read_new = -2;
    if (awaiting.size() > 0) begin
      int occasion;
      int ordinal;
      occasion = instance_occasion[awaiting[0]];
      ordinal = instance_expect[awaiting[0]];
      bus_read_new = -1;
      if (occasion >= 0 && address >= 8 * occasion_ports[occasion]) bus_read_new = -2;
      else if (ordinal >= 0 && address < expect_words[ordinal]) bus_read_new = expect_first[ordinal] + address;
    end
  endtask

  task automatic start_job();
    int index;
    index = jobs.pop_front();
    reader_instance = index;
    reader_pass = 0;
    reads_issued = 0;
    build_reads(index);
    reader_delay = 0;
    if (instance_reader[index] == READ_RANDOM) reader_delay = $urandom_range(300);
    if (reader_delay == 0) begin
      reader_state = READER_READ;
      issue_read();
    end else begin
      reader_state = READER_WAIT;
    end
  endtask

  task automatic finish_job();
    done_pulse <= 1'b1;
    instance_read_finished[reader_instance] = 1'b1;
    reader_state = READER_IDLE;
    reader_instance = -1;
  endtask

  task automatic reader_edge();
    cb_rd_en <= 1'b0;
    if (idle_junk) cb_rd_addr <= 8'($urandom);
    done_pulse <= 1'b0;
    bus_read_expect = -1;
    bus_read_instance = -1;
    bus_read_old = -1;
    bus_read_new = -1;

    case (reader_state)
      READER_IDLE: begin
        if (jobs.size() > 0) begin
          start_job();
        end else if (stray_cycle >= 0 && cycle >= stray_cycle) begin
          // a stray pulse is sent only when no stat_done can be sampled with it
          if (!reader_owns && (awaiting.size() == 0 || !instance_released[awaiting[0]])) begin
            done_pulse <= 1'b1;
            strays_sent++;
          end
          stray_cycle = -1;
        end else if (background_reads && !reader_owns) begin
          if (background_left == 0 && $urandom_range(199) == 0) background_left = $urandom_range(60, 20);
          if (background_left > 0) begin
            issue_background_read();
            background_left--;
          end
        end
      end
      READER_WAIT: begin
        if (reader_delay > 1) begin
          reader_delay--;
        end else begin
          reader_state = READER_READ;
          issue_read();
        end
      end
      READER_READ: begin
        issue_read();
      end
      READER_DRAIN: begin
        if (reader_delay > 0) begin
          reader_delay--;
        end else if (instance_reader[reader_instance] == READ_SLOW && reader_pass == 0) begin
          reader_pass = 1;
          build_reads(reader_instance);
          reader_delay = SLOW_READER_DELAY;
          reader_state = READER_WAIT;
        end else if (instance_reader[reader_instance] == READ_RANDOM) begin
          reader_delay = $urandom_range(40);
          reader_state = READER_HOLD;
        end else begin
          finish_job();
        end
      end
      READER_HOLD: begin
        if (reader_delay > 0) reader_delay--;
        else finish_job();
      end
      default: begin
        reader_state = READER_IDLE;
      end
    endcase
  endtask

  // reset generator
  task automatic reset_edge();
    // reads presented during the reset must all be dropped, the one sampled at E0 + 1 served
    if (reset_busy && (reset_ending || reset_left > 0) && (reset_probes & PROBE_READ) != 0) begin
      cb_rd_en <= 1'b1;
      cb_rd_addr <= 8'($urandom);
      bus_read_expect = -2;
      bus_read_instance = -1;
    end
    if (reset_ending) begin
      if ((reset_probes & PROBE_READ) != 0) probes_sent++;
      if ((reset_probes & PROBE_DONE) != 0) done_pulse <= 1'b1;
      reset_ending = 1'b0;
      reset_busy = 1'b0;
    end else if (reset_busy && reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        reset_ending = 1'b1;
      end
    end
  endtask

  // source
  function automatic int choose_gap(int index);
    if (config_gap > 0 && beat_memory[index][257]) return config_gap;
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) return $urandom_range(gap_limit, 1);
    return 0;
  endfunction

  task automatic present_beat(int index, int entry, int role);
    s_axis_tdata <= beat_memory[index][255:0];
    s_axis_tlast <= beat_memory[index][256];
    s_axis_tuser <= beat_memory[index][257];
    s_axis_tvalid <= 1'b1;
    presenting = 1'b1;
    present_index = index;
    present_instance = entry;
    present_role = role;
    if ((role & ROLE_FIRST) != 0) stall_used = 0;
  endtask

  task automatic source_edge(bit transfer);
    bit blocked;
    if (presenting && transfer) presenting = 1'b0;
    blocked = 1'b0;
    while (!presenting && !blocked && commands.size() > 0) begin
      command_t command;
      command = commands[0];
      case (command.kind)
        COMMAND_BEAT: begin
          if (!gap_chosen) begin
            gap_left = choose_gap(command.first);
            gap_chosen = 1'b1;
          end
          if (gap_left > 0) begin
            gap_left--;
            blocked = 1'b1;
          end else begin
            present_beat(command.first, command.second, command.third);
            void'(commands.pop_front());
            gap_chosen = 1'b0;
          end
        end
        COMMAND_IDLE: begin
          if (!idle_started) begin
            idle_left = command.first;
            idle_started = 1'b1;
          end
          if (idle_left > 0) begin
            idle_left--;
            blocked = 1'b1;
          end else begin
            void'(commands.pop_front());
            idle_started = 1'b0;
          end
        end
        COMMAND_AFTER_LAST: begin
          if (cycle < last_transfer_cycle + command.first) blocked = 1'b1;
          else void'(commands.pop_front());
        end
        COMMAND_AFTER_RELEASE: begin
          if (!instance_cut[command.first]
              && (!instance_released[command.first] || cycle < instance_release_cycle[command.first] + command.second)) begin
            blocked = 1'b1;
          end else begin
            void'(commands.pop_front());
          end
        end
        COMMAND_AFTER_READS: begin
          if ((reader_instance == command.first && reads_issued >= command.second)
              || instance_read_finished[command.first] || instance_cut[command.first]) begin
            void'(commands.pop_front());
          end else begin
            blocked = 1'b1;
          end
        end
        COMMAND_RESET: begin
          rst_n <= 1'b0;
          reset_busy = 1'b1;
          reset_ending = 1'b0;
          reset_left = command.first;
          reset_probes = command.second;
          resets_applied++;
          void'(commands.pop_front());
        end
        COMMAND_RESET_END: begin
          if (reset_busy) blocked = 1'b1;
          else void'(commands.pop_front());
        end
        default: begin
          void'(commands.pop_front());
        end
      endcase
    end

    if (!presenting) begin
      s_axis_tvalid <= 1'b0;
      if (idle_junk) begin
        s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        s_axis_tuser <= 1'($urandom);
        s_axis_tlast <= 1'($urandom);
      end
    end
  endtask

  // one clock edge
  always @(posedge clk) begin
    bit transfer;
    transfer = s_axis_tvalid && s_axis_tready;

    monitor_edge(transfer);
    if (!rst_n) begin
      apply_reset_model();
      armed = 1'b1;
    end
    same_cycle_arm <= awaiting.size() > 0 && instance_reader[awaiting[0]] == READ_SAME_CYCLE;

    reader_edge();
    reset_edge();
    source_edge(transfer);

    if (armed && !finished && (cycle - last_progress > PROGRESS_LIMIT || cycle > cycle_limit)) begin
      fail($sformatf("watchdog: %0d cycles without progress or cycle limit %0d reached", cycle - last_progress, cycle_limit));
      end_run();
    end

    valid_previous = s_axis_tvalid;
    ready_previous = s_axis_tready;
    beat_previous = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    done_previous = stat_done;
    release_previous = stat_release;
    error_previous = stat_error;
    rst_sample_2 = rst_sample_1;
    rst_sample_1 = rst_n;
    cycle = cycle + 1;
  end

  // sequencer helpers
  task automatic wait_idle(string what);
    longint start;
    longint budget;
    start = cycle;
    budget = pending_budget;
    forever begin
      @(posedge clk);
      if (bench_idle()) break;
      if (cycle - start > budget) begin
        fail($sformatf("%s not finished after %0d cycles", what, budget));
        end_run();
      end
    end
    pending_budget = 0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int smallest_occasion(int excluded);
    int best;
    best = -1;
    for (int occasion = 0; occasion < occasion_count; occasion++) begin
      if (occasion == excluded) continue;
      if (best < 0 || occasion_ports[occasion] < occasion_ports[best]
          || (occasion_ports[occasion] == occasion_ports[best]
              && occasion_end[occasion] - occasion_config[occasion] < occasion_end[best] - occasion_config[best])) begin
        best = occasion;
      end
    end
    return best;
  endfunction

  function automatic int largest_occasion();
    int best;
    best = 0;
    for (int occasion = 1; occasion < occasion_count; occasion++) begin
      if (occasion_ports[occasion] > occasion_ports[best]
          || (occasion_ports[occasion] == occasion_ports[best]
              && occasion_end[occasion] - occasion_config[occasion] > occasion_end[best] - occasion_config[best])) begin
        best = occasion;
      end
    end
    return best;
  endfunction

  // runs
  task automatic run_in_order(int reader);
    whole_case = 1'b1;
    for (int occasion = 0; occasion < occasion_count; occasion++) void'(schedule_occasion(occasion, reader));
    wait_idle($sformatf("case %s", case_name));
  endtask

  task automatic run_raw();
    raw_mode = 1'b1;
    whole_case = 1'b1;
    // configuration beats follow a few idle cycles, so that error pulses of neighbouring packets cannot meet in one cycle
    config_gap = 8;
    for (int ordinal = 0; ordinal < done_expected; ordinal++) begin
      int index;
      index = new_instance(-1, ordinal, expect_words[ordinal] == 0 ? READ_SAME_CYCLE : READ_PROMPT);
      awaiting.push_back(index);
    end
    for (int index = 0; index < beat_count; index++) begin
      push_command(COMMAND_BEAT, index, -1, beat_memory[index][257] ? ROLE_CONFIG : ROLE_RAW);
    end
    for (int occasion = 0; occasion < occasion_count; occasion++) add_budget(occasion, 0);
    add_budget(-1, beat_count * 10);
    wait_idle($sformatf("case %s", case_name));
  endtask

  task automatic run_overlap();
    int first;
    int second;
    int current;
    int rounds;
    int previous [16];
    int following [16];
    longint to_release [2];
    longint to_done [2];
    int calibration;

    first = smallest_occasion(-1);
    second = smallest_occasion(first);
    if (second < 0) begin
      fail("overlap needs two occasions");
      return;
    end
    $display("overlap: case occasions %0d (P %0d) and %0d (P %0d)", first, occasion_ports[first], second, occasion_ports[second]);

    // calibration, each occasion alone
    calibration = schedule_occasion(first, READ_PROMPT);
    wait_idle("overlap calibration");
    to_release[0] = instance_release_cycle[calibration] - instance_last_cycle[calibration];
    to_done[0] = instance_done_cycle[calibration] - instance_last_cycle[calibration];
    calibration = schedule_occasion(second, READ_PROMPT);
    wait_idle("overlap calibration");
    to_release[1] = instance_release_cycle[calibration] - instance_last_cycle[calibration];
    to_done[1] = instance_done_cycle[calibration] - instance_last_cycle[calibration];
    $display("overlap: alone, last beat to stat_release %0d and %0d, to stat_done %0d and %0d",
             to_release[0], to_release[1], to_done[0], to_done[1]);

    // chain, the next occasion sent at a different point of the back end each time
    rounds = 9;
    current = schedule_occasion(first, READ_PROMPT);
    for (int round = 0; round < rounds; round++) begin
      int kind;
      longint release_part;
      longint tail;
      kind = (instance_occasion[current] == first) ? 0 : 1;
      release_part = to_release[kind];
      tail = to_done[kind] - to_release[kind];
      case (round)
        0: push_command(COMMAND_AFTER_LAST, 0, 0, 0);
        1: push_command(COMMAND_AFTER_LAST, 5, 0, 0);
        2: push_command(COMMAND_AFTER_LAST, int'(release_part / 3), 0, 0);
        3: push_command(COMMAND_AFTER_LAST, int'(2 * release_part / 3), 0, 0);
        4: push_command(COMMAND_AFTER_RELEASE, current, 0, 0);
        5: push_command(COMMAND_AFTER_RELEASE, current, int'(tail / 2), 0);
        6: push_command(COMMAND_AFTER_RELEASE, current, int'(tail > 12 ? tail - 12 : 0), 0);
        7: push_command(COMMAND_AFTER_RELEASE, current, int'(tail > 4 ? tail - 4 : 0), 0);
        default: push_command(COMMAND_AFTER_RELEASE, current, int'(tail + 1), 0);
      endcase
      previous[round] = current;
      current = schedule_occasion(kind == 0 ? second : first, READ_PROMPT);
      following[round] = current;
    end
    wait_idle("overlap chain");
    for (int round = 0; round < rounds; round++) begin
      int earlier;
      int later;
      earlier = previous[round];
      later = following[round];
      $display("overlap round %0d: next configuration %0d cycles after the last beat, previous stat_release at %0d, stat_done at %0d",
               round, instance_config_cycle[later] - instance_last_cycle[earlier],
               instance_release_cycle[earlier] - instance_last_cycle[earlier],
               instance_done_cycle[earlier] - instance_last_cycle[earlier]);
    end

    // cb_rd_done in the cycle of stat_done must return the memory at once
    void'(schedule_occasion(first, READ_SAME_CYCLE));
    void'(schedule_occasion(second, READ_PROMPT));
    wait_idle("overlap with cb_rd_done in the stat_done cycle");
  endtask

  task automatic run_slow_reader();
    int long_one;
    int short_one;
    int first;
    int second;
    longint returned;
    long_one = largest_occasion();
    short_one = smallest_occasion(long_one);
    first = schedule_occasion(long_one, READ_SLOW);
    instance_stray[first] = 1'b1;
    second = schedule_occasion(short_one, READ_PROMPT);
    add_budget(-1, 2 * SLOW_READER_DELAY);
    wait_idle("slow reader");
    if (strays_sent != 1) fail("stray cb_rd_done before stat_done was not presented");
    $display("slow_reader: case occasions %0d (P %0d) then %0d (P %0d), stat_done %0d and %0d cycles after their last beats",
             long_one, occasion_ports[long_one], short_one, occasion_ports[short_one],
             instance_done_cycle[first] - instance_last_cycle[first], instance_done_cycle[second] - instance_last_cycle[second]);
    returned = instance_done_cycle[first] + SLOW_READER_DELAY;
    if (instance_done_cycle[second] < returned) fail("second stat_done came before the slow reader pulsed cb_rd_done");
  endtask

  task automatic reset_step(string name, int index, int phase);
    if (!instance_cut[index] || instance_phase[index] != phase) begin
      fail($sformatf("reset %s missed its point: cut %0d, phase %0d, expected phase %0d", name, instance_cut[index],
                     instance_phase[index], phase));
    end
    if (instance_released[index]) begin
      $display("reset %s: %0d cycles after the last beat and %0d after stat_release of the cut occasion", name,
               instance_cut_cycle[index] - instance_last_cycle[index], instance_cut_cycle[index] - instance_release_cycle[index]);
    end else if (instance_sent_last[index]) begin
      $display("reset %s: %0d cycles after the last beat of the cut occasion", name,
               instance_cut_cycle[index] - instance_last_cycle[index]);
    end else begin
      $display("reset %s: before the last beat of the cut occasion", name);
    end
  endtask

  task automatic run_reset();
    int big;
    int short_one;
    int half;
    int cut;
    int words;
    longint to_release;
    longint to_done;
    longint to_error;
    if (occasion_count != 2 || done_expected != 1 || occasion_ports[0] != 32) begin
      fail("case reset must hold a 32-port occasion followed by one that reaches stat_done");
      return;
    end
    big = 0;
    short_one = 1;
    half = occasion_config[big] + (occasion_end[big] - occasion_config[big]) / 2;

    // mid-ingress, one-cycle reset, the source keeps offering the cut packet
    cut = new_instance(big, -1, READ_PROMPT);
    push_command(COMMAND_BEAT, occasion_config[big], cut, ROLE_CONFIG);
    push_beats(cut, occasion_config[big] + 1, half, 1'b1, 1'b0);
    push_command(COMMAND_RESET, 1, PROBE_READ | PROBE_DONE, 0);
    push_beats(cut, half + 1, occasion_end[big], 1'b0, 1'b1);
    add_budget(big, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in ingress");
    reset_step("in ingress", cut, 0);

    // while the descrambler prepares its sequences after the first RE beat
    cut = new_instance(short_one, -1, READ_PROMPT);
    push_command(COMMAND_BEAT, occasion_config[short_one], cut, ROLE_CONFIG);
    push_beats(cut, occasion_config[short_one] + 1, occasion_config[short_one] + 1, 1'b1, 1'b0);
    push_command(COMMAND_IDLE, 10, 0, 0);
    push_command(COMMAND_RESET, 2, PROBE_READ | PROBE_DONE, 0);
    push_beats(cut, occasion_config[short_one] + 2, occasion_end[short_one], 1'b0, 1'b1);
    add_budget(short_one, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in the sequence set-up");
    reset_step("in the sequence set-up", cut, 0);

    // mid-despreading
    cut = schedule_occasion(big, READ_PROMPT);
    push_command(COMMAND_AFTER_LAST, 100, 0, 0);
    push_command(COMMAND_RESET, 3, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in despreading");
    reset_step("in despreading", cut, 1);

    // mid-denoising
    cut = schedule_occasion(big, READ_PROMPT);
    push_command(COMMAND_AFTER_LAST, 3000, 0, 0);
    push_command(COMMAND_RESET, 2, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in denoising");
    reset_step("in denoising", cut, 1);

    // denoising of the last pair
    cut = schedule_occasion(short_one, READ_PROMPT);
    push_command(COMMAND_AFTER_RELEASE, cut, 40, 0);
    push_command(COMMAND_RESET, 1, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in the last pair");
    reset_step("in the last pair", cut, 2);

    // mid-read with reads in flight, no cb_rd_done follows, so the next occasion needs the memory back from the reset
    cut = schedule_occasion(short_one, READ_PROMPT);
    words = expect_words[0];
    push_command(COMMAND_AFTER_READS, cut, words / 2, 0);
    push_command(COMMAND_RESET, 4, PROBE_READ, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset in reading");
    if (!instance_done[cut] || !instance_read_cut[cut] || instance_checked[cut] >= words) begin
      fail("reset in reading missed its point");
    end
    $display("reset in reading: applied after %0d of %0d reads", instance_checked[cut], words);

    // the shadow set is emptied, so RE beats after the reset are discarded
    cut = new_instance(short_one, -1, READ_PROMPT);
    push_command(COMMAND_BEAT, occasion_config[short_one], cut, ROLE_CONFIG);
    push_command(COMMAND_IDLE, 4, 0, 0);
    push_command(COMMAND_RESET, 2, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    for (int index = occasion_config[big] + 1; index <= occasion_end[big]; index++) push_command(COMMAND_BEAT, index, -1, ROLE_RAW);
    add_budget(big, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset after a configuration");
    reset_step("after a configuration", cut, 0);

    // a pulse due in the first reset cycle is lost, the timing is taken from the same occasion alone
    cut = schedule_occasion(short_one, READ_PROMPT);
    wait_idle("reset calibration");
    to_release = instance_release_cycle[cut] - instance_last_cycle[cut];
    to_done = instance_done_cycle[cut] - instance_last_cycle[cut];

    cut = schedule_occasion(short_one, READ_PROMPT);
    push_command(COMMAND_AFTER_LAST, int'(to_release) - 2, 0, 0);
    push_command(COMMAND_RESET, 2, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset as stat_release is due");
    reset_step("as stat_release is due", cut, 1);
    if (instance_cut_cycle[cut] != instance_last_cycle[cut] + to_release - 1) fail("reset as stat_release is due missed its cycle");

    cut = schedule_occasion(short_one, READ_PROMPT);
    push_command(COMMAND_AFTER_LAST, int'(to_done) - 2, 0, 0);
    push_command(COMMAND_RESET, 3, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset as stat_done is due");
    reset_step("as stat_done is due", cut, 2);
    if (instance_cut_cycle[cut] != instance_last_cycle[cut] + to_done - 1) fail("reset as stat_done is due missed its cycle");

    // row 0 with no ports and each CDM type is rejected by the row rule, so the bench expects four stat_error pulses more than the case
    for (int variant = 0; variant < 4; variant++) begin
      beat_memory[beat_count + variant] = beat_memory[occasion_config[short_one]];
      beat_memory[beat_count + variant][13:0] = {2'(variant), 12'd0};
      push_command(COMMAND_BEAT, beat_count + variant, -1, ROLE_RAW);
      push_command(COMMAND_IDLE, 8, 0, 0);
      error_expected++;
    end
    add_budget(-1, 0);
    wait_idle("rejected configuration");
    for (int count = 0; count < 1000 && total_errors < error_expected; count++) @(posedge clk);
    to_error = last_error_cycle - last_transfer_cycle;
    push_command(COMMAND_BEAT, beat_count, -1, ROLE_RAW);
    push_command(COMMAND_AFTER_LAST, int'(to_error) - 2, 0, 0);
    push_command(COMMAND_RESET, 2, PROBE_READ | PROBE_DONE, 0);
    push_command(COMMAND_RESET_END, 0, 0, 0);
    void'(schedule_occasion(short_one, READ_PROMPT));
    wait_idle("reset as stat_error is due");
    if (to_error < 2 || total_errors != error_expected) fail("reset as stat_error is due missed its cycle");
    $display("reset as stat_error is due: %0d cycles after the configuration beat", to_error - 1);
  endtask

  function automatic int same_cycle_done();
    int count;
    count = 0;
    for (int index = 0; index < instance_count; index++) begin
      if (instance_done[index] && instance_reader[index] == READ_SAME_CYCLE) count++;
    end
    return count;
  endfunction

  task automatic final_checks();
    int expected_done;
    expected_done = 0;
    for (int index = 0; index < instance_count; index++) begin
      if (!instance_done[index] && !instance_cut[index]) fail($sformatf("%s never reached stat_done", instance_name(index)));
      if (instance_done[index]) expected_done++;
      if (instance_done[index] && !instance_read_cut[index] && instance_reader[index] != READ_SAME_CYCLE
          && instance_checked[index] != instance_reads[index]) begin
        fail($sformatf("%s: %0d of %0d words checked", instance_name(index), instance_checked[index], instance_reads[index]));
      end
    end
    if (total_dones != expected_done) fail($sformatf("%0d stat_done pulses, %0d expected", total_dones, expected_done));
    if (whole_case && total_dones != done_expected) fail($sformatf("%0d stat_done pulses, meta.hex gives %0d", total_dones, done_expected));
    if (same_cycle_returns != same_cycle_done()) begin
      fail($sformatf("%0d cb_rd_done pulses in a stat_done cycle, %0d expected", same_cycle_returns, same_cycle_done()));
    end
    if (total_errors != error_expected) fail($sformatf("%0d stat_error pulses, meta.hex gives %0d", total_errors, error_expected));
    if (probes_sent != resets_applied) fail("reads after reset not presented");

    if (test_name == "workload") begin
      longint worst;
      worst = -1;
      for (int index = 0; index < instance_count; index++) begin
        int occasion;
        occasion = instance_occasion[index];
        if (instance_done[index] && occasion >= 0 && occasion_ports[occasion] == 32 && occasion_blocks[occasion] == 64
            && !occasion_half[occasion]) begin
          longint latency;
          latency = instance_done_cycle[index] - instance_last_cycle[index];
          $display("workload: case occasion %0d, %0d cycles from last RE beat to stat_done", occasion, latency);
          if (latency > worst) worst = latency;
        end
      end
      if (worst < 0) begin
        fail("no 32-port occasion of 64 RBs finished");
      end else begin
        $display("FIGURE occasion_cycles %0d", worst);
        if (worst > LATENCY_LIMIT) fail($sformatf("occasion latency %0d above %0d cycles", worst, LATENCY_LIMIT));
      end
    end
  endtask

  // sequencer
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_name = test_name;
    if (test_name == "overlap") case_name = "mixed";
    if (test_name == "slow_reader") case_name = "settings";

    if (!load_case(case_name)) end_run();
    if (test_name != "errors" && !check_occasions()) end_run();

    while (reset_busy) @(posedge clk);

    // the workload reads only after stat_done, as the codebook search does, so that its activity stays representative
    background_reads = test_name != "workload";

    if (test_name == "workload" || test_name == "settings" || test_name == "clipping" || test_name == "threshold"
        || test_name == "slots" || test_name == "reuse") begin
      run_in_order(READ_PROMPT);
    end else if (test_name == "mixed") begin
      gap_percent = 25;
      gap_limit = 4;
      idle_junk = 1'b1;
      stray_percent = 50;
      run_in_order(READ_RANDOM);
    end else if (test_name == "errors") begin
      run_raw();
    end else if (test_name == "overlap") begin
      run_overlap();
    end else if (test_name == "slow_reader") begin
      run_slow_reader();
    end else if (test_name == "reset") begin
      run_reset();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    wait_cycles(TAIL_CYCLES);
    final_checks();
    end_run();
  end
endmodule
