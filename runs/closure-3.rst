closure-3: release 1.1 candidate with the 150 ps clock pin budget
=================================================================

Both levels laid out from synthesis at commit 579bbe3, which raised the
group's clock pin budget from 100 to 150 ps after ``closure-2``. The group
was laid out again with the new budget, and the top with the new group's
abstract and views. The outline, the pins and the supply straps are those
of ``closure-2``. The project's own checks ran on the finished layouts of
both levels, with parasitics that the checks extracted themselves:

::

    make area-account
    make THREADS=4 check-flat-timing check-clocks check-fanout-trees \
        check-hold-buffers check-views

The top's abstract and timing views were written for the views check from
the finished top. Nothing else was laid out again.

Layout tool
-----------

The slacks are the layout tool's own, from each level's final timing with
its own extraction (ns).

.. list-table::
   :header-rows: 1

   * - Scene
     - Group setup
     - Group hold
     - Top setup
     - Top hold
   * - func, slow
     - +0.765
     - +0.180
     - +0.399
     - +0.212
   * - func, fast
     - +1.470
     - +0.088
     - +2.590
     - +0.082
   * - shift, slow
     - +4.422
     - +0.180
     - +2.560
     - +0.073
   * - shift, fast
     - +6.024
     - +0.086
     - +5.168
     - +0.060

The router left no violation at either level, and the finish stage's
antenna check found none. The detailed route of the top added 6 antenna
diodes. The abstract check found every signal pin in agreement with the
layout (176 pins of the group, 93 of the top).

Project checks
--------------

Every check passed at both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Main figure
     - closure-2
   * - flat timing (top with its groups)
     - 49 passed
     - setup +0.316 ns (func, slow), hold +0.078 ns (fast, both modes)
     - hold +0.069 ns (shift, fast)
   * - clocks, group
     - 9 passed
     - mean arrivals 1.716 and 1.706 ns (slow)
     - 1.71 and 1.67 ns
   * - clocks, top
     - 38 passed
     - pin gap 13 ps at most (``u_group3``, ``clk_mod`` ahead)
     - 114 ps, 4 items failed
   * - fanout trees, group and top
     - 9 and 11 passed
     - ``scan_en`` at the group pins 2.74 to 3.20 ns (slow)
     - 2.50 to 3.20 ns
   * - hold cells, group and top
     - 2 and 2 passed
     - 1.07% and 1.32%
     - 1.07% and 1.91%
   * - views, group and top
     - 18 and 18 passed
     - -3.0 and -4.8 ps at most
     - -2.9 and -6.7 ps
   * - standard cells, group and top (area account)
     -
     - 27,558 and 32,989
     - 26,595 and 33,673

The pin gaps at the slow corner, with ``clk_mod`` later than ``clk_core``
where positive:

::

    PASS pins/func/u_group1/slow_1p08V_125C: clk_core 1.865, clk_mod 1.872, clk_mod later by 0.006 ns (budget 0.150 either way)
    PASS pins/func/u_group3/slow_1p08V_125C: clk_core 1.882, clk_mod 1.869, clk_mod later by -0.013 ns (budget 0.150 either way)
    PASS pins/shift/u_group1/slow_1p08V_125C: clk_core 1.978, clk_mod 1.989, clk_mod later by 0.011 ns (budget 0.150 either way)

The trunk stage had the two sets of pins 17 ps apart on its estimate
(``clk_core`` at 1.937 ns, ``clk_mod`` at 1.954 ns), so routing moved the
gap by up to 30 ps on this layout, against 86 ps on ``closure-2``. The gap
would have passed the old budget of 100 ps too.

Changes against closure-2
-------------------------

* The top's hold cells fell from 1,333 to 790 (1.91% to 1.32%), mostly on
  scan links (651 to 177 cells). The cause was not traced.
* The group's setup repair after the clock tree added 2,344 cells, against
  855 on ``closure-2`` and 936 in release 1.0. It met the failing
  endpoints after two steps and then rebuilt 898 cones of logic with no
  further gain in slack. The group grew to 530,419 um2 of cells, 7,095 um2
  more than in release 1.0, and its setup slack at the slow corner is
  +0.765 ns.
* The group's hold cells on the crossings timed in shift went from 63 to
  60 under the larger budget.
* The top's stitch handed no first stage to another band, where
  ``closure-2`` moved one.

Not checked here
----------------

Of the checks' bad cases, only two were run on this layout. The top's
clock check on the tight limits failed (3 passed, 35 failed), among them
every pin gap, and the views check failed the group's slow views copied
under the other corners' names (14 passed, 4 failed), both as they must.
The other bad cases, the scan flush and four-state simulations, the
floorplan checks and the power and static drop figures were not run on
this layout as part of this record; the release run ``release-3`` ran them
on the same layouts.

Sign-off
--------

The group's whole sign-off ran on this layout with ``--record`` (without
``--release``, so its drc ran the kit's extra rules too, 862 rules) and
passed, in 39 minutes:

::

    SIGNOFF PASS carrier_group: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record
    figures: ... setup_slack_ns=0.69178 hold_slack_ns=0.069513
        power_mw=36.218 die_area_um2=1.2529e+06 wire_length_um=1.2031e+06

The top's checks that give the recorded figures ran with ``--record``, and
its whole sign-off with ``--release`` in a folder of its own, both on the
constraints of this commit. The whole run took 32 minutes and passed 30
checks, among them drc, lvs (the plan memory turned R90 included), grid,
ir, mutants and rtl, and failed two:

::

    FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 11 exceptions match no path in any mode:
        set_max_delay at constraints/sfb_top.sdc:101, set_false_path at
        constraints/sfb_top.sdc:102
    FAIL  record       17 of 18 items passed
        fail exceptions: 11, recorded as 9 (within 0.02)
    figures: ... setup_slack_ns=0.41284 hold_slack_ns=0.05019 power_mw=188
        die_area_um2=7.335e+06 wire_length_um=2.6621e+06

The two lines bounded the scan links from ``clk_mod`` to ``clk_ncr``, which
the stitch of this layout does not make: chain 0 passes from ``clk_core``
to ``clk_ncr``, which the crossings' own bounds cover. Commit 34942d9 took
them out, and the recorded checks ran again with ``--record`` (exceptions
9, passed). The top laid out again from that commit, from synthesis in a
folder of its own, gave the same final DEF and netlist (md5 eed47984 and
a79e50ab), and so did the group (0e05aa3c), so the figures above hold for
the layouts of the release run. The record failed only because the
recorded run had renewed the figure meanwhile.
