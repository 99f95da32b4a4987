Stilt-SFB implementation notes
==============================

These notes derive the sizes, the floorplan, the clock and power plans and
the port budgets of both levels from the data flow and from what synthesis
gave. Figures name the run in ``runs/`` that made them. Every figure here
rests on the kit's Liberty views of the SRAMs, which are the memories' own.

Size and tap counts
-------------------

The first synthesis of each level (run ``synth-1``) gave these cell counts
at the slow corner, with registers kept as written:

.. list-table:: Carrier group, ten taps per branch
   :header-rows: 1

   * - Unit
     - Cells
   * - first-stage synthesizer
     - 8,881
   * - resampler and interpolation
     - 8,107
   * - carrier mixer
     - 3,520
   * - write port, buffer control
     - 1,120
   * - group registers
     - 830
   * - half-channel rotation and output
     - 751
   * - carrier sequencer
     - 671
   * - **group**
     - **24,361**

.. list-table:: Top, eight taps per branch in the second stage
   :header-rows: 1

   * - Unit
     - Cells
   * - second-stage synthesizer
     - 10,729
   * - burst scheduler
     - 2,765
   * - range-rate predictor
     - 2,321
   * - configuration FIFO
     - 533
   * - output stage
     - 336
   * - packet parser
     - 300
   * - time crossing and counter
     - 463
   * - configuration decoder
     - 222
   * - **top, its own cells**
     - **18,387**

The plan's 18,000 cells per group assumed smaller multipliers than the kit
gives. The kit has no full-adder cell, so a 16 x 16 multiplier takes about
1,000 cells, and a group has ten of them at ten taps per branch (four in the
resampler, one in the mixer, five in the first stage) besides about 2,000
flops of delay lines that the function needs. The first stage costs about
1,100 cells per tap per branch. ``TAPS_PER_BRANCH`` is therefore set to 8,
the value in the accepted range nearest the plan, which keeps the first
stage's images on the group's other carriers at -43 dB (model report).

The second stage's tap count is set by the image limit of the
specification (see below): 16 taps per branch. Each tap per branch costs
about 1,200 cells there, one multiplier and 160 flops of delay line.

The corrected planned size is therefore about 23,300 cells per group and
about 28,000 of the top's own, about 121,000 placed in all, against the
plan's 86,000. The locked limits allow 36,000 per group and 28,000 for the
top, and synthesis may reach 1.5 times these.

Second-stage image limit
~~~~~~~~~~~~~~~~~~~~~~~~

With 8 taps per branch the second stage passes the edge carriers (6.56 MHz
from their sub-band's centre) with about -22 dB of own-band error and puts
their images into the neighbouring groups' carriers only about 23 dB down.
The model report gives, for a 3 MBd carrier with a roll-off of 0.25:

.. list-table::
   :header-rows: 1

   * - Taps per branch
     - Images of an inner carrier
     - Images of an edge carrier
     - Edge carrier's own-band error
     - Second stage (cells)
   * - 8
     - -29.2 dB
     - -22.8 dB
     - -21.9 dB
     - 10,700
   * - 16
     - -34.0 dB
     - -30.4 dB
     - -31.2 dB
     - about 20,300
   * - 24
     - -36.6 dB
     - -35.0 dB
     - -38.3 dB
     - 28,450
   * - 28
     - -37.7 dB
     - -36.6 dB
     - -41.5 dB
     - about 33,000

The specification now limits every carrier's images inside other carriers'
bands to -30 dB and its own-band error to -30 dB. Sixteen taps per branch
meet both with the least area; 24 taps would put the top's own cells at about
36,000, beyond its locked ceiling of 28,000.

Group port budgets
------------------

Every group port is registered next to its pin on both sides of the
boundary, so a crossing of the boundary is one register-to-register cycle
that the two levels share. The group's constraints give the outside share as
a port delay from the mean clock arrival at the port registers, and the
group keeps the rest, less its 200 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share (ns)
     - Group share (ns)
   * - ``cfg_*``, ``start_*``, ``frame_sync``, ``group_id`` (in)
     - ``clk_core``
     - 5.0
     - 1.94
   * - ``busy`` (out)
     - ``clk_core``
     - 5.0
     - 1.94
   * - ``wr_valid``, ``wr_slot``, ``wr_data`` (in)
     - ``clk_mod``
     - 7.0
     - 2.7
   * - ``wr_full`` (out)
     - ``clk_mod``
     - 7.0
     - 2.7
   * - ``sub_valid``, ``sub_i``, ``sub_q`` (out)
     - ``clk_core``
     - 3.6
     - 3.34
   * - ``scan_in`` (in), ``scan_out`` (out), shift only
     - ``scan_clk``
     - 20.0
     - 18.8

The west budgets give the top 70% of the cycle, because the configuration
and start buses run from the west logic at mid-height to the far ends of the
column, about 1,350 um, while a pin register inside the group needs well
under 1 ns. The sub-band step is split about evenly: the group's output
register drives its east pin, and the top captures it in a bank placed
within 60 um of that pin, in a placement region along each group's east
edge.

Power
-----

The static drop limit of 2.5% is shared as 1.0% inside a group and 1.5% at
the top, since the drops add. A group has Metal1 rails, TopMetal1 straps
north to south that are its supply pins, and Metal5 straps east to west over
its memories, which cross their Metal4 supply pins. The plan had Metal5
straps across the whole group, but the grid generator refuses Metal5 straps
that run parallel to the Metal1 rails across the rows, so Metal5 is used only
over the memories, where it joins their pins to the TopMetal1 straps. The
top has Metal1 rails, TopMetal1 straps over its own cell areas and TopMetal2
straps east to west over everything. TopMetal2 joins the groups' TopMetal1
pins and, through via stacks, the plan memory's Metal4 pins, since the top
may not use Metal5 for power.
