ci-2: make ci at the closure commit
===================================

``.ci/run`` from a clean clone of 20cab87, the commit of run ``release-2``,
with an empty HOME and the build folder outside the clone. The three lanes
of ``ci-1`` are unchanged; since ``ci-1`` the group's flow gained the fanout
trees and the Metal5 straps, and the top the shift views of the groups. An
earlier run at 21527f8 failed one step: the placed group's checks found the
supply pins of the new tree buffers open, which c895260 mends.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - group-placed (build)
     - pass
     - 68
   * - top-synth (build)
     - pass
     - 66
   * - top-function
     - pass
     - 593
   * - group-function
     - pass
     - 2
   * - group-flow
     - pass
     - 7
   * - group-equivalence
     - pass
     - 45
   * - group-early
     - pass
     - 46
   * - top-place
     - pass
     - 188
   * - top-early
     - pass
     - 74
   * - floorplan
     - pass
     - 9
   * - floorplan-wrong
     - pass
     - 6

::

    ci: 594 s
    9 passed, 0 failed
    real    10m0.218s

The run shared the machine with the layouts and the group's sign-off of
``release-2``, so its time is an upper figure for an idle machine. The top's
mutants (``top-function``) are the whole critical path, as in ``ci-1``.
