Stilt-SFB integration notes
===========================

``sfb_top`` is delivered as a hard block in IHP SG13G2. It holds the four
carrier groups, so the chip sees one block with one set of pins. Release
2.4 mends the scheduler's decision in the cycle in which it sees a
modulator reset. Only the top's RTL changes, and only the top has a new
layout (see Changes in release 2.4). ``make handoff`` collects in
``build/handoff/`` the views of the top and of the group, the same kinds
for each, in a folder named after the level (``sfb_top`` or
``carrier_group``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``LEVEL.gds``
     - merged GDS, with the kit's cells and the memories, and at the top
       also the groups. It carries no creation times, so its checksum
       identifies the layout.
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.lef``
     - abstract, with the antenna figures of every signal pin
   * - ``LEVEL_CORNER.spef``
     - parasitics
   * - ``LEVEL_CORNER.lib``, ``LEVEL_shift_CORNER.lib``,
       ``LEVEL_capture_CORNER.lib``
     - timing views of the functional, shift and capture modes
   * - ``LEVEL_MODE_CORNER.sdc``
     - flat constraints of each mode (func, shift and capture), with the
       port budgets written as numbers (see Constraints)

``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``. A mode whose constraints came out the same at every
corner would get a single ``LEVEL_MODE.sdc``, but port budgets differ by
corner, so a mode that has them gets three files.

These notes give what the chip's integration needs beyond those views.
Unless a figure names another run, it comes from release 2.4's layouts as
the release run ``release-13`` built them from a clean clone. Such figures
are read from the layout and view files, from that run's sign-off of both
levels and its hand-off, or from the project's own checks on those layouts
(``make checks-base``), which extract their own parasitics.

Outline and pins
----------------

The top's die is 2,124.96 x 3,405.78 um, and the coordinates in these notes
count from its south-west corner. Every signal pin is a 0.72 x 0.20 um
shape on Metal3 at the die edge. The block has no pins on its north and
south edges. Inside, signals use Metal1 to Metal5 and the supplies use
TopMetal1 and TopMetal2, so the chip must not route over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (y, um)
     - Pitch (um)
   * - west
     - 56
     - 1,389.78 down to 708.12
     - 12.39 (12.18 or 12.60)
   * - east
     - 37
     - 2,032.80 down to 1,372.98
     - 18.33 (18.06 or 18.48)

The pins follow each other from north to south in this order, each bus from
bit 0 down:

* west: ``clk_core``, ``clk_mod``, ``clk_ncr``, ``scan_clk``,
  ``rst_core_n``, ``rst_mod_n``, ``rst_ncr_n``, ``test_mode``, ``scan_en``,
  ``scan_in[7:0]``, ``in_valid``, ``in_type``, ``in_tag[3:0]``,
  ``in_data[31:0]``, ``in_ready``;
* east: ``out_valid``, ``out_i[13:0]``, ``out_q[13:0]``, ``scan_out[7:0]``.

The order and the windows come from the pin settings of the top's layout
(``flow/sfb_top.tcl``). The plan memory stands against the west edge at
mid-height, so the longest stretch of that edge that no macro keep-out
closes lies south of it. The west pins take the northern half of that
stretch, which puts the clock pins just below the memory, next to the
clock muxes and the west logic. The east pins take the middle fifth of the
east edge, beside the second stage. The modulator therefore sits west of
the block and the front end east of it, as the interface description
assumes. The spans give the centres of the first and last pin. The pins
sit on routing tracks, so the pitch alternates between the two figures in
parentheses.

The abstract (``sfb_top.lef``) gives every signal pin its antenna figures:
the gate area behind an input, the diffusion of the driver behind an
output, the cumulative ratio that the gates inside already carry, and the
metal and cut area of the pin's net inside by layer. The chip's router can
therefore judge the nets that cross the edge itself, and needs no diode at
the block's pins. Every output is driven by a cell with at least
0.706 um2 of diffusion, and every input leads to at least 0.109 um2 of
gate. The largest figures are 1.451 um2 of gate on ``rst_core_n`` and on
``rst_ncr_n``, and 267.0 um2 of metal on ``scan_out[1]``, of which
228.0 um2 is on Metal4 and 38.4 um2 on Metal5.

The group's own pins matter only inside the block, but its abstract
(``carrier_group.lef``) is handed off too. The group's die is 1,515.36 x
812.70 um. Its signal pins are 0.72 x 0.20 um shapes on Metal3 on its west
and east edges, and 0.20 x 0.72 um shapes on Metal2 on its north and south
edges. They keep release 1.1's edges and order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Pitch (um)
   * - west
     - 127, ``clk_core`` to ``cfg_data[31]``
     - y = 656.88 down to 134.82
     - 4.14 (3.78 or 4.20)
   * - east
     - 33, ``sub_valid`` to ``sub_q[15]``
     - y = 562.38 down to 250.32
     - 9.75 (9.66 or 10.08)
   * - north
     - 8, ``scan_in[0]`` to ``scan_in[7]``
     - x = 835.68 to 1,392.48
     - 79.54 (79.20 or 79.68)
   * - south
     - 8, ``scan_out[0]`` to ``scan_out[7]``
     - x = 905.28 to 1,404.48
     - 71.31 (71.04 or 71.52)

The kit's KLayout antenna deck and a stricter copy of it, in which a
driver joined only through a higher metal protects no layer below it,
found nothing in the merged GDS of either level (``make antenna-gds`` in
run ``release-13``). The router's antenna repair leaves a few decap cells
(four ``sg13g2_decap_4`` and one ``sg13g2_decap_8`` at the top, none in the
group), and the finish stage turns each into fill cells of the same width
in place. A decap cell's gates are the only gates on the supply nets, and
the kit's deck flags them against the whole supply grid (Ant.e at
TopMetal1 and TopMetal2, Ant.f at TopVia2), as it did release 1.1's one
decap cell at the top (run ``antenna-2``).

