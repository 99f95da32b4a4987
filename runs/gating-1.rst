gating-1: the gated RTL against the locked testbench
=====================================================

The clock-gating change of the RTL (commits 9285cc8 and 0f2c881) was run
through the functional checks before any layout: the testbench's eleven
cases, coverage and mutants of both levels through sign-off, the four-state
reset simulation, the testbench with crossing skew, and the scan flush of
both levels on the first layouts of the new netlist. The testbench and its
cases are locked and were not changed.

Testbench
---------

::

    signoff run signoff/sfb_top.toml --only design,bench -j 4 --out build/signoff/rtl_bench
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 23 s
    figures: bench_composite_msps=70.008 bench_cycles=17808 bench_latency_cycles=42

Every case is bit-exact against the model, the fixed latency stays 42
cycles for all 16 tags, and the composite rate is 70.008 MS/s, as in
release 1.1. The reset-alone cases (``reset_core``, ``reset_mod``,
``reset_ncr``) with their accesses in the first cycle after each reset, and
``preload``, which fills a carrier to its limit, pass unchanged (review
rows G1 and G3).

Coverage and mutants
--------------------

Both levels at 9285cc8, before the scheduler's pointers were gated. The
sign-off runs of ``closure-4`` (at 0f2c881) drew the same mutants and gave
the same survivors at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Group
     - Top
     - Release 1.1 (group, top)
   * - lines, branches
     - passed (through the top)
     - 99.27%, 98.91%
     - 99.4% and 98.9%, 99.2% and 98.9%
   * - mutants caught, all
     - 26 of 30
     - 29 of 30
     - 26 of 30, 30 of 30
   * - mutants caught, control
     - 14 of 20
     - 17 of 20
     - 15 of 20, 18 of 20

Both pass the locked bars (26 of 30 and 14 of 20), the group at the bar.
The draw follows each expression's text, so it moved with the new code.
Three survivors sit in the new enables, and each changes nothing that a
port can show:

* group 94: ``slot_cycle == 3'd2`` stuck at 0 in the enable of
  ``u_mixer.u_gain_gate``. The gain register loads the same carrier's gain
  in slot cycle 6 and again in slot cycle 2 of the next slot, and that gain
  can only change in its own decision cycle, so the second load repeats the
  first. This is release 1.1's own load condition, which the gate keeps.
* top 98: ``!rst_n`` inverted in the enable of
  ``u_first_stage.u_pair_gate``. The gate then opens in every cycle, and
  the band pair loads ``band_i`` and ``band_q`` again in cycles where they
  have not changed.
* top 15: bit 1 of ``u_group0.u_resampler.slot_step`` stuck at 0. It
  moves a burst's start phase (``start_delay`` times ``slot_step`` over 32)
  by at most 2 in 2^24 of a symbol, below the 2^9 steps of the
  interpolation weight, so it shows only where the phase lies next to a
  weight step, which no case of the locked testbench meets. No case catches it, in
  release 1.1 either, where it was not drawn.
* The other survivors are in the clear handshake, the frame counter, the
  sequencer's release decision, the resampler's delay line reset and the
  time crossing, as in release 1.1 (review rows M1 to M7).

The testbench is locked, so none of them gets a new test there, and the
design was not changed for them. The README lists them.

Four-state, crossing skew, scan
-------------------------------

::

    make four-state      1500 samples checked, 0 unknown; XPROP PASS (again at 0f2c881)
    make skew-sim        20 of 20 runs bit-exact (ten cases at seeds 1 and 2),
                         from 659 to 4,076 late first-stage captures a run
    make skew-sim-bad    the bench fails with skew on every first stage, as it must
    make scan-sim-group  SCAN PASS: 8 chains, 4403 flops
    make scan-sim-top    SCAN PASS: 8 chains, 24095 flops

The scan flush ran on the layouts of run ``closure-4``. In shift every
gate is open through ``scan_en``, and every gated register stays on its
chain: the register counts are those of release 1.1.
