closure-4: release 2.0's layouts of the gated netlist
=====================================================

Both levels were built from the gated RTL (commits 9285cc8 and 0f2c881)
by the whole flow, from synthesis to GDS, in the working tree's build
folder, with release 1.1's settings, and then signed off whole with
``--record``. Each level's flow took a few minutes on 4 threads, with 6 to
8 for routing, and each sign-off run 19 (group) and 26 minutes (top) on 8.

Two things stopped the flow on the way, both at the top's scan stitch after
global placement. The group came out smaller (below), and the placer put the
core reset synchronizer's second stage, whose loads lie on both sides of
the column, in a channel between two groups; in a second try a second-stage
slot-cycle register sat over a group before legalization. The stitch
stopped on a flop inside the column. A blockage over the column during
global placement, soft and then hard, did not keep the flop out, so the
stitch now gives such a flop to the side of the nearer column edge
(commit 2e74c1a). Legalization then placed the synchronizer at x = 276 um,
west of the column (304.8 um).

Outlines
--------

The group's floorplan solved its core at 54.0% for the smaller cell area,
as the flow already does, and the top's column followed:

::

    floorplan: cells 461767 um2 (4403 flops as scan), macros 189447 um2, core 1505.3 x 801.4 um,
        utilization 54.0%, height over width 0.53
    floorplan: cells 645573 um2 (6483 flops as scan), macros 4966304 um2, core 2113.0 x 3375.5 um,
        utilization 78.7%, height over width 1.60

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``closure-3``)
     - closure-4
   * - group die
     - 1,534.56 x 816.48 um, 1,252,938 um2
     - 1,512.96 x 808.92 um, 1,223,864 um2
   * - top die
     - 2,144.16 x 3,420.90 um, 7,334,957 um2
     - 2,122.56 x 3,390.66 um, 7,196,879 um2
   * - synthesis cells, group and top
     - 22,675, 26,647
     - 20,681, 26,458
   * - cell area (sign-off), group and top
     - 530,523, 720,672 um2
     - 506,493, 728,761 um2

Timing in the flow and at sign-off
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Group
     - Top
   * - flow, after the tree (func setup, slow)
     - +0.715 ns
     - +0.197 ns
   * - flow, after global route
     - +0.708 ns
     - +0.677 ns
   * - flow, final (func setup, slow; hold, fast)
     - +0.665, +0.080 ns
     - +0.645, +0.073 ns
   * - sign-off setup, func slow (release 1.1)
     - +0.635 ns (+0.692)
     - +0.653 ns (+0.413)
   * - sign-off hold, fast (release 1.1)
     - +0.071 ns (+0.070)
     - +0.061 ns (+0.050)
   * - global route overflow, routed DRC
     - 0, 0
     - 0, 0

The top's worst setup path is in the second stage's products
(``product_branch[15]`` to ``g_product[15].low_value``), as in release 1.1,
with 0.24 ns more slack; the difference was not traced further.

::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=1.2239e+06 ... cell_area_um2=5.0649e+05 wire_length_um=1.1672e+06
        power_mw=31.202 ... setup_slack_ns=0.63457 hold_slack_ns=0.0705
    ERROR faults       0 of 2 items passed, 6 s
        error late_output: patch exited with 1: 1 out of 2 hunks FAILED
    SIGNOFF FAIL sfb_top (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, record
    figures: ... die_area_um2=7.1969e+06 ... cell_area_um2=7.2876e+05 wire_length_um=2.6828e+06
        power_mw=167.36 ... setup_slack_ns=0.65258 hold_slack_ns=0.060985

The top's one failure was its fault patches, which edit the output stage
that the gating change rewrote. They were written again for the new code
(commit d0efb23), and ``--only faults`` then passed 2 of 2 in 50 s. The
record check wrote 16 figures a level to ``runs/signoff.csv``.

Power
-----

``make power-breakdown`` on the two runs:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Group, 1.1
     - Group, closure-4
     - Top with groups, 1.1
     - Top with groups, closure-4
   * - clock network (trees, gates, other)
     - 7.034
     - 6.039
     - 36.984
     - 33.527
   * - registers and latches
     - 20.875
     - 17.328
     - 106.807
     - 91.918
   * - memories
     - 1.963
     - 1.956
     - 7.856
     - 7.831
   * - other logic and buffers
     - 6.346
     - 5.879
     - 36.349
     - 34.089
   * - total
     - 36.218
     - 31.202
     - 187.996
     - 167.365

The top with its groups draws 167.365 mW, 11.0% under release 1.1 and
11.2 mW under the aim of 178.6 mW. The estimate of run ``banks-1`` had
165.0 mW. The group saves 5.02 mW against the estimate's 5.52, as its
caveat on the register part foresaw.

Clocks and hold cells
---------------------

``make checks`` (13 of 13 steps, each bad case failing as it must) measured
every register, gated or not:

::

    PASS skew/func/clk_core/slow_1p08V_125C: 0.311 ns (at most 0.600), ... 4208 sinks
    PASS insertion/func/clk_core/slow_1p08V_125C: 2.259 ns (at most 2.700), ... 4208 sinks
    PASS skew/func/clk_core/groups/slow_1p08V_125C: 0.322 ns (at most 0.800), ... 16832 sinks
    PASS insertion/func/clk_core/slow_1p08V_125C: 3.731 ns (at most 4.600), ... 22636 sinks
    PASS insertion/shift/scan_clk/slow_1p08V_125C: 3.869 ns (at most 4.600), ... 24162 sinks
    PASS pins/func/u_group2/slow_1p08V_125C: clk_core 1.428, clk_mod 1.453, clk_mod later by 0.026 ns (budget 0.150 either way)
    PASS hold_share/carrier_group: 1.36% of 506389 um2 of standard cells (at most 8%)
    PASS hold_share/sfb_top: 1.75% of 728646 um2 of standard cells (at most 8%)
    check_flat_timing: 49 passed, 0 failed

Hold cells grew from 1.07% to 1.36% of the group's cell area and from
1.32% to 1.75% at the top. Most of the growth is on scan paths timed in
shift: at the top the scan links took 426 cells where release 1.1 had
177, and in the group the crossings timed in shift took 98 (60) and the
scan links 42 (13). The gated registers sit on their own branches of the
tree, so a scan link between two branches meets more skew at the fast
corner than one inside a branch.

Gate enables
------------

``scripts/gate_enable_slacks.py`` on both sign-off runs, worst slack at a
gate's enable over every gate:

.. list-table::
   :header-rows: 1

   * - Mode
     - Group (37 gates), setup / hold
     - Top (83 gates), setup / hold
   * - func
     - +2.197 / +0.362 ns
     - +1.186 / +0.284 ns
   * - shift
     - +3.214 / +0.362 ns
     - +2.960 / +0.286 ns
   * - capture
     - +3.214 / +0.362 ns
     - +2.960 / +0.286 ns

The group's worst enable is a carrier's ``remaining`` gate, whose enable
comes from the resampler's carry through the sequencer's decision; the
top's is the existing plan low word gate. No bank had to keep its feedback
mux.

Not run here
------------

The antenna decks on the merged GDS, the equivalence of the final
netlists, the hand-off and its SDC check were left to the release run.
