Stilt-SFB implementation notes
==============================

These notes derive the sizes, the floorplan, the clock and power plans and
the port budgets of both levels from the data flow and from what synthesis
gave. Figures name the run in ``runs/`` that made them. Every figure here
rests on the kit's Liberty views of the SRAMs, which are the memories' own.

Size and tap counts
-------------------

The first synthesis of each level (run ``synth-1``) gave these cell counts
at the slow corner, with registers kept as written:

.. list-table:: Carrier group, ten taps per branch
   :header-rows: 1

   * - Unit
     - Cells
   * - first-stage synthesizer
     - 8,881
   * - resampler and interpolation
     - 8,107
   * - carrier mixer
     - 3,520
   * - write port, buffer control
     - 1,120
   * - group registers
     - 830
   * - half-channel rotation and output
     - 751
   * - carrier sequencer
     - 671
   * - **group**
     - **24,361**

.. list-table:: Top, eight taps per branch in the second stage
   :header-rows: 1

   * - Unit
     - Cells
   * - second-stage synthesizer
     - 10,729
   * - burst scheduler
     - 2,765
   * - range-rate predictor
     - 2,321
   * - configuration FIFO
     - 533
   * - output stage
     - 336
   * - packet parser
     - 300
   * - time crossing and counter
     - 463
   * - configuration decoder
     - 222
   * - **top, its own cells**
     - **18,387**

The plan's 18,000 cells per group assumed smaller multipliers than the kit
gives. The kit has no full-adder cell, so a 16 x 16 multiplier takes about
1,000 cells, and a group has ten of them at ten taps per branch (four in the
resampler, one in the mixer, five in the first stage) besides about 2,000
flops of delay lines that the function needs. The first stage costs about
1,100 cells per tap per branch. ``TAPS_PER_BRANCH`` is therefore set to 8,
the value in the accepted range nearest the plan, which keeps the first
stage's images on the group's other carriers at -43 dB (model report).

The second stage's tap count is set by the image limit of the
specification (see below): 16 taps per branch. Each tap per branch costs
about 1,200 cells there, one multiplier and 160 flops of delay line.

The corrected planned size is therefore about 23,300 cells per group and
about 28,000 of the top's own, about 121,000 placed in all, against the
plan's 86,000. The locked limits allow 36,000 per group and 28,000 for the
top, and synthesis may reach 1.5 times these.

Second-stage image limit
~~~~~~~~~~~~~~~~~~~~~~~~

With 8 taps per branch the second stage passes the edge carriers (6.56 MHz
from their sub-band's centre) with about -22 dB of own-band error and puts
their images into the neighbouring groups' carriers only about 23 dB down.
The model report gives, for a 3 MBd carrier with a roll-off of 0.25:

.. list-table::
   :header-rows: 1

   * - Taps per branch
     - Images of an inner carrier
     - Images of an edge carrier
     - Edge carrier's own-band error
     - Second stage (cells)
   * - 8
     - -29.2 dB
     - -22.8 dB
     - -21.9 dB
     - 10,700
   * - 16
     - -34.0 dB
     - -30.4 dB
     - -31.2 dB
     - about 20,300
   * - 24
     - -36.6 dB
     - -35.0 dB
     - -38.3 dB
     - 28,450
   * - 28
     - -37.7 dB
     - -36.6 dB
     - -41.5 dB
     - about 33,000

The specification now limits every carrier's images inside other carriers'
bands to -30 dB and its own-band error to -30 dB. Sixteen taps per branch
meet both with the least area; 24 taps would put the top's own cells at about
36,000, beyond its locked ceiling of 28,000.

Floorplan and group outline
---------------------------

The top stacks the four groups in one column. The input logic, the
scheduler and its plan memory lie west of it, and the second stage east of
it, and the die must come out about 1.6 times as tall as wide. The group's
outline is therefore chosen for the top. With n = 4 groups of core height h
and core width w, the top is n h + P tall and w + Q wide, where

* P is the column's height that is not group core: the groups' own margins
  (one row, 3.78 um, at each end), three channels of 26.46 um, 30.24 um at
  each end of the column and the top's margins (2 x 7.56 um), 185.22 um in
  all;
* Q is the width beside the group cores: the west and east regions and the
  side margins of both levels (2 x 4.8 um at the top, 2 x 3.84 um in the
  group).

The group core holds cells and macros at 54%, so w h = A = (cells + macros)
/ 0.54. Asking for n h + P = 1.6 (w + Q) gives

    n h^2 + (P - 1.6 Q) h - 1.6 A = 0.

Synthesis gives 477,405 um2 of group cells (the 4,403 flops counted as
their scan twins) and 189,447 um2 of macros, so A = 1,234,911 um2. The
floorplan script solves the equation at every run, from the area that
synthesis gave and from the top's settings (``die_aspect``, the region
widths, the channels and the column ends in ``flow/sfb_top.tcl``), so the
outline follows a change of the logic or of the top's regions. Both
floorplan checks also hold the die to its area goal.

Release 1.0
~~~~~~~~~~~

Release 1.0 laid the plan memory (596.5 x 118.8 um) across the west region
at mid-height, with a 90 um lane between it and the column, because about
216 nets cross its rows and a 30 um lane had overflowed at global route. The
west region was 710.4 um wide, the east region 360 um, and the group had
two rows and ten sites of margin, so Q = 1,089.6 um and P = 215.46 um. The
solve gave a group die of 1,354.1 x 933.7 um and a top of 2,434.1 x
3,889.6 um (9,467,646 um2). The layout picture of that release shows why
this is too large: the top's own cells fill about a fifth of the area beside
the column, and most of the west and east regions stay empty. Each 100 um
taken off Q takes about 4% off the top's area.

Release 1.1
~~~~~~~~~~~

The regions are now sized from the logic they hold, with the cells'
footprints in the finished layout of ``release-2`` (fill aside):

.. list-table::
   :header-rows: 1

   * - Region
     - Logic
     - Cell area (um2)
   * - west
     - scheduler, predictor, configuration FIFO and decoder, packet parser,
       input port, time counter and receiver, frame timer, clocks and
       resets, and the flow's cells there
     - 246,542
   * - east
     - second stage, output stage and the flow's cells there
     - 421,186

In ``release-2`` the cells in 50 um bins were at most 74% dense in nine
bins of ten, the east region's logic had a median bin density of 62%, and
global route left no edge over its real capacity (1,402 edges over the
adjusted capacity, all with free tracks). Its crowded spots lay in the lane
beside the memory, not in the logic. Both regions are therefore sized to
hold their logic at about 60%, a little under what routed.

The plan memory is turned R90 and stands against the west edge of the core
at mid-height. Its pins then face east, to the scheduler, and it takes
128.8 um of the region's width (with its 10 um keep-out) over 616.5 um of
height, where it used to close 606.5 um of width. The kit's rules accept it
turned (run ``memory-r90``: the kit's DRC deck fires no rule more often at
R90 than at R0). Its Metal4 supply pins then run east-west, so they take
via stacks from the top's TopMetal1 straps, which cross them, in place of
TopMetal2.

The lane beside the memory is sized from the nets that must pass it. On the
placed top, 45 nets have pins both north and south of the memory's rows and
west of the column (35 with a 350 um west region), against about 216 that
crossed the memory's rows in release 1.0. With the global route's
adjustments, Metal2 and Metal4 give about 2.5 north-south tracks per um, so
these nets need about 18 um. The west region beside the memory is 171 um
wide, which also holds the scheduler's cells and the two clock trunks 15
and 23 um from the column.

At 60%, the west logic needs 411,000 um2, which a 300 um wide region gives
over about 1,370 um of height, the span of the memory and the west pins
(705 to 2,010 um). The east logic needs 702,000 um2, which a 300 um wide
region gives over about 2,340 um of height. It lies along the groups'
sub-band pins, which span about 2,850 um from group 3's to group 0's, so the
step from each group into the second stage stays short (the sub-band
registers are kept in a 60 um strip at each group's east edge).

Run ``floorplan-1`` judged two floorplans at placement and global route,
and routed both:

.. list-table::
   :header-rows: 1

   * - West and east region (um)
     - Setup at global route (ns)
     - Edges over the adjusted capacity, tracks
     - Global route wire (um)
     - Routed setup (ns)
   * - 710.4, 360 (release 1.0)
     - +0.729
     - 1,402, 2,290
     - 3,397,673
     - +0.651
   * - 350, 250
     - +0.378
     - 2,013, 2,726
     - 3,622,402
     - +0.365
   * - 300, 300
     - +0.609
     - 2,089, 2,504
     - 3,421,199
     - +0.624

Setup is from the layout tool's timer at the slow corner. With an east
region of 250 um the second stage filled the whole height of the column
and was crowded beside groups 1 and 2, where its delay lines and group sums
meet. At 300 um it lies along the sub-band pins and keeps release 1.0's
wire length and nearly its setup slack. Every edge over the adjusted
capacity still has free tracks, as in release 1.0, and both routed with no
violation. The regions stay at 300 and 300 um.

With Q = 300 + 300 + 9.6 + 7.68 = 617.28 um the solve gives h = 808.92 um
(214 rows) and w = 1,526.9 um, so the group die is 1,534.56 x 816.48 um
(1,252,938 um2, against a goal of 1,265,000) and the top's
2,144.16 x 3,420.90 um (7,334,957 um2), 1.595 times as tall as wide and
22.5% smaller than release 1.0's. The group's margins shrank from two rows
and ten sites to one row and eight sites: at the wider outline the old
margins alone would have put the group die about 1,000 um2 over its goal,
and one row holds the pins. The group's two macros, in its north-west and
south-west corners, leave about 530 um of height between their keep-outs
for the resampler, and the group's 127 west pins lie 4.18 um apart there.

Scan
----

Each group carries eight segments, one for each pair of ``scan_in[k]``
(north edge) and ``scan_out[k]`` (south edge). The stitch runs after global
placement. It cuts the core into eight stripes from west to east with equal
flop counts (550 or 551), so segment k lies under ``scan_in[k]``, and orders
each stripe's flops as a serpentine from north to south in bands of 20 um.
A segment starts with its ``clk_core`` flops, then takes the ``clk_mod``
flops of its stripe behind a lockup latch (``sg13g2_dllrq_1``, reset tied
high), and ends on a lockup latch of its last flop's clock. A gate holds
``scan_out`` at 0 outside shift. No domain run ends on a synchronizer's
first stage, which would then feed a latch besides its second stage. Two
segments cross between domains, so a group has 10 lockup latches.

The lockup latch at a segment's end opens at the falling edge of
``scan_clk``, so a bit crosses into the next segment in the half cycle up to
the next rising edge, 20 ns. Of it, 8 ns go to the group after its
latch opens, 4 ns to the wiring in the top and 8 ns to the next group's
first flop. ``scan_in`` therefore has an outside share of 32 ns after the
rising edge, and ``scan_out`` one of 32 ns before the falling edge. In the
functional mode the scan inputs are held at 0 by case analysis, since the
scan output that drives each of them is gated by ``scan_en``.

Clock trees of the group
------------------------

Both trees are built with leaves of at most 8 registers (the kit's fanout
limit), buffers at most 160 um apart and a skew bound of 0.3 ns. In shift both clock pins carry
``scan_clk``, and the functional crossings and the port registers are then
timed on that one clock. The ``clk_mod`` tree (208 sinks) is about 1.1 ns
shorter than the ``clk_core`` tree (about 4,200 sinks), so the flow pads its
root with a driver, delay cells and buffers until the two mean register
arrivals meet at the slow corner (four cells in ``closure-3``). On that
layout the clock check gives mean arrivals of 1.72 ns for ``clk_core`` and
1.71 ns for ``clk_mod`` at the slow corner and 0.75 and 0.73 ns at the fast
one, with its own extraction, so the crossings in shift start from balanced
clocks. The hold
cells that the repair still puts on them are counted under Hold cells by
domain and path.

One netlist serves all four instances, but the top's trunk reaches the
``clk_core`` and ``clk_mod`` pins of each instance at slightly different
times, and differently on each layout. ``clk_mod`` arrived 18 ps after
``clk_core`` in ``release-1``, 40 ps before it in ``route-top-3`` and up to
82 ps after it on one layout of ``closure-1``. The trunk is balanced in
steps of a buffer (about 0.1 ns at the slow corner) to within 50 ps of its
estimate, and the estimate moves once the top is routed. The hold repair of
the group therefore allows a budget for this gap, either way round, set in
the group's layout settings (``clock_pin_budget`` in
``flow/carrier_group.tcl``).

The budget was 100 ps until ``closure-2``. On that layout the trunk stage
put the ``clk_core`` pins at 2.176 ns and the ``clk_mod`` pins at 2.204 ns
on its estimate, 28 ps apart, but once routed ``clk_mod`` trailed by up to
114 ps (``u_group3``, slow corner), so the routed gap came out up to 86 ps
wider than the estimate. The budget is now 150 ps, the 50 ps of the
trunk's balance and about 100 ps for the move once routed. On
``closure-3`` the largest gap at the slow corner is 13 ps, with
``clk_mod`` ahead of ``clk_core`` (Clock trunk of the top).

Only shift times paths between the two pins, because the functional
crossings are synchronized and have no hold check. In the layout's
constraints for shift, ``scan_clk`` is split into one clock per pin
(``scan_clk`` on ``clk_core``, ``scan_clk_mod`` on ``clk_mod``), and the
paths between them get the budget as hold uncertainty, 150 ps on top of
the 50 ps that every path has. The constraints that sign-off reads keep the single clock.
The top's clock check holds the trunk to the budget at every instance, in
both modes and at the slow and fast corners.

Scan at the top
---------------

Chain k enters at ``scan_in[k]`` on the west edge behind a buffer and a gate
that ``scan_en`` holds at 0 outside shift. It takes band k of the top's west
flops, a lockup latch of the last flop's clock and a second gate, then
segment k of ``u_group0`` to ``u_group3`` from north to south, then band k
of the east flops (the second stage), and leaves through a gate and a buffer
at ``scan_out[k]``. The RTL already chains the groups' segments, since each
group gates its own ``scan_out``; the stitch, after global placement, adds
only the top's flops. The west and east flops are cut into eight bands of
equal count from north to south. Inside a band the runs of ``clk_core``,
``clk_mod`` and ``clk_ncr`` follow each other behind lockup latches, each as
a serpentine in 20 um rows. A run must not end on a synchronizer's first
stage, so a band whose run of one domain would hold only first stages hands
them to the nearest band where that domain has other flops, and takes back
as many of that band's flops nearest to it, so the chains stay balanced.
In ``closure-2`` that moved one ``clk_mod`` first stage from west band 4 to
band 5. In ``closure-3`` no band needed it, and the stitch reports no move.
The top has 14 lockup latches. A chain holds 347 or 348 west flops, 463 or
464 east flops and the four group segments.

Test enables and resets
-----------------------

