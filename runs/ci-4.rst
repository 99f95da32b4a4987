ci-4: make ci on the ECO work
=============================

``.ci/run`` from a clean clone of 76cd59f, with an empty HOME and the build
folder inside the clone, on 2026-12-22 (17:59 to 18:04). The lanes are
those of ``ci-1``; the capture mode's placement checks run inside the
group-early and top-early steps. The commit after it (4e5c687) changes
only the README.

::

    build  group-placed       pass       30
    build  top-synth          pass       27
    step   top-function       pass      316
    step   group-function     pass        1
    step   group-flow         pass        5
    step   group-equivalence  pass       28
    step   group-early        pass       34
    step   top-place          pass       72
    step   top-early          pass       42
    step   floorplan          pass        3
    step   floorplan-wrong    pass        3
    ci: 317 s
    9 passed, 0 failed

The same command on 018d14d passed 9 of 9 in 346 s earlier the same day.
