release-1: make signoff from a clean clone
==========================================

``make signoff`` in a fresh clone, with ``build/`` empty at the start. The
first attempt, at f2e4a40, built both levels to GDS and was stopped during
the group's sign-off run, when CI found the floorplan check's error that
6d1d2a8 fixes. The same clone was then brought to 6d1d2a8 and ``make
signoff`` run again: it kept the group's layout, whose inputs had not
changed, laid out the top again from global placement and ran every step.
The layouts equal those of the working build (same DEF and netlist
checksums). The second run took 1 hour 55 minutes.

::

    SIGNOFF PASS carrier_group: 28 passed; not applicable: lock, frozen,
        rebuilt, levels, goals, faults
    SIGNOFF FAIL sfb_top (not signed off): 30 passed; failed: record;
        not applicable: lock, frozen, rebuilt
    FAIL  record  fail power_mw: 184.85, recorded as 42.097 (within 0.842)
    FAIL hold/shift/fast_1p32V_m40C: WNS -0.007 ns, TNS -0.032 ns
    signoff: 6 passed, 2 failed

lock is not applicable in a clone outside the project's home, since the
locked limits are compared there only; in the working tree it passes.

The group's run gives the figures of ``signoff-group-2`` exactly. The top's
run passed drc (0), lvs, levels (the group's run above), rtl, equiv,
gatesim, crossings, structure, mutants (29 of 30, control 18 of 20),
coverage, slack (setup +0.585 ns, hold +0.078 ns), clocks, ir (0.088%) and
power. Its power now counts the four groups by their own runs, 184.9 mW in
all, where the ``--only`` run of ``route-top-3`` had counted the top's own
42.1 mW; the recorded figure was renewed with ``--only power --record``, and
no whole run has yet confirmed it.

The project's own checks: scan flush of both levels, four-state reset,
floorplan (and its wrong-settings case), clocks and hold cells pass. Flat
timing fails hold in shift at the fast corner by 7 ps, on ``u_group3``'s
read pointer into its ``clk_mod`` synchronizer. The trunk stage put the
group pins at 1.540 ns (``clk_core``) and 1.558 ns (``clk_mod``) on this
layout, against 1.597 and 1.558 ns on ``route-top-3``, which had passed
with +0.040 ns; the group keeps only a few ps of hold on that path alone.
Hold margin on the group's synchronizer inputs, or a trunk target that
keeps ``clk_mod`` no later than ``clk_core`` while the mod-to-core paths
keep theirs, would mend it. It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - route-top-3
     - release-1
   * - sign-off setup / hold
     - +0.608 / +0.093 ns
     - +0.585 / +0.078 ns
   * - flat setup, func slow
     - +0.527 ns
     - +0.585 ns
   * - flat hold, shift fast
     - +0.040 ns
     - -0.007 ns
   * - skew across the groups, clk_core / clk_mod
     - 0.36 / 0.25 ns
     - 0.37 / 0.28 ns
   * - insertion from a top pin, func / shift
     - 3.34 / 3.45 ns
     - 3.34 / 3.46 ns
   * - hold cells at the top
     - 1.83%
     - 1.39%

Top rerun
---------

With the renewed record committed (56e8790), the whole ``signoff run
signoff/sfb_top.toml -j 12`` was run again in the same clone, on the same
layout and the group's passing run above. It took 68 minutes, 61 of them
in the DRC deck.

::

    PASS  levels   1 of 1 items passed
    PASS  faults   2 of 2 items passed
    PASS  record   18 of 18 items passed
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt

Both levels thus have SIGNOFF PASS on this layout. The design is not
signed off, because the project's flat timing still misses hold by 7 ps.
