antenna-2: the stricter antenna deck on release 1.2's GDS
=========================================================

Run ``antenna-1`` checked release 1.0's top with a stricter copy of the
kit's KLayout antenna deck of the project's own making, found nothing, and
said that its silence was weak evidence, since that copy had never been run
on a layout that breaks the rule. Release 1.2's ECO routes 2,482 nets of the
group and 834 of the top again, and its GDS had been judged only by
sign-off's antenna check, which reads the layout database.

What was added (commit b4e25b1)
-------------------------------

* ``scripts/antenna_strict.sh`` writes a copy of the kit's antenna deck into
  the output folder at run time and runs it on a GDS. The copy sets the
  diode flag to 0, so that every gate is held to the limit without a diode
  (200), and counts each metal and via layer's area unless a diffusion
  already joins the gate through the layers up to that one. A driver that
  only a higher metal joins then protects none of the layers below it. The
  script stops if any of the three edits did not take, and
  ``scripts/antenna_report.py`` reads the report database and fails on a
  missing or unreadable report, an item without a rule or polygon, or any
  item. ``ANTENNA_DECK=kit`` runs the kit's deck as it stands.
* ``make antenna-strict`` runs it on the ECO's merged GDS of both levels,
  the top's with its four groups and the memories, four threads each, side
  by side.
* ``make antenna-strict-cases`` writes three small layouts
  (``scripts/antenna_cases.py``), each a 0.13 um2 gate on a 40 um2 Metal1
  strip (ratio 307.5), and runs both decks on each. It joins CI.

Bad inputs
----------

``make antenna-strict-cases``:

::

    antenna_strict: FAIL kit deck on .../floating.gds: 7 items on 1 gates in 7 of 31 rules (2 s)
    antenna_strict: FAIL strict deck on .../floating.gds: 7 items on 1 gates in 7 of 31 rules (1 s)
    antenna_strict: PASS kit deck on .../high_driver.gds: 0 items on 0 gates in 0 of 31 rules (2 s)
    antenna_strict: FAIL strict deck on .../high_driver.gds: 7 items on 1 gates in 7 of 31 rules (2 s)
    antenna_strict: PASS kit deck on .../low_driver.gds: 0 items on 0 gates in 0 of 31 rules (2 s)
    antenna_strict: PASS strict deck on .../low_driver.gds: 0 items on 0 gates in 0 of 31 rules (2 s)
    antenna cases: both decks judged all three cases as expected

The gate on a strip alone fails both decks (Ant.b on every metal, ratio
307.5). With a diffusion that joins the strip only through Metal2, the
kit's deck counts it as a protection diode and passes, while the strict
copy fails the Metal1 below it; with the diffusion on Metal1, both pass.
A first try wrote the report under a relative path, which KLayout resolved
beside the input: the deck ended with exit status 0 and no report, and
the script failed every case on the missing report, as it must. The
script now passes full paths.

Release 1.2's layouts, as ``release-4`` built them
---------------------------------------------------

The GDS files of the working tree's ECO build, whose final DEF and netlist
of both levels match ``runs/release-4.md5``:

::

    make antenna-strict
    antenna_strict: PASS strict deck on .../eco1/carrier_group/final.gds: 0 items on 0 gates in 0 of 31 rules (311 s)
    antenna_strict: PASS strict deck on .../eco1/sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (903 s)

    make antenna-strict ANTENNA_DECK=kit
    antenna_strict: PASS kit deck on .../eco1/carrier_group/final.gds: 0 items on 0 gates in 0 of 31 rules (341 s)
    Ant.e_TopMetal1: 2 items, largest ratio 1742885.7, first gate polygon: (1851.34,32.42;1851.34,33.42;1852.34,33.42;1852.34,32.42)
    Ant.e_TopMetal2: 2 items, largest ratio 2042605.5, first gate polygon: (1851.34,32.42;1851.34,33.42;1852.34,33.42;1852.34,32.42)
    Ant.f_TopVia2: 2 items, largest ratio 2042605.5, first gate polygon: (1851.34,32.42;1851.34,33.42;1852.34,33.42;1852.34,32.42)
    antenna_strict: FAIL kit deck on .../eco1/sfb_top/final.gds: 6 items on 2 gates in 3 of 31 rules (989 s)

The deck read the whole top (4,043,244 Activ, 3,637,297 GatPoly and
7,316,408 Metal1 polygons in its deep mode, 1,252,937.5 um2).

The strict copy is not stricter everywhere: it also sets the flag that
selects the kit's limit for a gate with a diode (Ant.e, 20,000, and Ant.f
for vias), so it never applies that limit. The kit's deck applies it to
every net, supply nets included, and that is what it found.

The two gates are those of ``FILLER_ANT_6``, an ``sg13g2_decap_4`` at
(1850.88, 30.24) near the top's south edge. The antenna repair of release
1.1's detailed route stage refilled the gaps beside its diodes with eight
cells named ``FILLER_ANT_1`` to ``8`` (first in ``9_route.def``), and took
the decap cell, which the kit's LEF classes as a spacer like the fill
cells, for one of them; the ECO kept it. Its gates
sit on the supply nets, and it is the only cell at the top, the groups
included, with gates there (the group's layout has no decap cell), so the
deck sets the supply grid's whole area on TopMetal1 and TopMetal2 against
its 1.4 um2 of gate: a ratio of about 2,000,000 against 20,000. The same
two gates fail in release 1.1's top (``build/sfb_top/final.gds``, same
checksums as ``release-3``: the same 6 items, 1,079 s on 3 threads).
Sign-off's antenna check, which reads the database, passed both.

The supply nets join the diffusion of every cell on Metal1, so the gates
are protected on every layer, as the strict copy says; the finding is the
kit's rule as written, read on a level with one decap cell. It is mended
rather than set aside, since chip integration will run the kit's deck too.

The mend (commit b986d5f)
-------------------------

The ECO's route step (``flow/eco1_route.tcl``) now turns every decap cell
into the fill cell of its width, in place, with the same name and supply
pins. ``make eco-group views-eco-group eco-top views-eco-top`` then gave
the group the same final DEF and netlist as ``release-4`` (``eco: decap:
0 decap cells turned into fill`` in each round), and the top the same
except for that cell (``eco: decap: FILLER_ANT_6 sg13g2_decap_4 ->
sg13g2_fill_4``; one line of the DEF, and the netlist without the cell).
On the new top GDS:

::

    antenna_strict: PASS kit deck on .../eco1/sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (1170 s)
    antenna_strict: PASS strict deck on .../eco1/sfb_top/final.gds: 0 items on 0 gates in 0 of 31 rules (1124 s)

Release 1.1's top keeps the decap cell, since its layout is frozen; the
integration notes say so.

``make antenna-gds`` now runs both decks on both levels, and ``make
signoff`` runs it with the cases.

The group's GDS was written again by the same make, from the same DEF,
and its checksum changed. KLayout's comparison of the two files
(``LayoutDiff``) found them identical; the only records that differ are
the library's and the 376 cells' creation times, which the merge writes
from the clock. A sign-off run that has read one group GDS does not
accept the other, so the top's run after this make (``lvs``: "nothing
shows that this macro is clean") needs the group's run again first, as
``make signoff`` runs them.

Not run: the strict copy on release 1.1's GDS.
