ci-8: make ci at the head of release 2.0
========================================

``.ci/run`` from a clean clone of 233245c, with an empty HOME (a new
temporary folder) and the build folder inside the clone, on 2026-12-23
(06:47 to 06:56), beside the last 20 minutes of run ``release-8``, whose
antenna decks then used about four threads. The lanes and steps are those
of ``ci-7``; the top's placement step now takes the group's capture views
with ``abstract-group``.

::

    build  group-placed       pass       33
    build  top-synth          pass       35
    step   top-function       pass      527
    step   group-function     pass        1
    step   group-flow         pass        5
    step   group-equivalence  pass       23
    step   group-early        pass       47
    step   top-place          pass      101
    step   top-early          pass       65
    step   floorplan          pass        5
    step   floorplan-wrong    pass        3
    step   antenna-cases      pass       16
    ci: 528 s
    10 passed, 0 failed

The top's functional checks, mutants among them, are the longest step, as
before; with the gated RTL and the release run beside it they took 527 s
where ``ci-7`` gave 399 s. The commits after 233245c change only documents
and run records.

At 98b2359 (documents, run records and tools notes only since 233245c),
from a clean clone in the same way and with nothing else running: 10 of 10
steps passed in 591 s (07:09 to 07:19), top-function 590 s the longest.