Supplies
--------

``VDD`` and ``VSS`` are the top's TopMetal2 straps. They are 4 um wide and
run east to west from x = 4.8 um to 2,120.16 um, 4.8 um short of each edge,
every 40 um. ``VSS`` has 85 of them, centred at y = 17.56 um + 40 k (k = 0
to 84), and ``VDD`` has 85, centred at y = 37.56 um + 40 k (k = 0 to 84).
``VDD`` also has one shorter shape at y = 26.0 um near the south edge
(x = 292.5 to 1,857.9 um). TopMetal2 also joins the groups' TopMetal1
supply pins, and the plan memory's Metal4 pins take via stacks from the
top's TopMetal1 straps, so the TopMetal2 straps are the block's only supply
connection. The chip's grid must join the straps at their west and east
ends on TopMetal2, for example through a ring that meets every end.

The specification gives the block a static drop of 2.5% of the supply, of
which 1.0% is spent inside a group and 1.5% at the top. Sign-off of both
levels in run ``release-13`` gave these figures on the workload, with the
power at the typical corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Static drop
     - Drop limit
   * - carrier group, each of four
     - 31.022
     - 0.063% (0.76 mV)
     - 1.0%
   * - top alone
     - 40.882
     - 0.083% (0.995 mV)
     - 1.5%
   * - top with its groups
     - 164.968
     -
     - 2.5%

Each level is fed at its own supply pins in sign-off. The specification
sets no share for the chip's own grid, so the chip's drop up to the strap
ends must be agreed with the chip team.

Clocks
------

The block has three functional clocks and one shift clock, all on the west
edge. Each functional clock passes a mux next to its pin that selects
``scan_clk`` when ``test_mode`` is 1. The constraints put the clocks at the
pins as ideal edges with no source latency. The chip's jitter and skew at
the pins must therefore fit in the uncertainty that the constraints already
hold (setup 0.2 ns on ``clk_core``, 0.3 ns on ``clk_mod``, 1.111 ns on
``clk_ncr`` and 1.2 ns on ``scan_clk``, hold 0.05 ns on each).

The block's own insertion from the pin to its registers and memories is
given below at the slow corner, with the fast corner in parentheses. It is
read by the project's clock check (``scripts/check_clocks.tcl``) in run
``release-13``, with the check's own extraction. Every register counts,
whether a clock gate lies on its way or not. The capture mode has the
figures of the shift mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Latest register (ns)
     - Mean (ns)
     - Skew across the groups (ns)
   * - ``clk_core``, 140 MHz
     - func
     - 3.565 (1.533)
     - 3.433 (1.470)
     - 0.275 (0.133)
   * - ``clk_mod``, 100 MHz
     - func
     - 3.465 (1.500)
     - 3.434 (1.473)
     - 0.247 (0.106)
   * - ``clk_ncr``, 27 MHz
     - func
     - 3.556 (1.567)
     - 3.552 (1.563)
     -
   * - ``scan_clk``, 25 MHz
     - shift
     - 3.681 (1.617)
     - 3.549 (1.521)
     - 0.275 (0.138)

