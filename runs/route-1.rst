route-1: first clock tree and repair of the group
=================================================

The group (ten taps per branch, 24,361 cells) went through the new clock
tree stage for the first time. After the tree and the first repair at both
corners and in both modes it still missed setup by 0.118 ns in ``func`` and
hold everywhere:

::

    func_slow   setup -0.118  hold  -2.081
    shift_slow  setup -6.135  hold -22.470

The setup misses were reset recovery paths from ``u_core_reset``, whose
release reached the far registers through 22 buffers, most of them
``rebuffer*`` cells of ``sg13g2_buf_1`` (6.445 ns of arrival against
6.861 ns required). The timing-driven placer's own repair had strung the
reset nets into chains, 2,837 such cells in the whole group. The shift
misses came from the tree balance: the loop that pads the ``clk_mod`` root
compared the gap without its sign, overshot, and added 40 delay cells
(mean arrival 22.8 ns against 1.8 ns on ``clk_core``).

Fix: the placement stage now removes every buffer after global placement
and lets the electrical repair buffer the nets again by load and fanout. The
balance loop puts a strong driver next to the tree first, then delay cells,
then buffers, and stops as soon as the two mean arrivals cross. A run with
the placer not timing-driven was tried as well and kept 0.12 ns less slack,
so timing-driven placement stays.

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Before
     - After
     - Not timing-driven
   * - setup, func slow (ns)
     - -0.118
     - +0.733
     - +0.612
   * - hold, func slow / fast (ns)
     - -2.081 / -0.932
     - +0.194 / +0.100
     - +0.218 / +0.100
   * - hold, shift slow (ns)
     - -22.470
     - +0.194
     - +0.218
   * - balance cells before ``clk_mod``
     - 40
     - 6
     - 7
