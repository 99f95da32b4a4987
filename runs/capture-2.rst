capture-2: the capture mode in the base settings
================================================

The capture mode's constraint files (``capture_sdc``) were set only in the
eco1 settings (``flow/carrier_group_eco1.tcl``, ``flow/sfb_top_eco1.tcl``),
which also add capture to the modes that the ECO repairs. The base flow's
capture views, its placement checks in capture, ``check-capture-wrong``, the
hand-off and the project's checks of the capture views therefore read an
ECO's settings, even on release 2.0's layouts.

Each level's settings (``flow/LEVEL.tcl``) now give ``capture_sdc`` beside
the files of func and shift, and those targets read them from there. The
project's checks take the modes to check from ``CHECK_MODES`` where it is
given, so ``make checks-base`` covers capture without the eco1 settings.
``modes`` stays ``func shift``, so the layout's repair and timing do not
change. The eco1 settings source the base ones and add capture to
``modes``, as before. Repair in capture is not added, because capture has
the worst paths and slacks of shift at both levels (implementation notes,
Capture mode).

Layouts and views
-----------------

Every stage's stamp holds the level's settings, so both levels were laid
out again, from floorplan to GDS and views, with release 2.0's synthesis
kept. ``make route-group abstract-group route-top views-top
views-capture-group views-capture-top`` and the merged GDS of both levels
ran in a build folder of its own, started from a copy of a build of
release 2.0, at the default four threads (eight for detailed routing). It
took 5 min 6 s (08:03:33 to 08:08:39 on 2026-12-23). The capture views ran
from the base settings:

::

    FLOW_CORNER=slow_1p08V_125C FLOW_MODE=capture FLOW_LEVEL=sfb_top ...
        FLOW_SETTINGS=flow/sfb_top.tcl ... flow/timing_view.tcl

The final DEF, netlist and merged GDS of both levels have the checksums of
release 2.0:

::

    $ md5sum -c runs/release-2.0.md5
    carrier_group/final.def: OK
    carrier_group/final.v: OK
    carrier_group/final.gds: OK
    sfb_top/final.def: OK
    sfb_top/final.v: OK
    sfb_top/final.gds: OK

Every capture view is byte for byte the one of release 2.0's build, which
the eco1 settings wrote. So are the functional and shift views, the
abstracts and the SPEF files.

.. list-table::
   :header-rows: 1

   * - Capture view
     - md5
     - Against release 2.0
   * - ``carrier_group_capture_slow_1p08V_125C.lib``
     - aa8de062c32adee2d62e646020b99c41
     - identical
   * - ``carrier_group_capture_typ_1p20V_25C.lib``
     - 422b45be4a3ffc7c37a79814bc8ae851
     - identical
   * - ``carrier_group_capture_fast_1p32V_m40C.lib``
     - f990b4c8b3db5cc34444c38df0d23816
     - identical
   * - ``sfb_top_capture_slow_1p08V_125C.lib``
     - 9787b171d99d2fb23d3761bbb57872e7
     - identical
   * - ``sfb_top_capture_typ_1p20V_25C.lib``
     - 698bf915dbdaee58fd46c903746dc6ec
     - identical
   * - ``sfb_top_capture_fast_1p32V_m40C.lib``
     - 758479da5d8259fcedfdbc052d11e2ba
     - identical

Checks
------

``make check-capture`` passed at both levels, and ``make
check-capture-wrong`` failed on the copied file, as it must:

::

    checks (capture): constraints, endpoints, macros and supplies pass    (group)
    note: 8 block pins timed by a maximum delay alone: u_group0/rst_core_n ...
    checks (capture): constraints, endpoints, macros and supplies pass    (top)
    FAIL .../capture_wrong/carrier_group_capture_scan.sdc: Error:
        carrier_group_capture_scan.sdc, 8 constraints: get_ports scan_enable matches nothing

``make check-views-capture`` passed 9 of 9 items at each level. The largest
difference between a capture view and flat timing is -3.0 ps in the group
(``scan_out[2]``, slow) and -6.1 ps at the top (``in_ready``, slow). ``make
check-views-capture-bad`` failed at all three corners, with ``scan_en``
timed on the flat side only.

``make checks-base`` passed 11 of 11 steps in 12 min 29 s, with capture
taken from the base settings and ``CHECK_MODES`` in every check (the clock
check at the top judges ``pins/capture``, for example). Flat timing
across both levels is that of release 2.0 line for line, capture included:

::

    PASS setup/capture/slow_1p08V_125C: WNS 13.569 ns, TNS 0.000 ns ...
    PASS hold/capture/fast_1p32V_m40C: WNS 0.070 ns, TNS 0.000 ns ...
    check_flat_timing: 73 passed, 0 failed

``make handoff`` read the base settings in all 18 sessions and gave the
same 48 files, byte for byte, as release 2.0's hand-off from the eco1
settings. ``make check-handoff`` then passed 18 of 18 items.

Not run
-------

* Sign-off, since the layouts are those of release 2.0 byte for byte.
* ``make check-handoff-wrong``.
* ``make scan-en-capture``. It times the eco1 ECO's routed databases with
  the ECO's own loading, so it depends on that ECO and still reads the eco1
  settings.
* The eco1 ECO's flow and ``make checks-eco``, whose settings lost only the
  line that moved.
* CI.