The port budgets below count from the mean arrival at the registers next to
the ports, not from the pin. A neighbour that registers the block's signals
must therefore see its clock about as late as the block's registers do. For
``clk_core`` at the slow corner the top's own registers and the plan memory
are reached 3.264 to 3.565 ns after the edge reaches the ``clk_core`` pin.
The chip's clock tree should give the block's clock pins an insertion that
is earlier than the neighbours' registers by the mean figure of the table,
or the neighbours' budgets must absorb the difference.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_mod_n``,
``rst_ncr_n``). Each is asserted asynchronously and released through a
synchronizer in every level that uses it. A pulse must last at least 100 ns,
with the clocks running, so that every synchronizer and both sides of each
FIFO's clear handshake see it. The
resets may be applied in any order, and one reset alone is legal at any
time, because the FIFOs clear through their handshake and no running domain
is cleared by another domain's reset. ``test_mode`` at 1 bypasses the
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - First access after it
   * - ``rst_core_n``
     - scheduler, predictor, the plan, configuration FIFO, buffers, the
       groups' read sides, synthesizers and output
     - Wait for ``in_ready``. Write the registers and the plan again, and
       load the coefficients after power-up, since the coefficient memory
       has no reset. ``out_valid`` rises in cycle 18 + 42 = 60 after the
       release (edge 0 is the second ``clk_core`` edge after the rise).
   * - ``rst_mod_n``
     - parser, configuration FIFO and all buffers on both sides
     - Wait for ``in_ready``. The plan is kept, but the entry that each
       carrier had armed is lost. An entry is armed once every entry ahead
       of it in the plan has been armed and its carrier's entry before it
       has been released or skipped. It counts as armed at the reset if
       that happened in a ``clk_core`` cycle before the one in which
       ``rst_mod_n`` falls, so an entry released in that cycle or later is
       lost and the entry behind it is kept. An entry armed in that cycle
       or later is lost as well if its release, or its skip for a busy
       carrier, was decided before the scheduler saw the reset, that is,
       if its slot started by the cycle that the 4th ``clk_core`` edge
       after the fall starts. The reset crosses a synchronizer, so these
       boundaries can move by one cycle. Send with ``plan_start`` each
       carrier's first burst whose entry was neither armed before that
       cycle nor released, or skipped for a busy carrier, by a decision
       made before the scheduler saw the reset. A late entry armed then
       stays kept and is skipped again.
   * - ``rst_ncr_n``
     - the time's valid flag, then the plan and the armed entries
     - Write the plan again. The counter restarts at 0 once the core side
       has seen the flag drop, and the first valid count is 1. Entries
       still on their way through the configuration path when the core
       side sees the flag drop are appended to the new plan.

After any reset every carrier drops its symbols until a burst marked
``plan_start`` arrives, so the modulator must mark the first burst of each
carrier. At power-up, release ``rst_ncr_n`` and ``rst_mod_n`` together
with ``rst_core_n``, then load the coefficients and registers, then the
plan.

Scan
----

The block has eight scan chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. Chain k takes band k of the top's west
registers, segment k of ``u_group0`` to ``u_group3`` from north to south,
and band k of the east registers (the second stage). Within the west band
the domains follow as ``clk_core``, ``clk_mod``, ``clk_ncr``, and within a
group segment as ``clk_core``, ``clk_mod``. A lockup latch
(``sg13g2_dllrq_1``) follows every change of domain, the end of the west
band and the end of every group segment. The lengths and latch counts
below come from the scan stitch reports (``scan_chains.txt`` of each level)
of run ``release-13``, and tracing each chain through the final netlist
gives the same. The west band of chain 0 holds ``clk_core`` and ``clk_ncr``
flops, those of chains 1 to 6 hold ``clk_core`` and ``clk_mod`` flops, and
that of chain 7 holds ``clk_core`` flops only. Segments 0 and 1 of each
group hold both of its domains, and the others ``clk_core`` flops only. The
east band is all ``clk_core``. Every gated register stays on its chain, and
in shift every clock gate is held open by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chain
     - West band
     - Group segments
     - East band
     - Flops
     - Lockup latches
   * - 0, 1
     - 352
     - 4 x 553
     - 464
     - 3,028
     - 10
   * - 2 to 6
     - 351
     - 4 x 553
     - 463
     - 3,026
     - 6
   * - 7
     - 351
     - 4 x 552
     - 463
     - 3,022
     - 5

The chains shift on ``scan_clk`` at up to 25 MHz. During shift ``test_mode``
and ``scan_en`` must both be held at 1 from before the first shift edge to
after the last. In the functional and shift modes the constraints hold both
by case analysis. ``scan_en`` reaches every scan flop of the top and,
through the group pins, of the groups, by a buffer tree of at most five
levels and a repeater every 500 um of wire (implementation notes, Test
enables and resets). At the slow corner a change on the pin reaches the
group pins 1.678 to 3.661 ns later and the latest flop of the top 3.778 ns
later, and inside a group the latest flop follows its pin by 1.660 ns (the
fanout tree check of run ``release-13``). ``scan_out`` is held at 0 while
``scan_en`` is 0. In the functional mode both controls must be 0. The
constraints leave the tester 12 ns after a rising edge of ``scan_clk`` to
drive ``scan_in``, and 12 ns before the next rising edge to take
``scan_out``, both counted at the block's registers. ``make scan-sim-top``
shifts through every chain of the final netlist in simulation.

A capture cycle runs with ``test_mode`` at 1 and ``scan_en`` at 0, on
``scan_clk``. The tester must change ``scan_en`` half a period from the
capture edge on either side: it falls 20 ns before the capture edge and
rises 20 ns after it. The capture mode of the constraints times that change
at every flop, clock gate and scan output gate of both levels, and keeps
the other ports' budgets against ``scan_clk`` (see Constraints). Sign-off
times the capture mode of both levels at the slow, typical and fast
corners, the top with the groups' capture views, and the placement checks
of both levels cover it too. In the sign-off of run ``release-13`` the
worst capture setup slack at the top is +2.758 ns at the slow corner, on
``scan_en``'s output path to ``scan_out[1]``. Inside the top the worst is
+3.031 ns (``rst_core_n`` to the enable of the second stage's clock gate
``u_second_stage.u_hold_gate``). The worst capture hold slack is +0.046 ns
at the fast corner, from the scheduler's write data register
``u_scheduler.memory_wdata[35]`` into the plan memory, the same path as in
the functional and shift modes. Sign-off's hold reports do not show
``scan_en``'s own paths among the worst. Since the tester
changes ``scan_en`` 20 ns from the capture edge, those paths keep about
20 ns. The project's own timing of them (``make scan-en-capture``) reads
only the layouts of the ECO eco1, so release 2.4's are not timed there.

