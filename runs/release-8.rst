release-8: make signoff from a clean clone, release 2.0
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
233245c, with ``build/`` empty at the start and an empty HOME. It built
both levels of the gated netlist from synthesis to GDS, with every view of
the three modes at three corners, ran the whole sign-off of the group and
then of the top, each under the release bars with nothing pending, and the
project's checks on the same databases in a second lane. It took
56 minutes 42 seconds (06:09:29 to 07:06:11 on 2026-12-23), about 13 minutes of it for the
layouts and views. Beside it ran the end of two antenna deck runs on the
working tree's build (until 06:23) and, from 06:47 to 06:56, CI from
another clean clone (run ``ci-8``).

::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... die_area_um2=1.2239e+06 core_area_um2=1.2063e+06 cell_area_um2=5.0649e+05
        wire_length_um=1.1672e+06 power_mw=31.202 period_ns=7.142 setup_slack_ns=0.63457 hold_slack_ns=0.0705
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 32 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt
    figures: ... die_area_um2=7.1969e+06 core_area_um2=7.1324e+06 cell_area_um2=7.2876e+05
        wire_length_um=2.6828e+06 power_mw=167.36 period_ns=7.142 setup_slack_ns=0.65258 hold_slack_ns=0.060985
    signoff: 24 passed, 0 failed, 3039 s

**Release 2.0 is signed off.** Both levels passed every check in
``func``, ``shift`` and ``capture`` at the slow, typical and fast corners,
and the top's goals with them: the power of the top with its four groups,
167.36 mW against at most 178.6 mW, the die area and the composite rate.
``lock`` is not applicable in a clone outside the project's home; in the
working tree ``signoff lock`` passes. The record check compared each
level's figures with ``runs/signoff.csv`` as run ``closure-4`` renewed it,
and passed 18 of 18 at both levels.

Project checks, every one passed:

::

    pass make power-breakdown (group)    PASS total/carrier_group: 31.202 mW against sign-off's 31.202 mW
    pass make power-breakdown (top)      PASS total/sfb_top with its groups: 167.358 mW against sign-off's 167.365 mW
    pass make gate-enable-slacks         37 gates read in 3 modes; 83 gates read in 3 modes
    pass make gate-enable-slacks-wrong   the gate report stops without u_buffer.u_flush_gate.u_cell's slack
    pass make check-gds-times            378 and 598 library and structure records, all times zero
    pass make check-gds-times-wrong
    pass make eco-remove-guard, eco-remove-guard-wrong
    pass make checks-base                checks: 11 passed, 0 failed (flat timing, clocks, fanout trees,
                                         hold cells and views, each with its bad case)
    pass make scan-sim-group             SCAN PASS: 8 chains, 4403 flops
    pass make scan-sim-top               SCAN PASS: 8 chains, 24095 flops
    pass make four-state                 1500 samples checked, 0 unknown; XPROP PASS
    pass make four-state-final           the same on both final netlists
    pass make check-floorplan, check-floorplan-wrong
    pass make equivalence-final          EQUIVALENT at both levels (the top with its groups as black boxes)
    pass make equivalence-final-wrong    NOT-EQUIVALENT on the top with one gate changed
    pass make check-handoff              check-handoff: 18 passed, 0 failed
    pass make check-handoff-wrong
    pass make rebuilds-nothing           a second make of route-group abstract-group route-top views-top ran no tool
    pass make antenna-strict-cases       both decks judged all three cases as expected
    pass make antenna-gds                both decks on both merged GDS files:
        antenna_strict: PASS kit deck on .../carrier_group/final.gds: 0 items on 0 gates in 0 of 31 rules (491 s)
        antenna_strict: PASS kit deck on .../sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (1505 s)
        antenna_strict: PASS strict deck on .../carrier_group/final.gds: 0 items on 0 gates in 0 of 31 rules (420 s)
        antenna_strict: PASS strict deck on .../sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (1252 s)

Flat timing across both levels, every instance (``checks-base``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func
     - +0.652 ns
     - +0.070 ns
   * - shift
     - +13.569 ns
     - +0.070 ns
   * - capture
     - +13.569 ns
     - +0.070 ns

``make handoff`` gave 24 files a level (merged GDS, netlist, LEF, SPEF at
three corners, and a Liberty view and an SDC for each mode at each
corner).

Checksums
---------

``runs/release-2.0.md5`` holds the md5 sums of this run's final DEF,
netlist and merged GDS of both levels. The DEF and netlist of both levels
equal the working tree's build of run ``closure-4`` after commit f7c9c1b
turned the top's four decap cells into fill; the GDS differ, since that
build's merge still carried creation times.

::

    001328d3487628574b73396c1c68e19d  carrier_group/final.def
    eaebc0d5fe5612ef9eaa53f2da45edc9  carrier_group/final.v
    782703d85e5b985b10e0a1e6803d8b7b  carrier_group/final.gds
    180d87952fdd5456f16f568b41b8a22f  sfb_top/final.def
    1364814aadb2894efda4718539be9d0d  sfb_top/final.v
    8646b3bc7169e496fc785dad3e1ad589  sfb_top/final.gds

The sign-off figures equal those of ``closure-4`` to the last digit at
both levels. The commits after 233245c change only documents and run
records.

Not run
-------

The drc check ran without the kit's extra rules, which the release bars
leave out for over 10,000 cells; ``closure-4`` ran them on the same
layouts (the top's four decap cells aside) and passed. ``make
memory-orientation-drc``, whose inputs are unchanged since run
``memory-r90``, and ``make skew-sim`` (run ``gating-1``) are not part of
``make signoff``.
