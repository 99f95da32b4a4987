signoff-group-1: first whole sign-off run of the carrier group
==============================================================

The whole ``signoff run signoff/carrier_group.toml`` on the layout of commit
084d842 (eight taps per branch, outline for the top's 1.6 aspect, scan
stitched, routed, GDS merged). It took 37 minutes on 6 cores.

::

    SIGNOFF FAIL carrier_group (not signed off): 27 passed; failed: mutants, record
    FAIL  mutants  23 of 30 caught (76.7 %, bar 85 %); control 75 %
    ERROR record   runs/signoff.csv has no row for carrier_group

Everything else passed, among them slack (setup +0.664 ns, hold +0.064 ns),
clocks (skew 0.122 ns, port skew 0.061 ns, slew 54 ps), electrical, sdc,
constrained, exceptions, crossings, structure, equiv, rtl (548 of 13,845
points on random cycles), gatesim (20 runs), coverage (99.4% of lines,
98.9% of branches), placement (57.1%), routing, antenna, grid, macros,
power (35.6 mW), ir (0.06% of VDD), drc and lvs.

The group's mutant draw differs from the top's. Its survivors sit in the
resampler's saturation constant, the clear handshake, the mod reset's
bypass, the frame counter's alignment and the sequencer's release
conditions; each gets a better test, since the design is not changed to
remove a mutant. The record row was written by a run with ``--record``.
