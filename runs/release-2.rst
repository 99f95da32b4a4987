release-2: make signoff from a clean clone, both levels held to the release bars
=================================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 20cab87,
with ``build/`` empty at the start. One run built both levels from
synthesis to GDS, ran the whole sign-off of the group and then of the top,
each with ``--release`` (nothing may be pending), and then the project's own
checks. It took 67 minutes (23:52 to 00:59), on a machine that also ran
one CI run beside it for ten minutes. The final DEF and netlist of both
levels have the checksums of the ``closure-1`` layouts; the GDS differ only
in their time stamps.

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
working tree it passes, and the group's run with ``--release`` there on the
same layout (``closure-1``) passed it too. The drc check notes that the
kit's extra rules were not run, since a release of over 10,000 cells leaves
them out, and that density was not checked; neither is a project setting.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Carrier group
     - Top
   * - setup, slow (sign-off, groups by their views at the top)
     - +0.469 ns
     - +0.630 ns
   * - hold, fast
     - +0.069 ns
     - +0.120 ns
   * - power on the workload
     - 35.9 mW
     - 186.4 mW with the four groups
   * - static drop
     - 0.55 mV (0.046%)
     - 1.28 mV (0.106%)
   * - mutants caught, all and control
     - 26 of 30, 15 of 20
     - 30 of 30, 18 of 20
   * - line and branch coverage
     - 99.4%, 98.9%
     - 99.2%, 98.9%
   * - die area (goal)
     - 1,264,250 um2 (1,265,000)
     - 9,467,646 um2 (9,470,000)
   * - placed cells
     - 26,875
     - 35,994 (114,802 with the groups' logic)
   * - drc, lvs, antennas, router
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The top's faults check passed both planted faults (the unreset output
valid and the late output), and its levels check read the group's run
above.

Project checks
--------------

Flat timing of the top with the four groups' netlists and the sign-off
parasitics passes in every mode and corner, and for every instance:

::

    PASS setup/func/slow_1p08V_125C: WNS 0.468 ns
    PASS hold/func/fast_1p32V_m40C: WNS 0.093 ns
    PASS setup/shift/slow_1p08V_125C: WNS 0.637 ns
    PASS hold/shift/fast_1p32V_m40C: WNS 0.093 ns
    PASS hold/shift/fast_1p32V_m40C/u_group3: worst 0.093 ns,
        u_group3/u_first_stage.g_multiplier[2].u_product.low[19]$_DFF_PN0_/Q to
        u_group3/u_first_stage.bank1[172]$_DFF_PN0_/SCD
    PASS hold/shift/fast_1p32V_m40C/top: worst 0.094 ns,
        scan_in[5] to u_config_decoder.cfg_data[30]$_DFF_PN0_/SCD

The clock check gives a largest gap of 6 ps between a group's ``clk_core``
and ``clk_mod`` pins (budget 100 ps), skew across the groups of 0.356 ns
(``clk_core``) and 0.400 ns (shift) against 0.8 ns, and insertion of
3.391 ns (3.507 ns in shift) against 4.6 ns; inside the group, skew
0.332 ns and insertion 1.852 ns. The fanout tree check passes at both
levels, hold cells take 1.10% of the group and 3.53% of the top against 8%,
and every timing view lies within 5.7 ps of flat timing (10 ps allowed).
Each check also failed on its wrong input, as it must. ``make handoff`` in
the same clone afterwards gave both levels' folders in 11 seconds.

Not covered by this run: ``make skew-sim`` (run from the working tree at
5732570, 20 of 20 runs bit-exact) and CI, which ran separately.
