place-1: first global placement of both levels
==============================================

The group placed with +0.490 ns of setup slack on ``clk_core`` (ideal clocks,
slow corner) at 55.5% utilization and 0.099 estimated overflow. The top
missed by 0.903 ns, with 58.8 ns of total negative slack:

::

    u_frame_timer.frame_cycle[3] -> _2014_ (decode) -> u_predictor.low[*], result[*]
    one net of about 1,560 um and 0.27 pF, 2.2 ns

The second stage took its slot phase straight from the frame counter in the
west logic. The placer pulled the shared decode gates east of the group
column to the second stage, and their output crossed the middle channel back
to the predictor and scheduler. Reset recovery also missed by 0.638 ns on far
registers such as ``u_config_decoder.out_shift[2]``, which the reset's buffer
tree after placement is meant to absorb.

Fix: the second stage takes a registered copy of the slot cycle, one ahead so
that it lines up, and the crossing is then register to register. The bench
passed all nine runs with the change. The next placement of the top is
recorded with the clock tree.

A run before it, with an earlier abstract of the group, had placed the top at
+0.426 ns, so this path moved with placement and could have come back at any
time.
