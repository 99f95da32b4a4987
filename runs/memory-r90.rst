memory-r90: the top's memory turned R90 under the kit's DRC
===========================================================

The top's new floorplan turns its memory (RM_IHPSG13_1P_256x48_c2_bm_bist,
596.48 x 118.78 um, LEF symmetry X Y R90) by R90 along the west edge. This
run checks whether the kit's design rules accept it in that orientation.
``make memory-orientation-drc`` builds a test layout from the kit's own GDS
of the memory, with one instance at R0 at the origin and one at R90 placed
50 um to its right on the 5 nm grid. It runs the kit's KLayout DRC deck on
that layout and counts every marker against the instance whose outline,
grown by 25 um, holds its centre. The R0 instance is the reference, and the
target fails when any rule fires more often at R90 or a marker falls outside
both instances.

The deck ran in flat mode with three processes, without density and without
the extra rule set (``--mp=3 --run_mode=flat --no_density
--disable_extra_rules``). Flat mode was chosen so that each instance's
shapes are checked as plain top-level geometry, with no cell shared between
the two. All 37 tables ran (590 rules) in 612 s, the slowest table taking
86 s and the largest process 0.85 GB. A second run through make, on the
final script and a busier machine, took 816 s and gave the same counts. The offgrid table alone was run once
more in the deck's default deep mode (21 s) and gave the same 768 markers at
each instance.

.. list-table::
   :header-rows: 1

   * - Rule
     - R0
     - R90
   * - metal1_pin_Offgrid
     - 768
     - 768
   * - the other 589 rules
     - 0
     - 0

The only markers come from the memory itself. 192 of its Metal1 pin shapes
(layer 8/2) have their x edges 1 nm off the 5 nm grid, and the deck marks them
in both orientations alike. They will appear wherever this memory is placed.

``make memory-orientation-drc-extra`` then ran the deck's extra rule set
(272 rules, with the pin and forbidden tables again, 292 in all) in the
deck's deep mode, as one process for the extra rules. It took 382 s and
gave no marker at either instance.

Verdict: the R90 placement raises no rule that the R0 placement does not.
The memory is accepted turned R90 as far as the deck checks it.

Orientation in the rules
------------------------

The deck was read for rules that depend on orientation, and none was found
that can fire on a turned copy alone.

- Cnt.a measures only the x extent of a contact, but it is applied to square
  contacts, after the non-square ones have been split off as ContBar.
- Gat.g selects GatPoly edges at 45 degrees. Every GatPoly edge of the
  memory is horizontal or vertical, so it cannot fire at either orientation.
- Cnt.b1, V1.b1 and Vn.b1 hold in only one direction of a large cut array,
  but either one may be chosen (the SG13G2 Layout Rules, sections 5.14, 5.19
  and 5.20). The extra rule set finds them by sizing the cuts equally in x
  and y. Cntb.b1 uses projection spacing, which has no fixed axis either.
- The grid rules hold after a quarter turn when the instance origin is on
  the 5 nm grid.

The SG13G2 Layout Rules have no rule on the direction of gate poly or of
any other layer. Since both copies hold every shape of the memory, a rule
that did depend on orientation would have shown in the counts.

Check of the check
------------------

``make memory-orientation-drc-wrong`` adds a 1 x 1 um TopMetal2 square
(TM2.a asks for 2 um) inside the R90 copy only and runs the topmetal2
table. The script exited 1 with ``TM2.a fires 2 times at R90 against 0 at
R0``, which the target expects (46 s). A run that produces no rules, tried
with a table name the deck does not have, exits 2 instead.

Not covered
-----------

- Density was not run. Its windows span the whole test layout, so markers
  could not be given to one instance, and in the chip the memory's windows
  also hold the top's own fill.
- The extra rule set was run in deep mode only. Deep and flat mode gave the
  same markers on the offgrid table, but the extra rules were not tried flat.
- Antenna rules were not run, since they need the top's routing.
- Only the memory was checked. The top's wiring to the turned pins and the
  placement halo are left to the top's own layout and sign-off.
