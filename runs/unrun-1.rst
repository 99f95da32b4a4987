unrun-1: checks that the release run of release 1.2 left out
============================================================

Run ``release-6`` did not run the testbench with crossing skew or the
stricter antenna deck on release 1.1's merged GDS. Both were run at commit
cc865a4 in the working tree's build folder (release 1.1's databases as
``release-6`` rebuilt them, to ``runs/release-3.md5``).

Stricter antenna deck on release 1.1
------------------------------------

``scripts/antenna_strict.sh`` with the strict copy, three threads each, on
release 1.1's merged GDS of both levels (release 1.1's merge, with its
creation times):

::

    sh scripts/antenna_strict.sh build/carrier_group/final.gds carrier_group build/antenna/rel11/carrier_group strict 3
    antenna_strict: PASS strict deck on .../carrier_group/final.gds: 0 items on 0 gates in 0 of 31 rules (375 s)
    sh scripts/antenna_strict.sh build/sfb_top/final.gds sfb_top build/antenna/rel11/sfb_top strict 3
    antenna_strict: PASS strict deck on .../sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (1085 s)

With the kit's deck, release 1.1's top holds the two flagged gates of its
decap cell (run ``antenna-2``); the strict copy, which does not apply the
kit's diode limits (Ant.e, Ant.f), finds nothing at either level.

Crossing skew
-------------

::

    make skew-sim        20 of 20 runs bit-exact (ten cases at seeds 1 and 2),
                         from 659 to 4,076 late first-stage captures a run
    make skew-sim-bad    the bench fails with skew on every first stage, as it must

The RTL and the bench are those of every earlier run of these targets, so
the figures repeat the earlier ones; the ``test_mode`` case stays out, as
the README's open items say.

Not run
-------

``make memory-orientation-drc``: its inputs are the kit's memory layout
and deck, unchanged since run ``memory-r90``, and the ECO moves no memory.
