antenna-1: the top without edge diodes
======================================

Both levels were built from synthesis with the flow of commit 03fe1a1 and
the abstract step of commit 679a18d. The groups' abstract already carried
the antenna figures of every signal pin, written by the layout tool, but
the top's global route stage put a diode at every net into a group pin and
beside every gate that a group output drives, whatever the abstract said.
That stage now leaves out every block pin that carries its figures, so the
antenna repair judges those nets like any other. For the comparison the
top was also built from commit ce25bdc, with the same group, in a folder of
its own.

The abstract step's new check passed at both levels (``176 pins of
carrier_group agree with the layout``, ``93 pins of sfb_top agree``) and
added no figure. Without the edge diodes the global route stage found no
antenna fault. The detailed router flagged 288 nets and mended them with
288 jumpers and a diode, then 102 with 97 jumpers and 3 diodes. The flow's
check after routing found nothing, and the finished top holds 5 diodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ce25bdc
     - 03fe1a1
   * - diodes at the group edges
     - 680
     - 0 (704 group pins judged by their figures)
   * - diodes from the antenna repair
     - 0
     - 5
   * - jumpers of the detailed router, then of the routed hold repair
     - 159, 1
     - 385, 3
   * - antenna faults after routing (flow's check)
     - 0
     - 0
   * - sign-off antenna check, group and top
     - not run
     - pass, 0 nets at each level
   * - standard cells at the top, fill aside
     - 35,999
     - 35,305
   * - signal wire at the top
     - 2,657,057 um
     - 2,645,366 um
   * - setup, func slow / hold, func fast (flow's timer)
     - +0.651 / +0.150 ns
     - +0.661 / +0.150 ns
   * - router DRC
     - 0
     - 0

Sign-off ran with ``--only antenna`` at each level (``build/so_ant_LEVEL``):

::

    PASS  antenna      1 of 1 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 75 s

The kit's KLayout antenna deck was also run on both top GDS files, in a
stricter copy that counts a diode or driver on a layer only once the
metal up to that layer joins it to the gate, so that a driver joined only
from a higher metal does not protect the gate. It found nothing in either file (0 items, about 40
minutes each). That copy was not run on a layout known to break the rule,
so its silence is weak evidence.

Only the antenna check of sign-off was run on these layouts, and the other
checks were not. The group's layout is the same in both builds. Its DRC,
LVS, timing views and the top's sign-off beyond antennas are unchecked for
this change.
