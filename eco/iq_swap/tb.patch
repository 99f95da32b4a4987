Release 2.1 (ECO iq_swap), testbench: either records in the expected file,
and the iq_swap case's own check. Each sample in a write's window must have
the settings from before or after the write and change once, and the
composite of the carriers above DC must turn the way that the bench's own
reading of IQ_SWAP gives, across every reset alone. make applies it with
patch -p1 to a copy under build/iq_swap.

--- a/tb/sfb_tb.sv
+++ b/tb/sfb_tb.sv
@@ -31,6 +31,16 @@
   // in_ready is back at the latest at this clk_mod edge after a reset pulse
   localparam int RESUME_CYCLES = 16;
 
+  // A write to the OUT_SHIFT register reaches the decoder at the 4th to the
+  // 17th clk_core edge after the clk_mod edge that takes its data beat. An
+  // interval between windows and resets is judged when its mean power is at
+  // least SWAP_POWER, and it must turn the way its IQ_SWAP setting gives by at
+  // least SWAP_TURN of that power.
+  localparam int  SWAP_FIRST_EDGE = 4;
+  localparam int  SWAP_LAST_EDGE = 17;
+  localparam real SWAP_POWER = 10000.0;
+  localparam real SWAP_TURN = 0.02;
+
   localparam int TIME_HALF = 1 << 23;
   localparam int TIME_MASK = (1 << 24) - 1;
 
@@ -52,7 +62,8 @@
   localparam int CHECK_TIME_RESTART = 14;
   localparam int CHECK_TEST_MODE = 15;
   localparam int CHECK_ARMING = 16;
-  localparam int CHECKS = 17;
+  localparam int CHECK_IQ_SWAP = 17;
+  localparam int CHECKS = 18;
 
   // Config write classes
   localparam int WRITE_TOP = 0;
