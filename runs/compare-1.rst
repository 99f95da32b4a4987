compare-1: release 1.1's figures that its release run did not list
==================================================================

The README's table of release 1.1 against 1.2 needs the worst slack of
each mode at both levels and flat, and the capture mode, which release 1.1
did not time. They were read on release 1.1's databases rebuilt in the
working tree at commit 7b03b36 (``make route-group abstract-group
route-top``; ``make release-1.1-check`` found the final DEF and netlist of
both levels equal to ``runs/release-3.md5`` before and after these reads),
on 2026-12-22 between 19:35 and 20:23.

Sign-off's slack check
----------------------

::

    signoff run signoff/carrier_group.toml --only slack -j 3 --out ...
    PASS  slack        57 of 57 items passed, 94 s
    figures: period_ns=7.142 setup_slack_ns=0.69178 hold_slack_ns=0.069513

The top's configuration names the group's capture views, which release
1.1's flow does not write, so its first run stopped:

::

    ERROR slack        0 of 1 items passed, 0 s
        error run: corner capture_slow_1p08V_125C: there is no file
        build/carrier_group/carrier_group_capture_slow_1p08V_125C.lib

``make views-capture-1.1`` (commit cea769f) writes them from release 1.1's
group layout with the ECO's settings, which add the capture SDC; release
1.1's flow reads none of them, and its checksums still matched afterwards.
The top's run then passed:

::

    signoff run signoff/sfb_top.toml --only slack -j 4 --out ...
    figures: period_ns=7.142 setup_slack_ns=0.41284 hold_slack_ns=0.05019

Worst slack of each mode, from the slack items of both reports (setup:
setup and output setup; hold: hold and output hold; each the worst of its
three corners):

.. list-table::
   :header-rows: 1

   * - Mode
     - Group setup, hold (ns)
     - Top setup, hold (ns)
   * - func
     - +0.692, +0.070
     - +0.413, +0.077
   * - shift
     - +4.316, +0.070
     - +2.296, +0.050
   * - capture
     - +4.316, +0.070
     - +2.296, +0.050

The same reading of the ECO's whole runs (``signoff-eco1-2``, the same
layouts as ``release-4``) gives func +0.144, +0.070 and +0.100, +0.078;
shift and capture +4.021, +0.070 and +1.746, +0.050.

Flat timing
-----------

``make check-flat-timing`` with ``CHECK_OUT`` of its own first extracted
the parasitics itself, since no sign-off run of release 1.1 lay under
``build/signoff``: 49 passed, worst func setup +0.316 ns at the top. With
``build/signoff/carrier_group`` and ``build/signoff/sfb_top`` linked by
hand to the two slack runs above, it read sign-off's parasitics:

::

    carrier_group: parasitics of the sign-off run
    sfb_top: parasitics of the sign-off run
    PASS setup/func/slow_1p08V_125C: WNS 0.412 ns
    PASS hold/func/fast_1p32V_m40C: WNS 0.077 ns
    PASS setup/shift/slow_1p08V_125C: WNS 13.450 ns
    PASS hold/shift/fast_1p32V_m40C: WNS 0.077 ns
    check_flat_timing: 49 passed, 0 failed

That equals ``release-3``'s flat figures (+0.412, +0.077 ns). The
project's own extraction thus reads the top's worst path 96 ps slower than
sign-off's; the README lists it. Release 1.1's settings have no capture
constraints, so its flat timing covers func and shift only. The links were
removed afterwards.

The group's clk_core view
-------------------------

The minimum period in release 1.1's slow functional view of the group
(``build/carrier_group/carrier_group_slow_1p08V_125C.lib``) is 6.520 ns;
the ECO's (``build/eco1/carrier_group``, ``release-4``'s layout) is
7.094 ns.
