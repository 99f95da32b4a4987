route-3: the group routed and finished, eight taps per branch
=============================================================

The group with eight taps per branch (22,675 cells from synthesis, 4,403
flops) ran from synthesis to GDS in about five minutes: the outline from
the top's aspect, stitched scan chains, the clock trees with the shift
balance, repair at the slow and fast corners in both modes, global and
detailed routing and the abstract and timing views. Sign-off judged the
final DEF and GDS with ``--only slack,electrical,clocks,placement,routing,
antenna,grid,macros`` and passed all eight checks, and A second
run of ``sdc``, ``constrained``, ``exceptions``, ``structure`` and
``crossings`` followed the fix of scan-2. ``make
scan-sim-group`` shifted 551 or 550 bits through each of the 8 segments.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - die, core
     - 1,376.6 x 918.5 um, 1,367.0 x 903.4 um
   * - placed cells, utilization
     - 26,642, 57.1%
   * - setup, func slow (ns)
     - +0.664, no failing endpoint
   * - setup, shift slow (ns)
     - +2.375
   * - hold, func slow / fast (ns)
     - +0.213 / +0.064
   * - hold, shift slow / fast (ns)
     - +0.213 / +0.067
   * - clock skew, largest mean latency (ns)
     - 0.122, 1.995
   * - port register skew (ns)
     - 0.061
   * - clock slew at typical (ps)
     - 54
   * - global route overflow
     - 0 (Metal2 40% used, the fullest layer)
   * - router violations, antenna violations
     - 0, 0
   * - hold cells, clock balance cells
     - 334 (0.8% of the cell area), 4

Not checked here: drc, lvs, power, ir, the functional checks and the
crossings, which the whole sign-off run covers.