``scan_en`` reaches every scan flop of its level, ``test_mode`` every reset
bypass, and each synchronized reset every register of its domain. Repair
buffers such nets by fanout, and across a whole level that gives strings of
buffers: up to 33 deep on the top's ``scan_en`` and 28 on the group's core
reset, where the string took 5 ns of the 7.1 ns recovery path. These nets
therefore get trees of their own during global placement
(``flow/fanout_trees.tcl``). The loads are cut in halves along the longer
side until each cluster holds at most 8 (the kit's fanout limit) within
200 um, width and height together, and a ``sg13g2_buf_2`` goes to the centre
of each cluster. The buffers are clustered in turn, on ``sg13g2_buf_8``,
until at most 8 remain, which a root buffer next to the pin or the
synchronizer drives. Where a tree wire between two of its buffers would be
longer than 500 um, repeaters are spaced evenly along it, since at the top
the upper levels span the whole column. The nets are kept from the
placer's own repair while it runs and from every later repair, which
otherwise strings buffers on them again (21 deep on the top's core reset
in ``closure-1``).

.. list-table:: Fanout trees (``closure-3``, 579bbe3)
   :header-rows: 1

   * - Net
     - Level
     - Loads
     - Buffers deep
     - Repeaters on the longest way
     - The same in release 1.0
   * - ``scan_en``
     - group
     - 4,413
     - 5
     - 2
     - 2
   * - ``test_mode``
     - group
     - 2
     - 1
     - 1
     - 3
   * - core reset
     - group
     - 4,142
     - 5
     - 2
     - 1
   * - mod reset
     - group
     - 147
     - 3
     - 0
     - 0
   * - ``scan_en``
     - top
     - 6,580 and 4 group pins
     - 5
     - 9
     - 6
   * - ``test_mode``
     - top
     - 6 and 4 group pins
     - 2
     - 2
     - 4
   * - core reset
     - top
     - 5,845
     - 5
     - 7
     - 6
   * - mod reset
     - top
     - 245
     - 3
     - 2
     - 2

In release 1.0 the top's ``test_mode`` tree had 10 loads besides the group
pins and was 3 buffers deep. The figures are from the fanout tree check on
the layouts of run ``closure-3`` (commit 579bbe3), with the check's own
extraction, and for release 1.0 on those of run ``release-2`` (commit
20cab87).

A change on the top's ``scan_en`` pin reaches the group pins 2.74 to
3.20 ns later at the slow corner (1.21 to 1.43 ns at the fast one), and the
latest of the top's own loads 3.39 ns later (1.52 ns), in both modes. In
release 1.0 the group pins were reached after 1.99 to 2.87 ns (0.78 to
1.22 ns) and the latest load after 2.98 ns (1.34 ns). The west pins now lie
south of the plan memory, so the way from ``scan_en`` north to ``u_group0``
takes 9 repeaters and that to ``u_group1`` 8, against 5 to each of the two
southern groups. Inside a group the latest load follows its pin by 1.60 ns
(0.65 ns). A change on ``test_mode`` reaches the group pins 0.56 to
1.16 ns later (0.24 to 0.51 ns), against 0.86 to 1.18 ns (0.35 to 0.49 ns)
in release 1.0.

The top's core reset tree now has 7 repeaters on its longest way, against
6, and 63 in all, against 37. Its loads in the narrower west and east
regions are spread over more of the die's height. Its recovery paths keep
2.87 ns of slack or more at the slow corner in the layout's final timing.

At the top the four groups' ``scan_en`` and ``test_mode`` pins are loads of
the top's trees like any flop, and each group's own tree starts at its pin.
The fanout tree check (``scripts/check_fanout_trees.tcl``) walks each tree
from its pin, judges its depth and fanout, and gives the arrival of a
change on ``scan_en`` and ``test_mode`` at every load and at each group pin,
in both modes at the slow and fast corners.

Capture mode
------------

A capture cycle loads the functional result into every flop between two
stretches of shift. ``test_mode`` stays at 1, so the clock muxes still pass
``scan_clk`` to all three trees of the top and the reset bypass stays on,
and ``scan_en`` is 0, so every scan flop takes its functional input. The
kit's scan flops check their data input whatever the scan enable, so the
paths from register to register that capture uses are already timed in
shift, on the same clock. What capture adds is the logic that ``scan_en``
itself steers: the test enables of the clock gates (``sg13g2_slgcp_1``),
the gates that hold ``scan_out`` and the top's chain links at 0 outside
shift, and the select of every scan flop. Both other modes hold ``scan_en``
by case analysis, so neither times any of it.

Each level has two capture files. ``constraints/LEVEL_capture.sdc`` is read
before the common file and sets ``test_mode`` to 1. The common file then
takes the same branch as in shift: ``scan_clk`` on both clock pins of the
group or on the top's ``scan_clk`` pin, the other ports' budgets against
``scan_clk`` and the bound of one core period on the raw resets, which the
tester drives in capture as in shift. ``constraints/LEVEL_capture_scan.sdc``
is read after it. It times ``scan_en`` and gives the scan ports their
budgets, which the common file sets in shift alone. The common files
are those of release 1.1, unchanged, so that its layouts still rebuild.

``scan_en`` has no case value in capture. The tester changes it half a
period away from the capture edge on either side: it falls 20 ns before
the capture edge and rises 20 ns after it. It gets an input delay of
20 ns after the rising edge of ``scan_clk``, as both the latest and the
earliest change, counted from the mean clock arrival like every port
budget. The change between shift and capture is then timed at every load
of the ``scan_en`` trees, with 20 ns less the 1.2 ns setup uncertainty
before the capture edge, and hold is judged against the edge 20 ns before
the change. For example, at the slow corner the top's tree reaches its own
flops within 3.4 ns and the group pins within 3.2 ns, and a group's own
tree adds up to 1.6 ns (Test enables and resets), all well inside the
18.8 ns. No capture path needs a false path or a multicycle path.

The change also reaches ``scan_out`` through its gate, which shift does not
time. The group's ``scan_out`` budget of shift counts from the falling
edge, at which the segment's lockup latch opens (Scan), and a path that
starts at a rising edge would then be held to the falling edge 20 ns after
it. In capture the budget therefore counts from the rising edge: 12 ns
outside before the edge leave the group 8 ns after the latch opens, as in
shift, and the same 8 ns after the change of ``scan_en``.

At the top the groups are timed by their capture views, which have setup
and hold arcs at ``scan_en`` and an arc from ``scan_en`` to each
``scan_out``. The functional mode's case value on the groups' ``scan_out``
pins has no counterpart in capture, so the links between the groups are
timed through those arcs. Sign-off times the top's capture mode at three
corners of its own, each with the group's capture view, as it does for
shift (Shift timing at the top). ``make views-capture-group`` and ``make
views-capture-top`` write the views from each level's settings, in the base
build folders or, with ``CAPTURE_BUILD=build/eco1``, in the ECO's. No
layout stage reads them. ``make check-views-capture`` judges
them against flat timing like the other views (Checking the views), and
``make check-views-capture-bad`` must fail with the group's shift views in
their place, since those have no arcs at ``scan_en``. On the layouts of
release 1.1 the largest difference is -3.7 ps, at the top's ``in_ready``
(run ``capture-1``).

The reset bypass takes the raw resets to every register in capture, as in
shift, but sign-off searches capture for crossings and skips shift. Both
levels therefore list the raw resets for capture as crossings of their own
(scheme ``other``), with the bound of the constraints as the reason.

The placement checks (``flow/checks.tcl``) read each mode's files from the
settings, so capture is checked like the other modes: no query may match
nothing, and no endpoint may be left without a check. At the top the groups
are linked to their view of the checked mode, because the timer takes a
scene's arcs only where the linked cell has them, and the shift view, which
the layout's libraries link first, has no arcs at ``scan_en``. The timer
also lists the groups' reset pins as unconstrained in every mode, since the
bound on the raw resets gives them a setup check and no hold check. The check notes such block pins where a bounded path
reaches them and fails on every other one.

In the layout's constraints of the common file, ``scan_clk`` is split into
one clock per group pin in every mode but func, and only shift adds the
clock pin budget as hold uncertainty between them (Clock trees of the
group). Capture needs no budget of its own there, since its paths between
the two pins are those of shift. That holds for the direct crossings too:
``scan_en`` selects the scan input of the kit's scan flop, but the cell
checks hold at D whatever ``scan_en`` is, so the timer keeps the paths
between a group's ``clk_mod`` and ``clk_core`` registers into the other
domain's first stages (the buffer's Gray pointers and the clear handshake)
in shift. Sign-off times
the same 60 such endpoints for hold in shift and in capture, at the same
slacks, and none in func, where they are false paths (run ``capture-3``).

Each level's settings give the capture files (``capture_sdc``) beside those
of func and shift, and the views and checks above read them from there. The
layout's repair and timing stay in func and shift (``modes``), since capture
has nothing for them to mend. Its paths from register to register are those
of shift, and the paths that capture alone times, from ``scan_en``, have
20 ns budgets. On release 2.0's layouts sign-off found the same worst
capture paths as in shift, with the same slack, at both levels and every
corner (run ``release-8``):

.. list-table::
   :header-rows: 1

   * - Level
     - Capture setup, slow
     - Capture hold, fast
     - From ``scan_en``, setup slow and hold fast
   * - group
     - +3.214 ns (raw reset bound)
     - +0.071 ns (register path)
     - +4.866 ns, +20.313 ns
   * - top
     - +2.960 ns (raw reset bound)
     - +0.076 ns (register path)
     - +3.301 ns, +20.448 ns

Flat timing across both levels gives capture the figures of shift,
+13.569 ns of setup and +0.070 ns of hold. Repair in capture would also
time the top's groups by their functional views, which have no arcs at
``scan_en``, since the layout links the groups to their shift view in shift
alone.

Clock trunk of the top
----------------------

Each functional clock passes its scan mux next to its pin on the west edge.
From a ``sg13g2_buf_16`` beside the ``clk_core`` and ``clk_mod`` muxes
(``clk_core_trunk_driver``, ``clk_mod_trunk_driver``) a trunk runs along the
west side of the column, 15 um from it, in lanes 8 um apart. It splits in
halves towards the group clock pins, with a repeater on any stretch longer
than 600 um and a ``sg13g2_buf_8`` in front of each pin. The second stage's
registers east of the column hang on ``clk_core_east_buffer`` at the east
end of the middle channel, which two trunk buffers feed through that channel
from beside the mux. The top's own registers and the plan memory get trees
from the tree builder (leaves of 8), with no bound on the distance between
buffers. With the group's bound of 160 um the builder strung buffers along
its branches, and the west band's ``clk_core`` tree of the first layout of
release 2.2 ran 35 to 56 levels and 4.5 to 4.8 ns deep, which put the
insertion from the pin at 5.05 ns, over the 4.6 ns limit. Without the bound
it runs 17 to 20 levels and 2.5 to 2.7 ns (runs ``relayout-1`` and
``relayout-2``).

All trees are then brought to one target at the slow corner: the mean
arrival at the top's registers in each domain, and the mean arrival at the
group registers behind each trunk, where the group's timing view gives the
insertion inside the group. A tree that arrives early is padded at its root
with a driver, delay cells and buffers until it is within 0.05 ns of the
latest. In shift every tree carries ``scan_clk``, so both sides of a
crossing between domains or levels are clocked at about the same time.

The figures below are from the clock check on the layouts of run
``closure-3`` (commit 579bbe3), with the check's own extraction. In func at
the slow corner the first cells behind the group clock pins are reached
1.86 to 1.89 ns after the top's ``clk_core`` pin and 1.86 to 1.88 ns after
its ``clk_mod`` pin (0.81 to 0.83 and 0.81 to 0.82 ns at the fast corner).
In release 1.0 (run ``release-2``) both were reached after 1.45 to 1.47 ns.
The latest register is reached at 3.64 ns in func (``clk_core``, 3.61 ns on
``clk_mod`` and ``clk_ncr``) and 3.76 ns in shift, against 4.6 ns, where
release 1.0 had 3.39 and 3.51 ns.

.. list-table:: ``clk_mod`` later than ``clk_core`` at the group pins (ps)
   :header-rows: 1

   * - Group
     - func, slow
     - shift, slow
     - func, fast
     - shift, fast
   * - ``u_group0``
     - 4
     - 8
     - 8
     - 9
   * - ``u_group1``
     - 6
     - 11
     - 10
     - 11
   * - ``u_group2``
     - -6
     - -2
     - -7
     - -6
   * - ``u_group3``
     - -13
     - -9
     - -12
     - -11

Every gap is inside the group's budget of 150 ps, and ``make check-clocks``
passes at both levels (9 items in the group, 38 at the top). In release 1.0
the gap was at most 6 ps at any instance, mode and corner. On the trunk's
own estimate the ``clk_core`` pins lay at 1.937 ns and the ``clk_mod`` pins
at 1.954 ns, 17 ps apart, so routing moved the gap by up to 30 ps here. The
groups' own trees are shorter than in release 1.0 (mean register arrival
1.72 ns at the slow corner, against 1.82 ns), and the trunks to the groups
were padded by 6 cells on ``clk_core`` and 2 on ``clk_mod`` (2 and 3 in
release 1.0).

The layouts of run ``closure-2`` (commit b250791) failed this check. There
``clk_mod`` trailed ``clk_core`` by 77, 84, 105 and 114 ps at ``u_group0``
to ``u_group3`` in func at the slow corner (79 to 116 ps in shift), over
the budget of 100 ps that the group then had at ``u_group2`` and
``u_group3``. The trunk stage had put the pins 28 ps apart on its estimate
(2.176 and 2.204 ns). That led to the budget of 150 ps (Clock trees of the
group), and the group and the top were laid out again with it.

The flat timing check finds no hold failure in shift, where the paths
between the two pins are timed. Its worst hold there is +0.078 ns at the
fast corner, on a scan link inside the second stage, and +0.082 ns inside
the groups, on the scan input of ``u_resampler.line[627]``. At the slow
corner no path has less than +0.197 ns.

Hold cells by domain and path
-----------------------------

The specification limits hold cells to 8% of a level's standard-cell area
and asks for the figure by level and domain. The hold cell check (``make
check-hold-buffers``, ``scripts/check_hold_buffers.tcl``) counts as a hold
cell every cell that the repair inserted, which it names ``hold<N>``, and
every delay cell (``sg13g2_dlygate*``) off the clock trees. The delay cells
off the trees are port buffers that the repair resized, since no other step
puts a delay cell on a data path. At the top the cells inside the groups
are left out, because the group's own check counts them.

For each cell the check finds the worst hold paths through its output to
eight endpoints in each mode, at the slow and the fast corner, and keeps the
path of least slack. The capture clock of that path gives the domain, and
its ends give the kind, by the first rule that matches:

* scan links and lockup latches: the path ends on a scan input (``SCD``) or
  on a lockup latch, starts at ``scan_in`` or ends at ``scan_out``;
* macro inputs: the path ends on a memory pin;
* port registers: the path starts at an input port, ends at an output port,
  or at the top crosses a group's boundary;
* crossings timed in shift: the path is timed in shift, and the setup path
  between the same pins in func starts and ends on different clocks;
* other.

A path that is timed in both modes between the same pins counts in func,
under its capture clock. A scan link counts in shift even where func also
times it, because only shift uses it. A crossing counts in shift where its
slack is below that of every functional path through the cell, since func
does not time its hold. Each cell is counted once, under its worst path.
The check writes the table beside its report (``check_hold_buffers_cells.rst``) and lists every cell
with the path that decided it (``check_hold_buffers_cells.txt``).

