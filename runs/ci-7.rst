ci-7: make ci at the head of this round of release 1.2
=====================================================

``.ci/run`` from a clean clone of ad6cc50, with an empty HOME (a new
temporary folder) and the build folder inside the clone, on 2026-12-23
(02:55 to 03:02, after run ``release-7`` had ended). The lanes and steps
are those of ``ci-6``; no CI step runs the ECO, the GDS merge or the flat
timing check's extraction, which the commits since ``ci-6`` changed.

::

    build  group-placed       pass       38
    build  top-synth          pass       35
    step   top-function       pass      399
    step   group-function     pass        1
    step   group-flow         pass        5
    step   group-equivalence  pass       25
    step   group-early        pass       44
    step   top-place          pass       98
    step   top-early          pass       65
    step   floorplan          pass        5
    step   floorplan-wrong    pass        3
    step   antenna-cases      pass       18
    ci: 400 s
    10 passed, 0 failed

At 91b2b86 (README and run records only since ad6cc50), from a clean
clone in the same way: 10 of 10 steps passed in 343 s (top-function 343
s, the longest step).
