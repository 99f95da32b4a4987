closure-1: clock pin budget, fanout trees and the group's Metal5 grid
=====================================================================

Both levels laid out again from synthesis after three changes, each at the
cause of a class that ``release-1`` left open. The layouts were built in a
build folder of their own, first at 1e2c3e1 and then at each fix below; the
figures here are from the last, at 21527f8. The layout tool's own figures
and the project's checks were read on it, and the group's whole sign-off
run with ``--release`` passed on it (30 checks, 15 minutes). The whole
sign-off of both levels from a clean clone is ``release-2``.

Hold between a group's clock pins
---------------------------------

Flat timing missed hold in shift at the fast corner by 7 ps in ``release-1``
(``u_group3`` read pointer into its ``clk_mod`` synchronizer), because the
group's hold repair took both clock pins as arriving together while the
trunk delivered ``clk_mod`` 18 ps late. The layout's shift constraints of
the group now give each clock pin its own clock, with a hold uncertainty of
the budget on the paths between them, both ways. With a budget of 60 ps the
first layout gave flat hold of +0.078 ns, but the trunk left ``clk_mod``
72 to 82 ps after ``clk_core`` at the slow corner:

::

    FAIL pins/shift/u_group1/slow_1p08V_125C: clk_core 1.512, clk_mod 1.594,
        clk_mod later by 0.082 ns (budget 0.060 either way)

The trunk pads in steps of a buffer to within 50 ps, so the budget went to
100 ps (21527f8). On the final layout every gap is 4 ps or less:

::

    PASS pins/shift/u_group2/slow_1p08V_125C: clk_core 1.592, clk_mod 1.596,
        clk_mod later by 0.004 ns (budget 0.100 either way)
    PASS hold/shift/fast_1p32V_m40C: WNS 0.093 ns, TNS 0.000 ns (at least 0.000),
        u_group2/u_first_stage.g_multiplier[2].u_product.low[19]$_DFF_PN0_/Q to
        u_group2/u_first_stage.bank1[172]$_DFF_PN0_/SCD

Every instance has its worst path in each mode and corner in the flat
timing report, from +0.093 ns (hold, fast) up.

Fanout trees
------------

The placer's timing repair had strung buffers and inverter pairs on
``scan_en`` (33 deep on the placed top), and repair then buffered the
resets by fanout into strings (28 deep on the group's core reset). The
enables and synchronized resets now get trees built by location during
global placement. Three layouts decided the form:

.. list-table::
   :header-rows: 1

   * - Tree
     - Result
   * - leaves of 8 by count, inner levels on ``sg13g2_buf_4``, kept from
       repair
     - group fine; top core reset leaves spread over hundreds of um, 3.3 ns
       of slew, recovery -3.2 ns after the trunk
   * - the same with leaves within 200 um, nets left to repair
     - repair strung the top's core reset 21 buffers deep again
   * - leaves within 200 um, inner levels on ``sg13g2_buf_8``, a repeater
       every 500 um of wire, kept from repair
     - top recovery +0.86 ns after the trunk; every tree 5 levels or less

On the final layout the top's ``scan_en`` tree reaches 6,584 loads and the
four group pins through at most 5 buffers and 6 repeaters, and the group
pins 1.99 to 2.87 ns after the top pin at the slow corner, in both modes. The group's own ``scan_en`` tree reaches its 4,413 loads
through 5 buffers. The fanout tree check passes at both levels (9 and 11
items).

Group power grid
----------------

The grid builder was asked for Metal5 straps across the group core in the
core grid. Each attempt stopped the same way, with the channels beside the
straps listed and none repaired:

::

    [WARNING PDN-0178] Remaining channel (4.8000, 154.7600) - (1349.2800, 174.1000)
        on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Straps
     - Connections
     - Result
   * - 1
     - 2.0 um, pitch 75.6 um, each over a rail of its own net
     - Metal1 to TopMetal1, Metal5 to TopMetal1
     - PDN-0179
   * - 2
     - the same
     - also Metal1 to Metal5
     - PDN-0179
   * - 3
     - 2.0 um, pitch 37.8 um
     - as 2
     - PDN-0179, a channel beside every strap
   * - 4
     - 0.8 um, pitch 75.6 um
     - as 2
     - PDN-0179, the same channels
   * - 5
     - 0.8 um, pitch 75.6 um
     - Metal1 to TopMetal1 only
     - PDN-0179, the same channels

The channels do not follow the straps' width, so the straps are drawn after
the grid is built instead: 24 pieces, 26,238 um in all, 2 um wide, a pair
every ten row pairs, each over a rail of its own net, where the rails' via
stacks to TopMetal1 join them. The grid check finds every shape of both
nets connected, and sign-off's grid, lvs, drc and ir checks read them.

.. list-table::
   :header-rows: 1

   * - Group figure
     - release-1
     - closure-1
   * - Metal5 routing resource after derating (global route)
     - 304,524
     - 285,342 (-6.3%)
   * - Metal5 demand and usage
     - 37,399, 12.28%
     - 36,189, 12.68%
   * - wire length at global route
     - 1,767,509 um
     - 1,711,237 um
   * - Metal5 signal wire (sign-off)
     - 127,641 um
     - 121,255 um
   * - worst static drop (sign-off, over the TopMetal1 pins)
     - 0.652 mV (0.054%)
     - 0.549 mV (0.046%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - closure-1
   * - flat hold, shift, fast
     - -0.007 ns
     - +0.093 ns
   * - flat setup, func, slow
     - +0.585 ns
     - +0.468 ns (``release-2``)
   * - layout setup, func slow: group, top
     - +0.653, +0.585 ns (sign-off)
     - +0.518, +0.651 ns (layout tool)
   * - largest clk_core to clk_mod pin gap, slow
     - 18 ps
     - 4 ps
   * - scan_en depth at the top
     - 33 buffers placed, 19 routed
     - 5 buffers and 6 repeaters
   * - cells, group and top
     - 26,549 and 34,561
     - 26,875 and 35,994 (``release-2``)
   * - hold cells, group and top
     - 0.98% and 1.39%
     - 1.10% and 3.53% (``release-2``); at the top the repair on the
       routed wires now keeps its rounds and brings every endpoint to
       0.15 ns

Not run here: the whole sign-off of either level, the scan flush, the
four-state simulation and the floorplan checks, which ``release-2`` runs.
