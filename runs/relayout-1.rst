relayout-1: both levels laid out again for release 2.2
======================================================

The wider stale count changes the group's RTL, and ``IQ_SWAP`` is now in the
top's RTL, so both levels were built again from synthesis with the base
flow and release 2.0's settings, in a fresh build folder of the working tree
(``make route-group abstract-group``, then ``make route-top views-top``, at
four threads and eight for detailed routing).

The group took 2 min 2 s from synthesis to its views. Its detailed route
ended with no violation and no antenna violation.

The top's first layout stopped in the finish stage::

    Error: finish.tcl, 12 decap: no fill cell as wide as FILLER_ANT_1 (sg13g2_decap_8)

The router's antenna repair leaves decap cells, which the finish stage turns
into the fill cell of the same width so that the kit's antenna deck does not
read them against the supply grid (run ``antenna-2``). Release 2.0's top
had four ``sg13g2_decap_4``; this layout has seven of those and three
``sg13g2_decap_8``, which is seven sites wide, and the kit has no fill cell
of that width. The finish stage now fills such a cell's place with the
widest fill cells that fit (``fill_4``, ``fill_2``, ``fill_1``), the first
one keeping the name (``flow/decap_fill.tcl`` at cb80a7d)::

    finish: decap FILLER_ANT_1 sg13g2_decap_8 -> sg13g2_fill_4 + sg13g2_fill_2 + sg13g2_fill_1
    finish: 10 decap cells turned into fill
    finish: 0 antenna violations

The top then finished in 1 min 2 s, from the routed database on.

Sign-off's slack and electrical checks
--------------------------------------

``signoff run ... --only slack,electrical`` on both levels (output folders
``build/try-group-slack`` and ``build/try-top-slack``): both passed, the
group with 57 of 57 slack items and 28 of 28 electrical items, the top with
66 of 66 slack items.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, release 2.0
     - Setup, relayout-1
     - Hold, release 2.0
     - Hold, relayout-1
   * - carrier_group
     - +0.635 ns
     - +0.728 ns (input ``start_length[6]``)
     - +0.071 ns
     - +0.053 ns (input ``wr_slot[1]``, shift, fast)
   * - sfb_top
     - +0.653 ns
     - +0.507 ns (predictor, ``carrier[2]`` to ``high[24]``)
     - +0.061 ns
     - +0.075 ns

The top's worst setup path is now a product of the range-rate predictor,
from the carrier counter to the high half of the product. It lost 0.15 ns
against release 2.0's worst path in the new placement; the cause was not
traced further. The group's worst hold path is an input pin held by its
port budget. Both stay positive with their uncertainty and 5% OCV, so the
layouts went on to the release run ``release-10`` unchanged.