@@ -132,6 +143,15 @@
   } skip_t;
 
   typedef struct {
+    int segment;
+    int index;
+    int before_i;
+    int before_q;
+    int after_i;
+    int after_q;
+  } either_t;
+
+  typedef struct {
     int    tag;
     int    due;
     int    release_cycle;
@@ -158,6 +178,24 @@
   } config_write_t;
 
   typedef struct {
+    int segment;
+    int write;
+    int first;
+    int last;
+    bit value;
+  } swap_write_t;
+
+  typedef struct {
+    int  segment;
+    int  first;
+    int  last;
+    bit  value;
+    int  opened_by;
+    real power;
+    real turn;
+  } interval_t;
+
+  typedef struct {
     int     segment;
     int     generation;
     int     write_cycle;
@@ -190,12 +228,15 @@
   longint        segment_edge_ps[$];
   sample_t       expected[$];
   skip_t         skips[$];
+  either_t       eithers[$];
   burst_t        bursts[$];
   bit            have_bursts = 0;
 
   accept_t       accepts[$];
   config_write_t config_writes[$];
   entry_t        entries[$];
+  swap_write_t   swap_writes[$];
+  interval_t     intervals[$];
 
   // Run settings
   string  test_name;
@@ -242,6 +283,11 @@
   int     vis_log[$];
   int     segment_sample_base[$];
   byte    sample_log[$];
+  int     sample_i_log[$];
+  int     sample_q_log[$];
+  int     either_next = 0;
+  int     either_checked = 0;
+  bit     window_changed[$];
   int     expect_next = 0;
   int     compared = 0;
   int     mismatches = 0;
@@ -416,6 +462,7 @@
     check_name[CHECK_TIME_RESTART] = "time_restart";
     check_name[CHECK_TEST_MODE] = "test_mode";
     check_name[CHECK_ARMING] = "arming";
+    check_name[CHECK_IQ_SWAP] = "iq_swap";
     for (int check = 0; check < CHECKS; check++) begin
       check_errors[check] = 0;
       check_note[check] = "";
@@ -525,6 +572,7 @@
     longint  time_ps;
     sample_t sample;
     skip_t   skip;
+    either_t either;
 
     file = $fopen({case_dir, "/", test_name, ".expect"}, "r");
     if (file == 0) begin
@@ -566,6 +614,15 @@
         skip.first = first;
         skip.last = last;
         skips.push_back(skip);
+        window_changed.push_back(0);
+      end else if (word == "either") begin
+        if ($sscanf(line, "either %d %d %d %d %d", either.index, either.before_i, either.before_q,
+                    either.after_i, either.after_q) != 5 || segment_edge_ps.size() == 0) begin
+          fail(CHECK_CASE, $sformatf("expect line %0d: bad either record", line_number));
+          continue;
+        end
+        either.segment = segment_edge_ps.size() - 1;
+        eithers.push_back(either);
       end else begin
         fail(CHECK_CASE, $sformatf("expect line %0d: unknown record %s", line_number, word));
       end
@@ -820,6 +877,7 @@
     else write.kind = WRITE_TOP;
     config_writes.push_back(write);
 
+    if (address == 16'h0001) record_swap_write(data[3]);
     if (address == 16'h0010) plan_low = data;
     if (address == 16'h0011) begin
       value = {data[15:0], plan_low};
@@ -982,11 +1040,16 @@
 
     if ($isunknown({out_i, out_q})) begin
       sample_log.push_back(2);
+      got_i = 0;
+      got_q = 0;
     end else begin
       got_i = $signed(out_i);
       got_q = $signed(out_q);
       sample_log.push_back((got_i != 0 || got_q != 0) ? 1 : 0);
     end
+    sample_i_log.push_back(got_i);
+    sample_q_log.push_back(got_q);
+    if (skipped(index)) check_window_sample(index, got_i, got_q, $isunknown({out_i, out_q}));
 
     if (expect_next < expected.size() && expected[expect_next].segment == segment &&
         expected[expect_next].index == index) begin
@@ -1591,6 +1654,206 @@
     check_note[CHECK_ERRORS] = $sformatf("underflow, starved, busy and late outcomes present, %0d late writes skipped", predicted);
   endfunction
 
+  // IQ_SWAP
+
+  // first sample whose in-phase cycle sees a register written at this edge
+  function automatic int sample_seeing(longint written);
+    longint offset;
+    offset = written - (FIRST_OUTPUT_CYCLE - 2);
+    return int'((offset >= 0) ? (offset + 1) / 2 : -((-offset) / 2));
+  endfunction
+
+  // Samples that may show a write to the OUT_SHIFT register either way, for
+  // a data beat taken now
+  function automatic void record_swap_write(bit value);
+    swap_write_t write;
+    longint      next_edge;
+    next_edge = (now_ps() - segment_edge_ps[segment]) / core_period_ps + 1;
+    write.segment = segment;
+    write.write = config_writes.size() - 1;
+    write.first = sample_seeing(next_edge + SWAP_FIRST_EDGE - 1);
+    write.last = sample_seeing(next_edge + SWAP_LAST_EDGE - 1) - 1;
+    write.value = value;
+    swap_writes.push_back(write);
+  endfunction
+
+  // Inside a window every sample has the settings from before the write or
+  // those from after it, and changes once.
+  function automatic void check_window_sample(int index, int got_i, int got_q, bit unknown);
+    int window;
+    bit old_match;
+    bit new_match;
+    window = -1;
+    foreach (skips[position])
+      if (skips[position].segment == segment && index >= skips[position].first && index <= skips[position].last)
+        window = position;
+    while (either_next < eithers.size() &&
+           (eithers[either_next].segment < segment ||
+            (eithers[either_next].segment == segment && eithers[either_next].index < index)))
+      either_next++;
+    if (window < 0 || either_next >= eithers.size() || eithers[either_next].segment != segment ||
+        eithers[either_next].index != index)
+      return;
+    either_checked++;
+    old_match = !unknown && got_i == eithers[either_next].before_i && got_q == eithers[either_next].before_q;
+    new_match = !unknown && got_i == eithers[either_next].after_i && got_q == eithers[either_next].after_q;
+    if (!old_match && !new_match)
+      fail(CHECK_IQ_SWAP, $sformatf("segment %0d sample %0d: got %0d %0d, neither %0d %0d from before the write nor %0d %0d from after it",
+                                    segment, index, got_i, got_q, eithers[either_next].before_i, eithers[either_next].before_q,
+                                    eithers[either_next].after_i, eithers[either_next].after_q));
+    else if (old_match && !new_match && window_changed[window])
+      fail(CHECK_IQ_SWAP, $sformatf("segment %0d sample %0d: back to the settings from before the write", segment, index));
+    if (new_match && !old_match) window_changed[window] = 1;
+  endfunction
+
+  // first sample at the port at or after a moment of segment seg
+  function automatic int sample_from(int seg, longint moment_ps);
+    longint from_cycle;
+    from_cycle = (moment_ps - segment_edge_ps[seg] + core_period_ps - 1) / core_period_ps;
+    return int'((from_cycle - FIRST_OUTPUT_CYCLE + 1) / 2);
+  endfunction
+
+  function automatic int segment_of(longint moment_ps);
+    int found;
+    found = -1;
+    foreach (segment_close_ps[seg])
+      if (segment_edge_ps[seg] <= moment_ps && (segment_close_ps[seg] < 0 || moment_ps < segment_close_ps[seg]))
+        found = seg;
+    return found;
+  endfunction
+
+  function automatic bit judged(interval_t interval);
+    return interval.power >= SWAP_POWER * (interval.last - interval.first + 1);
+  endfunction
+
+  // The case plays carriers above DC only, so the composite turns
+  // counterclockwise while IQ_SWAP is 0 and clockwise while it is 1. The
+  // samples are cut into intervals at every write window and every reset,
+  // and each interval takes its setting from the bench's own reading of the
+  // stream: 0 from the start of a segment, each write's bit after its
+  // window, kept through rst_mod_n and rst_ncr_n. An interval opened by a
+  // reset notes its domain (0 for the start of a segment after rst_core_n).
+  function automatic void cut_intervals();
+    foreach (segment_sample_base[seg]) begin
+      interval_t open;
+      bit        is_open;
+      bit        value;
+      int        base;
+      int        count;
+      int        cut[$];
+      int        cut_domain[$];
+
+      base = segment_sample_base[seg];
+      count = ((seg + 1 < segment_sample_base.size()) ? segment_sample_base[seg + 1] : sample_log.size()) - base;
+      cut.delete();
+      cut_domain.delete();
+      foreach (resets[index])
+        if (resets[index].domain != 0 && pulse_fall(index) >= 0 && segment_of(resets[pulse_fall(index)].time_ps) == seg) begin
+          cut.push_back(sample_from(seg, resets[pulse_fall(index)].time_ps));
+          cut_domain.push_back(resets[index].domain);
+        end
+      is_open = 0;
+      value = 0;
+      for (int index = 0; index < count; index++) begin
+        bit in_window;
+        bit setting;
+        int opened_by;
+        in_window = 0;
+        setting = 0;
+        foreach (swap_writes[write])
+          if (swap_writes[write].segment == seg) begin
+            if (index >= swap_writes[write].first && index <= swap_writes[write].last) in_window = 1;
+            if (index > swap_writes[write].last) setting = swap_writes[write].value;
+          end
+        opened_by = (index == 0 && seg > 0) ? 0 : -1;
+        foreach (cut[position]) if (cut[position] == index) opened_by = cut_domain[position];
+        if (is_open && (in_window || opened_by >= 0 || setting != value)) begin
+          intervals.push_back(open);
+          is_open = 0;
+        end
+        value = setting;
+        if (in_window) continue;
+        if (!is_open) begin
+          open = '{segment: seg, first: index, last: index, value: value, opened_by: opened_by, power: 0.0, turn: 0.0};
+          is_open = 1;
+        end else begin
+          open.turn += real'(sample_i_log[base + index - 1]) * real'(sample_q_log[base + index]) -
+                       real'(sample_q_log[base + index - 1]) * real'(sample_i_log[base + index]);
+        end
+        open.last = index;
+        open.power += real'(sample_i_log[base + index]) ** 2 + real'(sample_q_log[base + index]) ** 2;
+      end
+      if (is_open) intervals.push_back(open);
+    end
+  endfunction
+
+  function automatic void check_iq_swap();
+    int turning[2];
+    int kept[3];
+    int cleared;
+    int written_first;
+    int covered;
+
+    check_active[CHECK_IQ_SWAP] = 1;
+    cut_intervals();
+    turning = '{0, 0};
+    kept = '{0, 0, 0};
+    foreach (intervals[index]) begin
+      real turn;
+      if (!judged(intervals[index])) continue;
+      turn = intervals[index].turn / intervals[index].power;
+      turning[intervals[index].value]++;
+      if (intervals[index].value ? (turn > -SWAP_TURN) : (turn < SWAP_TURN))
+        fail(CHECK_IQ_SWAP, $sformatf("segment %0d samples %0d to %0d: IQ_SWAP is %0d, and the composite turns by %0.3f of its power",
+                                      intervals[index].segment, intervals[index].first, intervals[index].last,
+                                      intervals[index].value, turn));
+      if (intervals[index].opened_by > 0 && intervals[index].value) kept[intervals[index].opened_by]++;
+    end
+
+    // a segment opened by rst_core_n while the bit was 1
+    cleared = 0;
+    foreach (intervals[index]) begin
+      bit was_set;
+      was_set = 0;
+      foreach (swap_writes[write])
+        if (swap_writes[write].segment == intervals[index].segment - 1) was_set = swap_writes[write].value;
+      if (intervals[index].opened_by == 0 && was_set && judged(intervals[index])) cleared++;
+    end
+
+    // a segment whose first configuration write sets the bit
+    written_first = 0;
+    foreach (swap_writes[write])
+      if (swap_writes[write].segment > 0 && swap_writes[write].value) begin
+        bit first_of_segment;
+        first_of_segment = 1;
+        for (int other = 0; other < swap_writes[write].write; other++)
+          if (config_writes[other].segment == swap_writes[write].segment) first_of_segment = 0;
+        if (first_of_segment) written_first++;
+      end
+
+    covered = 0;
+    foreach (skips[position]) begin
+      bit contained;
+      contained = 0;
+      foreach (swap_writes[write])
+        if (swap_writes[write].segment == skips[position].segment && swap_writes[write].first <= skips[position].first &&
+            skips[position].last <= swap_writes[write].last)
+          contained = 1;
+      if (contained) covered++;
+    end
+    if (covered != skips.size())
+      fail(CHECK_IQ_SWAP, $sformatf("%0d of %0d skip records lie outside every write's window", skips.size() - covered, skips.size()));
+    if (either_checked == 0) fail(CHECK_IQ_SWAP, "no sample inside a write's window was checked");
+    if (turning[0] == 0 || turning[1] == 0)
+      fail(CHECK_IQ_SWAP, $sformatf("%0d intervals judged with IQ_SWAP at 0 and %0d at 1, the case needs both", turning[0], turning[1]));
+    if (kept[1] == 0) fail(CHECK_IQ_SWAP, "no interval with IQ_SWAP at 1 is judged right after a rst_mod_n pulse");
+    if (kept[2] == 0) fail(CHECK_IQ_SWAP, "no interval with IQ_SWAP at 1 is judged right after a rst_ncr_n pulse");
+    if (cleared == 0) fail(CHECK_IQ_SWAP, "no interval is judged after a rst_core_n pulse that fell with IQ_SWAP at 1");
+    if (written_first == 0) fail(CHECK_IQ_SWAP, "no segment opens with a write that sets IQ_SWAP");
+    check_note[CHECK_IQ_SWAP] = $sformatf("%0d and %0d intervals turn as IQ_SWAP 0 and 1 give, kept after %0d rst_mod_n and %0d rst_ncr_n, cleared after %0d rst_core_n, %0d window samples checked",
+                                          turning[0], turning[1], kept[1], kept[2], cleared, either_checked);
+  endfunction
+
   // End of run
 
   function automatic void check_stream_end();
@@ -1615,11 +1878,12 @@
     compare_schedule();
     if (test_name == "workload") check_throughput();
     if (has_prefix(test_name, "latency")) check_latency();
-    if (has_prefix(test_name, "reset_")) check_first_access();
+    if (has_prefix(test_name, "reset_") || test_name == "iq_swap") check_first_access();
     check_time_restart();
     check_arming();
     if (test_name == "preload") check_preload();
     if (test_name == "errors") check_burst_errors();
+    if (test_name == "iq_swap") check_iq_swap();
 
     if (compared == 0) fail(CHECK_COMPOSITE, "no sample compared");
     check_note[CHECK_CASE] = $sformatf("%0d beats, %0d resets, %0d samples in %0d segments, %0d bursts listed",
