route-2: scan port budgets with lockup latches
==============================================

With the chains stitched, shift mode missed setup at every scan output:

::

    scan_lockup_0_1/GATE_N (fall, 21.898) -> scan_out[0]    23.092 arrival
    required 40 + 1.707 - 1.2 - 20 (output delay)           20.566
    slack                                                   -2.526

Each segment ends on a lockup latch that opens at the falling edge, so its
bit leaves half a cycle after a flop's would, and an output budget of 20 ns
before the rising edge leaves the group nothing. The half cycle from the
falling edge to the next rising edge is now split as 8 ns for the group
after its latch opens, 4 ns of wiring in the top and 8 ns for the next
group's first flop: ``scan_out`` has an output delay of 32 ns before the
falling edge and ``scan_in`` an input delay of 32 ns after the rising edge.

The functional mode then showed 8 unconstrained scan data pins, the first
flop of each segment behind ``scan_in``. Giving ``scan_in`` the west inputs'
5 ns budget in ``func`` timed them, but segments 0 and 1 began on
``clk_mod`` registers and missed the crossing bound by 0.309 ns. Segments
now start on ``clk_core``, the scan ports' clock, and the check script
fails a segment that does not.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Before
     - After (final stage, eight taps)
   * - setup, shift (ns)
     - -2.526 (ten taps, first tree)
     - +2.553
   * - setup, func (ns)
     - -0.309 (eight taps, final stage)
     - +0.659
   * - unconstrained endpoints, func
     - 8
     - 0
