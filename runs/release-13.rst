release-13: release 2.4 signed off from a clean clone
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of f40e79c in
``/var/cache``, with an empty home folder, from 16:10:38 to 17:17:48 on
2026-12-24 (67 min 10 s; the two lanes took 3,744 s after the layouts).
Both levels were built from the committed sources, and every one of the 29
steps passed::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt
    signoff: 29 passed, 0 failed, 3744 s

The final DEF, netlist and merged GDS of both levels have the checksums in
``runs/release-2.4.md5``: the group's are release 2.3's, and the top's
those of the working tree's build of run ``relayout-4``. The record check
compared with the figures that ``runs/signoff.csv`` took from that build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_group
     - sfb_top
   * - Setup, hold (sign-off, worst of every mode and corner)
     - +0.542, +0.073 ns
     - +0.519, +0.046 ns
   * - Flat timing, func setup and hold (``check_flat_timing``, 73 passed)
     -
     - +0.518, +0.046 ns
   * - Insertion; skew (func, slow)
     - 2.184 ns; 0.272 ns
     - 3.565 ns (3.681 in shift); 0.275 ns across the groups
   * - Gap between a group's clk_core and clk_mod pins
     -
     - 40 ps at most
   * - Hold cells
     - 1.27%
     - 1.25%
   * - Power on the workload
     - 31.022 mW
     - 164.968 mW with the groups (breakdown 164.962 mW)
   * - Static drop
     - 0.063%
     - 0.083%
   * - Die
     - 1,515.36 x 812.70 um
     - 2,124.96 x 3,405.78 um
   * - Cells placed, from synthesis; registers
     - 24,671, 20,983; 4,423
     - 32,884, 26,733; 6,516
   * - Mutants, all and control; coverage
     - 26 of 30, 14 of 20; 99.4%, 98.9%
     - 29 of 30, 17 of 20; 98.8%, 98.5%
   * - rtl check, compare points on random cycles
     - 543 of 13,905
     - 226 of 20,406

The project's steps:

* Scan flush: ``SCAN PASS: 8 chains, 4423 flops`` (group) and ``24208
  flops`` (top with its groups).
* Four-state reset simulation on the RTL and on both final netlists:
  ``XPROP PASS`` twice.
* The bench with the ``IQ_SWAP`` case on the RTL and on the final netlists
  (14 runs, 0 failed, each) and the fixed bench (13 runs, 0 failed, each),
  ``reset_mod_release`` and ``reset_mod_decision`` among them; the case's
  two wrong RTL copies failing it, and the case as the only one that sets
  ``IQ_SWAP``.
* Skew simulation: the 12 cases other than ``test_mode`` and
  ``reset_mod_decision`` pass at two seeds with late first-stage captures,
  and the bench fails with skew on every first stage.
* Equivalence of both final netlists with the RTL, and its wrong case.
* Gate enables: at least +1.671 ns setup and +0.348 ns hold over the
  group's 37 gates, +1.087 and +0.333 ns over the top's 83, in every mode.
* The hand-off SDC check and its two wrong copies, the GDS times and their
  wrong case, the floorplan checks and their wrong settings, and a second
  make that ran no tool.
* Both antenna decks on both merged GDS files: 0 items (group 391 and
  341 s, top 1,121 and 1,052 s), and the three small cases as expected.

The group's sign-off now runs 12 bench runs, ``reset_mod_decision`` the
new one, and its figures are those of release 2.3. The top's mutants are a
new draw, as its RTL changed: survivors 15 (all) and 93, 96 and 98
(control), all release 2.0's.

Not run in this run
-------------------

The kit's extra DRC rules, which the release bars leave out above 10,000
cells, ran on the top's final layout in run ``drc-extra-3``; the group's
layout is the one that run ``drc-extra-2`` passed.