Latency
-------

The fixed latency from the read of a burst's first symbol to the first
composite sample that carries it is 42 ``clk_core`` cycles (299.96 ns), the
same for every carrier and burst, against the specification's limit of 56.
This is the figure for calibrating the transmit timing. A burst released by
carrier (g, s) in frame f is read in cycle 16 + 32 f + 8 s + 2 and first
leaves the east port in that cycle plus 42. The testbench's ``latency`` case
sends isolated bursts on all 16 tags, measures the cycles from each read to
the first nonzero composite sample, fails unless every tag gives 42, and
prints the figure as ``FIGURE latency_cycles 42``.

Constraints
-----------

Each mode has its own file (``constraints/sfb_top_func.sdc``,
``constraints/sfb_top_shift.sdc``, ``constraints/sfb_top_capture.sdc``),
read before the common one (``constraints/sfb_top.sdc``). The capture mode
reads a third file after the common one
(``constraints/sfb_top_capture_scan.sdc``). The layout settings list the
files of each mode (``flow/sfb_top.tcl``). The hand-off SDC of a mode is
flat. It holds the commands of the mode's files in their order, with
variables and loops resolved and the object queries as written, and it
sources nothing, so any SDC reader takes it without the project's sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Constraint
     - Purpose
   * - all
     - 5% early and late derate on cells and nets
     - on-chip variation
   * - all
     - inputs driven by ``sg13g2_buf_4``, 20 fF on outputs
     - the neighbours' drive and load
   * - all
     - maximum delay of 7.142 ns from the three reset pins, no hold check
     - a reset release reaches every synchronizer, and in shift the
       bypass reaches every flop, within one core cycle. Hold has no
       meaning for an asynchronous input.
   * - func
     - ``test_mode`` and ``scan_en`` at 0, the groups' ``scan_out`` at 0
     - scan off. The groups gate their scan outputs with ``scan_en``,
       which their timing view cannot show.
   * - func
     - ``clk_core`` 7.142 ns, ``clk_mod`` 10.0 ns, ``clk_ncr`` 37.037 ns
     - the functional clocks, asynchronous to each other
   * - func
     - stream inputs and ``in_ready`` 4.5 ns outside, on ``clk_mod``
     - the modulator's share of the cycle
   * - func
     - ``out_*`` 3.6 ns outside, on ``clk_core``
     - the front end's share of the cycle
   * - func
     - maximum delay of 7.142 ns, no hold check, between ``clk_mod`` and
       ``clk_core`` and between ``clk_ncr`` and ``clk_core``, both ways
     - the Gray-coded FIFOs and time count. The skew between the bits of a
       word stays below one cycle of either side, and hold is left to the
       synchronizers.
   * - func
     - the same between ``clk_mod`` and ``clk_ncr``, both ways
     - the scan links between those domains, which carry nothing in func.
       Release 2.4's chains have none, since no west band holds flops of
       both, but the stitch puts a lockup latch between them wherever one
       does. Without the bound, func would time such a link between the
       nearest edges of the two clocks.
   * - shift
     - ``test_mode`` and ``scan_en`` at 1, ``scan_clk`` 40 ns
     - every register shifts on ``scan_clk`` through the clock muxes
   * - shift
     - ``scan_in`` and ``scan_out`` 12 ns outside
     - the tester's share of the cycle
   * - shift
     - none on the links between the groups' scan pins
     - the links are timed through the scan arcs of the group's shift
       view. Each segment ends on a latch that opens at the falling edge,
       so hold is half a cycle away.
   * - capture
     - ``test_mode`` at 1, ``scan_clk`` 40 ns
     - every register takes its functional input on ``scan_clk`` through
       the clock muxes
   * - capture
     - ``scan_en`` 20 ns outside, as the earliest and the latest change
     - the tester's timing, half a cycle from each capture edge. The change
       between shift and capture and all that ``scan_en`` steers are timed.
   * - capture
     - stream inputs, ``in_ready``, ``out_*``, ``scan_in`` and
       ``scan_out`` with their budgets of shift
     - the ports keep the budgets of the other modes against ``scan_clk``
   * - capture
     - none on the links between the groups' scan pins
     - the links are timed through the group's capture view, which also
       has the arcs from ``scan_en`` to ``scan_out``

