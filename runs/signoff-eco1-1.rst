signoff-eco1-1: first whole sign-off runs of the ECO eco1
=========================================================

Both ECO configurations ran whole, with ``--record``, in a clean clone of
commit 018d14d whose ``build/`` started empty. ``make route-group
abstract-group route-top`` and then ``make eco-group views-eco-group
eco-top views-eco-top`` built release 1.1's layouts and the ECO of both
levels in 12 minutes (15:29 to 15:41 on 2026-12-22); ``make
release-1.1-check`` then found the final DEF and netlist of both levels
equal to ``runs/release-3.md5``. The group's run took 16 minutes, the
top's 25.

A first ``make signoff SIGNOFF_FLAGS="--release --record"`` in the same
clone stopped both sign-off runs at once (sign-off writes the record only
in a run of its own, not under ``--release``), and its checks lane showed
that ``make signoff`` gave the ECO equivalence checks empty netlist paths
(fixed in e0ef59a). Its other checks passed: release-1.1-check and its
wrong case, checks-eco, the scan flush of both ECO levels, both four-state
checks, the floorplan checks, check-handoff and its wrong case, and
eco-rebuilds-nothing. The ECO equivalence checks, run again by hand with
the fixed paths, proved the group and the top (with the groups as black
boxes) equal to their RTL and found the changed top unequal.

::

    SIGNOFF FAIL carrier_group_eco1 (not signed off): 28 passed; failed:
        crossings; not applicable: lock, rebuilt, levels, faults, record
    FAIL  crossings    6 of 7 items passed
        fail unlisted/capture: 4293 crossings with no [[crossing]] entry:
        rst_core_n (asynchronous) to u_sequencer.tail[9] (scan_clk), ...
    SIGNOFF FAIL sfb_top_eco1 (not signed off): 27 passed; failed:
        crossings, slack, levels; open: goals; not applicable: lock,
        rebuilt, record
    FAIL  slack        65 of 66 items passed
        fail min_period/func/slow_1p08V_125C: -0.02042 ns (at least 0),
        u_group0/clk_core; 4 of 4 endpoints miss, by 0.08168 ns in all
    fail power_mw: 187.21 (at most 178.6) [open]

Causes
------

* crossings: the capture mode's reset crossing entry, which release 1.1's
  configurations gained with the capture mode, was missing from both ECO
  configurations, written before it. Commit 787d542 adds it, and the
  group's whole run was repeated at that commit on the same layout (below).
* slack: the group's ECO timing view gives ``clk_core`` a minimum period
  of 7.162 ns, 20 ps over the 7.142 ns clock, at each of the four
  instances. The group's own worst setup slack after the ECO is
  +0.055 ns, so the view is about 75 ps more pessimistic than the group's
  own timing. The ECO's post-route check margin of 0.02 ns is too small
  for the view: it has to rise until the view's minimum period clears the
  clock, which costs some of the group's saving. Not yet done; listed in
  ``signoff/pending``.
* levels: follows from the group's failed run.

Figures (written to ``runs/signoff.csv``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - carrier_group_eco1
     - sfb_top_eco1
   * - power on the workload
     - 36.026 mW (release 1.1: 36.218)
     - 187.21 mW with the four groups (release 1.1: 187.996)
   * - setup, slow; hold, fast
     - +0.055 ns; +0.070 ns
     - +0.100 ns; +0.050 ns
   * - cell area, wire length
     - 525,548 um2, 1,202,280 um
     - 719,292 um2, 2,661,460 um
   * - cells resized, removed, moved; nets rerouted
     - 1,067, 154, 0; 2,624
     - 414, 0, 0; 834
   * - static drop
     - 0.552 mV (0.046%) on VDD
     - 0.879 mV (0.073%) on VDD
   * - timed endpoints, exceptions
     - 44,237, 12
     - 65,502, 10

Every check other than those named above passed at both levels, drc, lvs,
rtl, equiv, frozen (0 changes of ports, logic, clock tree, pins, pin order
and outline), antenna, electrical, ir, power and mutants among them.

The group's run repeated
------------------------

``signoff run signoff/carrier_group_eco1.toml -j 8`` at commit 787d542, in
the same clone and on the same layout, without ``--record``, so that its
record check compared the figures just written (17:21 to 17:41):

::

    PASS  crossings    8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: lock,
        rebuilt, levels, faults

The top has not been run again since: its minimum period failure stands,
and its levels check should now find the group's passed run.
