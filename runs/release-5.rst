release-5: make signoff from a clean clone, with the antenna decks
==================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
0e3a4df, with ``build/`` empty at the start: the release run of
``release-4`` with the ECO's decap-to-fill change (commit b986d5f) and the
two antenna steps added to the project's checks. It took 62 minutes 43
seconds (22:47:37 to 23:50:20 on 2026-12-22), 49.7 minutes of it for the
two lanes. For its first 20 minutes a whole sign-off run of the top in the
working tree (its ``drc`` step with the extra rules) shared the machine,
until it was stopped.

::

    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    FAIL  goals        6 of 7 items passed, 0 s
        fail power_mw: 187.28 (at most 178.6) [open: the aim of 178.6 mW ...]
    SIGNOFF FAIL sfb_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: lock, rebuilt
    pass make antenna-strict-cases
    FAILED make antenna-gds ANTENNA_GDS_THREADS=2
    signoff: 18 passed, 2 failed, 2979 s

Every other project step passed, as in ``release-4``: release 1.1's
checksums and the wrong case, ``checks-eco``, the scan flush of both
levels, four-state, the floorplan checks, the equivalence of both ECO
netlists and the wrong case, ``check-handoff`` and the wrong case,
``eco-rebuilds-nothing``, and the power breakdown of both levels (36.043
and 187.263 mW against sign-off's 36.043 and 187.277). Both record checks
passed (18 of 18), and the top's frozen check passed with the decap cell
turned into fill.

What it decided: ``make antenna-gds`` started two makes side by side, one
for each deck. Both brought the ECO's GDS up to date on the way, which
rewrites the stage stamps of release 1.1's layouts, and the strict deck's
make stopped when the other had already moved a stamp it was about to
move (``mv: cannot stat 'build/carrier_group/stamps/9_route.new'``). The
kit's deck ran and passed at both levels (group 560 s, top 1,403 s on two
threads). Commit b2c372f runs all four deck runs from one make, and run
``release-6`` repeats the release run.

The ECO's final DEF and netlist: the group's equal ``runs/release-4.md5``;
the top's differ from it by the one cell (DEF dd5e277e, netlist
5991bf19), and equal the working tree's build of the same commit.
