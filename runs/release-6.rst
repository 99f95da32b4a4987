release-6: make signoff from a clean clone, release 1.2 with the antenna decks
=============================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
b2c372f, with ``build/`` empty at the start. Against ``release-4`` it adds
the ECO's decap-to-fill change (commit b986d5f) and two project steps:
``make antenna-strict-cases`` and ``make antenna-gds`` (the kit's KLayout
antenna deck and a stricter copy of it on both merged GDS files, run
``antenna-2``). It took 58 minutes 45 seconds (23:54:40 on 2026-12-22 to
00:53:25 on 2026-12-23), 45.6 minutes of it for the two lanes; nothing
else ran on the machine's 15 cores meanwhile.

::

    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  goals        6 of 7 items passed, 0 s
        fail power_mw: 187.28 (at most 178.6) [open: the aim of 178.6 mW (5% under release 1.1) is missed: ...]
    SIGNOFF FAIL sfb_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: lock, rebuilt
    signoff: 19 passed, 1 failed, 2738 s

**Release 1.2 is not signed off.** As in ``release-4``, the top's only
failure is the power aim of its ``[[goal]]``, which ``signoff/pending``
lists as open and ``--release`` does not accept as pending. Every other
check of the top passed (slack 66 items, frozen, levels, lvs, drc,
record 18 of 18 among them); the group passed all 30.

Project checks, every one passed:

::

    pass make release-1.1-check          (final DEF and netlist of both levels equal to release-3's)
    pass make release-1.1-check-wrong    (a wrong checksum fails)
    pass make checks-eco                 (checks: 11 passed, 0 failed; check_flat_timing: 73 passed)
    pass make scan-sim-eco-group         SCAN PASS: 8 chains, 4403 flops
    pass make scan-sim-eco-top           SCAN PASS: 8 chains, 24095 flops
    pass make four-state, four-state-eco XPROP PASS, XPROP PASS
    pass make check-floorplan, check-floorplan-wrong
    pass make equivalence-final          group and top ECO netlists: EQUIVALENT
    pass make equivalence-final-wrong    the changed top: NOT-EQUIVALENT
    pass make check-handoff              check-handoff: 18 passed, 0 failed
    pass make check-handoff-wrong
    pass make eco-rebuilds-nothing       a second make of the ECO and its views ran no tool
    pass make antenna-strict-cases       both decks judged all three cases as expected
    pass make antenna-gds                0 items in each of the four runs:
        kit deck, group 424 s; strict copy, group 382 s
        kit deck, top 1,252 s; strict copy, top 1,097 s (two threads each)
    pass make power-breakdown (both levels)
        PASS total/carrier_group: 36.043 mW against sign-off's 36.043 mW
        PASS total/sfb_top with its groups: 187.263 mW against sign-off's 187.277 mW

Sign-off's figures are those of ``release-4`` to the last digit: group
setup +0.144 ns, hold +0.070 ns, 36.043 mW, 1,012 cells resized, 141
removed, 0 moved, 2,482 nets rerouted, cell area 525,874.8 um2; top setup
+0.100 ns, hold +0.050 ns, 187.28 mW with its groups, 414 resized, 0
removed, 0 moved, 834 nets rerouted, cell area 719,291.7 um2, wire length
2,661,459 um. The decap cell and the fill cell in its place have the same
size, and sign-off counts neither as a changed cell.

``make handoff`` in the same clone afterwards gave both levels' folders, 24
files each, in 4 seconds; the top's netlist no longer holds the decap cell.

The ECO's final DEF and netlist of both levels are in
``runs/release-6.md5``. The group's equal ``release-4``'s; the top's differ
by the decap cell alone, and equal those of ``release-5`` and of the
working tree's build.

Not covered by this run: CI (run ``ci-6``), ``make skew-sim`` and the
memory orientation DRC, which the ECO does not touch, and ``doc/images``,
which were not renewed since the ECO moves no cell.
