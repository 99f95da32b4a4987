scan-2: a segment left a synchronizer's first stage
===================================================

Sign-off's crossing check failed the routed group of route-3:

::

    synchroniser/u_buffer.read_gray: u_buffer.u_clear.rd_stopped to
    u_buffer.u_clear.u_wr_sync_stopped.u_stage1: stage 1 of 2 must feed one
    flip-flop of its own clock and nothing else, and feeds scan_lockup_1_1,
    u_buffer.u_clear.u_wr_sync_stopped.u_stage2

The stitch keeps a synchronizer's first stage away from the end of a domain
run, but it knew the first stages by the name ``*u_sync.u_stage1``. The
FIFO clear handshake names its synchronizers ``u_wr_sync_stopped`` and the
like, so its first stages were not recognized, and one of them closed the
``clk_mod`` run of segment 1, in front of its lockup latch. The floorplan
check used the same name pattern and passed.

Fix: the settings now name every first stage of the synchronizer wrapper,
``*.u_stage1``. The check script also finds first stages on its own, as
flops whose data comes from a register of another clock, so a pattern that
misses one no longer hides it: on the old placement it reports the same
flop with the pattern switched off. Timing moved by a few picoseconds (setup
+0.692 ns, fast hold +0.072 ns in the flow's own extraction).
