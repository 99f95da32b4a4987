release-3: make signoff from a clean clone, release 1.1
========================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 8a06692,
with ``build/`` empty at the start. One run built both levels from
synthesis to GDS, ran the whole sign-off of the group and then of the top,
each with ``--release`` (nothing may be pending), and then the project's own
checks. It took 61 minutes (04:36 to 05:37), on a machine that also ran one
CI run beside it for ten minutes. The final DEF and netlist of both levels
have the checksums of the ``closure-3`` layouts (top DEF eed47984, netlist
a79e50ab; group DEF 0e05aa3c).

::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: lock, frozen,
        rebuilt, levels, faults
    SIGNOFF PASS sfb_top: 31 passed; not applicable: lock, frozen, rebuilt
    checks: 11 passed, 0 failed
    SCAN PASS: 8 chains, 4403 flops
    SCAN PASS: 8 chains, 24095 flops
    XPROP PASS
    signoff: 8 passed, 0 failed

lock is not applicable in a clone outside the project's home; in the
working tree ``signoff lock`` passes (36 locked files, the testbench and its
cases among them). The top's record check compared the run's figures with
``runs/signoff.csv`` as renewed on ``closure-3`` and passed all 18.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Carrier group
     - Top
   * - setup, slow (sign-off, groups by their views at the top)
     - +0.692 ns
     - +0.413 ns
   * - hold, fast
     - +0.070 ns
     - +0.050 ns
   * - power on the workload
     - 36.2 mW
     - 188.0 mW with the four groups
   * - static drop
     - 0.55 mV (0.046%)
     - 0.87 mV (0.073%)
   * - mutants caught, all and control
     - 26 of 30, 15 of 20
     - 30 of 30, 18 of 20
   * - line and branch coverage
     - 99.4%, 98.9%
     - 99.2%, 98.9%
   * - die area (goal)
     - 1,252,938 um2 (1,265,000)
     - 7,334,957 um2 (9,470,000; the floorplan check's bound 7,574,000)
   * - cell area, wire length
     - 530,520 um2, 1,203,100 um
     - 720,670 um2, 2,662,100 um
   * - drc, lvs, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

Sign-off's notes give what it left out or estimated:

::

    note: not a full proof: 547 of 13845 compare points rest on 20000
        random cycles (u_first_stage.g_multiplier[0].pre_add_q[10], ...)
    note: not a full proof: 227 of 20307 compare points rest on 20000
        random cycles (u_second_stage.g_product[0].low_value[12], ...)
    note: the kit's extra rules were not run: this is a release of over
        10,000 cells
    note: density was not checked
    note: black boxes, not checked inside: carrier_group (passed in
        build/signoff/carrier_group/report.json)
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist
        (the kit's)

The first note is the group's, the second the top's. The drc and lvs notes
are the top's; the group's name its two memories. The top's plan memory
turned R90 was checked with the kit's deck on its own in run
``memory-r90``, and the group's drc with the extra rules passed in run
``closure-3``.

Project checks
--------------

Flat timing of the top with the four groups' netlists and the sign-off
parasitics passes in every mode and corner, and for every instance:

::

    PASS setup/func/slow_1p08V_125C: WNS 0.412 ns, ... u_second_stage.
        product_branch[13][1]$_DFF_PN0_/Q to u_second_stage.g_product[13].
        low_value[25]$_DFF_PN0_/D
    PASS hold/func/fast_1p32V_m40C: WNS 0.077 ns, ... u_second_stage.
        g_line[0].entry[3][6]$_DFF_PN0_/Q to u_second_stage.g_line[1].
        entry[4][6]$_DFF_PN0_/SCD
    PASS hold/shift/fast_1p32V_m40C: WNS 0.077 ns
    check_flat_timing: 49 passed, 0 failed

The clock check gives a largest gap of 13 ps between a group's
``clk_core`` and ``clk_mod`` pins (budget 150 ps), skew across the groups
of 0.356 ns (``clk_core``) and 0.366 ns (shift) against 0.8 ns, and
insertion of 3.624 ns (3.737 ns in shift) against 4.6 ns; inside the
group, skew 0.332 ns and insertion 1.738 ns. The fanout tree check passes
at both levels, hold cells take 1.07% of the group and 1.32% of the top
against 8%, and every timing view lies within 10 ps of flat timing. The
floorplan checks give the group's die as 1,252,938 um2 (at most 1,265,000)
and the top's as 7,334,957 um2 (at most 7,574,000), 1.595 times as tall as
wide, with channels of 26.46 um. Each check also failed on its wrong input,
as it must. ``make handoff`` in the same clone afterwards gave both levels'
folders, 14 files each, in 10 seconds.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.0)
     - release-3 (1.1)
   * - top die area
     - 9,467,646 um2
     - 7,334,957 um2
   * - top setup, flat setup
     - +0.630, +0.468 ns
     - +0.413, +0.412 ns
   * - top hold, flat hold
     - +0.120, +0.093 ns
     - +0.050, +0.077 ns
   * - hold cells, group and top
     - 1.10%, 3.53%
     - 1.07%, 1.32%
   * - power, top with groups
     - 186.4 mW
     - 188.0 mW
   * - static drop at the top
     - 0.106%
     - 0.073%

Not covered by this run: ``make skew-sim`` and the memory orientation DRC,
which the layout does not change, and CI, which ran separately (9 of 9
steps passed at 8a06692 in 9 minutes 36 seconds).
