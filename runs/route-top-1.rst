route-top-1: first routed top
=============================

The top taken from placement through scan stitching, the clock trunk along
the west side of the column, repair, routing, fill and the GDS merge, on
the layout of commit 9d78d2d, with the groups as their abstract and timing
views. Sign-off's layout and timing checks passed on it:

::

    PASS  placement, grid, antenna, electrical, slack, routing, macros,
          clocks, exceptions, constrained, sdc
    figures: setup_slack_ns=0.5799 hold_slack_ns=0.03113 die_area_um2=9.4676e+06

Those time the groups by their views. The project's flat timing of both
netlists with each group's parasitics found one miss:

::

    FAIL setup/func/slow_1p08V_125C: WNS -0.808 ns, TNS -1.301 ns,
         scan_lockup_3_0/Q to u_group0/u_buffer.head[25]$_DFF_PN0_/SCD

The group's constraints hold ``scan_in`` at 0 in ``func``, since each
group's ``scan_out`` is gated by ``scan_en``. The top's own chain part ends
on a lockup latch that drives ``u_group0``'s ``scan_in`` directly, so in the
flat design the latch's half-cycle path reaches the group's first scan flop.
Fix for the next run: gate the top's eight inputs to ``u_group0`` with
``scan_en`` in the scan stitch, as the groups gate their outputs. Every
other flat item passed (hold +0.035 ns at the fast corner in shift), and so
did the clock check (skew across the groups 0.378 ns, insertion from a top
pin 3.29 ns) and the hold-cell check.