The tables below are made by the check on the layouts of run ``closure-3``
(commit 579bbe3), with the check's own extraction. The totals are the
check's figures there, 1.07% in the group and 1.32% at the top, against
1.10% and 3.53% in release 1.0 (run ``release-2``, with that run's sign-off
parasitics). No hold cell of the group also leads to endpoints of another
kind among its worst eight, and at the top 15 of 790 do.

.. list-table:: Hold cells of the carrier group
   :header-rows: 1

   * - Kind of path
     - clk_core
     - clk_mod
     - scan_clk (shift)
     - Cells
     - Area (um2)
     - Share (%)
   * - macro inputs
     - 153
     - 58
     - 0
     - 211
     - 2932.1
     - 0.55
   * - port registers
     - 97
     - 35
     - 0
     - 132
     - 1642.0
     - 0.31
   * - crossings timed in shift
     - 0
     - 0
     - 60
     - 60
     - 979.8
     - 0.18
   * - scan links and lockup latches
     - 0
     - 0
     - 13
     - 13
     - 130.6
     - 0.02
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0.0
     - 0.00
   * - **total**
     - 250
     - 93
     - 73
     - 416
     - 5684.5
     - 1.07
   * - share of the domain (%)
     - 0.60
     - 0.26
     - 0.21
     -
     -
     -

.. list-table:: Hold cells of the top (its own cells)
   :header-rows: 1

   * - Kind of path
     - clk_core
     - clk_mod
     - clk_ncr
     - scan_clk (shift)
     - Cells
     - Area (um2)
     - Share (%)
   * - macro inputs
     - 113
     - 0
     - 0
     - 0
     - 113
     - 1709.2
     - 0.24
   * - port registers
     - 302
     - 108
     - 0
     - 0
     - 410
     - 5731.7
     - 0.80
   * - crossings timed in shift
     - 0
     - 0
     - 0
     - 61
     - 61
     - 537.1
     - 0.07
   * - scan links and lockup latches
     - 0
     - 0
     - 0
     - 177
     - 177
     - 1320.9
     - 0.18
   * - other
     - 29
     - 0
     - 0
     - 0
     - 29
     - 237.7
     - 0.03
   * - **total**
     - 444
     - 108
     - 0
     - 238
     - 790
     - 9536.5
     - 1.32
   * - share of the domain (%)
     - 0.91
     - 0.16
     - 0.00
     - 0.26
     -
     -
     -

In the group, most hold cells sit in front of the two memories (211 cells)
and on the port registers (132), much as in release 1.0 (225 and 121). The
60 cells on crossings in shift are on the buffer's Gray pointers and clear
flags into their first synchronizer stages, where the layout's hold repair
carries the 150 ps budget for the gap between the group's clock pins
(Clock trees of the group). The budget grew from 100 to 150 ps between
``closure-2`` and ``closure-3``, and these cells went from 63 to 60, so the
larger budget added no hold cells here.

At the top the repair on the routed wires added one cell, where it had
added 1,690 in release 1.0, most of them on scan links. Its margin is now
set by kind of path (next section), and the routed wires already held
nearly every kind's margin. The top's other hold cells come from the
repair after the clock tree and at global route, on estimated wires with a
margin of 0.1 ns (322 and 445 cells, and 22 port buffers resized into
delay cells). The port registers take 410 cells (0.80%, against 399),
most of them on the sub-band paths from the groups' output registers to
the second stage's input registers (260), which the long east branch of
``clk_core`` captures late, and on paths into the group pins (94). The
scan links take 177 cells (0.18%, against 2,142), most of them between
neighbouring flops of the second stage (125) and in the scheduler (37).

On ``closure-2`` the top had 1,333 hold cells (1.91%), 651 of them on scan
links, and the repair after the clock tree and at global route had put in
579 and 731. The two layouts differ in the group, its views and the
trunk's padding (Clock trunk of the top), and which of these removed most
of the scan link cells was not traced. The share stays far below the limit
of 8%.

Routed hold margin by kind of path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the routed wires times hold on an extraction of its own,
which prices exactly only the nets near the worst slack, and its timing
differs from sign-off's in other small ways. Its margin covers that
difference, on top of the specification's hold uncertainty of 50 ps, which
the layout and sign-off both keep. The margin for each kind of path is set
from how closely the two agreed on release 1.0 (run ``release-2``, commit
20cab87). For every hold endpoint of the top at the fast corner, in both
modes, the comparison takes the layout's slack on the repair's extraction
of that run's finished layout and sign-off's slack on the same layout, and
their difference d (layout less sign-off). Where d is positive the layout is
optimistic, and that is what a margin must cover. ``make hold-kinds`` makes
the comparison (``scripts/routed_hold_slacks.tcl`` and
``scripts/hold_margin_kinds.py``). Every one of the 27,147 hold endpoints
is in both reports. For 687 of them the worst path starts at another point
in the two, and d then compares two different paths.

An endpoint's kind is decided by its pin:

* scan links in the top: the scan input (``SCD``) of a top flop, or a
  lockup latch;
* scan links into groups: ``u_groupN/scan_in*``;
* scan ports: ``scan_out*``;
* group inputs: any other pin of a group;
* plan memory pins;
* sub-band captures: the second stage's sample registers and the four
  clock gates behind the groups' ``sub_*`` outputs;
* other top endpoints: every other pin of the top's own cells;
* output ports: ``out_*`` and ``in_ready``.

Note that the scan inputs of the top's flops are timed in func as well,
with the functional clocks, so the scan links appear in both modes. The
rule is this. A kind's margin is the largest d among its endpoints near
the margin, where the layout's slack was under 0.25 ns, rounded up to
5 ps. Where fewer than 30 endpoints of a kind were near, the largest d of
the whole kind is taken, and a kind on which the layout is pessimistic gets
none. Far from the margin d grows with the path's delay (the largest, 110
ps, is on a path with 0.57 ns of slack), and such paths get no hold cells.

.. list-table:: Layout against sign-off hold slack at the fast corner, release 1.0
   :header-rows: 1

   * - Kind of path
     - Mode
     - Endpoints
     - d min / median / p99 / max (ps)
     - Near (d max, ps)
     - Worst sign-off (ns)
     - Margin (ps)
   * - scan links in the top
     - func
     - 6,475
     - -23 / 4 / 40 / 66
     - 6,009 (46.3)
     - 0.120
     - 50
   * - scan links in the top
     - shift
     - 6,498
     - -23 / 4 / 40 / 92
     - 6,016 (46.3)
     - 0.120
     - 50
   * - scan links into groups
     - shift
     - 32
     - -1 / 5 / 74 / 74
     - 0
     - 20.332
     - 75
   * - scan ports
     - shift
     - 8
     - -116 / -101 / -87 / -87
     - 8 (-86.7)
     - 0.246
     - 0
   * - sub-band captures
     - both
     - 132
     - 50 / 59 / 69 / 69
     - 1 (54.9)
     - 0.183
     - 70
   * - group inputs
     - both
     - 444
     - 15 / 45 / 82 / 91
     - 0
     - 0.342
     - 95
   * - plan memory pins
     - both
     - 59
     - 5 / 14 / 29 / 29
     - 54 (28.6)
     - 0.143
     - 30
   * - other top endpoints
     - func
     - 6,383
     - -33 / 14 / 80 / 110
     - 2,606 (40.1)
     - 0.129
     - 45
   * - other top endpoints
     - shift
     - 6,421
     - -19 / 14 / 63 / 110
     - 2,636 (40.1)
     - 0.129
     - 45
   * - output ports
     - func
     - 30
     - -93 / -88 / -9 / -9
     - 28 (-82.1)
     - 0.258
     - 0
   * - output ports
     - shift
     - 30
     - -110 / -100 / -87 / -87
     - 28 (-87.0)
     - 0.262
     - 0

The kinds that appear in both modes with the same figures are given once.
The repair takes one margin, so it keeps 50 ps, which covers the scan
links, the other top endpoints, the plan memory pins and the ports. The
sub-band captures and the group inputs get the rest, 20 and 45 ps, as more
hold uncertainty at their capture clock pins: the clock pins of the sample
registers and of their clock gates, and the groups' ``clk_core`` and
``clk_mod`` pins. The top's settings give the margin and the two additions
(``routed_hold_margin`` and ``routed_hold_extra``), and only the detailed
route stage passes the additions to the constraints, which sign-off reads
without them. An uncertainty at a clock pin moves every hold check of that
register, so the scan links into the 128 sample registers are also held to
70 ps, and those into the groups to 95 ps. On the finished layout the
additions moved the hold slack of the sample registers (at both pins) and
their clock gates by exactly 20 ps, and of the group inputs by 45 ps, while
a register fed by a group output, the plan memory's inputs, a scan link
elsewhere and the output ports kept theirs.

Laid out again from release 1.0's global route with these margins (run
``hold-kinds-1``), the top's routed wires already held every kind's margin
(worst layout hold 0.068 ns), so the repair added no cell where it had
added 1,690. Sign-off's worst hold at the fast corner fell from 0.120 to
0.073 ns in func and 0.072 ns in shift, and the top's hold cells from
3.53% to 1.67% of its cell area.

Area added by the flow
----------------------

The top grows from 26,647 cells out of synthesis to 32,989 in the finished
layout of release 1.1 (35,994 in release 1.0), and the group from 22,673
to 27,558 (26,875). ``make area-account`` (``scripts/area_account.py``)
reads every stage DEF of a level and gives each standard cell the stage
where it first appears and a kind, from the instance names that the stages
and the repair give (``hold``, ``clkbuf_``, ``load_slew``, ``fanout``,
``max_cap``, ``rebuffer``, ``scan_lockup_``, the trunk and padding names of
the clock stages). New tie cells are found by their cell. Memories, groups
and fill are left out. A row's area is that of its cells in the finished
layout at the size they first had. The growth of the flops into their scan
twins and every later resizing have rows of their own, so the rows add up
to the finished layout's cell count and area, or the script fails. The
areas are the cells' Liberty areas, as the hold check counts them.

The tables are made by the script (commit 1560343) on the layouts of run
``release-2`` (release 1.0, commit 20cab87) and run ``closure-3`` (release
1.1, commit 579bbe3). ``make area-account BUILD=DIR CHECK_OUT=DIR`` runs it
on another build. The group's table puts the two runs' rows side by side
and gives the cells in the finished layout and their share.

.. list-table:: Carrier group, release 1.0 and 1.1
   :header-rows: 1

   * - Stage
     - Kind
     - Cells, 1.0
     - Share 1.0 (%)
     - Cells, 1.1
     - Share 1.1 (%)
   * - synthesis
     - cells from synthesis
     - 21,643
     - 75.86
     - 20,945
     - 73.52
   * - 2_scan
     - scan flop swap (area only)
     -
     - 13.74
     -
     - 13.56
   * - 6_place
     - fanout trees of the test enables and resets
     - 1,259
     - 2.65
     - 1,262
     - 2.62
   * - 6_place
     - repair of slew, load, fanout and long wires
     - 699
     - 1.08
     - 668
     - 1.01
   * - 6_place
     - tie cells
     - 460
     - 0.64
     - 460
     - 0.63
   * - 6_place
     - setup repair
     - 402
     - 0.46
     - 413
     - 0.47
   * - 6_place
     - port buffers
     - 156
     - 0.22
     - 156
     - 0.21
   * - 6_place
     - scan lockup latches
     - 22
     - 0.08
     - 20
     - 0.07
   * - 6_place
     - scan port buffers and gates
     - 24
     - 0.04
     - 24
     - 0.04
   * - 7_cts
     - setup repair
     - 936
     - 1.48
     - 2,344
     - 4.07
   * - 7_cts
     - clock trees
     - 816
     - 2.39
     - 810
     - 2.42
   * - 7_cts
     - hold cells
     - 296
     - 0.78
     - 302
     - 0.78
   * - 7_cts
     - repair of slew, load, fanout and long wires
     - 21
     - 0.04
     - 9
     - 0.01
   * - 7_cts
     - clock balance padding
     - 5
     - 0.01
     - 4
     - 0.01
   * - 8_grt
     - repair of slew, load, fanout and long wires
     - 111
     - 0.16
     - 114
     - 0.16
   * - 8_grt
     - hold cells
     - 25
     - 0.04
     - 27
     - 0.04
   * - all
     - resizing after the first placement (area only)
     -
     - 0.35
     -
     - 0.38
   * - **total**
     - standard cells in the finished layout
     - **26,875**
     - 100.00
     - **27,558**
     - 100.00
   * - **total**
     - standard cells in the finished layout
     - **26,875** (523,324 um2)
     - 100.00
     - **27,558** (530,419 um2)
     - 100.00

.. list-table:: Top, its own cells, release 1.0 (``release-2``)
   :header-rows: 1

   * - Stage
     - Kind
     - Added
     - Removed
     - In final
     - Area (um2)
     - Share (%)
   * - synthesis
     - cells from synthesis
     - 26,647
     - 1,045
     - 25,602
     - 531,811
     - 71.29
   * - 2_scan
     - scan flop swap (area only)
     -
     -
     -
     - 105,865
     - 14.19
   * - 6_place
     - fanout trees of the test enables and resets
     - 2,016
     -
     - 2,016
     - 23,529
     - 3.15
   * - 6_place
     - repair of slew, load, fanout and long wires
     - 1,633
     - 56
     - 1,577
     - 12,004
     - 1.61
   * - 6_place
     - tie cells
     - 222
     -
     - 222
     - 1,611
     - 0.22
   * - 6_place
     - scan lockup latches
     - 30
     -
     - 30
     - 544
     - 0.07
   * - 6_place
     - port buffers
     - 72
     - 1
     - 71
     - 519
     - 0.07
   * - 6_place
     - scan port buffers and gates
     - 40
     -
     - 40
     - 363
     - 0.05
   * - 7_cts
     - clock trees
     - 1,865
     -
     - 1,865
     - 26,913
     - 3.61
   * - 7_cts
     - setup repair
     - 892
     -
     - 892
     - 8,132
     - 1.09
   * - 7_cts
     - hold cells
     - 585
     -
     - 585
     - 6,561
     - 0.88
   * - 7_cts
     - clock trunks
     - 26
     -
     - 26
     - 983
     - 0.13
   * - 7_cts
     - repair of slew, load, fanout and long wires
     - 65
     -
     - 65
     - 646
     - 0.09
   * - 7_cts
     - clock balance padding
     - 19
     -
     - 19
     - 267
     - 0.04
   * - 8_grt
     - hold cells
     - 530
     -
     - 530
     - 5,127
     - 0.69
   * - 8_grt
     - antenna diodes
     - 680
     -
     - 680
     - 3,701
     - 0.50
   * - 8_grt
     - repair of slew, load, fanout and long wires
     - 76
     -
     - 76
     - 561
     - 0.08
   * - 9_route
     - hold cells
     - 1,690
     -
     - 1,690
     - 14,034
     - 1.88
   * - 9_route
     - tie cells
     - 8
     -
     - 8
     - 58
     - 0.01
   * - all
     - resizing after the first placement (area only)
     -
     -
     -
     - 2,769
     - 0.37
   * - **total**
     - standard cells in the finished layout
     -
     -
     - **35,994**
     - **745,998**
     - 100.00

