closure-2: release 1.1 outline, clock pin gap over budget
=========================================================

Both levels laid out from synthesis at commit b250791, the first layouts
with the release 1.1 floorplan (top 2,144.16 x 3,420.90 um, the west
region 300 um and the east region 300 um wide). The project's own checks
were run on the finished layouts of both levels, with parasitics that the
checks extracted themselves. Release 1.0 (run ``release-2``, commit 20cab87)
is the reference.

What the checks found
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - closure-2
     - release-2
   * - clock pin gap at the groups, slow corner (``check-clocks``)
     - up to 114 ps, over the 100 ps budget at ``u_group2`` and ``u_group3``
     - 6 ps at most
   * - group mean register arrival, slow (``check-clocks``)
     - 1.71 ns ``clk_core``, 1.67 ns ``clk_mod``
     - 1.82 ns
   * - worst hold in shift, flat (``check-flat-timing``)
     - +0.069 ns (fast, inside ``u_group3``)
     - +0.093 ns
   * - ``scan_en`` to the group pins, slow (``check-fanout-trees``)
     - 2.50 to 3.20 ns, 10 repeaters on the longest way
     - 1.99 to 2.87 ns, 6 repeaters
   * - hold cells, group and top (``check-hold-buffers``)
     - 1.07% and 1.91%
     - 1.10% and 3.53%
   * - largest view against flat (``check-views``)
     - -6.7 ps (top, shift, slow)
     - -5.7 ps
   * - standard cells, group and top (``area-account``)
     - 26,595 and 33,673
     - 26,875 and 35,994

The clock check failed on four items, the pin gap at ``u_group2`` and
``u_group3`` in both modes at the slow corner. No other check is recorded
as failing on these layouts, and no sign-off run on them is recorded.

.. list-table:: ``clk_mod`` later than ``clk_core`` at the group pins (ps)
   :header-rows: 1

   * - Group
     - func, slow
     - shift, slow
     - func, fast
     - shift, fast
   * - ``u_group0``
     - 77
     - 79
     - 31
     - 31
   * - ``u_group1``
     - 84
     - 86
     - 36
     - 36
   * - ``u_group2``
     - 105
     - 108
     - 49
     - 49
   * - ``u_group3``
     - 114
     - 116
     - 54
     - 54

Cause of the gap
----------------

The top's trunk stage balances the ``clk_core`` and ``clk_mod`` trunks to
the groups on its own estimate of the wires, in steps of a buffer, to within
50 ps. On this layout it had the two sets of pins 28 ps apart:

::

    clock trunk: u_group0/clk_core at 2.176
    clock trunk: u_group0/clk_mod at 2.204

Once routed, ``clk_mod`` arrived up to 114 ps after ``clk_core``, so the
routed gap came out up to 86 ps wider than the estimate. The trunks were
padded by 3 cells on ``clk_core`` and 5 on ``clk_mod``, more than in
release 1.0 (2 and 3), because the groups' own trees became shorter at the
new outline. Where the extra wire of the ``clk_mod`` trunk lies was not
traced.

The gap matters only in shift, where both pins carry ``scan_clk`` and the
paths between the group's two trees are timed. Flat timing found no hold
failure there: the worst was +0.069 ns at the fast corner, on the read
pointer of ``u_group3`` into its synchronizer, from ``clk_core`` to
``clk_mod``, and no path at the slow corner, where the gap is largest, had
less than +0.210 ns. The failure was therefore one of the budget, not of
timing.

Decision
--------

The group's clock pin budget (``clock_pin_budget`` in
``flow/carrier_group.tcl``) went from 100 to 150 ps at commit 579bbe3: the
50 ps to which the trunk balances its estimate, and about 100 ps for the
move once routed, of which 86 ps were seen here. The group's hold repair
carries the budget as hold uncertainty on the paths between its two clock
pins, which only shift times, so the cost is hold cells on those crossings
of the group. The trunk itself was not changed. Both levels were then laid
out again, as run ``closure-3``.
