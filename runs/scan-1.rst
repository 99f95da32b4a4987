scan-1: scan outputs joined into one net
========================================

The first scan shift simulation of the routed group (ten taps per branch)
found only segment 7 right. All eight scan outputs carried the same bit:

::

    scan segment 0: 0 lags match, not one
    ...
    scan segment 7: 591 shifts

In the placed netlist every ``scan_out`` port sat on the net ``scan_out[0]``.
The RTL drives the eight outputs with 0 through buffers from shared tie
cells. Removing the placer's buffers, which ran before the stitch, joined
the eight port nets to the tie nets, so the stitch then drove one net from
eight gates. The floorplan check had passed because it had run on the
placement made before the buffer removal.

Fix: the chains are stitched first and their cells (lockup latches, their
tie cells, the output gates and buffers) are dont_touch, so the buffer
removal and the later repairs leave them. Every stage that changes the
netlist now also runs ``global_connect``, because the placed-design checks
found the stitched cells without supply connections. After the fix all
eight segments shift 591 bits (4,728 flops), and with eight taps per branch
551 or 550 (4,403 flops).
