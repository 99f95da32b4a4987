drc-extra-3: the kit's extra DRC rules on release 2.4's top
===========================================================

The drc check of a release run leaves out the kit's extra rules above
10,000 cells. One sign-off run of the drc check alone, without
``--release``, with its own output folder, read the top's final layout of
release 2.4 in the working tree's build on 2026-12-24, beside CI's run
``ci-12``:

::

    signoff run signoff/sfb_top.toml --only drc -j 3 --out /var/cache/stilt-sfb/drc-extra-3-top

The layout is that of run ``relayout-4``, and its final DEF, netlist and
GDS have the checksums that the release run ``release-13`` rebuilt from a
clean clone (``runs/release-2.4.md5``). It passed in 21 min 45 s:

::

    sfb_top  PASS  drc  3 of 3 items passed, 1302 s
            note: black boxes, not checked inside: carrier_group (passed in build/signoff/carrier_group/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked

The group's layout is release 2.3's, whose extra rules passed in run
``drc-extra-2``, so it was not run again. Density was not checked, and the
groups and memories are black boxes at the top, as in every release's drc
check.
