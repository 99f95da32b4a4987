Release 2.1 (ECO iq_swap), case generator: the iq_swap case, and corners
compared outside the write windows that the model skips. make applies it
with patch -p1 to a copy under build/iq_swap, beside the model's patch.

--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -252,8 +252,13 @@
         for (segment, out), (ref_segment, ref_out) in zip(outputs, reference_out):
             if segment.edge0 != ref_segment.edge0:
                 problems.append(f"{name}: segment {segment.number} starts at another edge")
+            if segment.skips != ref_segment.skips:
+                problems.append(f"{name}: segment {segment.number} skips {segment.skips}, "
+                                f"against {ref_segment.skips}")
             count = min(len(out[0]), len(ref_out[0]))
-            diff = [n for n in range(count) if out[0][n] != ref_out[0][n] or out[1][n] != ref_out[1][n]]
+            skipped = {n for first, last, _, _ in ref_segment.skips for n in range(first, last + 1)}
+            diff = [n for n in range(count)
+                    if n not in skipped and (out[0][n] != ref_out[0][n] or out[1][n] != ref_out[1][n])]
             if diff:
                 problems.append(f"{name}: segment {segment.number} differs from sample {diff[0]} "
                                 f"({len(diff)} samples)")
@@ -939,8 +944,128 @@
     return case
 
 
