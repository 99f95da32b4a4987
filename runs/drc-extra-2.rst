drc-extra-2: the kit's extra DRC rules on release 2.3's layouts
===============================================================

The drc check of a release run leaves out the kit's extra rules above
10,000 cells. Two sign-off runs of the drc check alone, without
``--release``, each with its own output folder, read the final layouts of
release 2.3 in the working tree's build on 2026-12-24, side by side:

::

    signoff run signoff/carrier_group.toml --only drc -j 6 --out build/drc-extra-group
    signoff run signoff/sfb_top.toml --only drc -j 6 --out build/drc-extra-top

The layouts are those of run ``relayout-3``, and their final DEF, netlist
and GDS have the checksums that the release run ``release-12`` rebuilt
from a clean clone (``runs/release-2.3.md5``). Both passed:

::

    carrier_group  PASS  drc  3 of 3 items passed, 661 s
            note: density was not checked
    sfb_top        PASS  drc  3 of 3 items passed, 1029 s
            note: black boxes, not checked inside: carrier_group (passed in build/signoff/carrier_group/report.json)
            note: density was not checked

Density was not checked, and the groups and memories are black boxes at
the top, as in every release's drc check.