Port budgets in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the clock's mean arrival at the block's
registers, not from the clock pin (see Clocks). In the project's files the
sign-off command's helper (``at_mean_arrival``) picks for each clock the
register whose arrival is nearest that mean and names its clock pin as
the reference pin of the delay. The timer then adds that register's
arrival to the budget, the late arrival to a ``-max`` budget and the early
one to a ``-min`` budget, each of the clock edge that the budget names. An
output budget counts from the capture edge, so there the arrival is taken
off. The hand-off SDC writes the result as the delay, so a timer gets the
same slack from it.

For example, the group's configuration inputs have at most 5.0 ns and at
least 0 ns of the ``clk_core`` cycle outside the block, and its ``busy``
outputs 5.0 ns and 0 ns. At the slow corner the rising edge of
``clk_core`` reaches the reference register ``u_resampler.line[505]``
1.9071 ns (early) to 2.1079 ns (late) after the pin, so
``carrier_group_func_slow_1p08V_125C.sdc`` holds::

    set_input_delay -clock clk_core -max 7.1079 [get_ports {cfg_* start_* frame_sync group_id*}]
    set_input_delay -clock clk_core -min 1.9071 [get_ports {cfg_* start_* frame_sync group_id*}]
    set_output_delay -clock clk_core -max 2.8921 [get_ports busy*]
    set_output_delay -clock clk_core -min -1.9071 [get_ports busy*]

A comment above each group of budgets names the clock and its edge, the
reference register with its early and late arrival, the corner and the
mean arrival. The clocks are propagated before the first budget, as the
helper propagates them once the trees are built. The numbers hold for
that layout and its parasitics, so the block must be timed with the
netlist and SPEF of the same hand-off. Sign-off extracts its own
parasitics and picks its reference registers on them, so it lands a few
picoseconds away. For the group's ``clk_core`` budgets at the slow corner
it counts from ``u_first_stage.phase[0]``, and it gives the input
``frame_sync`` +0.6518 ns of setup slack where the hand-off SDC gives
+0.6531 ns.

The arrivals are measured on the finished layout in one OpenROAD session
for each level, mode and corner (``scripts/handoff_arrivals.tcl``). It
reads the routed DEF, the hand-off SPEF of that corner and the Liberty of
the kit's cells, the memories and, at the top, the groups' views of the
same mode. It then reads the mode's constraint files with the helper, with
the clock trees marked built, as sign-off does, and records the reference
register that the helper picked for each clock with the arrival of both
clock edges at it. A plain Tcl interpreter runs the same files again with
SDC commands that print themselves, and writes each budget with that
corner's numbers (``scripts/handoff_sdc.tcl``).

The references of the hand-off SDC in run ``release-13`` are given below
as early to late arrival of the rising edge at the reference register, in
ns. The helper picks its register anew at each corner.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Clock
     - Slow
     - Typical
     - Fast
   * - group, func
     - ``clk_core``
     - 1.907 to 2.108
     - 1.178 to 1.302
     - 0.777 to 0.859
   * - group, func
     - ``clk_mod``
     - 1.932 to 2.136
     - 1.214 to 1.341
     - 0.820 to 0.906
   * - group, shift and capture
     - ``scan_clk``
     - 1.908 to 2.109
     - 1.179 to 1.303
     - 0.779 to 0.861
   * - top, func
     - ``clk_core``
     - 3.078 to 3.403
     - 1.932 to 2.138
     - 1.295 to 1.432
   * - top, func
     - ``clk_mod``
     - 3.087 to 3.412
     - 1.928 to 2.133
     - 1.291 to 1.427
   * - top, shift and capture
     - ``scan_clk``
     - 3.184 to 3.519
     - 1.993 to 2.205
     - 1.340 to 1.481

Checking the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads each hand-off SDC in OpenSTA (``sta``) with
the hand-off netlist, SPEF and Liberty of its level and nothing else. The
session runs in an empty environment and a folder of its own, with the
sign-off command's folder hidden, and the check fails if the file names
that folder or sources a file. Each port's worst setup and hold slack must
then agree within 1 ps with those of the measuring session, which read
the project's files with the helper on the same layout. The hand-off of
run ``release-13`` passed in every file:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Ports
     - Largest difference
   * - group
     - 9, all passed
     - 176
     - 0.050 ps (shift and capture, slow corner, setup at
       ``cfg_data[10]``, and capture, typical corner, hold at ``scan_en``)
   * - top
     - 9, all passed
     - 93
     - 0.050 ps (func, slow corner, setup at ``in_ready``)

``make check-handoff-wrong`` must fail the check twice, on a copy of the
group's functional SDC at the slow corner in which one input budget is
10 ps later, and on a copy that sources the helper again.

Changes in release 2.4
----------------------

Release 2.4 changes only the top's RTL, in the scheduler. In the cycle in
which it sees a modulator reset, the scheduler now decides the release, or
the skip for a busy carrier, of an entry that it keeps (one armed in the
``clk_core`` cycle of the fall or later). That operation goes on the
group's start bus first, the group's reset operation follows one cycle
later, and a skip of the same carrier goes out again behind it, so the
carrier drops the symbols that the modulator sends again for the entry. In
release 2.3 such an entry left the plan without a release or a skip, and
every later burst of its carrier went out with another burst's symbols
(run ``mend-2``). The specification gives the cycles (Resets and errors),
and the Resets table above gives what the modulator must send after the
reset. Outside a modulator reset the block behaves as release 2.3 did.

