release-7: make signoff from a clean clone, release 1.2 with reproducible GDS and the guarded buffer removal
==========================================================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
771ae83, with ``build/`` empty at the start. Against ``release-6`` it adds
the ECO's guarded buffer removal (commit 8be30a9), the ECO's merged GDS
without creation times (3f602d7), and six project steps: ``make
release-1.2-check`` and its wrong case (the ECO's final DEF, netlist and
merged GDS of both levels against ``runs/release-1.2.md5``, which run
``eco-gds-1`` wrote in the working tree's build), ``make check-gds-times``
and its wrong case, and ``make eco-remove-guard`` and its wrong case. It
took 58 minutes 43 seconds (01:53:44 to 02:52:27 on 2026-12-23), 47.3
minutes of it for the two lanes. Beside it ran, on four threads, two
flat timing checks of release 1.1 in the working tree (about two minutes,
run ``compare-2``).

::

    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  goals        6 of 7 items passed, 0 s
        fail power_mw: 187.28 (at most 178.6) [open: the aim of 178.6 mW (5% under release 1.1) is missed: ...]
    SIGNOFF FAIL sfb_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: lock, rebuilt
    signoff: 25 passed, 1 failed, 2837 s

**Release 1.2 is not signed off.** As in ``release-4`` to ``release-6``,
the top's only failure is the power aim of its ``[[goal]]``, which
``signoff/pending`` lists as open and ``--release`` does not accept as
pending. Every other check of the top passed (slack 66 of 66, frozen 6 of
6, levels, lvs 11 of 11, drc 3 of 3, record 18 of 18 among them); the
group passed all 30.

Project checks, every one passed:

::

    pass make release-1.1-check          (final DEF and netlist of both levels equal to release-3's)
    pass make release-1.1-check-wrong    (a wrong checksum fails)
    pass make release-1.2-check          eco1/{carrier_group,sfb_top}/final.{def,v,gds}: OK, six files
    pass make release-1.2-check-wrong    eco1/carrier_group/final.def: FAILED (as it must)
    pass make check-gds-times            both ECO GDS files: all times zero (377 and 595 records)
    pass make check-gds-times-wrong      release 1.1's group GDS carries times (as it must)
    pass make eco-remove-guard           eco_remove_guard: PASS 5 cases
    pass make eco-remove-guard-wrong     eco_remove_guard: FAIL 5 cases without the guard (as it must)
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
        kit deck, group 456 s; strict copy, group 421 s
        kit deck, top 1,420 s; strict copy, top 1,208 s (two threads each)
    pass make power-breakdown (both levels)
        PASS total/carrier_group: 36.043 mW against sign-off's 36.043 mW
        PASS total/sfb_top with its groups: 187.263 mW against sign-off's 187.277 mW

The clean clone's ECO gave the same bytes as the working tree's build for
all six files of ``runs/release-1.2.md5``, the merged GDS of both levels
included, so release 1.2's GDS is now identified by its checksum. The DEF
and netlist sums equal ``release-6``'s.

Sign-off's figures are those of ``release-6`` to the last digit: group
setup +0.144 ns, hold +0.070 ns, 36.043 mW, 1,012 cells resized, 141
removed, 0 moved, 2,482 nets rerouted, cell area 525,874.8 um2; top
setup +0.100 ns, hold +0.050 ns, 187.28 mW with its groups, 414 resized, 0
removed, 0 moved, 834 nets rerouted, cell area 719,291.7 um2,
wire length 2,661,459 um (``report.json`` of each run).

``make handoff`` in the same clone afterwards gave both levels' folders, 24
files each.

The commits after 771ae83 change the checks' own extraction (run
``compare-2``), which ``make signoff`` does not reach, and notes. ``make
checks-eco`` at bf99d59 in the same clone afterwards copied the ECO's own
extraction for both levels ("parasitics of the layout's sign-off
extraction") and passed as here (checks: 11 passed; check_flat_timing: 73
passed; 10 min 34 s).

Not covered by this run: CI (run ``ci-7``), ``make skew-sim`` (run
``unrun-1``) and the memory orientation DRC, which the ECO does not touch,
and ``doc/images``, which were not renewed since the ECO moves no cell.
