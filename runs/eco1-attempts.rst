eco1-attempts: three ways of recovering power by ECO on release 1.1
====================================================================

The ECO ``eco1`` (``make eco-group``, ``make eco-top``) starts from release
1.1's routed databases as make rebuilds them (final DEF and netlist equal
to ``runs/release-3.md5``). The ECO aims at the top with its four
groups at 178.6 mW or less, 5% under release 1.1's 188.0 mW. Run
``power-1`` had already put the reach of any ECO that keeps registers,
clock trees, memories and the other cells that the specification's ECO
rules hold at about 1.8 mW of the top's 9.4 mW of other standard cells
(groups included): registers and clock trees draw 144 mW. Three attempts
were made on the group, each from the same start; their settings and
results follow. Power figures marked "quick" come from a scratch session
that reads sign-off's parasitics and the workload's activity in the same
way as the power check, and are only good for comparing attempts against
the same session's 38.016 mW for the unchanged group; sign-off's power
check gave 36.218 mW for that same layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Moves and settings
     - Group result
     - Decision
   * - 1
     - sizing down only; setup margin 0.2 ns, hold 0.1 ns, edges at most
       0.3 ns
     - 1,236 cells resized, converged in the first check round; routed
       setup +0.044 ns; quick power 37.694 mW (-0.32 mW)
     - setup too thin after reroute, little saved
   * - 2 (kept, committed as ``flow/carrier_group_eco1.tcl``)
     - removal of the setup repair's rebuffer buffers in trials, then sizing
       down, largest area first; same margins; post-route check margin
       0.02 ns, restoring changes on paths under it or at pins over a limit
     - 1,067 resized and 154 removed after the checks' restorations,
       converged in the second round; routed setup +0.055 ns, hold
       +0.070 ns in every mode; quick power about 37.675 mW; sign-off's
       power check 36.026 mW against 36.218 mW
     - kept: every other target met
   * - 3
     - spend the slack: setup margin 0.05 ns and no bound on edges
     - 1,314 resized and 217 removed chosen; the first routed check found
       -1.099 ns, and after four rounds of restoring it was still at
       -0.009 ns
     - rejected: did not converge
   * - top (with attempt 2's settings, resizing only)
     - removal of the top's setup buffers was tried first: on the long
       wires between the groups it broke the slew limit by 0.43 ns and
       setup by 1.39 ns once routed, so the top is only sized down
     - 414 resized (423 chosen, 9 restored); routed setup +0.099 ns, hold
       +0.070 ns
     - kept

Two findings shaped attempt 2. The reroute after an ECO lost up to
0.33 ns on weak drivers whose wires the router lengthened, which is why
edges are bounded at 0.3 ns and the setup margin is 0.2 ns; and a check
margin of 0.1 ns found paths that held no change at all, so the post-route
check margin is 0.02 ns.

What limits the aim
-------------------

The cells that the ECO may change draw too little: 4 x 0.19 mW saved in
the groups and the top's own resizing give about 0.9 mW of the 9.4 mW
needed, which matches ``power-1``'s estimate that at most 1.8 mW is in
reach. Reaching 178.6 mW needs a change that the ECO's rules exclude:
clock gating of the registers that load on every cycle, a lower-power
register or clock tree, or a longer period. The power target is therefore
listed as pending in ``signoff/pending`` and in the README, with release
1.2's figure from its release run.

The log of attempt 2 as rebuilt in the release clone
----------------------------------------------------

``build/eco1/carrier_group/changes.tsv`` (one row a trial, with the
reason of each undone one), counted by move, result and first word of the
reason:

::

    1181 resize kept      217 remove kept
     156 resize undone edge      117 resize undone setup
      54 remove undone fanout      5 remove undone hold
       1 resize undone hold

The post-route check then restored 177 of the 1,398 kept changes in its
first round and found nothing in its second:

::

    eco: routed limit slacks: slew 0.299 capacitance 0.0236 fanout 0.0
    eco: check: 0 paths under 0.020 ns, 0 pins over a limit, 0 changes on them

The top's log: 423 resize kept, 555 undone by the edge bound and 37 by
setup; the check restored 9 in its first round and found nothing in its
second.

Later
-----

The kept attempt (the second) missed the top's minimum period at the
groups' clock pins by 20 ps in run ``signoff-eco1-1``. From commit e72a250
the group's post-route check keeps 0.12 ns of setup (0.02 ns of hold);
its check then restored 226 changes in the first round, 24 in the second
and none in the third, leaving 1,012 resized and 141 removed, at
36.043 mW a group and 187.28 mW for the top with its groups (runs
``signoff-eco1-2`` and ``release-4``).