The scheduler gains 4 registers. The group's RTL does not change, and only
the top was laid out again from synthesis, with release 2.3's flow and
constraints (run ``relayout-4``). Run ``release-13`` built both levels
from a clean clone, and the group's hand-off files came out byte-identical
to those of run ``release-12``. Release 2.3's ``carrier_group.gds``,
``carrier_group.v``, ``carrier_group.lef`` and the group's SPEF, Liberty
and SDC files therefore stand unchanged. Every file of the top is new:
``sfb_top.gds`` (which merges the unchanged group), ``sfb_top.v``,
``sfb_top.lef`` and the top's SPEF, Liberty and SDC files. The top's new
registers move the boundaries of its west band between the scan chains, so
the band needs 15 lockup latches instead of 17. For the chip this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.4 (``release-13``) against release 2.3 (``release-12``)
   * - Outline
     - unchanged at both levels, with the groups and the plan memory where
       they were (see Outline and pins)
   * - Pin positions, names, edges and order
     - unchanged at both levels
   * - Supply straps
     - unchanged (see Supplies)
   * - Views of the group (GDS, netlist, SPEF, LEF, Liberty, SDC)
     - unchanged, byte for byte
   * - Views of the top (GDS, netlist, SPEF, LEF, Liberty, SDC)
     - all new. None of release 2.3's top files can stand in for them.
   * - Antenna figures of the top's pins
     - new in the abstract. The largest metal is 267.0 um2 on
       ``scan_out[1]`` instead of 263.1 um2, and the smallest diffusion
       and gate and the largest gate are unchanged (see Outline and pins).
   * - Constraints and port budgets
     - the same constraint files. The top's port budgets are measured
       again on its new layout, with reference arrivals 0.02 to 0.14 ns
       later at the slow corner, and the group's are unchanged (see Port
       budgets in the hand-off SDC).
   * - Insertion from the clock pins
     - at the slow corner the mean is 0.105 ns later for ``clk_core``,
       0.060 ns for ``clk_mod`` and 0.101 ns for ``scan_clk``, and
       ``clk_ncr``'s is unchanged (see Clocks). The chip's clock tree
       targets must follow.
   * - Timing
     - sign-off's worst setup slack at the top is +0.519 ns (func, slow
       corner) instead of +0.674 ns, and its worst hold slack +0.046 ns
       (fast corner, every mode) instead of +0.080 ns. The group's are
       unchanged.
   * - Power and static drop
     - 164.968 mW for the top with its groups instead of 165.867 mW, and
       a static drop of 0.083% at the top instead of 0.098%. The group's
       figures are unchanged (see Supplies).
   * - Scan chains
     - the same chains, with 3,022 to 3,028 flops instead of 3,021 to
       3,027, and 55 lockup latches instead of 57. Chain 0 has 10 latches
       instead of 11, since its west band no longer holds ``clk_mod``
       flops, and chain 7 has 5 instead of 6, since its west band holds
       ``clk_core`` flops only. Test patterns must be generated again from
       the new netlist of the top (see Scan).
   * - Resets
     - ``rst_mod_n`` as described above. The modulator follows the Resets
       table, which now also gives up an entry armed in the cycle of the
       fall or later whose release or skip was decided before the
       scheduler saw the reset, as release 2.3's design already did. The
       other resets are unchanged.
   * - Clocks, modes, memories
     - unchanged
   * - Latency, scaling, ``out_valid``, ``IQ_SWAP``
     - unchanged (see Latency)
   * - Interface
     - unchanged apart from the modulator reset

Changes in release 2.3
----------------------

This section is the record of release 2.3 against release 2.2, with
release 2.3's figures from run ``release-12``.

Release 2.3 changes the RTL of both levels for one case, a modulator reset
that meets releases and skips on their way to the carriers. After
``rst_mod_n`` falls, the scheduler sends a reset operation to every group
behind each release and skip that it decided before it saw the reset. Each
carrier then sets its stale count to 0 and flushes again. Outside a
modulator reset the block behaves as release 2.2 did.

