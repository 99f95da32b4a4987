signoff-top-1: first whole sign-off run of the top
==================================================

The whole ``signoff run signoff/sfb_top.toml -j 8 --record``, started from
commit 4682ea1 on the layout of ``route-top-2``. It took 57 minutes, most of
them in the DRC deck over the top's GDS with the four groups inside.

::

    SIGNOFF FAIL sfb_top (not signed off): 22 passed; failed: gatesim, equiv,
        rtl, structure, crossings, power, ir, parasitics, levels
    ERROR rtl  error run: ... final.v:38726: ERROR: Cannot add cell
        `\clk_core_east' because a signal with the same name was already created
    FAIL  parasitics  3 of 37263 loaded nets have no or partial parasitics:
        clk_core_east, clk_core_trunk, clk_mod_trunk
    FAIL  levels  build/signoff/carrier_group/report.json says FAIL

Passed: drc (0 violations, 3,398 s), lvs (the groups and the plan memory
as black boxes; the group passed its own lvs in ``signoff-group-2``),
routing, antenna, placement, grid, macros, slack (setup +0.518 ns, hold
+0.128 ns), clocks, electrical, corners, sdc, constrained, exceptions,
bench, coverage (99.2% of lines, 98.9% of branches), mutants (29 of 30,
control 18 of 20), design, size, goals and faults.

Causes and fixes:

* The trunk stage created each trunk buffer with the name of its own net
  (``clk_core_east``, ``clk_core_trunk``, ``clk_mod_trunk``). Verilog
  keeps nets and cells in one name space, so every check that reads the
  final netlist stopped, and the extractor lost those three nets. The
  buffers are now ``*_east_buffer`` and ``*_trunk_driver`` (232e2ae).
* A run on the renamed layout then failed structure on the 15 lockup
  latches, which were not listed, and equiv and rtl on the scan inputs of
  ``u_group1`` to ``u_group3``: the RTL tied them low, while the netlist
  feeds each from the group above. The RTL now makes that connection and
  the latches are listed (8310713). The stitch needed a further change for
  the new placement (30aa42c); see ``route-top-3``.
* levels read the group's run, which had failed on its record.

The figures written by ``--record`` came from this layout and were
replaced by those of ``route-top-3``.
