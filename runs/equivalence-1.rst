equivalence-1: the final netlists of both levels against their RTL
===================================================================

Release 1.2 needs the top's netlist proved equal to its RTL, where
sign-off's RTL check left 227 of the second stage's product points to
random cycles. The new targets ran on release 1.1's routed netlists,
which were not laid out again for this run, with the Makefile of commit
e3dcae3 and 4 threads:

::

    make equivalence-final-group
    make equivalence-final-top
    make equivalence-final-wrong
    make equivalence-final-top FINAL_EQUIVALENCE_BUDGET=10 \
        TOP_FINAL_EQUIVALENCE=build/equivalence_short
    make equivalence

Both levels were proved at the first try, and no point was left undecided,
so no constant was added to the job that CI already used (``scan_en`` at 0).
The top was proved with its groups as black boxes and its memory at its
pins, five boxes in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Compare points (outputs, register inputs, box pins)
     - Checker time
     - Target time
     - Verdict
   * - group, ``final.v``
     - 1,009 (41, 378, 590)
     - 45.8 s
     - 49 s
     - equivalent
   * - top, ``final.v``
     - 1,221 (30, 465, 726)
     - 110.4 s
     - 114 s
     - equivalent
   * - top with one AND made an OR
     - 1,221
     - 92.1 s
     - 97 s
     - not equivalent, as expected
   * - top with a 10 s budget
     - none decided
     - 10.0 s
     - 12 s
     - no answer, target failed
   * - group, ``6_place.v`` (CI)
     - 1,009
     - 52.9 s
     - 57 s
     - equivalent

The largest checker process took 1.2 GB. The register bits are 4,433 in the
group's RTL against 4,415 in its netlist, and 6,577 against 6,570 at the
top. The netlist's counts are its scan flops, latches and clock gates
(6,483, 14 and 73 at the top). The checker matches registers by behaviour
rather than one to one, so the counts need not agree.

The top's verdict names what it assumed: ``scan_en`` at 0, five boxes
compared at their pins, one instance of the netlist dropped and six cells
that only load a net let off. The dropped instance is the decap cell and the
six are the antenna diodes that the top's detailed route added. A run of
each level that stops at anything dropped or guessed without a reason
passed as well. The tools' notes quote the checker's lines, in their
section on equivalence.

Hints
-----

The job gives each level's synthesis stages as hints, as CI's job does. On
these netlists they decide nothing. A first pass guided by them gives up on
410 points at the top and 112 in the group, and the search then decides
every point by itself. Without the hints the same jobs passed in 24.1 s at
the top and 14.1 s in the group, a quarter of the time. They stay, so
that the final runs and CI's run make the same claim in the same way, at a
cost of under two minutes.

Checks of the check
-------------------

``make equivalence-final-wrong`` turned ``\u_second_stage._16682_`` from
``sg13g2_and2_2`` into ``sg13g2_or2_2``. The run ended with
a difference, at ``out_q[0]`` after 788 frames,
and named the changed cell as the suspect, so the target passed. With a
budget of 10 s the top's run gave no answer, and the target failed. Its
``points.txt`` gives the cause, the budget, and no point, since the budget
ended inside the guided pass. A run without hints that was stopped after
18 s named 8 of its 4,388 open points, which ``points.txt`` lists with
their registers (the first is bit 0 of ``u_predictor.high`` in the first
frame).

To see that the ECO's kind of change does not upset the proof, both targets
also ran on copies of the final netlists with every ``sg13g2_buf_2``,
``sg13g2_inv_1`` and ``sg13g2_nand2_1`` one size up and 260 buffers (top)
and 313 (group) taken out with their nets joined. Both passed, in 107.4 s
and 41.7 s. These copies were made by hand for this run and are not kept.

Not covered
-----------

* The scan chains and the scan outputs are not compared, and neither is any
  path with ``scan_en`` at 1. The scan flush simulation covers shift.
* Glitches on clocks and resets and the clock crossings are not judged.
  Sign-off checks the crossings.
* An undefined value of the RTL may take any value in the netlist.
* Inside the top's run the groups are boxes. Each group rests on the
  group's own proof, which covers the one ``carrier_group`` netlist that
  all four instances use.
* The checker names at most eight open points of a run, with the count of
  all, and none where the budget ends in the guided pass.
* The proofs of the ECO's netlists (``build/eco1``) are not part of this
  run, and ``make signoff`` was not run with the two new steps.