.. list-table:: Top, its own cells, release 1.1 (``closure-3``)
   :header-rows: 1

   * - Stage
     - Kind
     - Added
     - Removed
     - In final
     - Area (um2)
     - Share (%)
   * - synthesis
     - cells from synthesis
     - 26,647
     - 1,002
     - 25,645
     - 532,799
     - 73.95
   * - 2_scan
     - scan flop swap (area only)
     -
     -
     -
     - 105,865
     - 14.69
   * - 6_place
     - fanout trees of the test enables and resets
     - 2,035
     -
     - 2,035
     - 24,021
     - 3.33
   * - 6_place
     - repair of slew, load, fanout and long wires
     - 1,819
     - 474
     - 1,345
     - 10,890
     - 1.51
   * - 6_place
     - tie cells
     - 223
     -
     - 223
     - 1,618
     - 0.22
   * - 6_place
     - port buffers
     - 72
     - 1
     - 71
     - 521
     - 0.07
   * - 6_place
     - scan lockup latches
     - 28
     -
     - 28
     - 508
     - 0.07
   * - 6_place
     - scan port buffers and gates
     - 40
     -
     - 40
     - 363
     - 0.05
   * - 7_cts
     - clock trees
     - 1,712
     -
     - 1,712
     - 24,164
     - 3.35
   * - 7_cts
     - setup repair
     - 977
     -
     - 977
     - 7,455
     - 1.03
   * - 7_cts
     - hold cells
     - 322
     -
     - 322
     - 3,660
     - 0.51
   * - 7_cts
     - clock trunks
     - 26
     -
     - 26
     - 983
     - 0.14
   * - 7_cts
     - clock balance padding
     - 25
     -
     - 25
     - 336
     - 0.05
   * - 8_grt
     - hold cells
     - 445
     -
     - 445
     - 5,441
     - 0.76
   * - 8_grt
     - repair of slew, load, fanout and long wires
     - 88
     -
     - 88
     - 668
     - 0.09
   * - 9_route
     - antenna diodes
     - 6
     -
     - 6
     - 33
     - 0.00
   * - 9_route
     - hold cells
     - 1
     -
     - 1
     - 15
     - 0.00
   * - all
     - resizing after the first placement (area only)
     -
     -
     -
     - 1,187
     - 0.16
   * - **total**
     - standard cells in the finished layout
     -
     -
     - **32,989**
     - **720,526**
     - 100.00

The top lost 25,473 um2 of cells (3.4%) against release 1.0, most of it in
hold cells (16,607 um2), edge diodes (3,669 um2) and clock trees
(2,749 um2). The large shares of release 1.1 have these causes:

* Full scan. Swapping every flop for its scan twin adds 14.7% of the top's
  area and 13.6% of the group's, the same 105,865 and 71,899 um2 as before.
  This follows from the test plan, not from the floorplan.
* The clock trees. They take 3.4% of the top (1,712 cells) and 2.4% of the
  group (810). At the top 1,424 ``clk_core`` pins of the second stage hang
  on the east branch, and the tree builder's leaves hold at most 8 sinks.
  The smaller top needs 153 tree cells fewer than release 1.0. The group's
  trees are as large as before at the wider and lower outline.
* The fanout trees of the test enables and resets (Test enables and
  resets). They take 3.3% of the top and 2.6% of the group, 2,035 and
  1,262 cells. They replace the strings that repair had built on the same
  nets, which took about 1,260 buffers in the group and 1,550 at the top in
  ``release-1``, for five levels in place of up to 33 buffers in a row. At
  the new outline the top's trees carry 142 repeaters, 23 more than in
  release 1.0. The core reset has 26 more (63, against 37), and the
  enables 3 fewer. Its loads in the narrower west and east regions spread
  over more of the die's height.
* Hold cells, set by the routed hold margin by kind of path. The repair on
  the routed wires added one cell, where it had added 1,690 (1.9%) at a
  margin of 0.15 ns in release 1.0. What remains is the repair after the
  clock tree and at global route, both on estimated wires with a margin of
  0.1 ns: 322 and 445 cells, 1.3% of the top together (Hold cells by
  domain and path). The global route stage adds 85 cells fewer than in
  release 1.0.
* Antenna diodes. The groups' abstracts carry the antenna figures of every
  pin, so the top's router judges the nets into the groups itself, and the
  global route stage puts no diode at the groups' edges (680 in release
  1.0, 0.50% of the top). The antenna repair of the detailed route added 6
  diodes (33 um2), and the finish stage's antenna check found no fault.
* The configuration bus. Driving it from one register bank in the west
  logic to the four groups over the whole column costs 92 repair buffers
  on the decoder's nets and 29 on the scheduler's start bus (0.16% of the
  top together, against 95 and 44 in release 1.0). This is small next to
  the trees and the clock.

In the group the outline changed, and the setup repair after the clock tree
grew. It adds 2,344 cells (4.07%), against 936 (1.48%) in release 1.0, and
the group's total is 7,095 um2 larger. The repair starts from much the same
failure in both (126 endpoints and -0.964 ns, against 105 and -0.908 ns)
and brings its worst end to +0.157 ns of its own reckoning after two steps.
In all it rebuilt 898 cones of logic,
against 192, most of them after that point and with no further gain in
slack. The synthesis cells
gone from the finished layout rise to 1,728 (1,030 in release 1.0), which
fits those rebuilds, though it was not traced cell by cell. Repair at
placement takes 31 cells fewer.

The growth comes from the clock pin budget, not from the outline. The
group's tree stage was run again from the placements of both releases, with
each budget, in folders of their own (``make tree-repair-report``, run
``power-1``), and each run with its release's own settings gave that
release's DEF exactly. On release 1.1's
placement with the old budget the repair adds 855 cells, the count of
``closure-2``, and on release 1.0's placement the new budget changes
nothing. The budget reaches this stage because the tree builder and the
repair also time the shift scenes, where it is the hold uncertainty between
the two clock pins. On release 1.1's placement it changed the ``clk_mod``
tree (43 buffers in 6 levels, against 42 in 5) and that tree's mean
arrival (1.598 against 1.576 ns). The ``clk_core`` tree (to within 10 um
of its 74 mm of wire) and the failing paths before the repair stayed the
same. The repair then parted from its
second step (buffering), where both runs stood at +0.157 ns of its own
reckoning, against +0.202 ns on release 1.0's placement. From there the
run with the new budget rebuilt 898 cones and left +0.86 ns of setup slack
after the stage, while the run with the old budget rebuilt 252 and left
+0.47 ns.

.. list-table:: Setup repair after the group's tree, by placement and clock pin budget
   :header-rows: 1

   * - Placement
     - Budget (ps)
     - ``clk_mod`` tree
     - Cones rebuilt
     - Setup cells (share of the stage's cell area)
     - Setup slack after the stage (ns)
   * - release 1.0
     - 100
     - 48 buffers in 6 levels, 5 of padding
     - 192
     - 936 (1.48%)
     - +0.431
   * - release 1.0
     - 150
     - the same
     - 192
     - 936 (1.48%)
     - +0.431
   * - release 1.1
     - 100
     - 42 buffers in 5 levels, 4 of padding
     - 252
     - 855 (1.44%)
     - +0.474
   * - release 1.1
     - 150
     - 43 buffers in 6 levels, 4 of padding
     - 898
     - 2,344 (4.06%)
     - +0.858

The repair worked on the same paths in both releases: the resampler's tap
products, the first stage's multipliers and pre-adders, the resampler's
phase sums and the mixer, all between ``clk_core`` registers. No port path
was among them, so the port budgets and the trees' shorter latency at the
new outline (a mean arrival of 1.62 ns, against 1.76 ns) play no part. The
outline made the start a little worse (114 ends under zero, against 100),
and the mixer's products failed for the first time (30 ends, down to
-0.371 ns). The slack that the longer repair bought stays to the end:
those paths have +0.83 ns or more in sign-off on release 1.1's layout,
against +0.47 ns or more in release 1.0.

Two findings for later work follow from these figures. Neither was taken
up in release 1.1, whose RTL was frozen. A reset synchronizer in the east
region (an RTL change) would shorten the top's core reset tree, which
carries 63 repeaters in release 1.1, and up to 7 on its longest way. A
register bank next to each group for the configuration bus would save
little area.

Antenna figures of the abstracts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's abstract gives every signal pin the antenna figures of the
LEF model, so that the level above (the top for the group, the chip for
the top) can judge the nets that cross the edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``ANTENNAGATEAREA``
     - gate area on the pin's net inside the level, with the layer on which
       the gates join the pin
   * - ``ANTENNADIFFAREA``
     - diffusion on the net inside: the drivers' outputs and any diodes
   * - ``ANTENNAMAXAREACAR``
     - the cumulative ratio that the gates inside already carry
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``
     - metal and cut area of the wires inside that the pin reaches on each
       layer, from the pin's layer up

The abstract writer takes the areas of the gates and of the diffusion from
the kit's cell LEF (and from the group's abstract, at the top), and those
of the wires from the routed database, so any change of the layout changes
them. Wires below the pin's layer are left out, because the level above
joins the pin no lower than that, and the level's own antenna check covers
them. The abstract step then checks every signal pin against the
database: the gate and diffusion areas must equal the sums on the net
within rounding, and no partial area may exceed what the net's wires hold
on that layer. The LEF keeps its name only if every pin agrees
(``scripts/check_abstract_antennas.tcl``), and ``make check-abstract-wrong``
must see the check fail on a group abstract with one gate area doubled.

An abstract writer that leaves the figures out is allowed for. Each pin
without them gets them in the same step from the database
(``flow/abstract_antennas.tcl``). There the metal and cut area of a layer
is that of the whole net, and the drivers join on the highest layer the
net uses, both on the safe side. The gates' layer is left open. The
two sets were compared on the top's routing of ``release-2`` with its edge
diodes taken out: ``check_antennas`` flags the same 132 nets with either.
A block pin with no figures at all still gets the old diodes at global
route.

The largest figures in the abstracts of run ``closure-3`` (commit
579bbe3) are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Figure
     - Value (um2)
   * - group
     - ``clk_core``
     - gate area, joined on Metal5
     - 0.967
   * - group
     - ``scan_out[1]``
     - partial metal, Metal2 to Metal5
     - 190.0 (53.7 on Metal4, 135.4 on Metal5)
   * - group
     - ``busy[0]`` to ``busy[3]``
     - diffusion
     - 0.709
   * - top
     - ``rst_core_n``, ``rst_ncr_n``
     - gate area
     - 1.451
   * - top
     - ``scan_out[0]``
     - partial metal, Metal3 to Metal5
     - 304.5 (255.9 on Metal4)

A typical group input such as ``cfg_addr[10]`` gives a gate area of
0.109 um2 and 0.861 um2 of Metal3.

Whether the router's judgement of these nets holds in the layout is
checked on the merged GDS, where the top's wires meet the group's and the
memories' own shapes. Sign-off's antenna check reads the layout database;
``make antenna-gds`` runs the kit's KLayout antenna deck and a stricter
copy of it on the merged GDS of both ECO levels. The kit's deck treats a
gate as protected once any diffusion joins its net, on whatever layer, and
then holds it to the limit with a diode; the copy counts each layer's area
unless a diffusion joins the gate through the layers up to that one, and
holds every gate to the limit without a diode. ``make
antenna-strict-cases``, in CI, shows the copy failing a gate that a
diffusion joins only through Metal2, which the kit's deck passes. Neither
found anything on the nets that cross the group's edge (run
``antenna-2``). The kit's deck did flag release 1.1's one decap cell at
the top, whose gates are the only ones on the supply nets there and so
stand against the whole supply grid; the ECO's route step turns decap
cells into fill cells of the same width, after which both decks pass at
both levels.

Group port budgets
------------------

Every group port is registered next to its pin on both sides of the
boundary, so a crossing of the boundary is one register-to-register cycle
that the two levels share. The group's constraints give the outside share as
a port delay from the mean clock arrival at the port registers, and the
group keeps the rest, less its 200 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share (ns)
     - Group share (ns)
   * - ``cfg_*``, ``start_*``, ``frame_sync``, ``group_id`` (in)
     - ``clk_core``
     - 5.0
     - 1.94
   * - ``busy`` (out)
     - ``clk_core``
     - 5.0
     - 1.94
   * - ``wr_valid``, ``wr_slot``, ``wr_data`` (in)
     - ``clk_mod``
     - 7.0
     - 2.7
   * - ``wr_full`` (out)
     - ``clk_mod``
     - 7.0
     - 2.7
   * - ``sub_valid``, ``sub_i``, ``sub_q`` (out)
     - ``clk_core``
     - 3.6
     - 3.34
   * - ``scan_in`` (in), shift only
     - ``scan_clk``
     - 32.0 after the rising edge
     - 8 (less 1.2 of uncertainty)
   * - ``scan_out`` (out), shift only
     - ``scan_clk``
     - 32.0 before the falling edge
     - 8 after the lockup latch opens

The west budgets give the top 70% of the cycle, because the configuration
and start buses run from the west logic at mid-height to the far ends of the
column, about 1,350 um, while a pin register inside the group needs well
under 1 ns. The sub-band step is split about evenly: the group's output
register drives its east pin, and the top captures it in a bank placed
within 60 um of that pin, in a placement region along each group's east
edge.

Power
-----

The static drop limit of 2.5% is shared as 1.0% inside a group and 1.5% at
the top, since the drops add. A group has Metal1 rails, Metal5 straps east
to west across the whole core, TopMetal1 straps north to south that are its
supply pins, and Metal5 straps over its memories that cross their Metal4
supply pins. The Metal5 straps across the core are 2 um wide, and a pair of
them (``VDD`` and ``VSS``) lies every 75.6 um, ten row pairs, each strap
centred over a rail of its own net. The via stacks from those rails to the
TopMetal1 straps of the same net pass through the strap and join it at every
crossing, so the straps need no vias of their own. The grid generator
refuses Metal5 straps parallel to the rails in the core grid, on every
pitch and width tried (PDN-0178 and PDN-0179), so the layout draws them
after the grid is built (``flow/power_grid_straps.tcl``) and stops them
10 um short of the memories' own Metal5 straps. They take 6.3% of the
group's Metal5 routing resource at global route, and the signal wire on
Metal5 went from 127,641 to 121,255 um (``closure-1``).

The top has Metal1 rails, TopMetal1 straps over its own cell areas and
TopMetal2 straps east to west over everything. TopMetal2 joins the groups'
TopMetal1 pins. The plan memory, turned R90, has its Metal4 supply pins
east to west, so they take via stacks from the TopMetal1 straps that cross
them, since the top may not use Metal5 for power.

In run ``release-3`` the worst static drop is 0.55 mV (0.046%) in the group
with its Metal5 straps, against 0.65 mV (0.054%) in ``release-1`` without
them, and 0.87 mV (0.073%) at the top, all far inside their shares (at the
top 1.28 mV, 0.106%, in release 1.0). The top and its groups draw
188.0 mW on the workload (186.4 mW in release 1.0). Sign-off feeds each
level over its own supply pins, so the chip's grid up to those pins is not
counted.

Equivalence of the final netlists
---------------------------------

