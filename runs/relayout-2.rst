relayout-2: the top's trees without a buffer distance
=====================================================

Run ``release-10`` failed the project's clock check on the top: the
insertion from the pins was 5.05 ns (``clk_core``) to 5.30 ns (shift),
over the 4.6 ns limit. The cause was the tree builder's ``clk_core`` tree
of the top's west registers, which the trunks do not replace. Release 2.0's
layout, built again at 233245c, and the first layout of release 2.2 compare
as follows (the tool's own report after clock tree synthesis):

.. list-table::
   :header-rows: 1

   * - Layout
     - Buffers
     - Path depth
     - Latency
   * - release 2.0
     - 1,611
     - 26 to 43
     - 3.31 to 3.55 ns
   * - ``relayout-1``
     - 1,514
     - 35 to 56
     - 4.50 to 4.78 ns
   * - ``relayout-2`` (no buffer distance)
     - as built by the tool
     - 17 to 20
     - 2.51 to 2.72 ns

Tracing the latest path of ``relayout-1`` showed its branch run from the
mux at y = 1,376 um to the die's south edge at y = 15 um, back up to
y = 1,168 um, then through ten buffers 160 um apart north to y = 1,391 um
and south again to y = 828 um. The tool also warned that it could not keep
the buffer distance (CTS-0945). The machine's notes say that the tree
builder needs no buffer distance on this kit, so the top's settings drop it
(``flow/clock_trunk.tcl``, ``flow/sfb_top.tcl``). The group keeps its own,
since its insertion of 2.03 ns is within its 2.7 ns limit.

Results
-------

The top was laid out again from its floorplan in a copy of the build
folder of ``relayout-1`` (2 min 18 s from the clock trees on), and then in
the working tree's own build, where the final DEF, netlist and GDS came out
byte-identical to the copy's. The detailed route ended with no violation,
and the finish stage turned 9 decap cells into fill with no antenna
violation.

::

    clock trunk: arrivals registers:clk_core 2.705, registers:clk_mod 1.350, registers:clk_ncr 0.807, groups:clk_core 3.181, groups:clk_mod 3.110, target 3.181

The groups now set the target instead of the top's own tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``relayout-1``
     - ``relayout-2``
   * - Insertion from a pin, func ``clk_core``, slow (project's check)
     - 5.053 ns (FAIL)
     - 3.312 ns
   * - Insertion, shift and capture, slow
     - 5.295 ns (FAIL)
     - 3.563 ns
   * - Clock checks of the top
     - 47 passed, 5 failed
     - 52 passed
   * - Sign-off setup, slow (``--only slack,electrical``)
     - +0.507 ns
     - +0.717 ns
   * - Sign-off hold, fast
     - +0.075 ns
     - +0.070 ns

Both sign-off checks passed (66 of 66 slack items, every electrical item).
The whole sign-off ran in the next release run.
