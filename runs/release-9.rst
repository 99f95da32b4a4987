release-9: release 2.1's release run, failed on the ECO top's bench copy
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 1aa16cc, with
an empty HOME, from 12:34 to 13:41 on 2026-12-23 (67 minutes). It built
release 2.0's layouts, whose final DEF, netlist and GDS of both levels have
the checksums of ``runs/release-2.0.md5``, then the ECO iq_swap, whose
files have those of ``runs/release-2.1.md5``, the same as the working tree's
(runs ``iq-swap-1`` and ``signoff-iq-1``).

::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/iq_swap/src/tb/sfb_tb.sv
    SIGNOFF FAIL sfb_top_iq_swap (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, faults, record; not applicable: lock, rebuilt
    signoff: 38 passed, 2 failed, 3661 s

The ECO's design file names the patched testbench copy, which ``make
signoff`` made only in its checks lane (``iq-swap-bench``), after the
top's sign-off had started. Every check that reads the bench failed, and
the power breakdown of the top, which reads that run, failed with it. The
other 22 checks of the top passed, among them slack, electrical, clocks,
frozen, equiv, rtl, routing, antenna, lvs and drc. All 36 project steps
passed: release 2.0's checksums, the ECO's timing, edits, scan flush,
four-state runs, both benches on the patched RTL and on the ECO's netlist,
the skew simulation, both equivalences and their wrong cases, the hand-off
and its SDC check, the group's unchanged hand-off, a second make that ran
no tool, the antenna decks on release 2.1's merged GDS, and the GDS times.

Fix: 8991ec2 makes the patched model and testbench copies with the ECO,
before the sign-off runs. In the same clone, pulled to 8991ec2 (its only
change), ``make iq-swap-model`` and then ``signoff run
signoff/sfb_top_iq_swap.toml -j 12 --release`` were run alone, from 15:03
to 15:17, on the layouts that ``release-9`` had built:

::

    PASS  goals        9 of 9 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS sfb_top_iq_swap: 32 passed; not applicable: lock, rebuilt

``lock`` was not applicable because the clone lies outside the folder that
holds the locked files, as in ``release-8``. So both levels of release 2.1
have SIGNOFF PASS under the release bars on the same build, and every
project check of ``release-9`` passed, but not within one ``make signoff``.
A whole release run at 8991ec2 was not made, and the top's power breakdown
was not run again.
