signoff-eco1-2: the group's ECO with 0.12 ns of setup kept, and both whole sign-off runs
========================================================================================

Run ``signoff-eco1-1`` left the top failing on the minimum period at the
groups' clock pins: the group's ECO kept only +0.055 ns of setup, and its
timing view gives ``clk_core`` a minimum period longer than the group's
own worst path. Release 1.1's views show the same distance: the group's
setup slack was +0.692 ns (a worst path of 6.450 ns), and its slow view
gives 6.520 ns.

Change (e72a250): the ECO's post-route check takes a setup margin and a
hold margin of their own. The group restores every change on a path under
0.12 ns of setup and keeps 0.02 ns for hold (release 1.1 left hold paths
under 0.1 ns that no change runs through, so a larger hold margin has
nothing to restore and stops the check). The top keeps 0.02 ns for both.

The ECO in the working tree at e72a250, release 1.1's layouts rebuilt
from an empty ``build/`` (18:16 to 18:40 on 2026-12-22, with the top's
views):

::

    eco: applied: 1181 resized, 217 removed, 2586 nets to route
    eco: routed func_slow_1p08V_125C  -0.585 ...
    eco: check: 69 paths under 0.120 ns setup or 0.020 ns hold, 0 pins over a limit, 226 changes on them
    eco: applied: 1030 resized, 142 removed, 2238 nets to route
    eco: routed func_slow_1p08V_125C   0.068 ...
    eco: check: 4 paths under 0.120 ns setup or 0.020 ns hold, 0 pins over a limit, 24 changes on them
    eco: applied: 1012 resized, 141 removed, 2204 nets to route
    eco: routed func_slow_1p08V_125C   0.144 ...
    eco: check: 0 paths under 0.120 ns setup or 0.020 ns hold, 0 pins over a limit, 0 changes on them

The group's ECO view now gives ``clk_core`` a minimum period of
7.094 ns at the slow corner (7.162 ns in ``signoff-eco1-1``; the clock is
7.142 ns). The third round was the last that the round limit then
allowed; the limit is four since e72a250. The top's ECO resized 414
cells and passed its check in its second round.

Sign-off runs with ``--record`` on that build (not under ``--release``):

::

    SIGNOFF PASS carrier_group_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=5.2587e+05 wire_length_um=1.2023e+06 power_mw=36.043
        setup_slack_ns=0.14428 hold_slack_ns=0.069627 ...
    PASS  slack        66 of 66 items passed, 155 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
        fail power_mw: 187.28 (at most 178.6) [open: ...]
    SIGNOFF OPEN sfb_top_eco1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, record
    figures: ... cell_area_um2=7.1929e+05 wire_length_um=2.6615e+06 power_mw=187.28
        setup_slack_ns=0.099965 hold_slack_ns=0.050415 ...

The group's run took 18 minutes (18:31 to 18:49), the top's 27 (18:52 to
19:19). A top ``--only slack,electrical`` run between them already found
nothing under the minimum period's pending row, which was removed with
the levels row in 7b03b36, where the record figures were committed.

Decided
-------

* The group's own setup has to keep about 0.1 ns for its view to clear
  the period at the top. Keeping 0.12 ns cost 0.017 mW a group against
  ``signoff-eco1-1`` (36.043 against 36.026 mW); the top with its groups
  gives 187.28 mW, 0.38% under release 1.1's 187.996 mW.
* The ECO's scope goals were added in 7b03b36 and checked by a
  ``--only frozen,power,goals`` run of the group: 1,012 resized (at most
  1,400), 141 removed (at most 280), 2,482 nets rerouted (at most 2,950),
  36.043 mW (at most release 1.1's 36.218). The top: 414 resized (at most
  1,650), none removed, 834 nets rerouted (at most 3,540).
* The power aim stays open (``signoff/pending``), and with it sign-off
  under ``--release``, which allows nothing pending.

Project checks on the same build: ``make checks-eco`` passed 11 of 11
(flat setup +0.099 ns at the top, +0.144 ns in each of the four groups,
slow, func).
