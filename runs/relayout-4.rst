relayout-4: the top of release 2.4
==================================

The scheduler change of 582a1b1 touches the top alone, so only the top was
laid out again, from synthesis, with release 2.3's flow and constraints, in
the working tree's own build folder with 4 threads (``make route-top
views-top images``, 3 min 49 s). The group's synthesis and layout were not
run again: their inputs did not change, and the top read the group's
abstract and views as release 2.3 built them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (``release-12``)
     - This layout
   * - Cells from synthesis
     - 26,780
     - 26,733
   * - Flow's final timing, func slow setup; fast hold
     - not recorded here
     - +0.607 ns; +0.056 ns
   * - Sign-off setup (func, slow corner)
     - +0.674 ns
     - +0.519 ns, plan memory read into ``u_scheduler.head_entry[5]``
   * - Sign-off hold (fast corner, every mode)
     - +0.080 ns
     - +0.046 ns, ``u_scheduler.memory_wdata[35]`` into the plan memory's
       ``A_DIN[35]``
   * - Cell area; wire length
     - 722,699 um2; 2,703,226 um
     - 727,270 um2; 2,611,440 um
   * - Power, top with its groups
     - 165.867 mW
     - 164.968 mW
   * - Scan lockup latches
     - 17
     - 15
   * - Die
     - 2,124.96 x 3,405.78 um
     - the same

Sign-off's slack and electrical checks passed (``--only slack,electrical``,
70 s), and the router left no violation and no antenna. Setup moved by more
than 2% of the period, so the checks that give the recorded figures ran
with ``--record`` (slack, size, placement, routing, power, constrained,
exceptions; 3 min 48 s) and ``runs/signoff.csv`` was committed with them.
The four new registers moved the west band's chain boundaries again, and
the stitch needs two lockup latches fewer. The whole sign-off ran in the
release run ``release-13``.
