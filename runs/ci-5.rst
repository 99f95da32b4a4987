ci-5: make ci on release 1.2's records
======================================

``.ci/run`` from a clean clone of d830ea0, with an empty HOME and the build
folder inside the clone, on 2026-12-22 (20:31 to 20:39). The lanes are
those of ``ci-1``. The commits after it change only run records and the
README.

::

    build  group-placed       pass       35
    build  top-synth          pass       32
    step   top-function       pass      432
    step   group-function     pass        1
    step   group-flow         pass        5
    step   group-equivalence  pass       23
    step   group-early        pass       42
    step   top-place          pass       89
    step   top-early          pass       59
    step   floorplan          pass        4
    step   floorplan-wrong    pass        3
    ci: 433 s
    9 passed, 0 failed

The same command on f4dbed3 passed 9 of 9 in 420 s earlier the same
evening, beside a flat timing read of run ``compare-1``. The top's functional checks (its mutants
most of all) take most of the time, as in ``ci-4``.
