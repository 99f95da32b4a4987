capture-3: the group's clock crossings are timed for hold in shift
==================================================================

In shift, ``scan_en`` is 1 and every flop of the group takes its scan
input, so it could seem that the direct crossings between the two clock
pins' registers (the buffer's Gray pointers into their synchronizers' first
stages) are timed for hold only in capture. They are not. The kit's scan
flop ``sg13g2_sdfrbp_1`` has its setup and hold checks at D without a
``when`` condition in the Liberty files, so the timer keeps every path into
D whatever ``scan_en`` is. The synchronizer stages are scan flops too, after
the scan swap.

Sign-off's own timing of the group in run ``relayout-1``
(``build/try-group-slack``, fast corner, ``sta.tsv``) lists hold endpoints
at the D pins of first stages, by mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - First-stage D endpoints timed for hold
     - Worst
   * - func
     - 0 (false paths between ``clk_mod`` and ``clk_core``)
     -
   * - shift
     - 60
     - +0.259 ns, ``write_gray[27]`` into ``u_write_gray_sync``
   * - capture
     - 60, the same endpoints, startpoints and slacks as shift
     - +0.259 ns

The 60 are 28 bits of each Gray pointer and the four flags of the clear
handshake, in both directions. The implementation notes' statement that
capture needs no clock pin budget of its own, since its paths between the
two pins are those of shift, therefore stands, and the notes now say why.
The top's side of the same paths was not listed here.