+def case_iq_swap():
+    case = Case("iq_swap", "IQ_SWAP set and cleared in mid-traffic, together with OUT_SHIFT, and across each "
+                           "reset alone")
+    case.release_all()
+    rng = random.Random(1111)
+
+    # Only carriers above DC play, so the composite turns one way while IQ_SWAP is 0 and the other while it is 1.
+    upper = [tag for tag in range(16) if 0 < report.channel_centre(tag) < 25]
+    edge_slots = [tag for tag in upper if tag & 3 in (0, 3)]
+    case.notes.append(f"tags {', '.join(map(str, upper))} sit above DC, from 2.1875 to 24.0625 MHz, and no other "
+                      "tag plays")
+    ready_ns = setup(case, out_shift=5)
+    first = Traffic(case, rng)
+    base = case.tick_at(ready_ns + 4000.0)
+    base_ns = case.tick_ns(base)
+
+    # Slots 0 and 3 run across the mod reset, whose cycle keeps clear of their reads, and the others
+    # end before it.
+    for tag in upper:
+        length = 90 if tag in edge_slots else 44
+        first.add(tag, base + rng.randrange(0, 30), length, 255, "qpsk", plan_start=True, earliest_ns=ready_ns)
+
+    # IQ_SWAP set, then cleared and set again, each time with a new OUT_SHIFT. The last two writes are
+    # 255 clk_mod cycles apart, an odd number of clk_core cycles at nearly the same phase, so one of them
+    # reaches the output stage in an in-phase cycle and the other in a quadrature cycle.
+    writes = [(5000.0, 5 | 8), (10000.0, 4), (12550.0, 5 | 8)]
+    for offset_ns, value in writes:
+        case.config(base_ns + offset_ns, model.REG_OUT_SHIFT, [value])
+    case.notes.append(f"the OUT_SHIFT register is written with {', '.join(f'{value:#x}' for _, value in writes)} "
+                      "while the carriers run, 2550 ns apart for the last two")
+
+    mod_ns = frame_cycle_ns(case, base_ns + 20000.0, 8)
+    mod_release_ns = mod_ns + 200.0
+    for burst in first.bursts:
+        burst["send"]["stop_ns"] = mod_ns - 150.0
+    first.write_plan(700.0)
+    first.send_symbols()
+    case.reset(mod_ns, "mod", 0)
+    case.reset(mod_release_ns, "mod", 1)
+    case.notes.append(f"rst_mod_n low from {mod_ns:.3f} ns to {mod_release_ns:.3f} ns with IQ_SWAP at 1; tags "
+                      f"{', '.join(map(str, edge_slots))} underflow, and new bursts follow on the others")
+
+    # new bursts after the mod reset, written from the first edge on which the port takes a beat
+    mod_first_ns = first_mod_edge_ns(mod_release_ns)
+    second = Traffic(case, rng)
+    start = case.tick_at(mod_release_ns + 3000.0)
+    for tag in upper:
+        if tag not in edge_slots:
+            second.add(tag, start + rng.randrange(0, 20), 40, 255, "qpsk", plan_start=True,
+                       earliest_ns=mod_first_ns + 100.0)
+    second.write_plan(mod_first_ns, lead_ns=1e9)
+    second.send_symbols()
+
+    # rst_ncr_n while these bursts run
+    ncr_ns = case.tick_ns(start) + 6000.4
+    ncr_release_ns = ncr_ns + 200.0
+    case.reset(ncr_ns, "ncr", 0)
+    case.reset(ncr_release_ns, "ncr", 1)
+    running_end_ns = max(case.tick_ns(traffic.end_tick(b)) for traffic in (first, second) for b in traffic.bursts)
+    case.counter_start(ncr_release_ns)
+    case.notes.append(f"rst_ncr_n low from {ncr_ns:.3f} ns to {ncr_release_ns:.3f} ns with IQ_SWAP at 1, while "
+                      "bursts run on; the new plan is written from the first edge after it")
+
+    ncr_first_ns = first_mod_edge_ns(ncr_release_ns)
+    third = Traffic(case, rng)
+    start = case.tick_at(running_end_ns + 4000.0)
+    for tag in upper:
+        third.add(tag, start + rng.randrange(0, 30), 40, 255, "qpsk", plan_start=True,
+                  earliest_ns=ncr_first_ns + 100.0)
+    third.write_plan(ncr_first_ns, lead_ns=1e9)
+
+    # rst_core_n alone in the middle of these bursts
+    core_ns = case.tick_ns(start) + 8000.3
+    core_release_ns = core_ns + 300.0
+    for burst in third.bursts:
+        burst["send"]["stop_ns"] = core_ns - 200.0
+    third.send_symbols()
+    case.reset(core_ns, "core", 0)
+    case.reset(core_release_ns, "core", 1)
+    case.segment_start(core_release_ns)
+    case.notes.append(f"rst_core_n low from {core_ns:.3f} ns to {core_release_ns:.3f} ns with IQ_SWAP at 1; "
+                      "RANGE_RATE, RF_FREQ and NOMINAL_STEP are written again after it, the OUT_SHIFT register is "
+                      "not, so the next bursts leave unswapped at OUT_SHIFT 6")
+
+    core_first_ns = first_mod_edge_ns(core_release_ns)
+    case.config(core_first_ns, model.REG_RANGE_RATE, [0])
+    case.config(core_first_ns, model.REG_RF_FREQ, [0] * 16)
+    case.config(core_first_ns, model.REG_NOMINAL_STEP, [NOMINAL_STEP] * 16)
+    fourth = Traffic(case, rng)
+    start = case.tick_at(core_release_ns + 4000.0)
+    for tag in upper:
+        fourth.add(tag, start + rng.randrange(0, 30), 24, 255, "qpsk", plan_start=True,
+                   earliest_ns=core_first_ns + 100.0)
+    fourth.write_plan(core_first_ns + 50.0)
+    fourth.send_symbols()
+
+    # a second rst_core_n once they have ended, and IQ_SWAP set by the first beats after it
+    last_ns = case.tick_ns(max(fourth.end_tick(b) for b in fourth.bursts)) + 1000.3
+    last_release_ns = last_ns + 300.0
+    case.reset(last_ns, "core", 0)
+    case.reset(last_release_ns, "core", 1)
+    case.segment_start(last_release_ns)
+    last_first_ns = first_mod_edge_ns(last_release_ns)
+    load_registers(case, last_first_ns, out_shift=6 | 8)
+    case.notes.append(f"rst_core_n low from {last_ns:.3f} ns to {last_release_ns:.3f} ns; the first beats "
+                      f"after it, from {last_first_ns:.3f} ns, write 0xe to the OUT_SHIFT register")
+    fifth = Traffic(case, rng)
+    start = case.tick_at(last_release_ns + 4000.0)
+    for tag in upper:
+        fifth.add(tag, start + rng.randrange(0, 30), 24, 255, "qpsk", plan_start=True,
+                  earliest_ns=last_first_ns + 100.0)
+    fifth.write_plan(last_first_ns + 50.0)
+    fifth.send_symbols()
+
+    sent = sum(len(traffic.bursts) for traffic in (first, second, third, fourth, fifth)) - len(edge_slots)
+    case.expected_outcomes = {"sent": sent, "underflow": len(edge_slots)}
+    case.end_ns = case.tick_ns(max(fifth.end_tick(b) for b in fifth.bursts)) + 1500.0
+    return case
+
+
 CASES_IN_ORDER = (case_workload, case_latency, case_reset_mod, case_reset_core, case_reset_ncr, case_preload,
-                  case_errors, case_plan_reset, case_time_loss, case_config)
+                  case_errors, case_plan_reset, case_time_loss, case_config, case_iq_swap)
 
 
 def main():
