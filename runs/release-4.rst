release-4: make signoff from a clean clone, release 1.2 (ECO eco1)
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 7b03b36,
with ``build/`` empty at the start. One run rebuilt release 1.1's layouts of
both levels, ran the ECO ``eco1`` of the group and then of the top with
their views, ran the whole sign-off of both ECO configurations with
``--release`` (nothing may be pending), and beside them the project's own
checks. It took 41 minutes 43 seconds (19:27:40 to 20:09:23 on
2026-12-22): 13 minutes for the layouts and the ECO, 28 for the two lanes.
Beside it, the working tree ran sign-off slack checks, timing views and
timing reads of 3 or 4 threads each (run ``compare-1``, ``make
scan-en-capture``) on the machine's 15 cores.

::

    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: lock,
        rebuilt, levels, faults
    FAIL  goals        6 of 7 items passed, 0 s
        fail power_mw: 187.28 (at most 178.6) [open: the aim of 178.6 mW
        (5% under release 1.1) is missed: ...]
    SIGNOFF FAIL sfb_top_eco1 (not signed off): 31 passed; failed: goals;
        not applicable: lock, rebuilt
    signoff: 17 passed, 1 failed, 1694 s

**Release 1.2 is not signed off.** The top's only failure is the power aim
of its ``[[goal]]``, which ``signoff/pending`` lists as open and which
``--release`` does not accept as pending. Every other check of the top
passed, slack, levels, frozen and record among them; the group passed all
30, goals and record among them. Both record checks compared 18 figures
with ``runs/signoff.csv`` (as renewed in run ``signoff-eco1-2``) and
passed. lock is not applicable in a clone outside the project's home; in
the working tree ``signoff lock`` passes.

Project checks, every one passed:

::

    pass make release-1.1-check          (final DEF and netlist of both levels equal to release-3's)
    pass make release-1.1-check-wrong    (a wrong checksum fails)
    pass make checks-eco                 (checks: 11 passed, 0 failed; flat timing 73 passed)
    pass make scan-sim-eco-group         SCAN PASS: 8 chains, 4403 flops
    pass make scan-sim-eco-top           SCAN PASS: 8 chains, 24095 flops
    pass make four-state, four-state-eco XPROP PASS, XPROP PASS
    pass make check-floorplan, check-floorplan-wrong
    pass make equivalence-final          group and top ECO netlists: EQUIVALENT
    pass make equivalence-final-wrong    the changed top: NOT-EQUIVALENT
    pass make check-handoff              check-handoff: 18 passed, 0 failed
    pass make check-handoff-wrong
    pass make eco-rebuilds-nothing       a second make of the ECO and its views ran no tool
    pass make power-breakdown (both levels)
        PASS total/carrier_group: 36.043 mW against sign-off's 36.043 mW
        PASS total/sfb_top with its groups: 187.263 mW against sign-off's 187.277 mW

``make handoff`` in the same clone afterwards gave both levels' folders, 24
files each (GDS, netlist, LEF, SPEF at three corners, Liberty of each mode
at each corner, SDC of each mode at each corner), in 4 seconds. An earlier
version of this record said 26; the folders of this clone, counted again
during run ``release-6``, hold 24.

The ECO's final DEF and netlist of both levels are in
``runs/release-4.md5``; the build in the working tree at e72a250 (the same
layout inputs) gave the same sums.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_group_eco1
     - sfb_top_eco1
   * - setup, slow (groups by their ECO views at the top)
     - +0.144 ns
     - +0.100 ns
   * - hold, fast
     - +0.070 ns
     - +0.050 ns
   * - minimum period of the group's clk_core view at the top
     - 7.094 ns
     - +0.048 ns slack against 7.142 ns
   * - power on the workload
     - 36.043 mW (release 1.1: 36.218)
     - 187.28 mW with the four groups (release 1.1: 187.996; aim 178.6)
   * - cells resized, removed, moved; nets rerouted
     - 1,012, 141, 0; 2,482
     - 414, 0, 0; 834
   * - cell area, wire length
     - 525,875 um2, 1,202,300 um
     - 719,290 um2, 2,661,500 um
   * - static drop
     - 0.046%
     - 0.073%
   * - frozen: ports, logic, clock tree, pins, pin order, outline
     - 0 changes each
     - 0 changes each

Sign-off's notes give what it left out or estimated, as in ``release-3``:
the top's rtl comparison leaves 227 of 20,307 compare points to 20,000
random cycles (the equivalence checker's proof of the top's ECO netlist in
``make equivalence-final`` covers them, with the groups as black boxes);
drc ran without the kit's extra rules and without density; lvs and drc
treat the groups and memories as black boxes; power leaves out glitches.

Not covered by this run: CI (run separately), ``make skew-sim`` and the
memory orientation DRC, which the ECO does not touch, and ``doc/images``,
which were not renewed since the ECO moves no cell.
