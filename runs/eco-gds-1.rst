eco-gds-1: the ECO rebuilt with the guarded buffer removal, and its merged GDS without creation times
=====================================================================================================

The ECO of both levels was built again in the working tree's build folder
(release 1.1's databases as ``release-6`` left them), first at commit
8be30a9, whose ECO removes buffers only through the guarded procedure in
``flow/eco1_buffers.tcl``, then with the merged GDS rewritten without
creation times (``scripts/gds_without_times.py``, this record's commit).

::

    make eco-group views-eco-group eco-top views-eco-top      6 min 45 s
    eco: check: 0 paths under 0.020 ns setup or 0.020 ns hold, 0 pins over a limit, 0 changes on them
    grep -v "^#" runs/release-6.md5 | (cd build && md5sum -c -)
    eco1/carrier_group/final.def: OK
    eco1/carrier_group/final.v: OK
    eco1/sfb_top/final.def: OK
    eco1/sfb_top/final.v: OK

The choice and the route of both levels ran again, since their scripts
changed, and gave release-6's DEF and netlist of both levels. The timing
views were not written again: make found their inputs' content unchanged.

Both merged GDS files were then deleted and made again:

::

    gds_without_times: 376 cells, 377 library and structure records with zero times,
        identical to build/eco1/carrier_group/merged.gds, written to build/eco1/carrier_group/final.gds
    gds_without_times: 594 cells, 595 library and structure records with zero times,
        identical to build/eco1/sfb_top/merged.gds, written to build/eco1/sfb_top/final.gds
    19ecf34fcd850b7097f7d36d7fda7b37  build/eco1/carrier_group/final.gds   (both builds)
    bb73971e689315d53836d72521e4b39d  build/eco1/sfb_top/final.gds         (both builds)

These sums, with release-6's DEF and netlist sums, are
``runs/release-1.2.md5``. The checks and their wrong cases:

::

    make release-1.2-check          six files OK
    make release-1.2-check-wrong    eco1/carrier_group/final.def: FAILED (as it must)
    make check-gds-times            PASS on both ECO GDS files
    make check-gds-times-wrong      gds_without_times: FAIL build/carrier_group/final.gds carries
                                    times in 1 distinct stamps of its 378 records (as it must)
    make eco-remove-guard           PASS 5 cases; remove_buffers on an empty match left 3 of 3
                                    buffers, with no argument 0 of 3
    make eco-remove-guard-wrong     FAIL 5 cases on a copy without the guard (as it must)

``scripts/gds_without_times.py`` also stopped, as it must, on a GDS cut
after its first 100 bytes (``no ENDLIB record``).

Not run here: the sign-off runs on the rebuilt layout. The DEF and
netlist that sign-off reads are those of ``release-6``; its GDS checks read
the new GDS files first in the next release run.
