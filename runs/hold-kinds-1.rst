hold-kinds-1: routed hold margin by kind of path
=================================================

The top's detailed route and finish stages were run again from the global
route of ``release-2`` (commit 20cab87), with the routed hold margin set by
kind of path at 582ec35 (the implementation notes' section on the routed
hold margin). The group's layout and views are those of ``release-2``. The
detailed router ran on 4 threads, not on ``ROUTE_THREADS`` (8), so its
wires need not match what the flow builds.
Sign-off was run on the result with ``--only slack``, ``--only electrical``
and ``--only sdc,constrained,exceptions``, and the project's flat timing
and hold cell checks were read on it with the sign-off run's parasitics of
the top.

Before the repair the routed wires held hold at 0.068 ns at the fast
corner, the same as in ``release-2``. That is above the repair's new margin
of 50 ps, and the sub-band captures and group inputs held their larger ones
too, so the repair found no endpoint to mend. The repair's log gave setup
slack 0.651 ns, hold slack 0.068 ns and no pin at or over a limit on the
routed wires.

In ``release-2`` the same repair at 0.15 ns found 1,719 endpoints below the
margin and added 1,690 cells in five rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - hold-kinds-1
   * - hold cells added on the routed wires
     - 1,690
     - 0
   * - hold cells of the top (own check)
     - 2,825, 3.53%
     - 1,134, 1.67%
   * - components of the top's DEF
     - 279,269
     - 277,672
   * - layout hold, fast, after finish
     - +0.150 ns
     - +0.068 ns
   * - sign-off hold, fast, func / shift
     - +0.120 / +0.120 ns
     - +0.073 / +0.072 ns
   * - sign-off hold, slow, func / shift
     - +0.399 / +0.399 ns
     - +0.211 / +0.182 ns
   * - sign-off setup, func slow
     - +0.630 ns
     - +0.636 ns
   * - flat hold, fast, func / shift (own check)
     - +0.093 / +0.093 ns
     - +0.073 / +0.011 ns

The worst hold of each kind at the fast corner, in the layout on the
repair's extraction and in sign-off, both without the layout's additions:

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Layout (ns)
     - Sign-off (ns)
   * - scan links in the top
     - 0.068
     - 0.072
   * - scan links into groups
     - 20.338
     - 20.332
   * - scan ports
     - 0.158
     - 0.246
   * - sub-band captures
     - 0.237
     - 0.183
   * - group inputs
     - 0.379
     - 0.342
   * - plan memory pins
     - 0.090
     - 0.078
   * - other top endpoints
     - 0.108
     - 0.101
   * - output ports
     - 0.101
     - 0.198

The flat timing's worst hold in shift, 11 ps, is on the path from
``scan_in[4]`` to the scan input of ``u_predictor.g_carrier[0].rf_value[7]``,
where sign-off finds 72 ps. The flat check takes the port budget from the
mean clock arrival of every register, those inside the groups among them,
and sign-off from the top's own, so the two disagree on the ports' input
delay, which the table of kinds does not measure. The path passes, but it
is the thinnest of the layout.

The finish stage found no antenna violation. Not checked on this layout:
sign-off's DRC, LVS and antenna checks, the scan shift simulation,
equivalence and the rest of sign-off. The stages before global route were
not run again, and a later full build from synthesis reruns them, because
the top's settings file is an input of every stage of both levels.