The top gains 27 registers in the scheduler, and the group's sequencer
changes without new registers. Both levels are synthesized and laid out
again with release 2.2's flow, and the group's new gates make it wider. The
top's new registers move the boundaries of its west band between the scan
chains, so release 2.3's chain 0 joins ``clk_mod`` and ``clk_ncr`` flops
through a lockup latch. For the chip this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.3 against release 2.2
   * - Outline
     - the top 1.92 um wider than release 2.2's 2,123.04 x 3,405.78 um, and
       the group 1.92 um wider than its 1,513.44 x 812.70 um, both at the
       same height (see Outline and pins)
   * - Pin positions
     - at the top the west pins are where they were, and the east pins keep
       their heights on an edge 1.92 um further east. In the group the east
       pins follow their edge and the north and south pins move up to
       1.92 um east.
   * - Pin names, edges and order
     - unchanged
   * - Supply straps
     - the same straps, and every full-length strap ends 1.92 um further
       east (see Supplies)
   * - Views of both levels (GDS, netlist, SPEF, LEF, Liberty, SDC)
     - all new. None of release 2.2's files can stand in for them.
   * - Constraints and port budgets
     - the top's func constraints also bound the links between ``clk_mod``
       and ``clk_ncr`` by one ``clk_core`` period (see Constraints). The
       port budgets are measured again on the new layouts.
   * - Insertion from the clock pins
     - 0.07 to 0.11 ns longer at the slow corner for every clock (see
       Clocks)
   * - Power and static drop
     - 165.867 mW for the top with its groups instead of 167.932 mW, and a
       static drop of 0.063% in a group and 0.098% at the top instead of
       0.041% and 0.076% (see Supplies)
   * - Scan chains
     - the same chains, with 3,021 to 3,027 flops instead of 3,018 to
       3,024. Chain 0 has 11 lockup latches instead of 10, and chains 6 and
       7 have 6 instead of 5, since their west bands hold ``clk_mod``
       flops in release 2.3.
   * - Resets
     - after ``rst_mod_n`` the scheduler sends the reset operation
       described above (see Resets for the rule as it stands). The other
       resets are unchanged.
   * - Clocks, modes, memories
     - unchanged
   * - Latency, scaling, ``out_valid``, ``IQ_SWAP``
     - unchanged (see Latency)
   * - Interface
     - unchanged apart from the modulator reset

Changes in release 2.2
----------------------

This section is the record of release 2.2 against release 2.0, with
release 2.2's figures from run ``release-11``.

