route-top-3: groups chained in the RTL, trunk buffers renamed
=============================================================

The top laid out again from synthesis at commit 30aa42c, after the fixes
that ``signoff-top-1`` called for: trunk buffers named apart from their
nets, the groups' scan segments chained in the RTL, and the stitch's rule
for lone synchronizer first stages (two ``clk_ncr`` first stages now join
west band 0). The group's layout is unchanged. Chains hold 346 to 350 west
and 463 east flops besides their four group segments, with 14 lockup
latches, and the scan flush passes (8 chains, 24,095 flops).

Sign-off was run on this layout with ``--only structure, equiv, rtl,
crossings, gatesim, power, ir, parasitics, slack, electrical, clocks,
routing, antenna, placement``, and all 14 passed; a second ``--only`` run
with ``--record`` wrote the figures in ``runs/signoff.csv``. drc and lvs
were not rerun on this layout (``signoff-top-1`` passed both on the
previous one).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-2
     - route-top-3
   * - sign-off setup, func slow
     - +0.518 ns
     - +0.608 ns
   * - sign-off hold, fast
     - +0.128 ns
     - +0.093 ns
   * - flat setup, func slow (own check)
     - +0.421 ns
     - +0.527 ns
   * - flat hold, fast (own check)
     - +0.040 ns (shift)
     - +0.030 ns (func, ``out_i[12]``), +0.040 ns (shift)
   * - skew across the four groups, clk_core
     - 0.38 ns
     - 0.36 ns
   * - insertion from a top pin, slow
     - 3.40 ns (3.51 shift)
     - 3.34 ns (3.45 shift)
   * - hold cells at the top
     - 3.29%
     - 1.83%
   * - power on the workload / static drop
     - not run
     - 42.1 mW / 0.09% (1.07 mV)

The trunk stage put the group clock pins at 1.60 ns (clk_core) and 1.56 ns
(clk_mod) from the top's pins, against the plan's 1.7 ns share.
