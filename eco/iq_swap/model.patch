Release 2.1 (ECO iq_swap), model: IQ_SWAP, bit 3 of the OUT_SHIFT
register's word. It is cleared by the core reset alone and written with
OUT_SHIFT, and both apply from the same composite sample, the first whose
in-phase cycle sees the register. That sample is now exact; release 2.0's
cases change OUT_SHIFT only while the composite is zero, so their expected
files stay as they are. A change while the composite is not zero lands
somewhere in its write's window, which the corners' crossing times give.
The expected file then skips the window and lists each of its samples under
the settings from before and after the write (either records). make applies
it with patch -p1 to a copy under build/iq_swap.

--- a/model/sfb_model.py
+++ b/model/sfb_model.py
@@ -37,6 +37,7 @@
 NCR_PERIOD_PS = 37037
 
 REG_OUT_SHIFT = 0x0001
+IQ_SWAP_BIT = 3
 REG_RANGE_RATE = 0x0002
 REG_PLAN_LOW = 0x0010
 REG_PLAN_HIGH = 0x0011
@@ -271,6 +272,12 @@
     return saturate_array((b + (1 << (z - 1))) >> z, 14)
 
 
+def output_pair(b_i, b_q, shift, swap):
+    out_i = output_stage(b_i, shift)
+    out_q = output_stage(b_q, shift)
+    return (out_q, out_i) if swap else (out_i, out_q)
+
+
 # Bench clocks
 
 class Clocks:
@@ -386,6 +393,17 @@
 }
 
 