Release 2.2 changes the RTL of both levels. In the group, each carrier's
count of stale bursts is 9 bits wide instead of 4, so a carrier drops the
symbols of every burst it owes up to 511, where release 2.0 stops counting
at 15. At the top, the new configuration bit ``IQ_SWAP`` (bit 3 of the
``OUT_SHIFT`` register's word) exchanges I and Q at the east port while it
is 1, which mirrors the composite's spectrum about DC. The interface gives
the bit, its reset and the window in which a write takes effect, and the
specification gives the stale count and its limit. With the bit at 0,
which it is after ``rst_core_n``, the block behaves as release 2.0 did as
long as no carrier owes more than 15 bursts.

Both levels are synthesized and laid out again. The top's clock trees are
built without a buffer distance (run ``relayout-2``), which shortens the
insertion from the clock pins. For the chip this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.2 against release 2.0
   * - Outline
     - the top 0.48 um wider and 15.12 um taller than release 2.0's
       2,122.56 x 3,390.66 um, and the group 0.48 um wider and 3.78 um
       taller than its 1,512.96 x 808.92 um (see Outline and pins)
   * - Pin positions
     - new at both levels. At the top the first and last west pins lie
       7.14 and 3.78 um further north, and those of the east edge 9.24 and
       5.88 um further north on an edge 0.48 um further east.
   * - Pin names, edges and order
     - unchanged
   * - Supply straps
     - one more ``VDD`` strap at the north end, and every strap ends
       0.48 um further east (see Supplies)
   * - Views of both levels (GDS, netlist, SPEF, LEF, Liberty, SDC)
     - all new. None of release 2.0's files can stand in for them.
   * - Port budgets in the SDC
     - measured again on the new layouts. The constraint files are
       release 2.0's.
   * - Insertion from the clock pins
     - shorter for every clock (see Clocks, and Changes against release 1.1
       for release 2.0's)
   * - Scan chains
     - the same chains and lockup latches, with 3,018 to 3,024 flops
       instead of 3,010 to 3,016. Each group gains the 20 bits of the
       wider stale counts, and the top the two registers of ``IQ_SWAP``
       (see Scan).
   * - Clocks, resets, modes, memories
     - unchanged
   * - Latency, scaling, ``out_valid``
     - unchanged (see Latency)
   * - Interface
     - unchanged apart from ``IQ_SWAP`` and the limit of the stale count

Changes against release 1.1
---------------------------

This section is the record of release 2.0 against release 1.1. Its figures
are those of release 2.0's layouts, and the sections ahead of the change
records give release 2.4's.

Release 2.0 changes the RTL so that the register banks that load rarely are
clocked through clock gates (``sfb_clock_gate``, the kit's
``sg13g2_slgcp_1`` with ``scan_en`` as its test enable) instead of holding
their value through a feedback mux. Release 2.0's top has 83 gates on 4,594
of its 6,504 register bits, where release 1.1's has 73 on 4,397, and its
group has 37 on 2,704 of its 4,431 bits, where release 1.1's has 2 on
1,762. A gated bank holds the
same value as in release 1.1 in every cycle, so the ports behave as before,
and the testbench's cases pass unchanged with the same latency (run
``gating-1``). Both levels were synthesized and laid out again by the whole
flow with release 1.1's settings, apart from one change of the top's scan
stitch (implementation notes, Release 2.0: clock gating in the layout), so
the group's outline shrank with its cell area and the top's followed.

Release 1.1's figures below are those of run ``release-3`` and of the
project's checks on its layouts in run ``closure-3``, with the shift and
capture slacks of run ``compare-1`` and the top's own power of run
``power-1``. The clock figures of ``closure-3``
came from the layout tool's extraction, which gives 1.7 to 4.9% more wire
capacitance than the checks' present one (run ``compare-2``). The views'
clock-to-output delays are read by ``scripts/view_arc_ranges.py``, for
release 1.1's group on its views as run ``release-7`` rebuilt them, and for
the top on release 1.2's hand-off of that run, since the ECO changed no
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1
     - Release 2.0 (``closure-4``)
   * - Top die
     - 2,144.16 x 3,420.90 um, 7,334,957 um2
     - 2,122.56 x 3,390.66 um, 7,196,879 um2 (-1.9%)
   * - Group die
     - 1,534.56 x 816.48 um, 1,252,938 um2
     - 1,512.96 x 808.92 um, 1,223,864 um2 (-2.3%)
   * - West pins (y, um)
     - 1,397.34 down to 711.90
     - 1,382.64 down to 704.34
   * - East pins (y, um)
     - 2,041.62 down to 1,379.28
     - 2,023.56 down to 1,367.10
   * - TopMetal2 supply straps
     - 85 of each net to x = 2,139.36 um, one short shape of each
     - 85 ``VSS`` and 84 ``VDD`` to x = 2,117.76 um, one short ``VDD``
       shape
   * - Clock gates, top and group
     - 73 and 2
     - 83 and 37
   * - Power, top with its groups
     - 187.996 mW
     - 167.365 mW (-11.0%)
   * - Power, group and top alone
     - 36.218 and 43.125 mW
     - 31.202 (-13.8%) and 42.558 mW (-1.3%)
   * - Static drop, group and top
     - 0.046% and 0.073%
     - 0.045% and 0.067%
   * - Hold cells, group and top
     - 1.07% and 1.32%
     - 1.36% and 1.75%
   * - Worst setup in func, slow corner, group and top
     - +0.692 and +0.413 ns
     - +0.635 and +0.653 ns
   * - Worst hold in func, fast corner, group and top
     - +0.070 and +0.050 ns
     - +0.071 and +0.061 ns
   * - Worst setup in shift and capture, slow corner, group and top
     - +4.316 and +2.296 ns
     - +3.214 and +2.960 ns
   * - ``clk_core`` insertion in func, slow corner, latest and mean
     - 3.644 and 3.523 ns
     - 3.731 and 3.606 ns
   * - ``scan_clk`` insertion in shift, slow corner, latest
     - 3.757 ns
     - 3.869 ns
   * - ``clk_core`` skew across the groups in func, slow corner
     - 0.366 ns
     - 0.322 ns
   * - Minimum period of the group's ``clk_core`` view, slow corner
     - 6.520 ns
     - 6.503 ns
   * - Clock-to-output of the group's functional view, slow corner
     - 1.939 to 2.164 ns
     - 2.440 to 2.918 ns
   * - Clock-to-output of the top's functional view, slow corner
     - 3.690 to 4.799 ns (release 1.2)
     - 3.989 to 4.981 ns
   * - Views against flat timing, largest difference, group and top
     - -3.0 and -4.8 ps
     - -3.0 and -6.1 ps

Release 2.0's group clock trees are about 0.45 ns longer than release
1.1's (mean arrival 2.18 ns at the slow corner, against 1.72 ns), and its
top's trunk to the group clock pins is shorter by about as much, so the
insertion from the block's pins grows by about 0.1 ns. Release 2.0's group
outputs leave later, which the top's timing covers, and its top's outputs
leave up to 0.3 ns later than release 1.2's at the slow corner, inside the
same port budgets. In both releases the worst shift and capture setup
paths of both levels run from ``rst_core_n`` to a clock gate's enable, in
release 2.0 that of a new gate (``u_first_stage.u_band_gate`` in the
group, ``u_second_stage.u_hold_gate`` at the top).

Against release 1.1, release 2.0 asks the chip to redo the following:

* Take the whole new hand-off of both levels. The abstract, GDS, netlist,
  parasitics, timing views and SDC all change, and none of release 1.1's
  files can stand in for them.
* Place the block at its new outline and join the pins at their new
  positions. The west pins lie 7.56 to 15.12 um further south, and the east
  pins 12.18 to 18.06 um further south on an edge 21.6 um further west. The
  pins keep their names, their edges and their order.
* Join the supply straps at their new east ends.
* Time the block again with the new SDC. The constraint files, the clocks
  and the modes are those of release 1.2, which added the capture mode to
  release 1.1's functional and shift modes. Only the numbers of the port
  budgets change with the layout.
* Set the clock tree's target for the block's pins from the new mean
  insertion (release 2.0's in the table above).
* Generate test patterns from the new netlist. The chains are those of
  release 1.1, and in a capture cycle each clock gate follows its
  functional enable.

Open items
----------

* The configuration bus is driven to the four groups from one register
  bank in the west logic rather than a bank next to each group.
* The chip's share of the static drop is not set (see Supplies).
