ci-3: make ci at the release 1.1 commit
=======================================

``.ci/run`` from a clean clone of 8a06692, the commit of run ``release-3``,
with an empty HOME and the build folder inside the clone, beside the
release run. The lanes are those of ``ci-1``. Since ``ci-2`` the top's
floorplan changed (plan memory turned R90, regions of 300 um), the group's
outline with it, and the floorplan checks bound the die area.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - group-placed (build)
     - pass
     - 89
   * - top-synth (build)
     - pass
     - 80
   * - top-function
     - pass
     - 567
   * - group-function
     - pass
     - 4
   * - group-flow
     - pass
     - 8
   * - group-equivalence
     - pass
     - 44
   * - group-early
     - pass
     - 51
   * - top-place
     - pass
     - 162
   * - top-early
     - pass
     - 61
   * - floorplan
     - pass
     - 8
   * - floorplan-wrong
     - pass
     - 6

::

    9 passed, 0 failed
    real    9m35.775s

The top's functional checks, most of them its mutants, take most of the
time in their own lane, as before.
