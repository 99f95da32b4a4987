ci-1: make ci in three lanes
============================

``make ci`` ran its nine steps one after another. The top's functional
checks alone took ten minutes, nearly all of it the mutants, while the
layout steps, which need none of their results, waited. The steps now run
in three lanes side by side and build every netlist and layout stage once.
Both versions were timed with ``.ci/run`` from a clean clone, with an empty
HOME and the build folder outside the clone: before at 7bc9270, which only
adds each step's seconds to the summary, and after at 6cca693. Later
commits to the Makefile change comments only.

Steps and what they need
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Needs
   * - ``top-function``, ``group-function``
     - the sources only
   * - ``group-flow``, ``group-equivalence``, ``group-early``
     - the group's synthesis and placement
   * - ``top-place``
     - the top's synthesis, and the routed group with its abstract and
       views, which every stage of the top reads
   * - ``top-early``
     - the placed top and the group's abstract and views
   * - ``floorplan``
     - both placed levels
   * - ``floorplan-wrong``
     - the placed group

The group's placement and the top's synthesis are built first, as steps of
their own kind (``build``) that are not counted. A build that fails marks
every step that needs it as failed and not run. The floorplan check on wrong
settings writes the same log as the group's own floorplan check, so the two
share a lane.

.. list-table::
   :header-rows: 1

   * - Lane
     - In order
   * - 1
     - ``top-function``
   * - 2
     - group placement (build), ``top-place``, ``top-early``
   * - 3
     - top synthesis (build), ``group-function``, ``group-flow``,
       ``floorplan-wrong``, ``group-equivalence``, ``group-early``,
       ``floorplan``

Every tool keeps its own thread count (4, and 8 for the group's detailed
route), so the layouts are those of a sequential run. The synthesized
netlists, the placed DEF of both levels, the group's final DEF, abstract and
slow view came out with the same checksums in both runs.

Every make call rewrites the stamps on its way to a target, even when
nothing changes, and two makes doing that at once could move a stamp and
start a stage again. Only the builds and ``top-place`` may do so. The steps
that read a placed level call make with the stamps through placement marked
as old (``-o``), so they compare the layouts by date and leave the stamps
alone. Each stage's "done" line appears once in the logs of the run.

Results
-------

Seconds per step. Before, ``group-flow`` included the group's synthesis and
placement, and ``top-place`` the top's synthesis.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - group placement (build)
     - in ``group-flow``
     - 86
   * - top synthesis (build)
     - in ``top-place``
     - 75
   * - ``top-function``
     - 598
     - 743
   * - ``group-function``
     - 3
     - 4
   * - ``group-flow``
     - 73
     - 10
   * - ``group-equivalence``
     - 44
     - 69
   * - ``group-early``
     - 48
     - 67
   * - ``top-place``
     - 299
     - 376
   * - ``top-early``
     - 74
     - 104
   * - ``floorplan``
     - 15
     - 20
   * - ``floorplan-wrong``
     - 6
     - 7
   * - ``make ci``
     - 1,160 (sum)
     - 744
   * - ``.ci/run``
     - 19 min 35 s
     - 12 min 37 s
   * - CPU time (user)
     - 51 min 34 s
     - 52 min 43 s
   * - Load average, 1 minute, every 30 s
     - 4.5 to 14.1, mean 9.7
     - 10.7 to 24.3, mean 17.4

The machine is shared, and other work kept it busier during the second run,
so every step took longer there than alone. The CPU time is nearly the same,
so no work was added. The run's end::

    step   top-function       pass      743
    ...
    step   top-place          pass      376
    step   top-early          pass      104
    ci: 744 s
    9 passed, 0 failed

Lane 1 sets the time. Lane 2 finished after 566 s and lane 3 after 482 s,
most of that waiting for the placed top. The mutants run on 4 jobs as
before, so CI now takes about as long as the top's functional checks under
the load of the moment, between 10 and 13 minutes in these two runs.

A failing step was tried once with the step commands replaced on the command
line. With ``group-equivalence`` set to ``false`` and every other step to
``true``, the summary gave ``8 passed, 1 failed`` and ``make ci`` exited
with 2. With the group's placement set to fail, the seven steps that need it
were listed as ``not run: it needs group-placed`` and counted as failed.

Not checked
-----------

* The lock check is not applicable in a clone outside the project's home,
  in both runs.
* The mutants' verdicts were the same in both runs (survivors 5, 93 and 95,
  mutants 8 and 30 set aside). A mutant still undecided after about a minute
  counts as a survivor, so a heavily loaded machine could turn one into a
  survivor, as it could before.
* Only one run of each version was timed, so the spread from the machine's
  load is not known.
