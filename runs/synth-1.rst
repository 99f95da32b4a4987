synth-1: first synthesis of both levels
=======================================

The first synthesis of both levels at full size, ten taps per branch in the
first stage and eight in the second, against the slow corner with registers
kept as written.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - carrier_group
     - 24,361
     - 4,728
     - 625,363
   * - sfb_top (own cells)
     - 18,387
     - 4,656
     - 450,683

The plan's 18,000 cells per group and 14,000 for the top assumed cheaper
multipliers. The kit has no full-adder cell, so a 16 x 16 multiplier takes
about 1,000 cells; the group has ten of them and the second stage eight, and
the delay lines the function needs add about 2,000 flops per group and 1,000
in the second stage. Nothing in the netlists is spare.

Decision: ``TAPS_PER_BRANCH`` = 8, the accepted value nearest the plan
(23,300 cells per group by the RTL engineers' hierarchical synthesis). The
second stage's tap count followed from the image limit instead (16 taps per
branch; see the implementation notes). The corrected planned sizes went into
the implementation notes.
