capture-1: the capture mode timed on release 1.1's layouts
==========================================================

The capture constraints of both levels were timed on the finished layouts
of release 1.1 (run ``release-3``), which were copied into the build folder
unchanged and which make took as current. Nothing was laid out again. The
group's capture views came from ``make views-capture-group`` and the top's
from ``make views-capture-top``, which also wrote the top's abstract. The
timing runs read the constraints and sign-off configurations of commit
3413ad3, and the crossings runs those of 42ef181, each level in a folder of
its own:

::

    signoff run signoff/carrier_group.toml -j 3 -v \
        --only sdc,constrained,exceptions,slack,electrical,clocks
    signoff run signoff/sfb_top.toml -j 3 -v \
        --only sdc,constrained,exceptions,slack,electrical,clocks
    signoff run signoff/carrier_group.toml -j 3 -v --only crossings
    signoff run signoff/sfb_top.toml -j 3 -v --only crossings
    signoff run signoff/carrier_group.toml --early build/carrier_group/6_place.def -j 3
    signoff run signoff/sfb_top.toml --early build/sfb_top/6_place.def -j 3

Every group passed at both levels, in 7 min 6 s for the group's timing and
11 min 24 s for the top's, and the early runs passed in about 2 minutes
each. Sign-off reported:

::

    PASS  slack        57 of 57 items passed, 174 s        (carrier_group)
    PASS  sdc          30 of 30 items passed, 423 s
    PASS  slack        66 of 66 items passed, 300 s        (sfb_top)
    PASS  constrained  26 of 26 items passed, 682 s
    PASS  crossings    11 of 11 items passed, 46 s

Capture slack
-------------

The worst capture slacks are those of shift at every corner but the
group's fast one, where the path from ``scan_en`` to ``scan_out`` is now
the worst setup path (+5.929 against +6.036 ns). They
are the bound on the raw resets for setup, and data and scan paths for
hold, which both modes time alike. The columns on ``scan_en`` are read from
sign-off's path tables (``sta.tsv``) for the paths that start at that pin.
The path from ``scan_en`` to ``scan_out`` is the only new path that comes
near the worst (ns).

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst setup
     - Worst hold
     - Setup from ``scan_en``
     - Hold from ``scan_en``
     - ``scan_en`` to ``scan_out``
   * - group, slow
     - +4.316
     - +0.189
     - +16.101
     - +21.074
     - +4.612
   * - group, typical
     - +5.423
     - +0.130
     - +17.131
     - +20.656
     - +5.448
   * - group, fast
     - +5.929
     - +0.070
     - +17.702
     - +20.403
     - +5.928
   * - top, slow
     - +2.296
     - +0.174
     - +10.572
     - +21.549
     - +3.410
   * - top, typical
     - +4.146
     - +0.118
     - +13.704
     - +20.916
     - +4.672
   * - top, fast
     - +5.065
     - +0.050
     - +15.466
     - +20.572
     - +5.396

In the group ``scan_en`` ends at 4,405 pins: the select of every scan flop
and the test enables of the two clock gates. At the top its worst setup
path ends at the scan input of ``u_second_stage.operand[0][9]``. The port
registers of capture, which now include every load of ``scan_en``, lie
within 48 ps of the mean clock arrival in the group and within 149 ps at
the top (sign-off's clocks check, slow corner).

Causes and fixes
----------------

The first form of the constraints put ``scan_en``'s change at the falling
edge with a delay of 0 ns. Sign-off's sdc check failed on it, since no port
entry gave ``scan_en`` a budget, and sign-off reads the delay as 0 ns
whatever the edge:

::

    FAIL  sdc          29 of 30 items passed, 486 s
            fail input_delay/capture: scan_en: no [[timing.port]] gives input_ns
            (the SDC has [0, 0] ns against the mean clock arrival at slow_1p08V_125C)

The change is now counted 20 ns from the rising edge, with port entries of
20 ns at both levels. The group's ``scan_out`` budget in capture counts
from the rising edge too, so that the path from ``scan_en`` is held to the
next rising edge and not to the falling edge 20 ns after its start.

The group's crossings check failed in capture, where the reset bypass takes
the raw resets to every register and to the clock gates' enables:

::

    FAIL  crossings    6 of 7 items passed, 32 s
            fail unlisted/capture: 4293 crossings with no [[crossing]] entry:
            rst_core_n (asynchronous) to u_sequencer.tail[9] (scan_clk), ...

Both levels now list the raw resets for capture (scheme ``other``), and the
group's check passes with 4,293 crossings under that entry.

The top's placement check in capture first lost the arcs of the groups'
``scan_en`` pins, because the layout's libraries link the groups to their
shift view, and a scene's own library is taken only where the linked cell
has the arc. The check now links the groups to their view of the checked
mode. It also listed the groups' eight reset pins as unconstrained, in
every mode, and notes them now where a bounded path reaches them.

Placement and view checks
-------------------------

``make ci-flow`` passed with the group's capture check and with
``check-capture-wrong``, which must fail and did so on a capture file that
names ``scan_enable``:

::

    FAIL build/capture_wrong/carrier_group_capture_scan.sdc: Error:
    carrier_group_capture_scan.sdc, 8 constraints: get_ports scan_enable matches nothing

The top's capture check passed. Without ``scan_en``'s input delays, by hand,
it failed on 6,560 unconstrained endpoints, among them the four groups'
``scan_en`` pins.

``make check-views-capture`` passed at both levels. The largest difference
between a capture view and flat timing is -3.0 ps in the group
(``scan_out[6]``, slow) and -3.7 ps at the top (``in_ready``, slow).
``make check-views-capture-bad`` puts the group's shift views in place of
its capture views and fails, as it must, with ``scan_en`` timed on the flat
side only and up to +0.695 ns of difference at ``scan_out[0]``.

What was not checked
--------------------

* The layouts were not laid out or repaired in capture. The layout stages
  of the eco1 settings time the top's capture scenes with the groups'
  functional views (``flow/load.tcl``), which have no arcs at ``scan_en``.
* The project's flat timing check across both levels does not run capture,
  so the groups' capture paths at the top rest on their capture views.
* The crossings of capture are listed with a reason and not verified.
* ``make handoff`` holds neither the capture constraints nor the capture
  views.
* The scan simulation of the netlists holds ``scan_en`` at 1 and only
  shifts. No simulation runs a capture cycle.
