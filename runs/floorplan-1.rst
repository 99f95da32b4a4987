floorplan-1: the top's region widths for release 1.1
=====================================================

With the plan memory turned R90 against the west edge, the top's west and
east regions no longer had to be 710.4 and 360 um wide. Two pairs of widths
were laid out through detailed route. The first (west 350 um, east 250 um)
is commit 7d58766. The second (300 and 300 um) was built from a working
tree of the same commit with only the two widths changed, and was committed
as 329ef43. Both used the group of 7d58766, and both already had the routed
hold margin by kind of path. The two regions add up to 600 um in each, so
the outline solve gives the same group and top dies for both (top
2,144.16 x 3,420.90 um). Release 1.0 (run ``release-2``, commit 20cab87)
is the reference.

The slacks in the table are the top's. Setup is in func at the slow corner
from the layout tool's timer, but for the last row, which gives sign-off's
slack check, setup and its worst hold. An edge over the adjusted capacity
is a global route gcell edge that needs more tracks than the router's
adjustments leave. Every such edge in all three layouts still had free
tracks, so none was over its real capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - 350, 250
     - 300, 300
   * - setup at global route (ns)
     - +0.729
     - +0.378
     - +0.609
   * - edges over the adjusted capacity
     - 1,402
     - 2,013
     - 2,089
   * - tracks they lack in all
     - 2,290
     - 2,726
     - 2,504
   * - global route wire (um)
     - 3,397,673
     - 3,622,402
     - 3,421,199
   * - routed setup (ns)
     - +0.651
     - +0.365
     - +0.624
   * - router violations
     - 0
     - 0
     - 0
   * - nets that pass the memory north-south
     - about 216 across its rows
     - 35
     - 45
   * - sign-off setup / hold (``--only slack``, ns)
     - not rerun
     - +0.357 / +0.113
     - +0.604 / +0.046

With an east region of 250 um the second stage could not fit beside the
groups it serves, so the placer spread it over the whole height of the
column. The congestion gathered in the east region between x = 1,900 and
2,144 um and y = 1,000 and 2,400 um, beside groups 1 and 2, where the
second stage's delay lines (``g_line``) and the group sums meet. The extra
wire (about 225,000 um over release 1.0) and the crowding took setup to
+0.378 ns at global route and +0.365 ns routed.

At 300 um the second stage lies along the groups' sub-band pins, and its
wire comes back to within 1% of release 1.0's. Slightly more edges exceed
the adjusted capacity than with 250 um, but they lack fewer tracks, and
setup recovers to +0.609 ns at global route and +0.624 ns routed. The wider
west region of 350 um bought nothing: only 35 nets pass the memory, against
45 at 300 um, and both are far below what the lane beside it holds. The
regions stay at 300 and 300 um.

On the routed 300/300 layout sign-off's slack check gave +0.604 ns of
setup and +0.046 ns of hold, the worst hold on the path from ``in_data[31]``
to ``u_input_port.beat_data[31]``. Its hold cells take 1.28% of the top's
cell area.

Of sign-off, only the slack check was run on the two layouts. Their DRC,
LVS, antenna and power checks and the scan shift simulation were not run on
either. The hold of +0.046 ns at an input port is the thinnest of the three
layouts and was not followed up here.
