relayout-3: both levels of release 2.3
=====================================

The reset operation changes the group's sequencer and the top's scheduler,
so both levels were laid out again from synthesis with release 2.2's flow,
in the working tree's own build folder with 4 threads. The group took its
RTL at 43ae8bc, and the top its RTL at 15ccfc1.

First layout of the top
-----------------------

The top closed its hold but ended at -2.089 ns of setup in func on one path
(the flow's own timer, slow corner)::

    Startpoint: scan_lockup_0_1 (negative level-sensitive latch clocked by clk_mod)
    Endpoint: u_time_counter.count[14]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_ncr)
                                    -2.089   slack (VIOLATED)

The scheduler's 27 new registers moved the west band's chain boundaries,
and chain 0 now holds 37 ``clk_mod`` and 54 ``clk_ncr`` flops, joined by a
lockup latch (release 2.2's chain 0 held ``clk_core`` and ``clk_ncr``
alone). The flop's scan data check has no scan-enable condition, so func
timed the link with the nearest edges of the two clocks, 0.18 ns apart. The
link carries nothing in func, so the top's constraints now give the two
clocks the bound of one ``clk_core`` period that the other pairs already
have (f3113bb). The top was then laid out again from synthesis (2 min 51
s).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Group
     - Top
   * - Registers, cells from synthesis
     - 4,423, 20,985
     - 6,512, 26,785
   * - Flow's timer, func setup and hold, slow and fast
     - +0.582, +0.085 ns
     - +0.689, +0.085 ns
   * - Flow's timer, shift setup and hold
     - +3.980, +0.085 ns
     - +2.847, +0.070 ns
   * - Sign-off, ``--only slack,electrical``: setup, hold
     - +0.542, +0.073 ns; 57 and 28 items passed
     - +0.674, +0.080 ns; 66 and 28 items passed
   * - Die (floorplan check)
     - 1,515.4 x 812.7 um, 1,231,533 um2
     - 2,125.0 x 3,405.8 um, 7,237,146 um2, 1.603 tall over wide
   * - Utilization at floorplan; once placed
     - 54.0%; 55.9%
     - 78.7%; 79.3%

The group's core is solved at 54.0% of the synthesized cells and macros,
with every flop counted as its scan twin, as the architecture sets the
outline. Placement adds port buffers and repair (488,739 um2 of cells
against 466,010 um2 from synthesis), so the placed group stands at 55.9%.
A core that held the placed cells at 54% would make a group die of about
1,274,000 um2, over the locked limit of 1,265,000 um2, so the outline stays
as solved.

The group's worst setup path is now a sum of the resampler's tap products
(+0.542 ns), where release 2.2's was an input port's register (+0.728 ns).
The resampler's RTL did not change, so the new placement moved it.

Not run here
------------

The whole sign-off and the project's checks run in the release run.
