ci-12: CI from a clean clone of 34b4591
=======================================

``bash .ci/run`` in a clean clone of 34b4591, which holds the sources of
release 2.4's release run (f40e79c) and two later commits of run records
and implementation notes, with an empty HOME, passed 11 of 11 steps in
547 s of CI time (9 min 12 s of wall time, from about 17:19 on 2026-12-24). It
ran beside run ``drc-extra-3``. The top's functional checks took the
longest lane (543 s). Their sign-off bench has 12 runs without the cases
``reset_mod_release`` and ``reset_mod_decision``, which ran in
``iq-swap-function`` with the fixed bench on the RTL (``reset_mod_decision:
pass, 10 checks passed``).

::

    build  bench-copy         pass        2
    build  group-placed       pass       32
    build  top-synth          pass       32
    step   top-function       pass      543
    step   iq-swap-function   pass       59
    ci: 547 s
    11 passed, 0 failed

Not run in CI: the commits after 34b4591, which change documents, run
records and the README only.
