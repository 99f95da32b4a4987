release-12: release 2.3 signed off from a clean clone
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 88629fe in
``/var/cache``, with an empty home folder, from 08:27:04 to 09:30:07 on
2026-12-24 (63 min 3 s; the two lanes took 3,505 s after the layouts).
CI ran beside its layouts for its first 8 minutes (run ``ci-11``). Both
levels were built from the committed sources, and every one of the 29
steps passed::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt
    signoff: 29 passed, 0 failed, 3505 s

The lock check is not applicable outside the project's own checkout, and
the record check compared with the figures that ``runs/signoff.csv`` took
from the working tree's runs on the same layouts. The final DEF, netlist and
merged GDS of both levels have the checksums in ``runs/release-2.3.md5``,
the same as the working tree's build of run ``relayout-3``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_group
     - sfb_top
   * - Setup, hold (sign-off, worst of every mode and corner)
     - +0.542, +0.073 ns
     - +0.674, +0.080 ns
   * - Flat timing, func setup and hold (``check_flat_timing``, 73 passed)
     -
     - +0.542, +0.079 ns
   * - Insertion; skew (func, slow)
     - 2.184 ns; 0.272 ns
     - 3.423 ns (3.670 in shift); 0.279 ns across the groups
   * - Gap between a group's clk_core and clk_mod pins
     -
     - 43 ps at most
   * - Hold cells
     - 1.27%
     - 1.30%
   * - Power on the workload
     - 31.022 mW
     - 165.867 mW with the groups (breakdown 165.861 mW)
   * - Static drop
     - 0.063%
     - 0.098%
   * - Utilization at floorplan, placed; die
     - 54.0%, 55.9%; 1,515.36 x 812.70 um
     - 78.7%, 79.3%; 2,124.96 x 3,405.78 um, height over width 1.603
   * - Cells placed, from synthesis
     - 24,671, 20,983
     - 33,109, 26,780
   * - Mutants, all and control; coverage
     - 26 of 30, 14 of 20; 99.4%, 98.9%
     - 29 of 30, 16 of 20; 99.0%, 98.7%
   * - rtl check, compare points on random cycles
     - 543 of 13,905
     - 225 of 20,394

The project's steps:

* Scan flush: ``SCAN PASS: 8 chains, 4423 flops`` (group) and ``24204
  flops`` (top with its groups).
* Four-state reset simulation on the RTL and on both final netlists:
  ``XPROP PASS`` twice.
* The bench with the ``IQ_SWAP`` case on the RTL and on the final netlists
  (13 runs, 0 failed, each), the fixed bench (12 runs, 0 failed, each),
  ``reset_mod_release`` among them, the case's two wrong RTL copies failing
  it, and the case as the only one that sets ``IQ_SWAP``.
* Skew simulation: all 12 cases at two seeds pass with late first-stage
  captures, and the bench fails with skew on every first stage.
* Equivalence of both final netlists with the RTL, and its wrong case.
* Gate enables: at least +1.671 ns setup and +0.348 ns hold over the
  group's 37 gates, +1.369 and +0.309 ns over the top's 83, in every mode.
* The hand-off SDC check and its two wrong copies, the GDS times and their
  wrong case, the floorplan checks and their wrong settings, and a second
  make that ran no tool.
* Both antenna decks on both merged GDS files: 0 items (group 375 and
  327 s, top 1,116 and 992 s), and the three small cases as expected.

The top's mutants keep one new survivor, control mutant 109 (``|late_recent``
stuck at 1 in the scheduler's skip logic). Sign-off ran it on the case
``reset_core`` alone, where it passes. The same change made in the RTL
fails ``reset_mod`` (1,467 of 5,318 samples wrong), ``iq_swap`` and
``reset_mod_release`` on the bench with the RTL (runs beside this one,
from the working tree). The top's sign-off takes no more bench
runs and the cases are locked, so no test was added for it.

Not run in this run
-------------------

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran in run ``drc-extra-2`` on the same layouts.
