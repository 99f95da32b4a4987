ci-9: CI from a clean clone of bc4dbee
======================================

``bash .ci/run`` in a clean clone of bc4dbee, with an empty HOME, passed 11
of 11 steps in 412 s of CI time (6 min 56 s of wall time), beside no other
run. The new step ``iq-swap-function`` (the patched bench on the patched
RTL and its wrong case) took 41 s in the third lane.

::

    step   iq-swap-function   pass       41
    ci: 412 s
    11 passed, 0 failed

Not run in CI: the commits after bc4dbee, which change notes, records, the
ECO's targets of ``make signoff`` and the README.
