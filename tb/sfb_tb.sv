// Self-checking testbench of sfb_top, driven by the case files in tests/cases
`timescale 1ns/1ps

module sfb_tb;

  localparam int LATENCY = 42;
  localparam int LATENCY_LIMIT = 56;
  localparam int FIRST_OUTPUT_CYCLE = 16 + 2 + LATENCY;
  localparam int REPORT_LIMIT = 8;
  localparam int ISOLATION_CYCLES = 128;

  localparam longint CORE_FIRST_PS = 5000;
  localparam longint MOD_FIRST_PS = 2000;
  localparam longint MOD_PERIOD_PS = 10000;
  localparam longint NCR_FIRST_PS = 3000;
  localparam longint NCR_HIGH_PS = 18518;
  localparam longint NCR_LOW_PS = 18519;

  // Upper bounds used to decide whether a plan entry was armed well before
  // its start. They are deliberately loose, because entries that fail the
  // test are only left out of the schedule comparison.
  localparam int CONFIG_CROSSING_CYCLES = 16;
  localparam int PREDICTOR_UPDATE_CYCLES = 160;
  localparam int ARMING_MARGIN_CYCLES = 32;

  // The specification's arming bound: the entry behind an armed entry is
  // armed at most 4 cycles after it (5 when an append meets its read), and an
  // entry that waits for its carrier in that carrier's release cycle.
  localparam int NEXT_ARM_CYCLES = 4;

  // in_ready is back at the latest at this clk_mod edge after a reset pulse
  localparam int RESUME_CYCLES = 16;

  localparam int TIME_HALF = 1 << 23;
  localparam int TIME_MASK = (1 << 24) - 1;

  // Check numbers
  localparam int CHECK_CASE = 0;
  localparam int CHECK_COMPOSITE = 1;
  localparam int CHECK_OUT_VALID = 2;
  localparam int CHECK_IN_READY = 3;
  localparam int CHECK_STREAM = 4;
  localparam int CHECK_SCAN_OUT = 5;
  localparam int CHECK_SCHEDULE = 6;
  localparam int CHECK_LATENCY = 7;
  localparam int CHECK_DUE_TIMING = 8;
  localparam int CHECK_THROUGHPUT = 9;
  localparam int CHECK_ACCESS = 10;
  localparam int CHECK_PRELOAD = 11;
  localparam int CHECK_ERRORS = 12;
  localparam int CHECK_WATCHDOG = 13;
  localparam int CHECK_TIME_RESTART = 14;
  localparam int CHECK_TEST_MODE = 15;
  localparam int CHECK_ARMING = 16;
  localparam int CHECKS = 17;

  // Config write classes
  localparam int WRITE_TOP = 0;
  localparam int WRITE_PREDICTOR = 1;
  localparam int WRITE_GROUP = 2;
  localparam int WRITE_BROADCAST = 3;

  // Ports
  logic        clk_core;
  logic        clk_mod;
  logic        clk_ncr;
  logic        scan_clk;
  // The resets start at 1 so that setting them low at time 0 is an edge,
  // whatever a random start of the simulator put into them.
  logic        rst_core_n = 1'b1;
  logic        rst_mod_n = 1'b1;
  logic        rst_ncr_n = 1'b1;
  logic        in_valid;
  logic        in_type;
  logic [3:0]  in_tag;
  logic [31:0] in_data;
  logic        in_ready;
  logic        out_valid;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sfb_top dut (
    .clk_core   (clk_core),
    .clk_mod    (clk_mod),
    .clk_ncr    (clk_ncr),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_mod_n  (rst_mod_n),
    .rst_ncr_n  (rst_ncr_n),
    .in_valid   (in_valid),
    .in_type    (in_type),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case contents
  typedef struct {
    int          edge_index;
    logic [7:0]  key;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    longint time_ps;
    int     domain;
    bit     level;
  } reset_t;

  typedef struct {
    int segment;
    int index;
    int value_i;
    int value_q;
  } sample_t;

  typedef struct {
    int segment;
    int first;
    int last;
  } skip_t;

  typedef struct {
    int    tag;
    int    due;
    int    release_cycle;
    int    read_cycle;
    int    delay;
    int    first_sample;
    string outcome;
  } burst_t;

  // Observed traffic
  typedef struct {
    int     beat;
    int     edge_index;
    longint time_ps;
    int     segment;
    int     cycle;
    bit     discarded;
  } accept_t;

  typedef struct {
    int segment;
    int cycle;
    int kind;
  } config_write_t;

  typedef struct {
    int     segment;
    int     generation;
    int     write_cycle;
    longint write_ps;
    int     config_index;
    int     start;
    int     tag;
    int     length;
    int     gain;
    bit     uncertain;
    // derived schedule
    bit     late;
    bit     timed;
    bit     clean;
    int     due;
    int     release_cycle;
    int     delay;
    int     read_cycle;
    int     first_sample;
    longint arming_bound;
    longint release_bound;
    longint spec_arming;
    bit     by_bound;
  } entry_t;

  beat_t         beats[$];
  reset_t        resets[$];
  longint        end_time_ps = 0;
  bit            have_end = 0;
  longint        segment_edge_ps[$];
  sample_t       expected[$];
  skip_t         skips[$];
  burst_t        bursts[$];
  bit            have_bursts = 0;

  accept_t       accepts[$];
  config_write_t config_writes[$];
  entry_t        entries[$];

  // Run settings
  string  test_name;
  string  case_dir;
  longint core_period_ps = 7142;
  longint core_high_ps = 3571;
  bit     running = 0;
  bit     finished = 0;

  // Checks
  string check_name[CHECKS];
  int    check_errors[CHECKS];
  bit    check_active[CHECKS];
  string check_note[CHECKS];

  // Stream state
  int     next_beat = 0;
  int     mod_edge = -1;
  bit     ready_sample = 0;
  bit     ready_log[$];
  bit     valid_log[$];
  longint mod_reset_fall_ps = -1;
  int     edges_since_core_fall = 0;
  bit     core_held = 0;

  // Parser and plan decoding
  int          packet_remaining = 0;
  int          packet_address = 0;
  int          packet_offset = 0;
  logic [31:0] plan_low = '0;
  int          generation = 0;
  int          mod_reset_segment[$];
  int          mod_reset_cycle[$];
  int          symbols_per_tag[16];

  // Core side
  bit     in_segment = 0;
  int     segment = -1;
  int     cycle = 0;
  int     release_edges = 0;
  longint core_edge_ps = -1;
  longint segment_close_ps[$];
  int     segment_vis_base[$];
  int     vis_log[$];
  int     segment_sample_base[$];
  byte    sample_log[$];
  int     expect_next = 0;
  int     compared = 0;
  int     mismatches = 0;
  int     mismatch_segment[$];
  int     mismatch_index[$];
  int     cut_samples = 0;
  int     valid_count[$];
  longint valid_first_ps[$];
  longint valid_last_ps[$];
  longint core_cycles = 0;

  // Time counter and its crossing
  int     ncr_edges = 0;
  int     ncr_count = 0;
  bit     ncr_valid = 0;
  int     ncr_prev_count = 0;
  bit     ncr_prev_valid = 0;
  longint ncr_edge_ps = -1;
  int     stage1 = -1;
  int     stage2 = -1;
  int     visible = -1;
  longint ncr_fall_ps = -1;
  bit     ncr_held = 0;

  // Helpers

  function automatic longint now_ps();
    real moment_ns;
    moment_ns = $realtime;
    return $rtoi(moment_ns * 1000.0 + 0.5);
  endfunction

  function automatic string ns_text(longint value_ps);
    return $sformatf("%0d.%03d ns", value_ps / 1000, value_ps % 1000);
  endfunction

  function automatic bit parse_ps(string text, output longint value_ps);
    longint whole;
    longint fraction;
    int     digits;
    bit     in_fraction;
    whole = 0;
    fraction = 0;
    digits = 0;
    in_fraction = 0;
    if (text.len() == 0) return 0;
    for (int position = 0; position < text.len(); position++) begin
      byte character = text[position];
      if (character == ".") begin
        if (in_fraction) return 0;
        in_fraction = 1;
      end else if (character >= "0" && character <= "9") begin
        if (!in_fraction) whole = whole * 10 + (character - "0");
        else if (digits < 3) begin
          fraction = fraction * 10 + (character - "0");
          digits++;
        end
      end else begin
        return 0;
      end
    end
    while (digits < 3) begin
      fraction = fraction * 10;
      digits++;
    end
    value_ps = whole * 1000 + fraction;
    return 1;
  endfunction

  function automatic bit parse_int(string text, output int value);
    int  start;
    bit  negative;
    if (text.len() == 0) return 0;
    negative = (text[0] == "-");
    start = negative ? 1 : 0;
    if (start >= text.len()) return 0;
    value = 0;
    for (int position = start; position < text.len(); position++) begin
      if (text[position] < "0" || text[position] > "9") return 0;
      value = value * 10 + (text[position] - "0");
    end
    if (negative) value = -value;
    return 1;
  endfunction

  function automatic string first_word(string line);
    string word;
    word = "";
    void'($sscanf(line, "%s", word));
    return word;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic bit has_prefix(string text, string prefix);
    if (text.len() < prefix.len()) return 0;
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic void fail(int check, string message);
    check_errors[check]++;
    if (check_errors[check] <= REPORT_LIMIT)
      $display("ERROR %s: %s", check_name[check], message);
    else if (check_errors[check] == REPORT_LIMIT + 1)
      $display("ERROR %s: further messages suppressed", check_name[check]);
  endfunction

  function automatic int mod_edge_of(longint time_ps);
    // index of the last clk_mod rising edge at or before time_ps
    if (time_ps < MOD_FIRST_PS) return -1;
    return int'((time_ps - MOD_FIRST_PS) / MOD_PERIOD_PS);
  endfunction

  function automatic longint cycle_start_ps(int seg, int value);
    return segment_edge_ps[seg] + longint'(value) * core_period_ps;
  endfunction

  function automatic int frame_cycle(int value);
    return (value - 16) % 32;
  endfunction

  function automatic int time_diff(int time_value, int start);
    return (time_value - start) & TIME_MASK;
  endfunction

  function automatic int visible_at(int seg, int value);
    int base;
    int limit;
    base = segment_vis_base[seg];
    limit = (seg + 1 < segment_vis_base.size()) ? segment_vis_base[seg + 1] : vis_log.size();
    if (value < 0 || base + value >= limit) return -2;
    return vis_log[base + value];
  endfunction

  function automatic int segment_cycles(int seg);
    int limit;
    limit = (seg + 1 < segment_vis_base.size()) ? segment_vis_base[seg + 1] : vis_log.size();
    return limit - segment_vis_base[seg];
  endfunction

  function automatic int sample_at(int seg, int index);
    int base;
    int limit;
    base = segment_sample_base[seg];
    limit = (seg + 1 < segment_sample_base.size()) ? segment_sample_base[seg + 1] : sample_log.size();
    if (index < 0 || base + index >= limit) return -1;
    return sample_log[base + index];
  endfunction

  // Check names

  function automatic void name_checks();
    check_name[CHECK_CASE] = "case";
    check_name[CHECK_COMPOSITE] = "composite";
    check_name[CHECK_OUT_VALID] = "out_valid";
    check_name[CHECK_IN_READY] = "in_ready";
    check_name[CHECK_STREAM] = "stream";
    check_name[CHECK_SCAN_OUT] = "scan_out";
    check_name[CHECK_SCHEDULE] = "schedule";
    check_name[CHECK_LATENCY] = "latency";
    check_name[CHECK_DUE_TIMING] = "due_timing";
    check_name[CHECK_THROUGHPUT] = "throughput";
    check_name[CHECK_ACCESS] = "first_access";
    check_name[CHECK_PRELOAD] = "preload";
    check_name[CHECK_ERRORS] = "burst_errors";
    check_name[CHECK_WATCHDOG] = "watchdog";
    check_name[CHECK_TIME_RESTART] = "time_restart";
    check_name[CHECK_TEST_MODE] = "test_mode";
    check_name[CHECK_ARMING] = "arming";
    for (int check = 0; check < CHECKS; check++) begin
      check_errors[check] = 0;
      check_note[check] = "";
      check_active[check] = (check <= CHECK_SCHEDULE) || (check == CHECK_WATCHDOG);
    end
  endfunction

  // Settings

  function automatic void read_settings();
    string text;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail(CHECK_CASE, "no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    core_period_ps = 7142;
    if ($value$plusargs("period_ns=%s", text)) begin
      if (!parse_ps(text, core_period_ps) || core_period_ps < 2)
        fail(CHECK_CASE, $sformatf("unreadable +period_ns=%s", text));
    end else begin
      fail(CHECK_CASE, "no +period_ns given");
    end
    core_high_ps = core_period_ps / 2;
  endfunction

  // Case files

  function automatic void read_stimulus();
    int     file;
    string  line;
    string  word;
    string  time_text;
    string  name;
    int     value;
    int     edge_index;
    int     line_number;
    longint time_ps;
    longint last_reset_ps;
    beat_t  beat;
    reset_t reset;

    file = $fopen({case_dir, "/", test_name, ".stim"}, "r");
    if (file == 0) begin
      fail(CHECK_CASE, $sformatf("cannot open %s/%s.stim", case_dir, test_name));
      return;
    end
    line_number = 0;
    last_reset_ps = 0;
    while ($fgets(line, file)) begin
      line_number++;
      word = first_word(line);
      if (word == "" || word[0] == "#") continue;
      if (have_end) begin
        fail(CHECK_CASE, $sformatf("stim line %0d: record after end", line_number));
      end else if (word == "beat") begin
        if ($sscanf(line, "beat %d %h %h", edge_index, beat.key, beat.data) != 3) begin
          fail(CHECK_CASE, $sformatf("stim line %0d: bad beat record", line_number));
          continue;
        end
        beat.edge_index = edge_index;
        beats.push_back(beat);
      end else if (word == "reset") begin
        if ($sscanf(line, "reset %s %s %d", time_text, name, value) != 3 || !parse_ps(time_text, time_ps)) begin
          fail(CHECK_CASE, $sformatf("stim line %0d: bad reset record", line_number));
          continue;
        end
        reset.time_ps = time_ps;
        reset.level = (value != 0);
        if (name == "core") reset.domain = 0;
        else if (name == "mod") reset.domain = 1;
        else if (name == "ncr") reset.domain = 2;
        else begin
          fail(CHECK_CASE, $sformatf("stim line %0d: unknown reset %s", line_number, name));
          continue;
        end
        if (time_ps < last_reset_ps)
          fail(CHECK_CASE, $sformatf("stim line %0d: reset times out of order", line_number));
        last_reset_ps = time_ps;
        resets.push_back(reset);
      end else if (word == "end") begin
        if ($sscanf(line, "end %s", time_text) != 1 || !parse_ps(time_text, end_time_ps)) begin
          fail(CHECK_CASE, $sformatf("stim line %0d: bad end record", line_number));
          continue;
        end
        have_end = 1;
      end else begin
        fail(CHECK_CASE, $sformatf("stim line %0d: unknown record %s", line_number, word));
      end
    end
    $fclose(file);
    if (!have_end) fail(CHECK_CASE, "stim has no end record");
  endfunction

  function automatic void read_expected();
    int      file;
    string   line;
    string   word;
    string   time_text;
    int      line_number;
    int      index;
    int      last_index;
    int      value_i;
    int      value_q;
    int      first;
    int      last;
    longint  time_ps;
    sample_t sample;
    skip_t   skip;

    file = $fopen({case_dir, "/", test_name, ".expect"}, "r");
    if (file == 0) begin
      fail(CHECK_CASE, $sformatf("cannot open %s/%s.expect", case_dir, test_name));
      return;
    end
    line_number = 0;
    last_index = -1;
    while ($fgets(line, file)) begin
      line_number++;
      word = first_word(line);
      if (word == "" || word[0] == "#") continue;
      if (word == "segment") begin
        if ($sscanf(line, "segment %s", time_text) != 1 || !parse_ps(time_text, time_ps)) begin
          fail(CHECK_CASE, $sformatf("expect line %0d: bad segment record", line_number));
          continue;
        end
        segment_edge_ps.push_back(time_ps);
        last_index = -1;
      end else if (word == "n") begin
        if ($sscanf(line, "n %d %d %d", index, value_i, value_q) != 3 || segment_edge_ps.size() == 0) begin
          fail(CHECK_CASE, $sformatf("expect line %0d: bad sample record", line_number));
          continue;
        end
        if (index <= last_index)
          fail(CHECK_CASE, $sformatf("expect line %0d: sample %0d out of order", line_number, index));
        last_index = index;
        sample.segment = segment_edge_ps.size() - 1;
        sample.index = index;
        sample.value_i = value_i;
        sample.value_q = value_q;
        expected.push_back(sample);
      end else if (word == "skip") begin
        if ($sscanf(line, "skip %d %d", first, last) != 2 || segment_edge_ps.size() == 0) begin
          fail(CHECK_CASE, $sformatf("expect line %0d: bad skip record", line_number));
          continue;
        end
        skip.segment = segment_edge_ps.size() - 1;
        skip.first = first;
        skip.last = last;
        skips.push_back(skip);
      end else begin
        fail(CHECK_CASE, $sformatf("expect line %0d: unknown record %s", line_number, word));
      end
    end
    $fclose(file);
    if (segment_edge_ps.size() == 0) fail(CHECK_CASE, "expect has no segment");
  endfunction

  function automatic void read_bursts();
    int     file;
    string  line;
    string  word;
    string  field[7];
    int     value[6];
    int     line_number;
    burst_t burst;
    bit     good;

    file = $fopen({case_dir, "/", test_name, ".bursts"}, "r");
    if (file == 0) return;
    have_bursts = 1;
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      word = first_word(line);
      if (word == "" || word[0] == "#") continue;
      for (int position = 0; position < 7; position++) field[position] = "";
      good = ($sscanf(line, "%s %s %s %s %s %s %s", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6]) == 7);
      for (int position = 0; position < 6; position++)
        if (!parse_int(field[position], value[position])) value[position] = -1;
      if (!good || value[0] < 0 || value[0] > 15) begin
        fail(CHECK_CASE, $sformatf("bursts line %0d: bad record", line_number));
        continue;
      end
      burst.tag = value[0];
      burst.due = value[1];
      burst.release_cycle = value[2];
      burst.read_cycle = value[3];
      burst.delay = value[4];
      burst.first_sample = value[5];
      burst.outcome = field[6];
      bursts.push_back(burst);
    end
    $fclose(file);
  endfunction

  // Clocks

  task automatic run_core_clock();
    #(CORE_FIRST_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  endtask

  task automatic run_mod_clock();
    #(MOD_FIRST_PS / 1000.0);
    forever begin
      clk_mod = 1'b1;
      #((MOD_PERIOD_PS / 2) / 1000.0);
      clk_mod = 1'b0;
      #((MOD_PERIOD_PS / 2) / 1000.0);
    end
  endtask

  task automatic run_ncr_clock();
    #(NCR_FIRST_PS / 1000.0);
    forever begin
      clk_ncr = 1'b1;
      #(NCR_HIGH_PS / 1000.0);
      clk_ncr = 1'b0;
      #(NCR_LOW_PS / 1000.0);
    end
  endtask

  // Resets

  task automatic run_resets();
    foreach (resets[index]) begin
      longint wait_ps;
      wait_ps = resets[index].time_ps - now_ps();
      if (wait_ps > 0) #(wait_ps / 1000.0);
      apply_reset(resets[index].domain, resets[index].level);
    end
  endtask

  function automatic void apply_reset(int domain, bit level);
    case (domain)
      0: begin
        if (!level && rst_core_n !== 1'b0) begin
          if (in_segment) close_segment(now_ps());
          in_segment = 0;
          release_edges = 0;
          edges_since_core_fall = 0;
          core_held = 1;
          generation++;
          plan_low = '0;
        end
        rst_core_n = level;
      end
      1: begin
        if (!level && rst_mod_n !== 1'b0) begin
          mod_reset_fall_ps = now_ps();
          packet_remaining = 0;
          mark_uncertain(64);
          if (in_segment) begin
            mod_reset_segment.push_back(segment);
            mod_reset_cycle.push_back(cycle);
          end
        end
        rst_mod_n = level;
      end
      default: begin
        if (!level && rst_ncr_n !== 1'b0) begin
          ncr_valid = 0;
          ncr_edges = 0;
          ncr_fall_ps = now_ps();
          ncr_held = 1;
          generation++;
        end
        rst_ncr_n = level;
      end
    endcase
  endfunction

  // Entries written shortly before a reset may or may not have reached the
  // plan, so they are kept out of the schedule comparison.
  function automatic void mark_uncertain(int window_cycles);
    for (int index = entries.size() - 1; index >= 0; index--) begin
      if (entries[index].segment != segment) break;
      if (in_segment && entries[index].write_cycle < cycle - window_cycles) break;
      entries[index].uncertain = 1;
    end
  endfunction

  // Stream driver

  always @(posedge clk_mod) begin
    if (running) begin
      #1;
      if (next_beat < beats.size() && beats[next_beat].edge_index - 1 <= mod_edge) begin
        present_beat(next_beat);
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  function automatic void present_beat(int index);
    in_valid = 1'b1;
    in_type = beats[index].key[4];
    in_tag = beats[index].key[3:0];
    in_data = beats[index].data;
  endfunction

  always @(negedge clk_mod) begin
    if (running && now_ps() > 0) begin
      if ($isunknown(in_ready)) fail(CHECK_IN_READY, $sformatf("in_ready unknown at %s", ns_text(now_ps())));
      ready_sample = (in_ready === 1'b1);
    end
  end

  // Stream monitor

  always @(posedge clk_mod) begin
    if (running) begin
      mod_edge++;
      ready_log.push_back(ready_sample);
      valid_log.push_back(in_valid === 1'b1);

      if (rst_mod_n !== 1'b1 && ready_sample)
        fail(CHECK_IN_READY, $sformatf("in_ready high at the clk_mod edge at %s while rst_mod_n is low", ns_text(now_ps())));

      if (rst_core_n === 1'b1) core_held = 0;
      if (core_held) begin
        edges_since_core_fall++;
        if (edges_since_core_fall >= 5 && ready_sample)
          fail(CHECK_IN_READY, $sformatf("in_ready still high at %s, %0d clk_mod edges after rst_core_n fell",
                                         ns_text(now_ps()), edges_since_core_fall - 1));
      end

      if (in_valid === 1'b1 && ready_sample) begin
        if (rst_mod_n !== 1'b1)
          fail(CHECK_STREAM, $sformatf("beat %0d accepted at %s while rst_mod_n is low", next_beat, ns_text(now_ps())));
        accept_beat(next_beat);
        next_beat++;
      end
    end
  end

  // A change of in_ready is legal at a clk_mod rising edge, or when rst_mod_n
  // falls, which clears the port register asynchronously.
  always @(in_ready) begin
    if (running && now_ps() > 0) begin
      longint moment;
      moment = now_ps();
      if (moment < MOD_FIRST_PS || (moment - MOD_FIRST_PS) % MOD_PERIOD_PS != 0) begin
        if (!(moment == mod_reset_fall_ps && in_ready === 1'b0))
          fail(CHECK_IN_READY, $sformatf("in_ready changed to %b at %s, between clk_mod edges", in_ready, ns_text(moment)));
      end
    end
  end

  function automatic void accept_beat(int index);
    accept_t record;
    bit      discarded;
    discarded = (rst_core_n !== 1'b1) || !in_segment;
    record.beat = index;
    record.edge_index = mod_edge;
    record.time_ps = now_ps();
    record.segment = segment;
    record.cycle = in_segment ? cycle : -1;
    record.discarded = discarded;
    accepts.push_back(record);
    if (beats[index].key[4]) begin
      decode_config(beats[index].data, discarded);
    end else begin
      symbols_per_tag[beats[index].key[3:0]]++;
    end
  endfunction

  // Configuration decoding

  function automatic void decode_config(logic [31:0] data, bit discarded);
    int address;
    if (packet_remaining == 0) begin
      packet_address = data[15:0];
      packet_remaining = data[23:16] + 1;
      packet_offset = 0;
      return;
    end
    address = (packet_address + packet_offset) & 16'hffff;
    packet_offset++;
    packet_remaining--;
    if (!discarded) config_write(address, data);
  endfunction

  function automatic void config_write(int address, logic [31:0] data);
    config_write_t write;
    entry_t        entry;
    logic [47:0]   value;

    write.segment = segment;
    write.cycle = cycle;
    if (address == 16'h0002 || (address >= 16'h0020 && address <= 16'h003f)) write.kind = WRITE_PREDICTOR;
    else if (address >= 16'h1000 && address <= 16'h1fff) write.kind = WRITE_GROUP;
    else if (address >= 16'h2000 && address <= 16'h23ff) write.kind = WRITE_BROADCAST;
    else write.kind = WRITE_TOP;
    config_writes.push_back(write);

    if (address == 16'h0010) plan_low = data;
    if (address == 16'h0011) begin
      value = {data[15:0], plan_low};
      entry = '{default: 0};
      entry.segment = segment;
      entry.generation = generation;
      entry.write_cycle = cycle;
      entry.write_ps = now_ps();
      entry.config_index = config_writes.size() - 1;
      entry.start = value[23:0];
      entry.tag = value[27:24];
      entry.length = value[39:28];
      entry.gain = value[47:40];
      entry.uncertain = ncr_held;
      entries.push_back(entry);
    end
  endfunction

  // Time counter, ncr side

  always @(posedge clk_ncr) begin
    if (running) begin
      ncr_prev_count = ncr_count;
      ncr_prev_valid = ncr_valid;
      ncr_edge_ps = now_ps();
      if (rst_ncr_n !== 1'b1) begin
        ncr_edges = 0;
        ncr_valid = 0;
      end else begin
        ncr_edges++;
        if (ncr_edges == 3) begin
          ncr_count = 0;
          ncr_valid = 0;
        end else if (ncr_edges >= 4) begin
          ncr_count = (ncr_count + 1) & TIME_MASK;
          ncr_valid = 1;
        end
      end
    end
  end

  // A clk_ncr edge at the same instant as a clk_core edge is not seen by that
  // clk_core edge, as with registers on both clocks.
  function automatic int ncr_for_core();
    if (ncr_edge_ps == now_ps()) return ncr_prev_valid ? ncr_prev_count : -1;
    return ncr_valid ? ncr_count : -1;
  endfunction

  // Core side, cycle count and time crossing

  always @(posedge clk_core) begin
    if (running) begin
      core_edge_ps = now_ps();
      if (rst_core_n !== 1'b1) begin
        release_edges = 0;
      end else if (!in_segment) begin
        release_edges++;
        if (release_edges == 2) open_segment();
      end else begin
        cycle++;
        core_cycles++;
      end

      if (in_segment) begin
        if (cycle == 0) begin
          stage1 = -1;
          stage2 = -1;
          visible = -1;
        end else begin
          visible = stage2;
          stage2 = stage1;
          stage1 = ncr_for_core();
        end
        vis_log.push_back(visible);
        if (visible >= 0 && rst_ncr_n === 1'b1) ncr_held = 0;
      end
    end
  end

  function automatic void open_segment();
    segment++;
    in_segment = 1;
    cycle = 0;
    core_cycles++;
    segment_vis_base.push_back(vis_log.size());
    segment_sample_base.push_back(sample_log.size());
    segment_close_ps.push_back(-1);
    valid_count.push_back(0);
    valid_first_ps.push_back(-1);
    valid_last_ps.push_back(-1);
    if (segment >= segment_edge_ps.size()) begin
      fail(CHECK_COMPOSITE, $sformatf("rst_core_n release %0d starts a segment that the expect file lacks", segment));
      segment_edge_ps.push_back(now_ps());
    end else if (segment_edge_ps[segment] != now_ps()) begin
      fail(CHECK_CASE, $sformatf("segment %0d: edge 0 at %s in the bench, %s in the expect file",
                                 segment, ns_text(now_ps()), ns_text(segment_edge_ps[segment])));
      segment_edge_ps[segment] = now_ps();
    end
    expect_next = 0;
    while (expect_next < expected.size() && expected[expect_next].segment < segment) expect_next++;
  endfunction

  // Samples left in the file when a segment ends are legal only in the cycle
  // that the reset or the end of the run cuts short.
  function automatic void close_segment(longint close_ps);
    segment_close_ps[segment] = close_ps;
    while (expect_next < expected.size() && expected[expect_next].segment == segment) begin
      int     sample_cycle;
      longint start_ps;
      sample_cycle = FIRST_OUTPUT_CYCLE + 2 * expected[expect_next].index;
      start_ps = cycle_start_ps(segment, sample_cycle);
      if (start_ps >= close_ps)
        fail(CHECK_COMPOSITE, $sformatf("segment %0d: sample %0d is listed after the segment ends at %s",
                                        segment, expected[expect_next].index, ns_text(close_ps)));
      else
        cut_samples++;
      expect_next++;
    end
  endfunction

  // Output checks, in the middle of each clk_core cycle

  always @(negedge clk_core) begin
    if (running && core_edge_ps >= 0) check_outputs();
  end

  function automatic bit skipped(int index);
    foreach (skips[position])
      if (skips[position].segment == segment && index >= skips[position].first && index <= skips[position].last)
        return 1;
    return 0;
  endfunction

  function automatic void check_outputs();
    bit want_valid;
    int index;
    int got_i;
    int got_q;

    if (scan_out !== 8'h00)
      fail(CHECK_SCAN_OUT, $sformatf("scan_out = %h at %s with scan_en low", scan_out, ns_text(now_ps())));

    if (rst_core_n !== 1'b1 || !in_segment) begin
      if (out_valid !== 1'b0)
        fail(CHECK_OUT_VALID, $sformatf("out_valid = %b at %s before edge 0 or in reset", out_valid, ns_text(now_ps())));
      return;
    end

    want_valid = (cycle >= FIRST_OUTPUT_CYCLE) && ((cycle - FIRST_OUTPUT_CYCLE) % 2 == 0);
    if (out_valid !== want_valid)
      fail(CHECK_OUT_VALID, $sformatf("segment %0d cycle %0d: out_valid = %b, expected %b", segment, cycle, out_valid, want_valid));
    if (!want_valid) return;

    index = (cycle - FIRST_OUTPUT_CYCLE) / 2;
    if (out_valid === 1'b1) begin
      valid_count[segment]++;
      if (valid_first_ps[segment] < 0) valid_first_ps[segment] = now_ps();
      valid_last_ps[segment] = now_ps();
    end

    if ($isunknown({out_i, out_q})) begin
      sample_log.push_back(2);
    end else begin
      got_i = $signed(out_i);
      got_q = $signed(out_q);
      sample_log.push_back((got_i != 0 || got_q != 0) ? 1 : 0);
    end

    if (expect_next < expected.size() && expected[expect_next].segment == segment &&
        expected[expect_next].index == index) begin
      if (!skipped(index)) begin
        compared++;
        if ($isunknown({out_i, out_q}) || got_i != expected[expect_next].value_i || got_q != expected[expect_next].value_q) begin
          mismatches++;
          mismatch_segment.push_back(segment);
          mismatch_index.push_back(index);
          fail(CHECK_COMPOSITE, $sformatf("segment %0d sample %0d (cycle %0d, %s): got %0d %0d, expected %0d %0d",
                                          segment, index, cycle, ns_text(now_ps()), $signed(out_i), $signed(out_q),
                                          expected[expect_next].value_i, expected[expect_next].value_q));
        end
      end
      expect_next++;
    end
  endfunction

  // Schedule derived from the plan entries

  function automatic int release_after(int due, int slot);
    int first;
    int offset;
    first = (due + 1 < 16) ? 16 : due + 1;
    offset = (8 * slot - frame_cycle(first) + 32) % 32;
    return first + offset;
  endfunction

  // Upper bound of the cycle in which the decoder has taken each config
  // write, with every write of a segment in port order. A predictor update
  // holds back bus writes only, since a register write may restart it.
  function automatic void bound_decoder(ref longint done[$]);
    longint decoder_free;
    longint predictor_free;
    int     last_segment;
    done.delete();
    decoder_free = 0;
    predictor_free = 0;
    last_segment = -1;
    foreach (config_writes[index]) begin
      longint moment;
      int     bus_cycles;
      if (config_writes[index].segment != last_segment) begin
        decoder_free = 0;
        predictor_free = 0;
        last_segment = config_writes[index].segment;
      end
      moment = config_writes[index].cycle + CONFIG_CROSSING_CYCLES;
      if (moment < decoder_free) moment = decoder_free;
      case (config_writes[index].kind)
        WRITE_GROUP: bus_cycles = 1;
        WRITE_BROADCAST: bus_cycles = 4;
        default: bus_cycles = 0;
      endcase
      if (bus_cycles > 0 && moment < predictor_free) moment = predictor_free;
      while (bus_cycles > 0) begin
        if (moment >= 16 && frame_cycle(int'(moment)) % 8 >= 4) bus_cycles--;
        moment++;
      end
      moment += 2;
      if (config_writes[index].kind == WRITE_PREDICTOR) predictor_free = moment + PREDICTOR_UPDATE_CYCLES;
      decoder_free = moment;
      done.push_back(moment);
    end
  endfunction

  // A plan append may meet the read of the next head entry after an arming
  // in cycle `armed`, which then takes a cycle longer.
  function automatic bit append_near(int seg, longint armed, ref longint done[$]);
    foreach (entries[index]) begin
      int write;
      write = entries[index].config_index;
      if (entries[index].segment == seg && config_writes[write].cycle <= armed + 2 &&
          done[write] + 2 >= armed - ARMING_MARGIN_CYCLES)
        return 1;
    end
    return 0;
  endfunction

  function automatic void derive_schedule();
    longint done[$];
    longint arming;
    int     last_generation;
    int     previous_of_tag[16];
    longint spec;

    bound_decoder(done);
    last_generation = -1;
    arming = 0;
    foreach (entries[index]) begin
      int     seg;
      int     cycles;
      int     first_valid;
      int     time_value;
      longint dependency;

      seg = entries[index].segment;
      if (entries[index].generation != last_generation) begin
        last_generation = entries[index].generation;
        arming = 0;
        for (int tag = 0; tag < 16; tag++) previous_of_tag[tag] = -1;
      end
      entries[index].due = -1;
      entries[index].release_cycle = -1;

      // due cycle and lateness
      time_value = visible_at(seg, entries[index].write_cycle);
      if (time_value >= 0 && time_diff(time_value, entries[index].start) >= 6 &&
          time_diff(time_value, entries[index].start) < TIME_HALF)
        entries[index].late = 1;
      first_valid = -1;
      cycles = segment_cycles(seg);
      for (int value = entries[index].write_cycle; value < cycles; value++) begin
        time_value = visible_at(seg, value);
        if (time_value < 0) continue;
        if (first_valid < 0) first_valid = value;
        if (time_diff(time_value, entries[index].start) < TIME_HALF) begin
          entries[index].due = value;
          break;
        end
      end
      entries[index].timed = (entries[index].due >= 0) && (entries[index].due > first_valid) && !entries[index].late;

      // a mod reset drops the entries armed at that moment
      foreach (mod_reset_cycle[reset])
        if (mod_reset_segment[reset] == seg && entries[index].write_cycle < mod_reset_cycle[reset] &&
            (entries[index].due < 0 || entries[index].due >= mod_reset_cycle[reset]))
          entries[index].uncertain = 1;
      if (entries[index].timed) begin
        entries[index].release_cycle = release_after(entries[index].due, entries[index].tag % 4);
        entries[index].delay = entries[index].release_cycle - entries[index].due - 1;
        entries[index].read_cycle = entries[index].release_cycle + 2;
        entries[index].first_sample = 16 * ((entries[index].release_cycle - 16) / 32) + 4 * (entries[index].tag % 4);
      end

      // an ncr reset seen before the release disarms the entry
      if (entries[index].timed)
        for (int value = entries[index].due + 1; value < entries[index].release_cycle; value++)
          if (visible_at(seg, value) == -1) begin
            entries[index].timed = 0;
            entries[index].release_cycle = -1;
            break;
          end

      // arming bound
      if (done[entries[index].config_index] > arming) arming = done[entries[index].config_index];
      if (previous_of_tag[entries[index].tag] >= 0) begin
        dependency = entries[previous_of_tag[entries[index].tag]].release_bound;
        if (dependency > arming) arming = dependency;
      end
      entries[index].arming_bound = arming;
      entries[index].clean = entries[index].timed && !entries[index].uncertain &&
                             (arming + ARMING_MARGIN_CYCLES <= entries[index].due);

      // the same, by the specification's arming bound
      spec = done[entries[index].config_index] + ARMING_MARGIN_CYCLES;
      if (index > 0 && entries[index - 1].generation == entries[index].generation) begin
        longint ahead;
        ahead = entries[index - 1].spec_arming;
        ahead += append_near(seg, ahead, done) ? NEXT_ARM_CYCLES + 1 : NEXT_ARM_CYCLES;
        if (ahead > spec) spec = ahead;
      end
      if (previous_of_tag[entries[index].tag] >= 0) begin
        dependency = entries[previous_of_tag[entries[index].tag]].release_bound;
        if (dependency > spec) spec = dependency;
      end
      entries[index].spec_arming = spec;
      entries[index].by_bound = !entries[index].clean && entries[index].timed && !entries[index].uncertain &&
                                (spec < entries[index].due);
      if (entries[index].by_bound) entries[index].clean = 1;

      if (entries[index].late) entries[index].release_bound = arming + ARMING_MARGIN_CYCLES;
      else if (entries[index].clean) entries[index].release_bound = entries[index].release_cycle;
      else if (entries[index].due >= 0)
        entries[index].release_bound = ((arming > entries[index].due) ? arming : entries[index].due) + ARMING_MARGIN_CYCLES + 32;
      else entries[index].release_bound = 64'h3fffffffffffffff;
      previous_of_tag[entries[index].tag] = index;
    end
  endfunction

  function automatic void list_schedule();
    foreach (entries[index])
      $display("entry %0d: segment %0d tag %0d start %0d written in cycle %0d, armed by %0d, due %0d, release %0d, delay %0d%s%s%s",
               index, entries[index].segment, entries[index].tag, entries[index].start, entries[index].write_cycle,
               entries[index].arming_bound, entries[index].due, entries[index].release_cycle, entries[index].delay,
               entries[index].late ? ", late" : "", entries[index].uncertain ? ", uncertain" : "",
               entries[index].clean ? ", timed" : "");
  endfunction

  function automatic int find_burst(int tag, int due);
    foreach (bursts[index])
      if (bursts[index].tag == tag && bursts[index].due == due) return index;
    return -1;
  endfunction

  function automatic void compare_schedule();
    int agreed;
    int clean;
    agreed = 0;
    clean = 0;
    if (!have_bursts) begin
      fail(CHECK_SCHEDULE, $sformatf("no %s.bursts file to compare with", test_name));
      return;
    end
    foreach (entries[index]) begin
      int     line;
      burst_t burst;
      if (!entries[index].clean) continue;
      clean++;
      line = find_burst(entries[index].tag, entries[index].due);
      if (line < 0) begin
        fail(CHECK_SCHEDULE, $sformatf("entry %0d (tag %0d, start %0d): due in cycle %0d, the model lists no burst due then",
                                       index, entries[index].tag, entries[index].start, entries[index].due));
        continue;
      end
      burst = bursts[line];
      if (burst.release_cycle != entries[index].release_cycle ||
          (burst.outcome != "skipped_busy" &&
           (burst.read_cycle != entries[index].read_cycle || burst.delay != entries[index].delay ||
            burst.first_sample != entries[index].first_sample))) begin
        fail(CHECK_SCHEDULE, $sformatf("tag %0d due %0d: bench release %0d read %0d delay %0d sample %0d, model %0d %0d %0d %0d (%s)",
                                       entries[index].tag, entries[index].due, entries[index].release_cycle,
                                       entries[index].read_cycle, entries[index].delay, entries[index].first_sample,
                                       burst.release_cycle, burst.read_cycle, burst.delay, burst.first_sample, burst.outcome));
        continue;
      end
      agreed++;
    end
    check_note[CHECK_SCHEDULE] = $sformatf("%0d of %0d plan entries armed ahead of their start, %0d agree with the model's bursts",
                                           clean, entries.size(), agreed);
  endfunction

  // Fixed latency and timing from the due cycle

  function automatic void check_latency();
    int measured_count;
    int skipped_count;
    int common;
    int largest;
    bit tag_seen[16];
    bit delay_seen[32];
    int delays;
    int tags;

    check_active[CHECK_LATENCY] = 1;
    check_active[CHECK_DUE_TIMING] = 1;
    measured_count = 0;
    skipped_count = 0;
    common = -1;
    largest = -1;
    foreach (tag_seen[tag]) tag_seen[tag] = 0;
    foreach (delay_seen[value]) delay_seen[value] = 0;

    foreach (entries[index]) begin
      int seg;
      int read;
      int quiet_from;
      int first_index;
      int found;
      bit quiet;
      int measured;

      if (!entries[index].clean) begin
        skipped_count++;
        continue;
      end
      seg = entries[index].segment;
      read = entries[index].read_cycle;

      // isolated: no other entry due nearby, and the composite zero for 64
      // cycles up to the read
      quiet = 1;
      foreach (entries[other])
        if (other != index && entries[other].segment == seg && entries[other].due >= 0 &&
            entries[other].due > entries[index].due - ISOLATION_CYCLES &&
            entries[other].due < entries[index].due + ISOLATION_CYCLES)
          quiet = 0;
      quiet_from = (read - 64 - FIRST_OUTPUT_CYCLE + 1) / 2;
      first_index = (read - FIRST_OUTPUT_CYCLE + 1) / 2;
      if (quiet_from < 0) quiet_from = 0;
      for (int sample = quiet_from; sample < first_index; sample++)
        if (sample_at(seg, sample) != 0) quiet = 0;
      if (!quiet || first_index < 0) begin
        skipped_count++;
        continue;
      end

      found = -1;
      for (int sample = first_index; sample < first_index + 100; sample++) begin
        int state;
        state = sample_at(seg, sample);
        if (state < 0) break;
        if (state != 0) begin
          found = sample;
          break;
        end
      end
      if (found < 0) begin
        fail(CHECK_LATENCY, $sformatf("tag %0d: no nonzero composite sample within 200 cycles of the read in cycle %0d",
                                      entries[index].tag, read));
        continue;
      end

      measured = FIRST_OUTPUT_CYCLE + 2 * found - read;
      measured_count++;
      tag_seen[entries[index].tag] = 1;
      delay_seen[entries[index].delay] = 1;
      if (measured > largest) largest = measured;
      if (common < 0) common = measured;
      $display("burst tag %2d start %0d: due %0d, release %0d (delay %0d), read %0d, sample %0d expected, first nonzero %0d, %0d cycles",
               entries[index].tag, entries[index].start, entries[index].due, entries[index].release_cycle,
               entries[index].delay, read, entries[index].first_sample, found, measured);
      if (measured != LATENCY || measured > LATENCY_LIMIT)
        fail(CHECK_LATENCY, $sformatf("tag %0d: first nonzero sample %0d cycles after the read, expected %0d",
                                      entries[index].tag, measured, LATENCY));
      if (measured != common)
        fail(CHECK_LATENCY, $sformatf("tag %0d: latency %0d differs from %0d of an earlier burst",
                                      entries[index].tag, measured, common));

      // the waveform origin, first sample less the start delay, sits a fixed
      // time after the due cycle
      if (FIRST_OUTPUT_CYCLE + 2 * found - entries[index].delay - entries[index].due != LATENCY + 3)
        fail(CHECK_DUE_TIMING, $sformatf("tag %0d: first sample in cycle %0d is %0d cycles after due cycle %0d with delay %0d, expected %0d",
                                         entries[index].tag, FIRST_OUTPUT_CYCLE + 2 * found,
                                         FIRST_OUTPUT_CYCLE + 2 * found - entries[index].due,
                                         entries[index].due, entries[index].delay, LATENCY + 3 + entries[index].delay));
    end

    tags = 0;
    foreach (tag_seen[tag]) if (tag_seen[tag]) tags++;
    delays = 0;
    foreach (delay_seen[value]) if (delay_seen[value]) delays++;
    if (tags < 16) fail(CHECK_LATENCY, $sformatf("only %0d of 16 tags have an isolated burst", tags));
    if (delays < 4) fail(CHECK_DUE_TIMING, $sformatf("only %0d distinct start delays among the isolated bursts", delays));
    if (largest >= 0) $display("FIGURE latency_cycles %0d", largest);
    check_note[CHECK_LATENCY] = $sformatf("%0d isolated bursts on %0d tags, latency %0d cycles, %0d entries overlapping or not timed",
                                          measured_count, tags, largest, skipped_count);
    check_note[CHECK_DUE_TIMING] = $sformatf("first sample - delay - due = %0d for %0d bursts, %0d distinct delays",
                                             LATENCY + 3, measured_count, delays);
  endfunction

  // Workload throughput

  function automatic void check_throughput();
    longint total;
    longint span_ps;
    real    rate;
    bit     tag_planned[16];
    bit     tag_sent[16];
    int     planned;
    int     sent;

    check_active[CHECK_THROUGHPUT] = 1;
    total = 0;
    span_ps = 0;
    foreach (valid_count[seg]) begin
      if (valid_count[seg] == 0) continue;
      total += valid_count[seg];
      span_ps += valid_last_ps[seg] - valid_first_ps[seg] + 2 * core_period_ps;
    end
    if (total == 0) begin
      fail(CHECK_THROUGHPUT, "no valid composite sample");
      return;
    end
    rate = real'(total) * 1.0e6 / real'(span_ps);
    $display("FIGURE composite_msps %0.3f", rate);

    foreach (tag_planned[tag]) begin
      tag_planned[tag] = 0;
      tag_sent[tag] = 0;
    end
    foreach (entries[index]) tag_planned[entries[index].tag] = 1;
    foreach (bursts[index]) if (bursts[index].outcome == "sent") tag_sent[bursts[index].tag] = 1;
    planned = 0;
    sent = 0;
    foreach (tag_planned[tag]) begin
      if (tag_planned[tag]) planned++;
      if (tag_sent[tag]) sent++;
    end
    if (planned < 16) fail(CHECK_THROUGHPUT, $sformatf("the plan covers only %0d of 16 tags", planned));
    if (sent < 16) fail(CHECK_THROUGHPUT, $sformatf("the model sends bursts on only %0d of 16 tags", sent));
    check_note[CHECK_THROUGHPUT] = $sformatf("%0d valid samples over %s, %0.3f MS/s, %0d tags planned",
                                             total, ns_text(span_ps), rate, planned);
  endfunction

  // Access in the first cycle after a reset

  // falling record that opens a mid-run pulse
  function automatic int pulse_fall(int index);
    if (!resets[index].level) return -1;
    for (int earlier = index - 1; earlier >= 0; earlier--)
      if (resets[earlier].domain == resets[index].domain)
        return (!resets[earlier].level && resets[earlier].time_ps > 0) ? earlier : -1;
    return -1;
  endfunction

  function automatic void check_first_access();
    int pulses;
    check_active[CHECK_ACCESS] = 1;
    pulses = 0;
    foreach (resets[index]) begin
      int     fall;
      int     first_edge;
      int     ready_edge;
      string  domain;
      fall = pulse_fall(index);
      if (fall < 0) continue;
      pulses++;
      domain = (resets[index].domain == 0) ? "core" : (resets[index].domain == 1) ? "mod" : "ncr";
      first_edge = mod_edge_of(resets[index].time_ps) + 1;
      ready_edge = -1;
      for (int edge_index = first_edge; edge_index < ready_log.size() && edge_index < first_edge + RESUME_CYCLES; edge_index++)
        if (ready_log[edge_index]) begin
          ready_edge = edge_index;
          break;
        end
      if (ready_edge < 0) begin
        fail(CHECK_ACCESS, $sformatf("rst_%s_n released at %s: in_ready not back within %0d clk_mod cycles",
                                     domain, ns_text(resets[index].time_ps), RESUME_CYCLES));
        continue;
      end
      if (!valid_log[ready_edge]) begin
        fail(CHECK_ACCESS, $sformatf("rst_%s_n released at %s: no beat waiting when in_ready returned at clk_mod edge %0d",
                                     domain, ns_text(resets[index].time_ps), ready_edge));
        continue;
      end
      $display("rst_%s_n pulse %s to %s: in_ready back at clk_mod edge %0d, %0d cycles after release, beat taken there",
               domain, ns_text(resets[fall].time_ps), ns_text(resets[index].time_ps), ready_edge, ready_edge - first_edge + 1);
    end
    if (pulses == 0) fail(CHECK_ACCESS, "the case has no reset pulse in mid-run");
    check_note[CHECK_ACCESS] = $sformatf("%0d reset pulses, in_ready back within %0d clk_mod cycles and a waiting beat taken at the first ready edge after each", pulses, RESUME_CYCLES);
  endfunction

  // Entries written after an ncr reset must be timed from the restarted
  // counter. The schedule check compares them with the model, and the
  // composite shows that nothing else was released.
  function automatic void check_time_restart();
    int pulses;
    int written;
    int timed;
    check_active[CHECK_TIME_RESTART] = 1;
    pulses = 0;
    written = 0;
    timed = 0;
    foreach (resets[index]) begin
      longint next_fall_ps;
      if (resets[index].domain != 2 || pulse_fall(index) < 0) continue;
      pulses++;
      next_fall_ps = end_time_ps;
      for (int later = index + 1; later < resets.size(); later++)
        if (resets[later].domain != 1 && !resets[later].level) begin
          next_fall_ps = resets[later].time_ps;
          break;
        end
      foreach (entries[entry])
        if (entries[entry].write_ps > resets[index].time_ps && entries[entry].write_ps < next_fall_ps) begin
          written++;
          if (entries[entry].clean) timed++;
        end
    end
    if (pulses == 0) begin
      check_active[CHECK_TIME_RESTART] = 0;
      return;
    end
    if (timed == 0) fail(CHECK_TIME_RESTART, "no plan entry written after the ncr reset could be timed");
    check_note[CHECK_TIME_RESTART] = $sformatf("%0d of %0d entries written after %0d ncr resets timed from the restarted counter",
                                               timed, written, pulses);
  endfunction

  // Entries that only the specification's arming bound times: the model's
  // schedule must agree, and so must the composite over their bursts.
  function automatic void check_arming();
    int bounded;
    int bad;
    bounded = 0;
    bad = 0;
    foreach (entries[index]) begin
      if (!entries[index].by_bound) continue;
      bounded++;
      foreach (mismatch_index[position])
        if (mismatch_segment[position] == entries[index].segment &&
            mismatch_index[position] >= entries[index].first_sample &&
            mismatch_index[position] < entries[index].first_sample + 400) begin
          bad++;
          fail(CHECK_ARMING, $sformatf("tag %0d due %0d: composite sample %0d differs, so the entry was not armed within the bound (by cycle %0d)",
                                       entries[index].tag, entries[index].due, mismatch_index[position],
                                       entries[index].spec_arming));
          break;
        end
    end
    if (bounded == 0 && test_name == "time_loss") fail(CHECK_ARMING, "no entry is timed by the arming bound alone");
    check_active[CHECK_ARMING] = (bounded > 0) || (test_name == "time_loss");
    check_note[CHECK_ARMING] = $sformatf("%0d entries timed by the arming bound alone, %0d of them with composite differences",
                                         bounded, bad);
  endfunction

  // Preload of one carrier beyond its buffer

  function automatic void check_preload();
    int     tag;
    int     entry;
    int     taken;
    int     stalled_at;
    int     resumed_at;
    int     other_waiting;
    longint read_ps;

    check_active[CHECK_PRELOAD] = 1;
    tag = 0;
    for (int candidate = 1; candidate < 16; candidate++)
      if (symbols_per_tag[candidate] > symbols_per_tag[tag]) tag = candidate;
    if (symbols_per_tag[tag] < 65) begin
      fail(CHECK_PRELOAD, $sformatf("no carrier gets more than 64 symbols (most: %0d to tag %0d)", symbols_per_tag[tag], tag));
      return;
    end
    entry = -1;
    foreach (entries[index])
      if (entry < 0 && entries[index].tag == tag && entries[index].clean) entry = index;
    if (entry < 0) begin
      fail(CHECK_PRELOAD, $sformatf("no timed plan entry for tag %0d", tag));
      return;
    end
    read_ps = cycle_start_ps(entries[entry].segment, entries[entry].read_cycle);

    // symbols taken before the first read
    taken = 0;
    stalled_at = -1;
    foreach (accepts[index]) begin
      if (accepts[index].time_ps >= read_ps) break;
      if (!beats[accepts[index].beat].key[4] && beats[accepts[index].beat].key[3:0] == tag) begin
        taken++;
        stalled_at = index;
      end
    end
    if (taken < 57 || taken > 65)
      fail(CHECK_PRELOAD, $sformatf("tag %0d: %0d symbols taken before its first read, expected 57 to 65", tag, taken));

    // stall up to the read
    resumed_at = (stalled_at + 1 < accepts.size()) ? stalled_at + 1 : -1;
    if (resumed_at >= 0 && accepts[resumed_at].time_ps < read_ps)
      fail(CHECK_PRELOAD, $sformatf("beat %0d taken at %s, before the read of tag %0d at %s",
                                    accepts[resumed_at].beat, ns_text(accepts[resumed_at].time_ps), tag, ns_text(read_ps)));
    other_waiting = 0;
    if (resumed_at >= 0)
      for (int beat = accepts[resumed_at].beat; beat < beats.size(); beat++) begin
        longint raised_ps;
        raised_ps = MOD_FIRST_PS + longint'(beats[beat].edge_index - 1) * MOD_PERIOD_PS;
        if (raised_ps >= read_ps) break;
        if (beats[beat].key[4] || beats[beat].key[3:0] != tag) other_waiting++;
      end
    if (other_waiting == 0)
      fail(CHECK_PRELOAD, "no beat of another carrier or of the configuration waits during the stall");
    check_note[CHECK_PRELOAD] = $sformatf("tag %0d: %0d of %0d symbols taken before its read at %s, %0d other beats held back",
                                          tag, taken, symbols_per_tag[tag], ns_text(read_ps), other_waiting);
  endfunction

  // Underflow, starved, skipped and late entries

  function automatic void check_burst_errors();
    bit     seen_underflow;
    bit     seen_starved;
    bit     seen_busy;
    bit     seen_late;
    bit     recovered;
    int     predicted;

    check_active[CHECK_ERRORS] = 1;
    seen_underflow = 0;
    seen_starved = 0;
    seen_busy = 0;
    seen_late = 0;
    recovered = 0;
    foreach (bursts[index]) begin
      if (bursts[index].outcome == "underflow") seen_underflow = 1;
      if (bursts[index].outcome == "starved") seen_starved = 1;
      if (bursts[index].outcome == "skipped_busy") seen_busy = 1;
      if (bursts[index].outcome == "skipped_late") seen_late = 1;
      if (bursts[index].outcome == "underflow")
        for (int later = index + 1; later < bursts.size(); later++)
          if (bursts[later].tag == bursts[index].tag && bursts[later].outcome == "sent") recovered = 1;
    end
    if (!seen_underflow) fail(CHECK_ERRORS, "the case has no underflowed burst");
    if (!seen_starved) fail(CHECK_ERRORS, "the case has no starved burst");
    if (!seen_busy) fail(CHECK_ERRORS, "the case has no entry skipped on a busy carrier");
    if (!seen_late) fail(CHECK_ERRORS, "the case has no late entry");
    if (!recovered) fail(CHECK_ERRORS, "no burst follows an underflow on the same carrier");

    // entries written after their start
    predicted = 0;
    foreach (entries[index]) begin
      bit found;
      if (!entries[index].late || entries[index].uncertain) continue;
      predicted++;
      found = 0;
      foreach (bursts[line])
        if (bursts[line].tag == entries[index].tag && bursts[line].outcome == "skipped_late") found = 1;
      if (!found)
        fail(CHECK_ERRORS, $sformatf("entry %0d (tag %0d, start %0d) is written late, the model does not skip it as late",
                                     index, entries[index].tag, entries[index].start));
    end
    if (predicted == 0) fail(CHECK_ERRORS, "no plan entry is written after its start");
    check_note[CHECK_ERRORS] = $sformatf("underflow, starved, busy and late outcomes present, %0d late writes skipped", predicted);
  endfunction

  // End of run

  function automatic void check_stream_end();
    if (next_beat < beats.size())
      fail(CHECK_STREAM, $sformatf("%0d of %0d beats never taken, the stream stopped at beat %0d (key %h, due at clk_mod edge %0d)",
                                   beats.size() - next_beat, beats.size(), next_beat, beats[next_beat].key,
                                   beats[next_beat].edge_index));
    check_note[CHECK_STREAM] = $sformatf("%0d of %0d beats taken", next_beat, beats.size());
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    running = 0;
    if (in_segment) close_segment(now_ps());
    if (segment + 1 < segment_edge_ps.size())
      fail(CHECK_COMPOSITE, $sformatf("the expect file has %0d segments, the run made %0d", segment_edge_ps.size(), segment + 1));

    check_stream_end();
    derive_schedule();
    if ($test$plusargs("verbose")) list_schedule();
    compare_schedule();
    if (test_name == "workload") check_throughput();
    if (has_prefix(test_name, "latency")) check_latency();
    if (has_prefix(test_name, "reset_")) check_first_access();
    check_time_restart();
    check_arming();
    if (test_name == "preload") check_preload();
    if (test_name == "errors") check_burst_errors();

    if (compared == 0) fail(CHECK_COMPOSITE, "no sample compared");
    check_note[CHECK_CASE] = $sformatf("%0d beats, %0d resets, %0d samples in %0d segments, %0d bursts listed",
                                       beats.size(), resets.size(), expected.size(), segment_edge_ps.size(), bursts.size());
    check_note[CHECK_COMPOSITE] = $sformatf("%0d samples compared, %0d mismatches, %0d cut short by a reset or the end",
                                            compared, mismatches, cut_samples);
    check_note[CHECK_OUT_VALID] = $sformatf("every second cycle from cycle %0d, low in reset", FIRST_OUTPUT_CYCLE);
    check_note[CHECK_IN_READY] = "changes at clk_mod edges only, low in mod reset and from 4 edges into core reset";
    check_note[CHECK_SCAN_OUT] = "0 throughout";
    check_note[CHECK_WATCHDOG] = $sformatf("run ended at %s", ns_text(now_ps()));

    $display("FIGURE cycles %0d", core_cycles);
    report_checks();
  endfunction

  function automatic void report_checks();
    int failed;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (!check_active[check]) continue;
      $display("check %s %s  %s", padded(check_name[check], 12), (check_errors[check] == 0) ? "PASS" : "FAIL", check_note[check]);
      if (check_errors[check] != 0) failed++;
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", failed, test_name);
    end
    $finish;
  endfunction

  // Test mode
  //
  // With test_mode high every domain runs on scan_clk and every reset comes
  // straight from its pin, in the top and in each group alike. After a load
  // of marker coefficients the run plays one round for each group: all
  // resets, a burst on slot 0 of the group, and a pulse of rst_mod_n in the
  // burst. The rounds must take their beats at the same edges, and the
  // composite of group g must be that of group 0 turned by j^(g r) on branch r.
  // Each round on its own must also show the burst cut short by the pulse.

  localparam longint SCAN_PERIOD_PS = 40000;
  localparam int TEST_SYMBOLS = 20;
  localparam int TEST_SAMPLES = 480;
  localparam int TEST_START_TICK = 600;
  localparam int TEST_WAIT_CYCLES = 2000;
  localparam int TEST_LOSS_READ = 3;

  // Spans of the prototypes in core cycles (T1 = 8 frames, T2 = 16 sub-band
  // samples). The burst runs on zeros after the pulse of rst_mod_n, so with
  // one read more allowed for the crossing, the composite is zero from sample
  // TEST_QUIET_FROM after the first on.
  localparam int FILTER_SPAN_CYCLES = 32 * 8 + 8 * 16;
  localparam int TEST_QUIET_FROM = 16 * (TEST_LOSS_READ + 1) + FILTER_SPAN_CYCLES / 2;

  typedef struct {
    bit          config_beat;
    logic [3:0]  tag;
    logic [31:0] data;
  } test_beat_t;

  bit         test_mode_run = 0;
  int         scan_edge = 0;
  int         round_release = 0;
  test_beat_t test_beats[$];
  int         test_accepts[4][$];
  int         test_first[4];
  int         test_i[4][TEST_SAMPLES];
  int         test_q[4][TEST_SAMPLES];

  // The functional clock pins follow scan_clk, so every domain runs on one
  // clock even where test_mode is held low.
  task automatic run_scan_clock();
    forever begin
      #((SCAN_PERIOD_PS / 2) / 1000.0);
      {scan_clk, clk_core, clk_mod, clk_ncr} = 4'b1111;
      scan_edge++;
      #((SCAN_PERIOD_PS / 2) / 1000.0);
      {scan_clk, clk_core, clk_mod, clk_ncr} = 4'b0000;
    end
  endtask

  function automatic void add_test_config(int address, int values[$]);
    test_beat_t beat;
    beat.config_beat = 1;
    beat.tag = 4'd0;
    beat.data = {8'd0, 8'(values.size() - 1), 16'(address)};
    test_beats.push_back(beat);
    foreach (values[index]) begin
      beat.data = values[index];
      test_beats.push_back(beat);
    end
  endfunction

  // Beats go out one per scan_clk cycle while in_ready allows, and the edge
  // that takes each is kept, counted from the release of the resets.
  task automatic send_test_beats(int round);
    int index;
    int limit;
    bit ready;
    index = 0;
    limit = (round < 0) ? 4 * TEST_WAIT_CYCLES : TEST_WAIT_CYCLES;
    @(posedge scan_clk);
    #1;
    while (index < test_beats.size()) begin
      in_valid = 1'b1;
      in_type = test_beats[index].config_beat;
      in_tag = test_beats[index].tag;
      in_data = test_beats[index].data;
      @(negedge scan_clk);
      if ($isunknown(in_ready)) fail(CHECK_IN_READY, $sformatf("in_ready unknown at %s", ns_text(now_ps())));
      ready = (in_ready === 1'b1);
      @(posedge scan_clk);
      if (ready) begin
        if (round >= 0) test_accepts[round].push_back(scan_edge - round_release);
        index++;
      end else if (scan_edge - round_release > limit) begin
        fail(CHECK_TEST_MODE, $sformatf("round %0d: beat %0d of %0d not taken within %0d cycles",
                                        round, index, test_beats.size(), limit));
        break;
      end
      #1;
    end
    in_valid = 1'b0;
  endtask

  task automatic reset_all_test();
    @(negedge scan_clk);
    {rst_core_n, rst_mod_n, rst_ncr_n} = 3'b000;
    repeat (4) @(negedge scan_clk);
    {rst_core_n, rst_mod_n, rst_ncr_n} = 3'b111;
    round_release = scan_edge;
  endtask

  // Finds the burst's first nonzero sample and keeps the samples from there.
  // rst_mod_n falls in the middle of the cycle three edges before a read
  // cycle of the burst, so the read side sees the write side stopped at the
  // edge before that read, and the read must not take the symbol.
  task automatic watch_test_round(int round);
    int first;
    int kept;
    int cycle;
    int loss_fall;
    first = -1;
    kept = 0;
    loss_fall = -1;
    while (kept < TEST_SAMPLES) begin
      @(negedge scan_clk);
      cycle = scan_edge - round_release;
      if (scan_out !== 8'h00)
        fail(CHECK_SCAN_OUT, $sformatf("scan_out = %h at %s with scan_en low", scan_out, ns_text(now_ps())));
      if (first < 0 && cycle > TEST_WAIT_CYCLES) begin
        fail(CHECK_TEST_MODE, $sformatf("round %0d: no nonzero composite sample within %0d cycles", round,
                                        TEST_WAIT_CYCLES));
        return;
      end
      if (first >= 0 && cycle == first - LATENCY + 32 * TEST_LOSS_READ - 3) begin
        rst_mod_n = 1'b0;
        loss_fall = cycle;
      end
      if (loss_fall >= 0 && cycle == loss_fall + 4) rst_mod_n = 1'b1;
      if (out_valid !== 1'b1) continue;
      if (first < 0 && (out_i != 0 || out_q != 0)) first = cycle;
      if (first < 0) continue;
      test_i[round][kept] = $signed(out_i);
      test_q[round][kept] = $signed(out_q);
      kept++;
    end
    test_first[round] = first;
  endtask

  function automatic void marker_coefficients();
    int values[$];
    // tap 0 of every phase at 32767, so the resampler passes the newest symbol
    for (int address = 0; address < 512; address++) values.push_back((address % 4 == 0) ? 32767 : 0);
    test_beats.delete();
    add_test_config(16'h2000, values[0:255]);
    add_test_config(16'h2100, values[256:511]);
  endfunction

  function automatic void round_beats(int group);
    test_beat_t  beat;
    logic [47:0] entry;
    int          carrier;
    carrier = 4 * group;
    test_beats.delete();
    for (int k = 0; k < TEST_SYMBOLS; k++) begin
      logic [11:0] value_i;
      logic [11:0] value_q;
      value_i = (k % 3 == 1) ? 12'd2047 : 12'h800;
      value_q = (k % 4 < 2) ? 12'd2047 : 12'h9a0;
      beat.config_beat = 0;
      beat.tag = 4'(carrier);
      beat.data = {6'd0, (k == 0), (k == 0), value_q, value_i};
      test_beats.push_back(beat);
    end
    add_test_config(16'h0001, '{0, 0});
    add_test_config(16'h0030 + carrier, '{24'hffffff});
    entry = {8'd255, 12'(TEST_SYMBOLS), 4'(carrier), 24'(TEST_START_TICK)};
    add_test_config(16'h0010, '{int'(entry[31:0]), int'(entry[47:32])});
  endfunction

  function automatic int turn_i(int turns, int value_i, int value_q);
    case (turns % 4)
      0: return value_i;
      1: return -value_q;
      2: return -value_i;
      default: return value_q;
    endcase
  endfunction

  function automatic int turn_q(int turns, int value_i, int value_q);
    case (turns % 4)
      0: return value_q;
      1: return value_i;
      2: return -value_q;
      default: return -value_i;
    endcase
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Last nonzero sample of a round, which must come before the quiet part
  function automatic int check_test_loss(int round);
    int last;
    last = -1;
    for (int index = 0; index < TEST_SAMPLES; index++)
      if (test_i[round][index] != 0 || test_q[round][index] != 0) last = index;
    if (last >= TEST_QUIET_FROM)
      fail(CHECK_TEST_MODE, $sformatf("round %0d: sample %0d is nonzero, the burst must run on zeros from read %0d and the composite be zero from sample %0d",
                                      round, last, TEST_LOSS_READ + 1, TEST_QUIET_FROM));
    return last;
  endfunction

  // Turning a rounded sample by j^k can move it by one step, since rounding
  // is not symmetric about zero.
  function automatic void compare_test_rounds();
    int nonzero;
    int last;
    nonzero = 0;
    for (int index = 0; index < TEST_SAMPLES; index++)
      if (test_i[0][index] != 0 || test_q[0][index] != 0) nonzero++;
    if (test_first[0] < 0) return;
    if (nonzero < 8) fail(CHECK_TEST_MODE, $sformatf("round 0 has only %0d nonzero samples", nonzero));
    last = check_test_loss(0);
    for (int round = 1; round < 4; round++) begin
      if (test_first[round] >= 0) void'(check_test_loss(round));
      if (test_accepts[round] != test_accepts[0])
        fail(CHECK_TEST_MODE, $sformatf("round %0d takes its beats at other edges than round 0", round));
      if (test_first[round] != test_first[0]) begin
        fail(CHECK_TEST_MODE, $sformatf("round %0d: first nonzero sample in cycle %0d, round 0 in cycle %0d",
                                        round, test_first[round], test_first[0]));
        continue;
      end
      for (int index = 0; index < TEST_SAMPLES; index++) begin
        int want_i;
        int want_q;
        want_i = turn_i(round * (index % 4), test_i[0][index], test_q[0][index]);
        want_q = turn_q(round * (index % 4), test_i[0][index], test_q[0][index]);
        if (magnitude(test_i[round][index] - want_i) > 1 || magnitude(test_q[round][index] - want_q) > 1)
          fail(CHECK_TEST_MODE, $sformatf("round %0d sample %0d: got %0d %0d, group 0 turned gives %0d %0d",
                                          round, index, test_i[round][index], test_q[round][index], want_i, want_q));
      end
    end
    check_note[CHECK_TEST_MODE] = $sformatf("4 groups alike: %0d beats each, first sample in cycle %0d, %0d samples (%0d nonzero, the last %0d, zero from %0d)",
                                            test_accepts[0].size(), test_first[0], TEST_SAMPLES, nonzero, last,
                                            TEST_QUIET_FROM);
  endfunction

  task automatic run_test_mode();
    test_mode = 1'b1;
    scan_en = 1'b0;
    fork
      run_scan_clock();
    join_none

    // coefficients, which no reset clears
    reset_all_test();
    marker_coefficients();
    send_test_beats(-1);
    repeat (400) @(posedge scan_clk);

    for (int round = 0; round < 4; round++) begin
      test_first[round] = -1;
      reset_all_test();
      round_beats(round);
      fork
        send_test_beats(round);
        watch_test_round(round);
      join
    end
    compare_test_rounds();
    finish_test_mode();
  endtask

  function automatic void finish_test_mode();
    if (finished) return;
    finished = 1;
    check_active[CHECK_TEST_MODE] = 1;
    check_active[CHECK_COMPOSITE] = 0;
    check_active[CHECK_OUT_VALID] = 0;
    check_active[CHECK_STREAM] = 0;
    check_active[CHECK_SCHEDULE] = 0;
    check_note[CHECK_CASE] = "built in: marker coefficients, then one round for each group";
    check_note[CHECK_IN_READY] = "known at every edge";
    check_note[CHECK_SCAN_OUT] = "0 throughout";
    check_note[CHECK_WATCHDOG] = $sformatf("run ended at %s", ns_text(now_ps()));
    report_checks();
  endfunction

  // Main sequence

  initial begin
    clk_core = 1'b0;
    clk_mod = 1'b0;
    clk_ncr = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_mod_n = 1'b0;
    rst_ncr_n = 1'b0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_tag = 4'd0;
    in_data = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    segment = -1;
    cycle = 0;
    mod_edge = -1;
    core_edge_ps = -1;
    ncr_edge_ps = -1;
    ncr_fall_ps = -1;
    mod_reset_fall_ps = -1;
    generation = 0;
    plan_low = '0;
    foreach (symbols_per_tag[tag]) symbols_per_tag[tag] = 0;

    name_checks();
    read_settings();
    if (test_name == "test_mode") begin
      test_mode_run = 1;
      run_test_mode();
    end else begin
      run_case();
    end
  end

  task automatic run_case();
    if (test_name != "") begin
      read_stimulus();
      read_expected();
      read_bursts();
    end
    if (check_errors[CHECK_CASE] != 0 || !have_end) begin
      check_note[CHECK_CASE] = "case unreadable";
      $display("check %s FAIL  %s", padded(check_name[CHECK_CASE], 12), check_note[CHECK_CASE]);
      $display("BENCH FAIL");
      $error("case %s could not be read", test_name);
      $finish;
      return;
    end

    running = 1;
    if (beats.size() > 0 && beats[0].edge_index <= 0) present_beat(0);
    fork
      run_core_clock();
      run_mod_clock();
      run_ncr_clock();
      run_resets();
    join_none
    #(end_time_ps / 1000.0);
    finish_run();
  endtask

  // Watchdog

  initial begin
    #1;
    if (have_end) #((end_time_ps + 1000000) / 1000.0);
    else #1000000;
    if (!finished) begin
      fail(CHECK_WATCHDOG, $sformatf("run still going at %s", ns_text(now_ps())));
      if (test_mode_run) finish_test_mode();
      else finish_run();
    end
  end

endmodule
