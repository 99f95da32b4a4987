iq-swap-1: the ECO's edits on release 2.0's top
================================================

The ECO stage (``flow/iq_swap_edit.tcl``) applies the change file
``eco/iq_swap/edits.tcl`` to release 2.0's routed top, routes the new and
changed nets, and ``flow/iq_swap_check.tcl`` then times release 2.0 and the
ECO on sign-off's extraction in every mode and corner. Ten layouts were
made, from the working tree on 2026-12-23, each in under a minute, and the
check was read after each. The findings below changed the stage, its
settings or the change file.

The channel has no rows
-----------------------

The first layout asked for three repeaters, evenly spaced on the 1,942 um
from the decoder to the copy, in the channel between ``u_group1`` and
``u_group2``. They were placed 453, 680 and 241 um from their points. The
top's rows stop at the group column (x from 294.7 to 1,827.8 um has no row
at any height), so the channel has no free site to give. Release 2.0's
``OUT_SHIFT`` wires cross the same way, from one ``sg13g2_inv_4`` over
1,563 um. The stage now puts a ``sg13g2_buf_8`` at the west end of the
channel, which drives the 1,513 um across, and a ``sg13g2_buf_4`` at the east
end. The stretches on either side are shorter than the repeater spacing
(500 um), so these two are the only repeaters. The crossing is three times
the spacing, and this is listed as a departure from the plan.

The new register's clock leaf
-----------------------------

Every ``clk_core`` leaf beside the decoder drives 8 registers, the kit's
fanout limit, so ``IQ_SWAP`` had to join another leaf. The nearest with room
(``clknet_leaf_19__1115_``) reaches its registers 0.3 ns before
``OUT_SHIFT``'s leaf at the slow corner, and the write path into the new
register then had 0.444 ns of setup, under release 2.0's worst of 0.652 ns.
Among the leaves with room within 500 um, ``clknet_leaf_69__1115_`` arrives
nearest to ``OUT_SHIFT``'s (3.70 against 3.78 ns), 186 um away, and the
change file now names it. The register stands by that leaf's buffer and its
load mux by the enable's driver, so the enable net stays short. The mux
then drives 190 um of wire to the register, and it is a ``sg13g2_mux2_2``.

.. list-table:: Write path into ``IQ_SWAP``, func, slow corner
   :header-rows: 1

   * - Layout
     - Clock leaf
     - Load mux
     - Setup slack
   * - 2
     - ``clknet_leaf_19__1115_``
     - ``sg13g2_mux2_1`` by the register
     - 0.444 ns
   * - 3
     - ``clknet_leaf_69__1115_``
     - ``sg13g2_mux2_1`` by the enable's driver
     - 0.618 ns
   * - 4 and 5
     - ``clknet_leaf_69__1115_``
     - ``sg13g2_mux2_2`` by the enable's driver
     - 0.662 ns

The later clock also cured the hold on the new wire to the copy
(``iq_swap`` to ``swap_hold``), which was 0.064 ns in shift and capture at
the fast corner in layout 2 against release 2.0's 0.076 ns there.

Names
-----

Sign-off's netlist reader refused layout 4, since each repeater's and tree
buffer's output net had the name of the cell itself. New nets now end in
``_out`` (layout 5).

Released wires
--------------

Sign-off's frozen check of layout 5 passed (ports, pins, pin order,
outline, placement), with 37 cells added and none moved or removed, but it
counted 130 nets rerouted where the ECO routes 74. The router had moved the
wires of 56 released nets beside the new cells to make way for the new
wires. Their connections are unchanged. Three changes keep released wires
where they are:

* Free runs of sites are cut where a released signal wire lies on Metal1
  over the row (``scripts/metal1_use.py`` lists them from the start DEF), so
  no new cell is placed under one.
* The first route holds every released net fixed. It left 27 violations at
  the new cells' pins in the dense output stage.
* A second route lets go only the released nets whose wires pass within
  3 um of a violation (115 nets), and closes with none left. The stage
  stops if any violation is left after three such rounds.

Holding every released wire fixed through the whole route left 181
violations, and a plain second route with all wires free moved clock nets
at the west edge, so neither was kept. With the cut runs the load mux stood
18 um from the select's inverter, and its longer wire cost the write path
into ``IQ_SWAP`` 0.07 ns. The mux now takes the select ahead of that
inverter, with its inputs exchanged, which saves the inverter's delay. The
write path then has 0.656 ns of setup, against release 2.0's worst of
0.652 ns elsewhere. The extra load on the select costs ``OUT_SHIFT``'s own
write paths 0.3 ns (2.609 to 2.311 ns), far from the worst.

Result
------

The final layout adds 37 cells and routes the 74 nets of the ECO. The
router moved the wires of 32 released nets near the new cells, so 106 nets
differ from release 2.0's in all. The check against release 2.0:

::

    scene                         setup      eco     hold      eco
    capture_fast_1p32V_m40C       5.205    5.204    0.076    0.076 
    capture_slow_1p08V_125C       2.942    2.938    0.207    0.208 
    capture_typ_1p20V_25C         4.387    4.385    0.135    0.135 
    func_fast_1p32V_m40C          2.877    2.875    0.064    0.064 
    func_slow_1p08V_125C          0.652    0.652    0.207    0.208 
    func_typ_1p20V_25C            2.616    2.612    0.135    0.135 
    shift_fast_1p32V_m40C         5.486    5.483    0.076    0.076 
    shift_slow_1p08V_125C         2.959    2.954    0.207    0.208 
    shift_typ_1p20V_25C           4.592    4.588    0.135    0.135 
    limit slacks: start 0.317 0.024 0.000, eco 0.317 0.029 0.000
    compare_eco_timing: PASS, 9 scenes keep the start's worst slacks within 10 ps

The worst setup of shift at the slow corner moves by 5 ps. That path is
release 2.0's, from ``rst_core_n`` through the core reset tree to a clock
gate, and no cell of the ECO is on it. In layout 5 its root repeater's net
had gained 4 fF from the new wire that runs beside it in the channel. The
check allows 10 ps in a scene for such coupling, and this is the largest
move seen. Sign-off's own figures are in the release record.

Not done: the repeater spacing across the column, which has no rows (see
above).
