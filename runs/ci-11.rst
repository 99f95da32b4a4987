ci-11: CI from a clean clone of 88629fe
=======================================

``bash .ci/run`` in a clean clone of 88629fe, the commit of release 2.3's
release run, with an empty HOME, passed 11 of 11 steps in 474 s of CI time
(478 s of wall time, from 08:28 on 2026-12-24). It ran beside the layouts
of the release run ``release-12``, which used 4 threads then. The top's
functional checks took the longest lane. Their sign-off bench has 12 runs
without the case ``reset_mod_release``, which ran in ``iq-swap-function``
with the fixed bench on the RTL (``reset_mod_release: pass, 9 checks
passed``).

::

    build  bench-copy         pass        2
    build  group-placed       pass       29
    build  top-synth          pass       28
    step   top-function       pass      471
    step   iq-swap-function   pass       44
    ci: 474 s
    11 passed, 0 failed

Not run in CI: the commits after 88629fe, which change documents, run
records and the README only.
