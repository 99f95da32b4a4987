views-corners-1: each timing view from one corner
=================================================

A partition's timing view written in a session that holds several corners
takes the slow corner's clock-to-output delays into its fast view, which
hides hold misses at the level above. This record shows that neither
level's views are written so, in release 1.1 or in release 1.2.

What was read
-------------

* The Makefile writes every view by a rule of its own, one corner and one
  mode a session: ``view_rule`` for release 1.1's views, the ECO's view
  rule for ``build/eco1``, ``capture_view_rule`` for the capture views, and
  ``make views-capture-1.1``, each calling ``flow/timing_view.tcl`` with
  ``FLOW_CORNER`` and ``FLOW_MODE``.
* ``flow/timing_view.tcl`` reads the standard cells and memories of
  ``FLOW_CORNER`` alone, and the groups' views of that corner alone, before
  it writes the model. It also leaves the ports' driving cells out of the
  view's SDC.
* ``make check-views`` times each view against the level's netlist with
  the same corner's SPEF, in a session of its own for each mode and
  corner, and ``make check-views-bad`` copies the slow views under every
  corner's name and must fail at the typical and fast corners. In run
  ``release-4`` (on the ECO's views, through ``make checks-eco``):
  ``check_views: 27 passed, 0 failed`` at each level, and on the copies
  ``check_views: 21 passed, 6 failed`` with ``check_views fails on views of
  the wrong corner, as it must``.

The delays in the views
-----------------------

``scripts/view_arc_ranges.py`` gives, for every clock-to-output arc of a
view, the first entry of its table (the smallest clock slew and load). On
the ECO's views of run ``release-4``'s build (same DEF and netlist
checksums):

.. list-table::
   :header-rows: 1

   * - View
     - Arcs
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - group, func, shift and capture
     - 82
     - 1.939 to 2.168
     - 1.209 to 1.335
     - 0.817 to 0.877
   * - top, func
     - 60
     - 3.690 to 4.799
     - 2.333 to 2.981
     - 1.573 to 1.973
   * - top, shift and capture
     - 76
     - 3.787 to 4.895
     - 2.393 to 3.039
     - 1.616 to 2.016

Release 1.1's group views give the same ranges within 4 ps (slow 1.939 to
2.164 ns, fast 0.817 to 0.876 ns). The fast views hold the fast corner's
delays, less than half the slow ones.

Not done: no view was written with several corners loaded, to show the
fault on this design; the wrong-corner copies of ``make check-views-bad``
stand for it.
