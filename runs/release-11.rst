release-11: release 2.2 signed off from a clean clone
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 9b56d32 in
``/var/cache``, with an empty home folder, from 04:32:08 to 05:47:40 on
2026-12-24 (75 min 32 s; the two lanes took 4,142 s after the layouts).
Both levels were built from the committed sources, and every one of the 31
steps passed::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt
    signoff: 31 passed, 0 failed, 4142 s

The lock check is not applicable outside the project's own checkout, and
the other levels' figures are the ones that ``runs/signoff.csv`` recorded
from the same layouts. The final DEF, netlist and merged GDS of both levels
have the checksums in ``runs/release-2.2.md5``, the same as the working
tree's build of runs ``relayout-2`` and ``drc-extra-1``. Its sign-off figures
equal the recording runs' but for the simulators' own seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_group
     - sfb_top
   * - Setup, hold (sign-off, worst of every mode and corner)
     - +0.728, +0.053 ns
     - +0.717, +0.070 ns
   * - Flat timing, func setup and hold (``check_flat_timing``, 73 passed)
     -
     - +0.717, +0.070 ns
   * - Insertion; skew across the groups (func, slow)
     - 2.046 ns
     - 3.312 ns; 0.300 ns
   * - Hold cells
     - 1.27%
     - 1.71%
   * - Power on the workload
     - 31.504 mW
     - 167.932 mW with the groups (breakdown 167.917 mW)
   * - Utilization at floorplan; die
     - 55.8%; 1,513.4 x 812.7 um
     - 79.2%; 2,123.0 x 3,405.8 um, height over width 1.604
   * - Mutants, all and control; coverage
     - 26 of 30, 14 of 20; 99.4%, 98.9%
     - 29 of 30, 17 of 20; 99.3%, 98.9%
   * - rtl check, compare points on random cycles
     - 541 of 13,905
     - 227 of 20,313

The project's steps:

* Scan flush: ``SCAN PASS: 8 chains, 4423 flops`` (group) and ``24177
  flops`` (top with its groups).
* Four-state reset simulation on the RTL and on both final netlists:
  ``XPROP PASS`` twice.
* The bench with the ``IQ_SWAP`` case on the RTL and on the final netlists
  (12 runs, 0 failed, each), the fixed bench (11 runs, 0 failed, each), the
  case's two wrong RTL copies failing it, and the case as the only one that
  sets ``IQ_SWAP`` (5 writes to 0x0001, 3 with bit 3 set).
* Skew simulation: all 11 cases at two seeds pass with late first-stage
  captures, ``iq_swap`` among them, and the bench fails with skew on every
  first stage.
* Equivalence of both final netlists with the RTL, and its wrong case.
* Gate enables: at least +2.769 ns setup and +0.337 ns hold over the
  group's 37 gates, +1.286 and +0.340 ns over the top's 83, in every mode.
* The hand-off SDC check and its two wrong copies, the GDS times and their
  wrong case, the buffer-removal guard and its wrong copy, the floorplan
  checks and their wrong settings, and a second make that ran no tool.
* Both antenna decks on both merged GDS files: 0 items (group 420 and
  357 s, top 1,241 and 1,080 s), and the three small cases as expected.

Not run in this run
-------------------

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran in run ``drc-extra-1`` on the same layouts.