+def write_window(core_period_ps):
+    """First and last clk_core edge at which the decoder can execute a write, counted from the clk_mod edge
+    that took its data beat (the first clk_core edge after it is edge 1), when no word waits ahead of it.
+
+    The word moves on at the next clk_mod edge and crosses in a corner's time, and the decoder takes it at
+    the next clk_core edge. The window holds the fast and the slow corner at every phase of the two clocks.
+    """
+    crossings = [MOD_PERIOD_PS + corner.config_cross_ps for corner in CORNERS.values()]
+    return -(-min(crossings) // core_period_ps), -(-max(crossings) // core_period_ps) + 1
+
+
 # Model state
 
 @dataclasses.dataclass
@@ -450,7 +468,9 @@
         self.edge0 = edge0
         self.start_ps = start_ps
         self.end_cycle = None
-        self.out_shift = [(0, 6)]
+        # (cycle, OUT_SHIFT, IQ_SWAP, time of the clk_mod edge that took the write)
+        self.out_shift = [(0, 6, 0, None)]
+        self.skips = []
         self.frame_samples = [[dict() for _ in range(4)] for _ in range(4)]
 
 
@@ -499,6 +519,7 @@
         self.time_value = 0
         self.time_accepted = False
         self.out_shift = 6
+        self.iq_swap = 0
         self.range_rate = 0
         self.rf_freq = [0] * 16
         self.nominal_step = [0] * 16
@@ -706,7 +727,8 @@
         else:
             if len(self.config_queue) >= self.corner.config_depth:
                 return
-            self.config_queue.append((now + self.corner.config_cross_ps, item[1], item[2]))
+            self.config_queue.append((now + self.corner.config_cross_ps, item[1], item[2],
+                                      self.clocks.mod_time(accepted_edge)))
         self.input_stalled = k > accepted_edge + 1
         self.input_register = None
         self.input_moved_edge = k
@@ -840,7 +862,7 @@
             return
         if not self.config_queue or self.config_queue[0][0] > now:
             return
-        _, address, data = self.config_queue[0]
+        _, address, data, taken_ps = self.config_queue[0]
         if address >= BROADCAST_SPACE and address < BROADCAST_SPACE + 0x400:
             if self.predictor_index is not None:
                 return
@@ -852,7 +874,8 @@
             self.pending_bus.append(((address >> 10) & 3, address & 0x3FF, data))
         elif address == REG_OUT_SHIFT:
             self.out_shift = data & 7
-            self.segment.out_shift.append((cycle, self.out_shift))
+            self.iq_swap = data >> IQ_SWAP_BIT & 1
+            self.segment.out_shift.append((cycle, self.out_shift, self.iq_swap, taken_ps))
         elif address == REG_RANGE_RATE:
             self.range_rate = signed(data, 20)
             self._start_predictor()
@@ -1125,6 +1148,16 @@
 
     # results
 
+    def _first_sample(self, cycle):
+        """First composite sample whose in-phase cycle sees a register written at edge `cycle`."""
+        return max(0, -(-(cycle - FRAME_START - self.latency) // 2))
+
+    def _write_window(self, segment, taken_ps):
+        """First and last sample that may show a write to OUT_SHIFT either way."""
+        first_edge, last_edge = write_window(self.clocks.core_period)
+        edge = self.clocks.core_after(taken_ps) - segment.edge0
+        return self._first_sample(edge + first_edge - 1), self._first_sample(edge + last_edge - 1) - 1
+
     def composite(self, segment):
         """Composite out_i and out_q of a segment, every sample that reaches the port before its end."""
         coef = self.coef
@@ -1150,21 +1183,29 @@
         b_q = b_q[:count]
         segment.composite_b = (b_i, b_q)
         shift = np.full(count, 6, dtype=np.int64)
-        changes = segment.out_shift
-        for position, (cycle, value) in enumerate(changes):
-            first = max(0, (cycle - FRAME_START - 2 - self.latency + 7) // 2)
+        swap = np.zeros(count, dtype=bool)
+        # A change under a running burst lands somewhere in its write's window, which the
+        # expected file skips. The case must keep the stream clear ahead of such a write.
+        segment.skips = []
+        previous = None
+        for cycle, value, swapped, taken_ps in segment.out_shift:
+            first = self._first_sample(cycle)
             shift[first:] = value
-            if position > 0:
-                window = slice(max(0, first - 64), min(count, first + 64))
-                if np.any(b_i[window]) or np.any(b_q[window]):
-                    self.hazards.append(f"cycle {cycle}: OUT_SHIFT changed while the composite is not zero")
+            swap[first:] = bool(swapped)
+            if previous is not None and (value, swapped) != previous:
+                low, high = self._write_window(segment, taken_ps)
+                if not low <= first <= high + 1:
+                    self.hazards.append(f"cycle {cycle}: OUT_SHIFT written outside the window of its beat")
+                if np.any(b_i[low:high + 1]) or np.any(b_q[low:high + 1]):
+                    segment.skips.append((low, high, previous, (value, swapped)))
+            previous = (value, swapped)
         out_i = np.zeros(count, dtype=np.int64)
         out_q = np.zeros(count, dtype=np.int64)
         for value in np.unique(shift):
             mask = shift == value
             out_i[mask] = output_stage(b_i[mask], int(value))
             out_q[mask] = output_stage(b_q[mask], int(value))
-        return out_i, out_q
+        return np.where(swap, out_q, out_i), np.where(swap, out_i, out_q)
 
 
 def simulate(stimulus, corner="nominal", coefficients=None, core_period_ps=7142):
@@ -1188,11 +1229,19 @@
     lines += [f"# {c}" for c in comments]
     for segment, out in results:
         lines.append(f"segment {time_ns(segment.start_ps)}")
+        lines += [f"skip {first} {last}" for first, last, _, _ in segment.skips]
         if len(out) == 0:
             continue
         out_i, out_q = out
+        # inside a window, the sample under the settings before and after the write
+        windows = {n: (before, after) for first, last, before, after in segment.skips for n in range(first, last + 1)}
         for n in range(len(out_i)):
-            lines.append(f"n {n} {int(out_i[n])} {int(out_q[n])}")
+            if n in windows:
+                b_i, b_q = (b[n:n + 1] for b in segment.composite_b)
+                pairs = [output_pair(b_i, b_q, shift, swap) for shift, swap in windows[n]]
+                lines.append(f"either {n} " + " ".join(f"{int(i[0])} {int(q[0])}" for i, q in pairs))
+            else:
+                lines.append(f"n {n} {int(out_i[n])} {int(out_q[n])}")
     pathlib.Path(path).write_text("\n".join(lines) + "\n")
 
 
