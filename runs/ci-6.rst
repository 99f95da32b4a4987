ci-6: make ci with the antenna cases
====================================

``.ci/run`` from a clean clone of a89dc39, with an empty HOME (a new
temporary folder) and the build folder inside the clone, on 2026-12-23
(00:57 to 01:04). The lanes are those of ``ci-1``, with the new step
``antenna-cases`` (``make antenna-strict-cases``) at the end of the layout
lane. The commits after it change only run records, the notes and the
README.

::

    build  group-placed       pass       47
    build  top-synth          pass       41
    step   top-function       pass      394
    step   group-function     pass        2
    step   group-flow         pass        5
    step   group-equivalence  pass       35
    step   group-early        pass       48
    step   top-place          pass      106
    step   top-early          pass       57
    step   floorplan          pass        5
    step   floorplan-wrong    pass        5
    step   antenna-cases      pass       16
    ci: 395 s
    10 passed, 0 failed

The antenna step's own lines:

::

    antenna_strict: FAIL kit deck on .../floating.gds: 7 items on 1 gates in 7 of 31 rules
    antenna_strict: FAIL strict deck on .../floating.gds: 7 items on 1 gates in 7 of 31 rules
    antenna_strict: PASS kit deck on .../high_driver.gds: 0 items on 0 gates in 0 of 31 rules
    antenna_strict: FAIL strict deck on .../high_driver.gds: 7 items on 1 gates in 7 of 31 rules
    antenna_strict: PASS kit deck on .../low_driver.gds: 0 items on 0 gates in 0 of 31 rules
    antenna_strict: PASS strict deck on .../low_driver.gds: 0 items on 0 gates in 0 of 31 rules
    antenna cases: both decks judged all three cases as expected

A first start of the same command was given only PATH, PDK_ROOT and
PYTHON_EXE besides the empty HOME. Every step that runs synthesis or the
layout tools failed within a second. The Makefile takes the platform's
folder from FLOW_HOME, which the machine's environment sets and that start
lacked; the failing steps' logs went with the clone, so this cause is
inferred, not read. It was stopped, and its clone removed, before this run, which kept
the machine's environment and emptied only HOME.

The same command from a clean clone of a0b313f (01:06 to 01:12) passed 10
of 10 steps in 391 s (top-function 390 s, antenna-cases 17 s). The commit
after it adds only this paragraph, the index row and the README's line.