Sign-off's RTL check compares each level's netlist with its RTL, but at the
top it leaves 227 compare points, the second stage's products among them,
to 20,000 random cycles. Both levels' final netlists are therefore also
proved equal to their RTL with the equivalence checker
(``make equivalence-final``), and ``make signoff`` runs it after the
floorplan checks. CI keeps its proof of the group's placed netlist
(``make equivalence``).

The group is proved whole, with its two memories compared at their pins.
The top is proved with its four ``carrier_group`` instances as black boxes
on both sides, since each group is proved at its own level, and with the
plan memory compared at its pins. Every input pin of a box is a compare
point, so the top must drive each group and the memory exactly as its RTL
does.

Both proofs hold ``scan_en`` at 0 and take the scan outputs off both sides,
so the chains themselves are not compared, and the scan flush simulation
covers shift. With ``scan_en`` at 0 the stitch's gate holds ``u_group0``'s
scan input at 0, as the RTL ties it, and each later group takes its
neighbour's ``scan_out`` as in the RTL, so these box pins compare as well.
``test_mode`` is left free. All four clocks are listed, and glitches and
crossings are not judged there, since sign-off checks the crossings. An
undefined value of the RTL (the tap tables' out-of-range entries) may take
any value. Registers are matched by behaviour, not by name.

Release 1.1's top netlist holds six antenna diodes and one decap cell; the
ECO's holds the diodes alone, since its route step turns the decap cell into
a fill cell (run ``antenna-2``). The checker leaves them out because they
drive nothing, and its verdict counts them. A stricter run that refuses anything dropped without a reason passes
too. The group's final netlist has neither kind.

On release 1.1's final netlists (run ``equivalence-1``) both levels are
proved, the second stage's products included:

.. list-table::
   :header-rows: 1

   * - Level
     - Compare points (outputs, register inputs, box pins)
     - Register bits, RTL and netlist
     - Time
   * - carrier_group
     - 1,009 (41, 378, 590)
     - 4,433 and 4,415
     - 46 s
   * - sfb_top
     - 1,221 (30, 465, 726)
     - 6,577 and 6,570
     - 110 s

Each level's run may take 600 s, so the pair adds at most 20 minutes to
sign-off. A point that the checker leaves undecided fails the target, as a
difference does, and the points it names are listed with their cause in
``points.txt`` of the output folder. The ECO's netlists are proved by
pointing the targets at them, for example ``make equivalence-final
GROUP_FINAL_NETLIST=build/eco1/carrier_group/final.v
TOP_FINAL_NETLIST=build/eco1/sfb_top/final.v``. The same variables can be
given to ``make signoff``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` splits a level's power on the workload by class of
cell. It reads exactly what the sign-off's power check read in a given run
folder (``POWER_RUN``, by default ``build/signoff/<level>``): the final
database, the SPEF of the typical corner, the activity of the workload on
every pin, the loads and drivers of the ports and the memories' Liberty
views. Each instance then has the power that sign-off gave it, and the sum
must lie within 0.5% of the run's ``power_mw``, or the target fails. With
``POWER_LEVEL=sfb_top`` it also reads the group's run (``POWER_GROUP_RUN``)
and adds four groups at the group's own figure, as sign-off does. A missing
input stops it (``make power-breakdown-missing`` shows it on a run without
its SPEF). ``build/power/<run>/`` holds the instance table, the class
tables and the list of files that were read.

A cell is put in the first class that fits, in the order of the tables. The
clock network is traced from each clock's port through the cells whose
output the timer finds clocked, with the run's case analysis. The trace
stops at memories, because the power check's memory views turn the
clock-to-read-data arcs into combinational ones, so the timer carries the
clock on into the read data. Hold cells are the repair's ``hold<N>`` cells
and every delay cell off the clock network. Port cells drive an output port
or are driven straight from an input port. The fanout trees are the buffers
reached through buffers alone from ``scan_en``, ``test_mode`` and the reset
bypass drivers. Every other combinational cell or buffer is one that an ECO
may resize or take out.

The figures below are those of release 1.1's layouts (the DEFs of run
``release-3``, group 0e05aa3c, top eed47984). The group's come from its
whole sign-off run on the same layout, 36.218 mW as in ``release-3``. The
copied top run had no power check, so the top's come from the power check
alone (``signoff run signoff/sfb_top.toml --only power``), which counts the
groups at nothing: 43.125 mW. With four groups at 36.218 mW each that gives
187.996 mW, the 188.0 mW of ``release-3``, where the whole run counts each
group at its own run's figure.

.. list-table:: Carrier group
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 814
     - 3.252
     - 3.774
     - 0.0003
     - 7.026
     - 19.40
   * - Clock gates
     - 2
     - 0.007
     - 0.001
     - 0.0000
     - 0.008
     - 0.02
   * - Other cells with a pin on a clock net
     - 0
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - Registers
     - 4,403
     - 19.798
     - 1.027
     - 0.0035
     - 20.829
     - 57.51
   * - Latches (scan lockup)
     - 10
     - 0.045
     - 0.001
     - 0.0000
     - 0.046
     - 0.13
   * - Memories
     - 2
     - 1.943
     - 0.020
     - 0.0004
     - 1.963
     - 5.42
   * - (a) Logic and buffers an ECO may change
     - 20,106
     - 2.044
     - 4.267
     - 0.0025
     - 6.314
     - 17.43
   * - (b) Hold cells
     - 416
     - 0.020
     - 0.009
     - 0.0001
     - 0.028
     - 0.08
   * - (b) Tie cells
     - 472
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - (b) Port cells
     - 73
     - 0.001
     - 0.003
     - 0.0000
     - 0.004
     - 0.01
   * - (b) Fanout trees of test enables and resets
     - 1,262
     - 0.000
     - 0.000
     - 0.0003
     - 0.001
     - 0.00
   * - Fill and antenna diodes
     - 46,584
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - Total
     - 74,144
     - 27.109
     - 9.101
     - 0.0072
     - 36.218
     - 100.00

.. list-table:: Top alone, with its groups at their own figure
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 1,762
     - 4.233
     - 4.435
     - 0.0007
     - 8.669
     - 4.61
   * - Clock gates
     - 73
     - 0.162
     - 0.004
     - 0.0000
     - 0.166
     - 0.09
   * - Other cells with a pin on a clock net
     - 3
     - 0.007
     - 0.006
     - 0.0000
     - 0.013
     - 0.01
   * - Registers
     - 6,483
     - 21.167
     - 2.112
     - 0.0052
     - 23.285
     - 12.39
   * - Latches (scan lockup)
     - 14
     - 0.024
     - 0.000
     - 0.0000
     - 0.024
     - 0.01
   * - Memories
     - 1
     - 0.006
     - 0.000
     - 0.0001
     - 0.006
     - 0.00
   * - (a) Logic and buffers an ECO may change
     - 21,518
     - 2.926
     - 7.925
     - 0.0028
     - 10.854
     - 5.77
   * - (b) Hold cells
     - 790
     - 0.057
     - 0.023
     - 0.0002
     - 0.081
     - 0.04
   * - (b) Tie cells
     - 239
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - (b) Port cells
     - 66
     - 0.006
     - 0.021
     - 0.0000
     - 0.028
     - 0.01
   * - (b) Fanout trees of test enables and resets
     - 2,035
     - 0.000
     - 0.000
     - 0.0006
     - 0.001
     - 0.00
   * - Fill and antenna diodes
     - 101,050
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - Four groups, each at its own run's figure
     - 296,576
     - 108.437
     - 36.405
     - 0.0289
     - 144.871
     - 77.06
   * - Total
     - 430,610
     - 137.024
     - 50.934
     - 0.0386
     - 187.996
     - 100.00

.. list-table:: Top with its four groups, class by class
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 5,018
     - 17.240
     - 19.530
     - 0.0021
     - 36.772
     - 19.56
   * - Clock gates
     - 81
     - 0.191
     - 0.008
     - 0.0000
     - 0.199
     - 0.11
   * - Other cells with a pin on a clock net
     - 3
     - 0.007
     - 0.006
     - 0.0000
     - 0.013
     - 0.01
   * - Registers
     - 24,095
     - 100.360
     - 6.220
     - 0.0193
     - 106.600
     - 56.70
   * - Latches (scan lockup)
     - 54
     - 0.204
     - 0.003
     - 0.0000
     - 0.207
     - 0.11
   * - Memories
     - 9
     - 7.776
     - 0.078
     - 0.0016
     - 7.856
     - 4.18
   * - (a) Logic and buffers an ECO may change
     - 101,942
     - 11.100
     - 24.995
     - 0.0129
     - 36.108
     - 19.21
   * - (b) Hold cells
     - 2,454
     - 0.135
     - 0.058
     - 0.0007
     - 0.194
     - 0.10
   * - (b) Tie cells
     - 2,127
     - 0.000
     - 0.000
     - 0.0001
     - 0.000
     - 0.00
   * - (b) Port cells
     - 358
     - 0.010
     - 0.033
     - 0.0001
     - 0.044
     - 0.02
   * - (b) Fanout trees of test enables and resets
     - 7,083
     - 0.000
     - 0.001
     - 0.0018
     - 0.003
     - 0.00
   * - Fill and antenna diodes
     - 287,386
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 0.00
   * - Total
     - 430,610
     - 137.024
     - 50.934
     - 0.0386
     - 187.996
     - 100.00

Three quarters of the power is clocked: the registers take 56.7% of the top
with its groups, nearly all of it internal power, and the clock trees
19.6%. Leakage is 0.04 mW in all at the typical corner. The
logic that an ECO may change draws 36.1 mW (19.2%), and two thirds of that
is the switching of the nets it drives. The hold cells, port cells and
fanout trees together draw under 0.25 mW, since ``scan_en`` and
``test_mode`` stand still on the workload and the resets change three
times.

Room for the power ECO
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 aims at 178.6 mW for the top with its groups, 5% under
188.0 mW, so an ECO would have to save 9.4 mW. ``make power-headroom
POWER_LEVEL=sfb_top POWER_RUN=...`` (``scripts/power_headroom.py``)
estimates the most that the cells an ECO may change could give, on the
instance tables of both runs, in two moves:

* Every changeable cell goes to the smallest drive of its function (the
  cell of its family with the lowest drive number and the same output
  function, leaving out the flow's dont-use cells). Its internal power
  scales with Liberty's internal energy per output transition, read for both
  sizes at 0.1 ns input slew and 0.01 pF load. The nets that drive it save
  the switching power of the input capacitance it sheds, at the workload's
  activity on each input pin (half of C times V squared per transition, at
  1.2 V). Leakage scales with Liberty's cell leakage.
* Every buffer and inverter that the setup repair inserted (``rebuffer<N>``
  and ``split<N>``) is taken out. It saves its internal power and leakage
  and the switching power of its own input capacitance. Its output net
  stays, driven from further up.

Slower edges after a downsizing raise the internal power of the cells
behind, which this leaves out, and no timing is checked, so the figure is
an upper bound.

.. list-table:: Most that sizing down and taking out the setup buffers could save
   :header-rows: 1

   * - Level
     - Changeable cells
     - Their power (mW)
     - Cells resized
     - Saved by sizing (mW)
     - Setup buffers out
     - Saved by removal (mW)
     - Saved, each copy (mW)
   * - Carrier group (four copies)
     - 20,106
     - 6.314
     - 1,212
     - 0.210
     - 949
     - 0.174
     - 0.385
   * - Top alone
     - 21,518
     - 10.854
     - 777
     - 0.093
     - 772
     - 0.165
     - 0.258

Four groups and the top save at most 1.8 mW, a fifth of the 9.4 mW needed,
and 1.0% of the total. Besides the setup buffers, only 1,212 of a group's
20,106 changeable cells have a smaller size of their function, and their
power lies in the wires and pins that they drive, which neither move
removes. To meet the aim by them alone, the changeable cells' whole 36.1 mW
would have to fall by a quarter. An ECO of sizing and buffer removal
therefore cannot be expected to reach 178.6 mW. The aim would need the clock network
or the registers, which draw 144 mW between them, and so a change of the
clock tree or of the RTL, which was frozen for releases 1.0 to 1.2. Release
2.0 makes that change (Clock gating estimate, and Release 2.0: clock gating
in the layout).

The ECO eco1
~~~~~~~~~~~~

The ECO runs as make targets on release 1.1's routed databases as make
rebuilds them (``make eco-group views-eco-group eco-top views-eco-top``,
in ``build/eco1/LEVEL``); the group comes first, and the top is chosen and
checked with the group's ECO views. Each level runs in three steps:

* Choose (``flow/eco1_choose.tcl``), on sign-off's parasitics of the start
  (``flow/eco1_extract.tcl``), with every mode at every corner loaded as a
  scene. In the group, setup repair buffers (``rebuffer<N>``) are taken out
  first, then changeable cells are sized down, largest area first; the top
  only sizes down, since taking out its buffers on the long wires between
  the groups broke the slew limit and setup by up to 1.4 ns once routed.
  A trial stands only if, on the driver and every load of each changed
  net, in every scene, no pin falls under 0.2 ns of setup or 0.1 ns of
  hold unless it was already under and gets no worse, no edge at the slow
  corner is slower than 0.3 ns, and no slew, capacitance or fanout limit
  breaks (review finding E1). The log gives every trial kept and undone
  with its reason.
* Route (``flow/eco1_route.tcl``): only the nets whose pins changed are
  routed again, antenna repair (jumpers, then diodes with the other cells
  locked) comes before fill, and no start cell moves.
* Both the choice and the route take a buffer out by its name alone
  (``flow/eco1_buffers.tcl``), and stop unless the name matches exactly
  one instance and that instance is a buffer. The layout tool's
  ``remove_buffers`` strips every buffer of the design, the clock trees
  included, when it is called with no argument (as a list expanded empty
  would call it); given an empty match it only warns, in this version.
  ``make eco-remove-guard`` shows both on a five-cell netlist and the
  guard stopping on four wrong names, and ``make eco-remove-guard-wrong``
  must fail with the guard taken out (run ``eco-gds-1``). The ECO built
  with the guard gave release-6's DEF and netlist of both levels. Both
  targets run at commit b5c4b1e. Since no release from 2.0 on uses the
  ECO, they have left the Makefile, and ``scripts/eco_remove_guard.tcl``
  stays in the tree.
* Check (``flow/eco1_check.tcl``): the routed result is extracted as
  sign-off extracts it and timed in every mode and corner. Every change on
  a path under the check's margin, or on a net or cell over a limit, goes
  back to its start cell, and the route runs again from the start without
  it, up to four rounds (review finding E2). The group's setup margin is
  0.12 ns: its timing view gives ``clk_core`` a minimum period some 70 to
  95 ps longer than the group's own worst path (release 1.1: 6.520 ns in
  the view against a worst path of 6.450 ns), and the top checks that
  period against its clock. With 0.02 ns the group kept +0.055 ns and its
  view missed the clock by 20 ps at the top (run ``signoff-eco1-1``); with
  0.12 ns it keeps +0.144 ns and the view gives 7.094 ns against 7.142 ns
  (run ``signoff-eco1-2``). Hold keeps 0.02 ns, since release 1.1 left
  hold paths under 0.1 ns that no change runs through. The top keeps
  0.02 ns for both.

In run ``release-4`` the group's check restored 226 changes in its first
round and 24 in its second and found nothing in its third (1,012 cells
resized and 141 removed remain, 2,482 nets routed again); the top's
restored 9 in its first and found nothing in its second (414 resized, 834
nets). The group draws 36.043 mW against 36.218, and the top with its
groups 187.277 mW against 187.996: 0.38%, about 40% of the estimate
above, since the routed check gave back the changes that cost the most
timing.

Hand-off views
--------------

``make handoff`` gives chip integration one folder for each level in
``build/handoff/``, with the same kinds of file for the group and the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - merged layout with the kit's cells, the memories and, at the top, the
       groups; in releases 1.2 and 2.0 without creation times
       (``scripts/gds_without_times.py``), so that a rebuild gives the same
       bytes
   * - ``LEVEL.v``
     - routed netlist, without fill cells
   * - ``LEVEL_CORNER.spef``
     - parasitics at the slow, typical and fast corners
   * - ``LEVEL_MODE_CORNER.sdc``
     - flat constraints of the functional, shift and capture modes at each
       corner, with the port budgets written as numbers
   * - ``LEVEL.lef``
     - abstract, with the antenna figures of every signal pin
   * - ``LEVEL_CORNER.lib``, ``LEVEL_shift_CORNER.lib``,
       ``LEVEL_capture_CORNER.lib``
     - timing views of the functional, shift and capture modes at each
       corner

The finished level is extracted once. The kit's rules are nominal, so the
slow SPEF gets 12% more wire capacitance and the fast one 12% less, which is
what sign-off assumes too. Each timing view is written in a session of its
own, with one corner's libraries and one mode's constraints, because with
several corners loaded the fast view gets the slow clock-to-output. Run
``views-corners-1`` read the clock-to-output delays of every view of
release 1.2: the group's fast views give 0.817 to 0.877 ns where its slow
ones give 1.939 to 2.168 ns (``scripts/view_arc_ranges.py``). The
constraints lose their ``set_driving_cell`` lines, since the level above
times its own drivers. The top's views read the groups' views of the same
mode.

Two faults of the earlier group views are mended. They were written from
nominal wires at every corner, so at the slow corner a group output came
out up to 92 ps faster than its layout, and at the fast corner up to 37 ps
slower. In shift, the group's constraints create ``scan_clk`` on both clock
pins, and the model then relates every arc to ``clk_core``. That put the
``wr_full`` outputs of the ``clk_mod`` tree 0.52 ns late at the slow corner.
The view script therefore gives every further source pin of a clock a clock
of its own with the same waveform, and each arc then names the pin whose
tree it follows.

Checking the views
~~~~~~~~~~~~~~~~~~

Sign-off takes a block's Liberty as given, so ``make check-views`` times
each view against the level it stands for. For each mode and corner, in a
session of its own, it times the level's netlist with the handed-off SPEF
(the top with its groups by their views), and then the view alone in a
wrapper with the same ports, both with the same SDC. Port budgets count from
the clock edge on both sides, because a view has no registers from which to
take a mean arrival. For each input and output the worst setup and hold
slack must agree within 10 ps, and a port timed on one side must be timed
on the other. The 10 ps are a tenth of the 0.1 ns hold margin and a fifth
of the 0.05 ns setup margin that both levels are repaired to, so an error
of the view alone cannot use up the margin at a group pin.

The largest differences in run ``closure-3`` (commit 579bbe3), as the
view's slack less the flat one, are all small and on the safe side:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Group (ps)
     - Top (ps)
   * - func
     - slow
     - -3.0 (``sub_valid``, setup)
     - -4.8 (``in_ready``, setup)
   * - func
     - typical
     - -1.9 (``busy[0]``, setup)
     - -2.0 (``in_ready``, setup)
   * - func
     - fast
     - -1.4 (``sub_i[12]``, setup)
     - -1.4 (``in_ready``, setup)
   * - shift
     - slow
     - -3.0 (``scan_out[6]``, setup)
     - -3.7 (``in_ready``, setup)
   * - shift
     - typical
     - -2.2 (``scan_out[6]``, setup)
     - -2.2 (``in_ready``, setup)
   * - shift
     - fast
     - -2.1 (``scan_out[5]``, setup)
     - -1.5 (``in_ready``, setup)

In release 1.0 (run ``release-2``) the largest was -5.7 ps, on the top's
``in_ready`` at the slow corner.

The earlier views fail this check by +92 ps at the slow corner, a shift view
without the clock split by -0.52 ns, and the slow views standing in for the
other corners by 1.0 to 1.7 ns, which ``make check-views-bad`` shows.

The raw resets are not judged. They are bounded by ``set_max_delay
-ignore_clock_latency``, which a view can only give as a setup check against
a clock pin, and that check counts the block's own clock insertion in its
favour. Through the group's view the resets look 1.5 ns better than flat at
the slow corner (0.6 ns at the fast one), and through the top's view about
3.2 ns better (``closure-3``, 3.3 ns in shift). Only flat timing of the
level above times them right, so the check only notes them.

Shift timing at the top
~~~~~~~~~~~~~~~~~~~~~~~

The groups' functional views have no arcs on the scan pins, so the top's
constraints used to bound the links between the groups by hand in shift:
4 ns from a group's ``scan_out`` to the next group's ``scan_in``, and 12 ns
into ``u_group0`` and out of ``u_group3``. The shift views have those arcs:
setup and hold against ``clk_core`` at ``scan_in``, and a falling-edge arc
from the segment's lockup latch at ``scan_out``. The top's shift mode is
now timed with them, both in the layout's shift scenes (``flow/load.tcl``)
and in sign-off, and the three bounds are gone, since a bound from a pin
that has an arc would cut the arc there and time the link from that pin
alone.

Sign-off gives a macro one Liberty for each corner, chosen by the corner's
name and else by its role, and a mode's variables reach only its SDC. A mode
can, however, name corners of its own. The shift mode therefore has three
corners with the kit's cell libraries under their own names, and the
group's ``lib`` names its shift view for each of them
(``signoff/sfb_top.toml``). The links then have at least 13 ns of setup
slack (into ``u_group0``) and 20 ns of hold slack at the slow and fast
corners in the project's own timing.

Three things stay outside the views:

* the case analysis on the groups' ``scan_out`` pins in the functional mode,
  since the functional view cannot show that ``scan_en`` gates them;
* the bounds on the raw resets into the groups, which a view gives too
  optimistically (see above), so that flat timing alone judges them;
* the paths in shift inside a group between its ``clk_core`` and ``clk_mod``
  trees. No view holds them. The group's hold repair carries the budget for
  the gap between its clock pins on them (Clock trees of the group), and
  the project's clock and flat timing checks hold the top to it.

Checks on the ECO's databases
-----------------------------

``make checks-eco`` runs the checks and bad cases of ``make checks`` on the
ECO's layouts in ``build/eco1``. Each check reads the ECO's settings
(``flow/carrier_group_eco1.tcl``, ``flow/sfb_top_eco1.tcl``), so it covers
every mode that they name, capture included. The views check compares the
capture views of both levels with their netlists, and in capture it times
the top with the group's capture views (``carrier_group_capture_CORNER.lib``)
from the same folder. The parasitics are the ECO's own extraction
(``routed_CORNER.spef``), which is made as sign-off makes it. Where those are
missing or older than the level's DEF, the parasitics of a sign-off run of
the ECO (``build/signoff/LEVEL_eco1``) are used, and failing that the check
extracts them as it does for release 1.1.

The check's own extraction (``scripts/check_extract.tcl``) runs the ECO's
extraction script in OpenROAD, as the ECO does. Until run ``compare-2`` it
ran the platform's rules without sign-off's via resistances, in the layout
tool, and read release 1.1's top 96 ps slower than sign-off's parasitics
(+0.316 against +0.412 ns, run ``compare-1``). The layout tool's extraction
gives more wire capacitance than OpenROAD's from the same script and rules
(1.7% at the top and 4.9% in the group, summed over the nets), so the
change of rules alone left the 96 ps; in OpenROAD the check's files equal
the ECO's start extraction apart from their header, and flat timing then
gives +0.412 and +0.077 ns, release 1.1's sign-off figures. The figures of
runs ``closure-3`` and earlier that name the check's own extraction came
from the layout tool's.

Make only reads the ECO's files here. Their own rules would route the ECO
again, so no check names them as prerequisites. Instead the target stops
before any check runs if a netlist, abstract, parasitics file or view is
older than its level's final DEF, and a missing file fails the check that
needs it. Note that flat timing leaves the port paths to sign-off, so in
capture it judges no path from ``scan_en``. Sign-off times them, and the
views check compares the worst of them in each view with the netlist's.

``make scan-sim-eco-group`` and ``make scan-sim-eco-top`` shift through
every chain of the ECO's final netlists with the testbench of
``make scan-sim-group``. The chain lengths are those of release 1.1's
stitch, because the ECO changes no flop, and a chain that has gained or
lost a flop fails. ``make four-state-eco`` runs the four-state reset
simulation with the ECO's netlists in place of the RTL.

Clock gating estimate
---------------------

Release 1.1 clocks most of its registers in every cycle and holds them with
a feedback multiplexer, so registers and clock trees draw three quarters of
its power (Where the power goes). A bank of registers that loads in few
cycles can be clocked through an ``sfb_clock_gate`` instead, as the first
stage's histories and the resampler's delay lines already are. Before the
RTL was changed we estimated what such gates would save (run ``banks-1``).
The estimate was made on the RTL of commit fe69624, before the change, and
every figure of the estimate is of that RTL.

``make register-banks LEVEL=<level>`` (``scripts/register_banks.py``) reads:

* the level's RTL through Yosys (``read_slang``, ``proc``, ``opt_dff``),
  which gives each register bit with its clock and any clock gate in front
  of it.
* the table ``scripts/register_banks.tsv``, one line for each bank of a
  module, with its registers, its clock and its load condition in the
  module's terms. The run stops unless the lines hold every register bit of
  the level exactly once;
* the workload case of the locked testbench, with a monitor bound into each
  module for every bank that has a load condition and one into every clock
  gate (``scripts/register_banks_monitor.sv``). A bank's monitor counts the
  clock edges and the edges at which the condition held, and the run fails
  if the bank's value changes at an edge where the condition did not hold,
  so every condition in the table is checked against the RTL.
* the sign-off per-instance power reports of release 1.2 for both levels.
  They stand in for release 1.1's, since the ECO eco1 left the registers
  and the clock trees alone.
* the clock network power of run ``power-1``, 7.034 mW in a group and
  8.848 mW at the top alone.

A bank's fraction is the number of clock edges at which it loads over all
edges of its clock in the whole run, resets included. A group's banks are
counted in each of the four copies. A bank is to be gated if it has at
least 8 bits on one load enable and loads in at most half of the cycles, in
the copy where it loads most, and is not gated yet. The gate then saves,
for the share of cycles without a load, the internal power of the bank's
flip-flops in the power report and the level's clock network power for
each of those flip-flops (1.594 uW a register sink in the group, 1.362 uW
at the top). The gate's own power is taken off, at the mean of the report's
``sg13g2_slgcp_1`` cells (4.090 uW in the group, 2.275 uW at the top). In a
group the fraction for the saving is the mean over the four copies.

For example, the mixer's ``gain_q`` has 16 flip-flops that draw 78.98 uW
and loads in slot cycle 3 alone, a fraction of 0.1248. Its gate would save
78.98 x 0.8752 = 69.12 uW in the registers and 16 x 1.594 x 0.8752 =
22.32 uW in the clock tree, less 4.09 uW for the gate, which makes
87.35 uW.

.. list-table:: Banks to gate in a carrier group
   :header-rows: 1

   * - Bank
     - Module
     - Bits
     - Loads in
     - Fraction
     - Saving (uW)
   * - ``phase``, ``active_late``, ``active_last``
     - carrier_mixer
     - 98
     - slot cycle 1
     - 0.1248
     - 543.36
   * - ``gain_i``, ``mixed_q``
     - carrier_mixer
     - 32
     - slot cycle 7
     - 0.1247
     - 181.90
   * - ``sine_low``, ``mixed_i``
     - carrier_mixer
     - 32
     - slot cycle 5
     - 0.1248
     - 179.72
   * - ``cosine``, ``sine``
     - carrier_mixer
     - 32
     - slot cycle 6
     - 0.1248
     - 174.67
   * - ``gain_q``
     - carrier_mixer
     - 16
     - slot cycle 3
     - 0.1248
     - 87.35
   * - ``gain_value``
     - carrier_mixer
     - 8
     - slot cycles 2 and 6
     - 0.2496
     - 38.51
   * - ``frame_active``, ``frame_clear``, ``frame_shift``, ``frame_symbol``
     - carrier_sequencer
     - 27
     - the decision cycle, frame cycle 1 of every 8
     - 0.1248
     - 162.67
   * - ``remaining[0]`` to ``remaining[3]``, a gate each
     - carrier_sequencer
     - 4 x 12
     - the decision cycle of the carrier's start or of a symbol while it has
       symbols left
     - 0.0099 to 0.0105
     - 309.13
   * - ``gain[0]`` to ``gain[3]``, a gate each
     - carrier_sequencer
     - 4 x 8
     - the decision cycle of the carrier's start
     - 0.0002
     - 199.77
   * - ``band_difference``, ``band_sum``
     - first_stage
     - 34
     - slot cycle 0
     - 0.1265
     - 185.50
   * - ``band_i``, ``band_q``
     - first_stage
     - 32
     - slot cycle 7
     - 0.1247
     - 178.78
   * - ``sum_q``
     - first_stage
     - 33
     - every other cycle (``sum_cycle[0]``)
     - 0.4991
     - 127.68
   * - ``flush_end``
     - group_buffer
     - 28
     - a flush mark while the buffer runs
     - 0.0000
     - 209.35
   * - ``carried_tap``
     - group_coefficient_port
     - 16
     - slot cycle 7
     - 0.1247
     - 90.01
   * - ``coef_low``
     - group_registers
     - 32
     - a configuration write to the low half of one of the group's
       coefficient words
     - 0.0144
     - 208.47
   * - ``nco_freq[0]`` to ``nco_freq[3]``, a gate each
     - group_registers
     - 4 x 24
     - a configuration write to the slot's frequency word
     - 0.0001
     - 710.50
   * - ``step[0]`` to ``step[3]``, a gate each
     - group_registers
     - 4 x 24
     - a configuration write to the slot's step word
     - 0.0001
     - 708.68
   * - ``mu``, ``weight``
     - group_resampler
     - 104
     - slot cycle 1
     - 0.1248
     - 584.94
   * - ``mu_sum``, ``slot_step``
     - group_resampler
     - 49
     - slot cycle 0
     - 0.1265
     - 295.32
   * - ``phase_low``
     - group_resampler
     - 16
     - slot cycles 2 and 6
     - 0.2496
     - 86.02
   * - ``sub_i``, ``sub_q``
     - sub_band_rotator
     - 32
     - slot cycle 3
     - 0.1248
     - 175.37
   * - ``rotated_i``
     - sub_band_rotator
     - 16
     - slot cycle 2
     - 0.1248
     - 85.37
   * - 34 gates
     -
     - 909
     -
     -
     - 5,523.07

.. list-table:: Banks to gate at the top
   :header-rows: 1

   * - Bank
     - Module
     - Bits
     - Loads in
     - Fraction
     - Saving (uW)
   * - ``wr_ptr``, ``wr_gray``
     - sfb_config_fifo
     - 8
     - a clear or a write
     - 0.0509
     - 32.45
   * - ``rd_ptr``, ``rd_gray``
     - sfb_config_fifo
     - 8
     - a clear or a read
     - 0.0362
     - 42.19
   * - ``out_i``, ``out_q``
     - sfb_output_stage
     - 28
     - every other cycle (``sum_is_q``)
     - 0.4991
     - 119.65
   * - ``in_packet``, ``remaining``, ``address``
     - sfb_packet_parser
     - 25
     - a beat with ``beat_type`` set moves
     - 0.0546
     - 122.04
   * - ``high``, ``low``, ``digit``
     - sfb_predictor
     - 51
     - a trigger, the multiply state, or an update grant in the request state
     - 0.0225
     - 288.71
   * - ``result``
     - sfb_predictor
     - 24
     - the round state without a trigger
     - 0.0018
     - 171.88
   * - ``head``
     - sfb_scheduler
     - 9
     - an entry armed, or the time lost
     - 0.0027
     - 53.90
   * - ``tail``
     - sfb_scheduler
     - 9
     - an entry written
     - 0.0027
     - 53.89
   * - 8 gates
     -
     - 162
     -
     -
     - 884.71

Synthesis keeps 40 of the predictor's 51 multiplier bits, and the saving
counts the 40 flip-flops of the power report. A group would save
5.523 mW and the top alone 0.885 mW. The top with its four groups then
saves 4 x 5.523 + 0.885 = 22.98 mW, which takes release 1.1's 187.996 mW
to an estimated 165.0 mW, against the aim of at most 178.6 mW.

Some banks load in every other cycle: ``sum_i`` and ``sum_q`` of the first
stage, ``shift_hold`` with ``i_hold`` and ``out_i`` with ``out_q`` of the
output stage, and the second stage's ``p_i_hold``. Their measured fractions
of 0.4991 and 0.5009 differ only by the reset, which holds each of them on
its I side, so the I side gains 31 edges of the run's 17,837.
In steady state each side loads in exactly half of the cycles and meets the
rule, so the pairs are gated together, with ``p_i_hold`` alongside. Of the
estimate, the sides at 0.4991 count for about 0.128 mW a group and
0.12 mW at the top, and their partners are not in the sums.

The table also found the scheduler's ``head`` and ``tail`` pointers, 9
bits each, which load on 0.27% of the cycles. The first RTL change had
missed them, and they are now gated as well.

On the gated RTL the same table gives the same fraction for every one of
the group's 152 and the top's 178 bank instances. A gated bank with a load
condition in the table is counted at the edges of its gated clock at which
the condition held, and the run fails if its gate stayed closed at an edge
where the condition held. A gate also opens while the reset holds it open,
at most 30 edges of the run, which the output gives as the gated clock's
own fraction. A bank whose elements sit on gates of their own may have
one line with as many enables. Every bank of the estimate is gated, with
the three half-rate partners, and no bank is left that the rule would gate.

On the gated RTL the banks below have a load enable but are kept ungated,
because they have fewer than 8 bits on one enable or load in more than half
of the cycles:

.. list-table:: Banks kept ungated
   :header-rows: 1

   * - Module
     - Banks
     - Reason
   * - carrier_sequencer
     - ``active``, ``silent``, ``flushing``, ``stale``
     - 1 to 4 bits on each carrier's enable
   * - carrier_sequencer
     - ``tail[0]`` to ``tail[3]``
     - 3 bits each
   * - group_buffer
     - ``read_pointer``, ``old_left``
     - 7 and 1 bits on each of four enables
   * - group_buffer
     - ``fetch``
     - 3 bits
   * - group_frame_counter
     - ``aligned``, ``frame_parity``, ``running``
     - 1 bit each
   * - group_write_port
     - ``pointer``
     - 7 bits on each of four enables
   * - sfb_fifo_clear (both levels)
     - write side and read side state
     - 6 bits each
   * - sfb_config_decoder
     - ``broadcast_group``, ``out_shift``
     - 2 and 3 bits
   * - sfb_frame_timer
     - ``epoch``
     - 2 bits
   * - sfb_predictor
     - ``state``, ``carrier`` with ``is_step``
     - 2 and 5 bits
   * - sfb_scheduler
     - ``armed``, ``wait_cycles``
     - 1 and 5 bits on each of 16 enables
   * - sfb_scheduler
     - ``start_op`` with ``start_slot``, ``skip_slot``
     - 4 and 2 bits on each of four enables
   * - sfb_scheduler
     - ``skip_pending``
     - 1 bit on each of four enables, and loads in 0.9980 of the cycles
   * - sfb_time_counter
     - ``zeroed``
     - 1 bit
   * - sfb_time_counter
     - ``count``
     - loads in 0.9994 of the cycles
   * - sfb_time_receiver
     - ``time_now``
     - loads in 0.9978 of the cycles

The register part of the estimate is somewhat optimistic. The history
flip-flops, which are already gated and load in one cycle of eight, draw
1.20 uW each in the power report, against 5.98 uW for an ungated
flip-flop that never loads (the configuration words and the flush mark). That is a cut of 80%, where the estimate
assumes 87% for a bank at one eighth. The missing 7.5% of 5.98 uW, over
the group's 909 bits to gate, comes to about 0.4 mW a group, and to under
0.1 mW over the top's 162 bits. The estimate then stays well under the
aim.

Release 2.0: clock gating in the layout
---------------------------------------

Release 2.0 is the gated RTL (commits 9285cc8 and 0f2c881) taken through
the whole flow, from synthesis to GDS, and signed off at both levels (run
``closure-4``). A group now has 37 clock gates and the top 83. Every bank of
the estimate above is gated, and so are its three half-rate partners. Here
we look at what the gates did to the layout. The figures are those of run
``closure-4``, its sign-off runs and ``make checks`` on its layouts, with
the checks' own extraction. Release 1.1's come from runs ``release-3``,
``closure-3`` and ``power-1``. The clock and hold checks of ``closure-3``
still used the layout tool's extraction (Checks on the ECO's databases).

Outlines
~~~~~~~~

The floorplan is solved as in Floorplan and group outline, with release
1.1's P, Q and aspect of 1.6, from the area that synthesis gave. A gated
bank has no feedback mux, so synthesis gave a smaller group (20,681 cells,
against 22,675) and its core shrank at the same 54%. The top's column, and
with it the top, followed. The top's own netlist changed little (26,458
cells, against 26,647).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - group cells, flops counted as their scan twins
     - 477,405 um2
     - 461,767 um2
   * - group macros
     - 189,447 um2
     - 189,447 um2
   * - A = (cells + macros) / 0.54
     - 1,234,911 um2
     - 1,205,952 um2
   * - h from the solve, then in whole rows
     - 810.25 um, 214 rows (808.92 um)
     - 802.05 um, 212 rows (801.36 um)
   * - w = A / h, on the site grid
     - 1,526.88 um
     - 1,505.28 um
   * - group die (goal 1,265,000 um2)
     - 1,534.56 x 816.48 um, 1,252,938 um2
     - 1,512.96 x 808.92 um, 1,223,864 um2
   * - top die, height over width
     - 2,144.16 x 3,420.90 um, 7,334,957 um2, 1.595
     - 2,122.56 x 3,390.66 um, 7,196,879 um2, 1.597

The top is 4 x 801.36 + 185.22 = 3,390.66 um tall and 1,512.96 + 300 +
300 + 9.6 = 2,122.56 um wide. The top's floorplan log gives a utilization
of 78.7% for its core, with the groups and the plan memory counted as
macros.

Flow settings
~~~~~~~~~~~~~

The layout settings of both levels are those of release 1.1, apart from
one change to the top's scan stitch (commit 2e74c1a). The stitch runs after
global placement, before legalization, and it stopped twice on the new
outline. The placer had put the core reset synchronizer's second stage,
whose loads lie on both sides of the column, in a channel between two
groups, and on a second try a second-stage slot-cycle register over a
group. A blockage over the column during global placement, soft and then
hard, did not keep the flop out. The stitch therefore now counts a flop
that lies over the column with the west or the east flops, by the nearer
column edge, and legalization then moves it out. In ``closure-4`` the
synchronizer was legalized at x = 276 um, west of the column's edge at
304.8 um.

The routed hold margins by kind of path stay as they were. On release
2.0's top the sub-band captures and the group inputs would take 84 and
116 ps by their rule, against the 70 and 95 ps they get, but none of their
endpoints comes near the margin and their worst sign-off hold slacks are
+0.286 and +0.271 ns (run ``hold-kinds-2``).

Clock trees with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's clock pin is a sink of the tree above it, and the tree builder
makes a tree of its own behind the gate's output. In the group, for
example, sign-off's reference register for the ``clk_core`` port budgets,
``u_resampler.line[687]``, hangs six inverter levels below the resampler's
line gate, which itself sits 18 levels below the pin. The clock check
follows every path through the gates, so its figures cover every register,
gated or not.

.. list-table:: Clock trees at the slow corner (``closure-4``)
   :header-rows: 1

   * - Level, clock, mode
     - Clock sinks
     - Skew (ns)
     - Latest register (ns)
     - Mean (ns)
   * - group, ``clk_core``, func
     - 4,208
     - 0.311
     - 2.259
     - 2.184
   * - group, ``clk_mod``, func
     - 208
     - 0.271
     - 2.243
     - 2.233
   * - group, ``scan_clk``, shift
     - 4,416
     - 0.311
     - 2.259
     - 2.186
   * - top, ``clk_core``, func
     - 22,636
     - 0.322 across the groups
     - 3.731
     - 3.606
   * - top, ``clk_mod``, func
     - 1,471
     - 0.346 across the groups
     - 3.705
     - 3.655
   * - top, ``clk_ncr``, func
     - 55
     -
     - 3.755
     - 3.751
   * - top, ``scan_clk``, shift
     - 24,162
     - 0.346 across the groups
     - 3.869
     - 3.724

The limits are 0.6 ns of skew in a group and 0.8 ns across the groups, and
2.7 ns of insertion in a group and 4.6 ns from a top pin. The group's trees
are about 0.46 ns longer than release 1.1's (mean arrivals 1.72 and
1.71 ns on ``closure-3``). The mean of ``clk_mod`` now lies 49 ps after that
of ``clk_core`` at the slow corner and 74 ps after it at the fast one,
where it lay about 10 ps before it. The top balances its trunks against the
group's views, so the trunk now reaches the group clock pins after 1.38 to
1.45 ns at the slow corner, where it took 1.86 to 1.89 ns in release 1.1,
and the latest register from a top pin is only 0.09 ns later than on
``closure-3`` (0.11 ns in shift).

.. list-table:: ``clk_mod`` later than ``clk_core`` at the group pins (ps, ``closure-4``)
   :header-rows: 1

   * - Group
     - func, slow
     - shift, slow
     - func, fast
     - shift, fast
   * - ``u_group0``
     - -38
     - -37
     - -27
     - -27
   * - ``u_group1``
     - -26
     - -24
     - -18
     - -18
   * - ``u_group2``
     - 26
     - 27
     - 12
     - 12
   * - ``u_group3``
     - 26
     - 27
     - 12
     - 13

Every gap is inside the group's budget of 150 ps (largest 13 ps on
``closure-3``), and ``make check-clocks`` passes at both levels (9 items in
the group, 38 at the top).

Gate enables
~~~~~~~~~~~~

A gate's enable is timed against the gate's own clock pin, which is earlier
than its registers by the tree behind the gate.
``scripts/gate_enable_slacks.py`` reads sign-off's worst slack at every
gate's enable from the two sign-off runs:

.. list-table:: Worst slack at a gate's enable, setup / hold (``closure-4``)
   :header-rows: 1

   * - Mode
     - Group (37 gates)
     - Top (83 gates)
   * - func
     - +2.197 / +0.362 ns
     - +1.186 / +0.284 ns
   * - shift
     - +3.214 / +0.362 ns
     - +2.960 / +0.286 ns
   * - capture
     - +3.214 / +0.362 ns
     - +2.960 / +0.286 ns

The group's worst functional enable is that of a carrier's ``remaining``
gate (``u_sequencer.g_carrier[0].u_remaining_gate``), which comes from the
resampler's carry through the sequencer's decision. The top's is the plan
low word gate of the configuration decoder, which release 1.1 already had.
In shift and capture the worst enables are new gates that the raw
``rst_core_n`` reaches through the reset bypass (``u_first_stage.u_band_gate``
and ``u_second_stage.u_hold_gate``). No bank had to keep its feedback mux
for the timing of its enable (specification, Clock gating).

Timing
~~~~~~

.. list-table:: Worst slack at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - func setup, slow corner, group and top
     - +0.692 and +0.413 ns
     - +0.635 and +0.653 ns
   * - func hold, fast corner, group and top
     - +0.070 and +0.050 ns
     - +0.071 and +0.061 ns
   * - shift and capture setup, slow corner, group and top
     - +4.316 and +2.296 ns (run ``compare-1``)
     - +3.214 and +2.960 ns
   * - flat timing of the top with its groups, setup and hold
     - +0.412 and +0.077 ns
     - +0.652 and +0.070 ns

The top gained 0.24 ns. Its worst path is in the second stage's products
(``product_branch[15]`` to ``g_product[15].low_value``), as release 1.1's
was (``product_branch[13]`` to ``g_product[13]``, run ``release-3``); the
difference comes with the new placement and was not traced further. The
group lost
57 ps. Its worst sign-off path is now a port path, ``cfg_addr[0]`` into
``cfg_addr_q[0]`` through a port buffer that the hold repair resized into a
delay cell (0.73 ns at the slow corner). Its worst register-to-register
path, into a tap product of the resampler, keeps +0.718 ns in flat
timing. The minimum period of the group's ``clk_core`` view is 6.503 ns
(6.520 ns in release 1.1).

Sign-off passed the group with 29 checks. The top passed 30 and failed its
fault patches alone, which edit the output stage that the gating change had
rewritten. They were written again (commit d0efb23), and the faults check
then passed 2 of 2.

Hold cells
~~~~~~~~~~

The hold cell check (Hold cells by domain and path) on release 2.0's
layouts gives 1.36% of the group's cell area and 1.75% at the top, against
1.07% and 1.32% in release 1.1, both far under the limit of 8%.

.. list-table:: Hold cells by kind of path (cells)
   :header-rows: 1

   * - Kind of path
     - Group, 1.1
     - Group, 2.0
     - Top, 1.1
     - Top, 2.0
   * - macro inputs
     - 211
     - 225
     - 113
     - 129
   * - port registers
     - 132
     - 142
     - 410
     - 449
   * - crossings timed in shift
     - 60
     - 98
     - 61
     - 82
   * - scan links and lockup latches
     - 13
     - 42
     - 177
     - 426
   * - other
     - 0
     - 4
     - 29
     - 53
   * - **total**
     - 416
     - 511
     - 790
     - 1,139
   * - share of the cell area (%)
     - 1.07
     - 1.36
     - 1.32
     - 1.75

.. list-table:: Hold cells by capture domain, share of the level's cell area (%)
   :header-rows: 1

   * - Level
     - clk_core
     - clk_mod
     - clk_ncr
     - scan_clk (shift)
   * - group, 1.1
     - 0.60
     - 0.26
     -
     - 0.21
   * - group, 2.0
     - 0.77 (273 cells)
     - 0.28 (98)
     -
     - 0.31 (140)
   * - top, 1.1
     - 0.91
     - 0.16
     - 0.00
     - 0.26
   * - top, 2.0
     - 0.97 (504 cells)
     - 0.20 (127)
     - 0.00 (0)
     - 0.57 (508)

At the top most of the growth is on scan links, 311 of them ending in the
second stage and 93 in the scheduler (125 and 37 on ``closure-3``). In the
group it is on the crossings timed in shift, all 98 into the buffer's
synchronizers, and on scan links (28 of the 42 in the resampler). Both
kinds count in shift, where every gate is open but still lies on the clock
path of its registers. Which branches give the short paths was not
traced.

Power
~~~~~

``make power-breakdown`` on the two sign-off runs gives these classes. The
clock network holds the trees, the gates and the
other cells on clock nets, and the other logic holds the changeable logic
with the hold, tie, port and fanout tree cells.

.. list-table:: Power on the workload by class (mW)
   :header-rows: 1

   * - Class
     - Group, 1.1
     - Group, 2.0
     - Top alone, 1.1
     - Top alone, 2.0
     - Top with groups, 1.1
     - Top with groups, 2.0
   * - clock network
     - 7.034
     - 6.039
     - 8.848
     - 9.370
     - 36.984
     - 33.527
   * - of it the clock gates
     - 0.008 (2)
     - 0.127 (37)
     - 0.166 (73)
     - 0.209 (83)
     - 0.199 (81)
     - 0.716 (231)
   * - registers and latches
     - 20.875
     - 17.328
     - 23.309
     - 22.607
     - 106.807
     - 91.918
   * - memories
     - 1.963
     - 1.956
     - 0.006
     - 0.006
     - 7.856
     - 7.831
   * - other logic and buffers
     - 6.346
     - 5.879
     - 10.964
     - 10.575
     - 36.349
     - 34.089
   * - total
     - 36.218
     - 31.202
     - 43.125
     - 42.558
     - 187.996
     - 167.365

The top with its groups draws 167.365 mW, 11.0% under release 1.1 and
11.2 mW under release 1.2's aim of 178.6 mW. Registers and the clock
network still draw 125 mW of it, three quarters, as in release 1.1.

.. list-table:: Saving against the estimate (mW)
   :header-rows: 1

   * - Level
     - Estimate (``banks-1``)
     - Measured (``closure-4`` against release 1.1)
   * - a group
     - 5.523
     - 5.016
   * - top alone
     - 0.885
     - 0.567
   * - top with its groups
     - 22.977
     - 20.631
   * - power of the top with its groups
     - 165.019
     - 167.365

The measured saving is 90% of the estimate. In a group the registers and
the clock network save 4.54 mW, where the estimate, which counted nothing
else, had 5.52 mW. About 0.4 mW of that difference is the estimate's
known optimism on the registers (Clock gating estimate). The logic and
buffers save another 0.47 mW, which the estimate left out. That is where
the gated banks' feedback muxes were, though the saving was not traced cell
by cell. At the top alone the registers save 0.70 mW and the logic 0.39 mW,
but the clock network draws 0.52 mW more. Its tree has 1,887 cells, against
1,762, and the ten new gates draw 0.04 mW. The estimate took each level's
clock power per register sink from release 1.1's trees, so it could not
foresee the trees that the layout builds behind the gates.

Banks kept ungated
~~~~~~~~~~~~~~~~~~

The banks that keep a load enable without a gate are those listed in Clock
gating estimate (Banks kept ungated), because they have fewer than 8 bits on
one enable or load in more than half of the cycles. In the group they are
the sequencer's carrier flags and tails, the buffer's read side, the frame
counter's flags and the write port's pointers. At the top they are the
scheduler's armed entries, wait counts, start and skip fields, the
predictor's state and carrier, the configuration decoder's small fields,
the frame timer's epoch, and the time counter and receiver, which load in
nearly every cycle. Both levels' FIFO clear handshakes stay ungated too.

Not covered
~~~~~~~~~~~

Run ``closure-4`` left the antenna decks on the merged GDS, the
equivalence of the final netlists, the hand-off and the check of its SDC to
the release run. The top's layout holds four decap cells
(``sg13g2_decap_4``), the kind that the kit's antenna deck flagged on
release 1.1's top (Antenna figures of the abstracts).

Release 2.1: the ECO iq_swap
----------------------------

Release 2.1 was never released. The repair of the stale count changed the
group's RTL, so release 2.2 lays out both levels again and takes
``IQ_SWAP`` from the RTL (Release 2.2: new layouts of both levels). The
ECO's change file, stage, checks and sign-off configuration stay in the
tree, and make builds them at commit 76e2367, which is what this section
describes. The ECO misses its own goal on rerouted nets: it routes its 74
new and changed nets, and the router also moves the wires of 32 released
nets beside them.

Release 2.1 adds ``IQ_SWAP`` (the specification's I and Q exchange) to
release 2.0's routed top without laying it out again. The RTL change is a
patch (``eco/iq_swap/rtl.patch``) that make applies to copies under
``build/iq_swap/src``, so release 2.0's sources and layouts rebuild as they
were. The ECO stage (``flow/iq_swap_edit.tcl``) reads release 2.0's routed
database from ``ECO_FROM``, makes the edits of the change file
``eco/iq_swap/edits.tcl`` in order, places the new cells, routes, repairs
antennas and fills the gaps. The group is not touched. Its views and
layout are used as they are, through a link from the ECO's folder.

The edits
~~~~~~~~~

The patched synthesis adds two registers to the released one,
``u_config_decoder.iq_swap`` and ``u_output_stage.swap_hold``, and changes
the next state of the 28 output registers. The change file makes exactly
that, with the released nets named where they join:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``u_config_decoder.iq_swap$_DFFE_PN0P_`` (``sg13g2_sdfrbp_1``)
     - the bit, reset by the core reset tree
   * - ``u_config_decoder.iq_swap_load`` (``sg13g2_mux2_2``)
     - loads data bit 3 of the FIFO head on a write of register 0x0001. It
       takes that write's select before the inverter that ``OUT_SHIFT``'s
       bits read it through, with its inputs exchanged.
   * - ``iq_swap_repeater_1``, ``_2`` (``sg13g2_buf_8``, ``sg13g2_buf_4``)
     - the bit's wire at the two ends of the channel between ``u_group1``
       and ``u_group2``
   * - ``u_output_stage.swap_hold$_DFF_PN0_`` (``sg13g2_sdfrbp_1``)
     - the copy, on a leaf of the hold bank's gated clock
   * - ``u_output_stage.swap_select_0`` to ``_3`` (``sg13g2_buf_2``)
     - the copy to the selects, 7 loads each
   * - ``u_output_stage.out_i_select_K``, ``out_q_select_K``
       (``sg13g2_mux2_1``)
     - in front of each output register's D pin, between the nets that
       the two registers of bit K had

Each new register joins the nearest leaf of the clock, core reset and
scan enable trees that drives fewer than the kit's fanout limit of 8, since
every leaf beside the decoder and the output registers has 8 already.
``IQ_SWAP``'s clock leaf is named in the change file. It is the leaf with
room whose clock arrives nearest to ``OUT_SHIFT``'s, because the nearest
one arrived 0.3 ns earlier and took that much from the write path (run
``iq-swap-1``). Each register enters chain 3 by one new link within a run
of ``clk_core`` registers, so no lockup latch is needed under release 1.1's
rules: ``IQ_SWAP`` follows ``OUT_SHIFT[2]`` ahead of that flop's hold
buffers, and the copy follows ``i_hold[7]``. The stage writes the chain
table again with chain 3 two flops longer.

``scripts/iq_swap_compare.py`` (``make iq-swap-compare``) reads the released
synthesis, the patched synthesis and the ECO's netlist. The ECO must have
the same new registers as their scan twins, and the same registers reading
them, and release 2.0's netlist must fail it (``iq-swap-compare-wrong``).

Placement
~~~~~~~~~

A new cell goes to the free run of fill cells nearest to the centre of the
instances that the change file names, within 150 um, and takes out the
fill under it. Runs are cut where a released signal wire lies on Metal1
over the row (``scripts/metal1_use.py``), since a cell there would meet that
wire at its pins. No released cell moves.

The plan put repeaters every 500 um along the bit's route through the
channel between the groups. That channel has no rows: the top's rows stop
at the group column, at x = 294.7 um and 1,827.8 um. So the ECO puts a
``sg13g2_buf_8`` at the west end of the channel, which drives the 1,513 um
across, and a ``sg13g2_buf_4`` at the east end. The stretches on either
side are shorter than 500 um. Release 2.0's ``OUT_SHIFT`` wires cross in the
same channel from one ``sg13g2_inv_4``. The crossing is a departure from the
plan, and sign-off's slew and capacitance checks hold on it.

Routing
~~~~~~~

Only the new nets and the nets whose pins changed (74 together) are routed.
Their old wires are taken out, and the global route runs incrementally. A
first detailed route holds every released net fixed. It leaves violations
at the new cells' pins in the dense output stage (27 in run
``iq-swap-1``), so a second route lets go the released nets whose wires pass
within 3 um of a violation, and the window grows for at most three rounds.
The route closed in one round, with 115 released nets free to move, of
which the router moved 32. Holding every released net fixed throughout left
181 violations, and freeing all of them moved clock nets far from the ECO.
Antennas are repaired by a layer change first and then by diodes, and fill
goes back into the sites that the new cells left.

Checks
~~~~~~

``flow/iq_swap_check.tcl`` times release 2.0 and the ECO on sign-off's
extraction in every mode and corner, and ``scripts/compare_eco_timing.py``
requires every scene to keep its worst setup and hold slack within 10 ps,
which covers the coupling that a new wire adds to a released neighbour.
The largest move seen was 5 ps, on a release 2.0 reset path at the slow
corner in shift. The write path into ``IQ_SWAP`` has 0.656 ns of setup,
above release 2.0's worst of 0.652 ns, and the extra load on the write
select costs ``OUT_SHIFT``'s own write paths 0.3 ns, at 2.31 ns of slack.

The ECO's netlist is proved equal to the patched RTL with the groups as
black boxes (``make iq-swap-equivalence``). With both new registers taken
out and their outputs tied to 0, it is proved equal to release 2.0's final
netlist (``make iq-swap-equivalence-release``), and with them tied to 1 it
must be found unequal. The scan flush, the four-state reset simulation, the
project's checks in every mode, both benches on the ECO's netlist and the
hand-off checks run on the ECO as on a base layout (README, Building and
testing).

Release 2.2: new layouts of both levels
---------------------------------------

Release 2.2 mends the stale count and keeps ``IQ_SWAP``. The count of owed
bursts in ``carrier_sequencer`` is 9 bits a carrier instead of 4, which
adds 20 registers to each group (run ``stale-1``). ``IQ_SWAP`` is in the
top's RTL as the ECO's patch had it: the bit in the configuration decoder
beside ``OUT_SHIFT``, its copy in the output stage's hold bank, and the
selects of the output registers. The flow is release 2.0's, so both levels
were laid out again from synthesis. The bit's register sits in the west
band beside the decoder and its copy in the east band beside the output
registers, and the synthesis and the layout's repair drive the wire
between them and the 28 selects; sign-off's slew, capacitance and fanout
checks hold on them.

Three things changed in the flow on the way (runs ``relayout-1`` and
``relayout-2``):

* The finish stage turns the router's decap cells into fill of the same
  width. The new top had three ``sg13g2_decap_8``, which are seven sites
  wide, and the kit has no fill cell of that width, so such a cell now
  becomes ``fill_4``, ``fill_2`` and ``fill_1`` in its place.
* The top's tree builder runs without a buffer distance (Clock trunk of the
  top). With it, the first layout's insertion from the pins was 5.05 ns.
* The testbench is fixed, so the ``IQ_SWAP`` case stays a patch
  (``tb/iq_swap.patch``) that make applies to a copy under ``build/bench``.
  The design description names the copy, so sign-off's bench, coverage,
  mutants and gate-level checks run the case with the others.

The group grew to 1,513.44 x 812.70 um at the same 54% utilization target,
and the top's column and outline with it, to 2,123.04 x 3,405.78 um. The
pin order and edges are release 2.0's. Release 2.2's figures are in the
README, from its release run.

Release 2.3: the reset operation
--------------------------------

Release 2.3 mends the releases and skips that were on their way when
``rst_mod_n`` fell (run ``mend-1``). The scheduler sends the reset
operation (``start_op`` 3) in the cycle in which it sees the configuration
FIFO's clear, and the sequencer treats it as a flush that marks nothing. To
keep the entries armed after the fall, the scheduler remembers the arms of
the last four cycles (four carrier numbers with a valid bit each), and a
late entry of the last three cycles (a carrier number and three valid
bits), whose skip it sends again behind the reset operation. Arms are at
least four cycles apart, since each needs a read of the plan memory, so
these small registers cover every arm in the window. The top gains 27
registers and the group none.

The new registers moved the boundaries of the top's west band between the
scan chains, and chain 0 now holds ``clk_mod`` and ``clk_ncr`` flops
joined by a lockup latch. The scan data check of a flop has no scan-enable
condition, so func timed that link between the two clocks' nearest edges
and the first layout failed setup on it by 2.089 ns. The top's constraints
now bound the links between ``clk_mod`` and ``clk_ncr`` by one ``clk_core``
period, as they bound those between the other pairs (run ``relayout-3``).

Both levels were laid out again from synthesis with release 2.2's flow.
The group's core is solved at 54.0% of its synthesized cells and macros,
as before, and it grew 1.92 um wider with the sequencer's new gates; the
top follows. Placement adds port buffers and repair, so the placed group
stands at 55.9%, and a core sized to hold the placed cells at 54% would
exceed the group's die limit. Release 2.3's figures are in the README, from
its release run.

Release 2.4: a decision in the cycle of the reset
-------------------------------------------------

Release 2.4 mends the entry kept at a modulator reset whose release or
skip falls in the scheduler's cycle of the reset (run ``mend-2``). The
scheduler's decision term for a group now admits that cycle for a carrier
in ``recent``, the arms of the last four cycles, which are exactly the
kept entries. The start bus carries one operation a cycle, so the group's
reset operation waits one cycle in ``reset_pending`` (four registers), and
the skip sent again behind it reuses the late entry's ``skip_pending`` and
``skip_slot``. At most one entry is armed in any four cycles, so a kept
late entry and a kept decided entry never need that register at once. The
assertion ``a_leave_decided`` holds that an armed entry leaves only by a
decision, a late skip, or the disarm of a time loss or a modulator reset.

The group does not change. The top was laid out again from synthesis with
release 2.3's flow (run ``relayout-4``), and its new registers moved the
chain boundaries of the west band, which now needs 15 lockup latches
against 17. Release 2.4's figures are in the README, from its release run.
