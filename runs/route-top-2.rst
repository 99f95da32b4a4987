route-top-2: scan inputs of u_group0 gated, trunks aimed at one arrival
======================================================================

route-top-1's flat miss (-0.808 ns from ``scan_lockup_3_0`` into
``u_group0``'s first scan flop) came from an ungated scan input. The stitch
now gates each ``scan_in`` port and each input to ``u_group0`` with
``scan_en``. The rerun then showed flat shift hold at the fast corner of
-0.002 ns in ``u_group3`` (a mod to core crossing), because the two trunks
reached the group pins 0.1 ns apart; both now aim at one arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-1
     - route-top-2
   * - flat setup, func slow
     - -0.808 ns
     - +0.421 ns
   * - flat hold, shift fast
     - +0.035 ns
     - +0.040 ns
   * - sign-off setup / hold
     - +0.580 / +0.031 ns
     - +0.518 / +0.128 ns
   * - top share to group clock pins
     - 1.56 ns
     - 1.66 ns (plan 1.7)
   * - hold cells at the top
     - not measured
     - 3.29% of cell area

The +0.031 ns hold of route-top-1 came from the layout just before trunk
repeaters were added to wires over 600 um, where the flow had timed the
trunk 0.07 ns later than sign-off. Not run on this layout: drc, lvs, power,
ir, crossings, structure, gatesim and the whole sign-off run.
