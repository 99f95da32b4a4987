ci-10: CI from a clean clone of 243dbb3
=======================================

``bash .ci/run`` in a clean clone of 243dbb3, with an empty HOME, passed 11
of 11 steps in 515 s of CI time (8 min 41 s of wall time, 05:48:25 to
05:57:06 on 2026-12-24), beside no other run. The bench copy with the
``IQ_SWAP`` case is now a build of its own, made once before the steps
that read it, and ``iq-swap-function`` runs the fixed bench on the RTL, the
case's two wrong RTL copies and the check that no other case sets the bit.
The top's functional checks, with the ``IQ_SWAP`` case among the bench's
runs, took the longest lane.

::

    build  bench-copy         pass        1
    step   top-function       pass      512
    step   iq-swap-function   pass       40
    ci: 515 s
    11 passed, 0 failed

Not run in CI: the commits after 243dbb3, which change the tools' notes,
documents, run records and the README only.
