power-1: where the power goes, and the group's larger setup repair
==================================================================

Release 1.1's layouts (the DEFs of ``release-3``, group 0e05aa3c and top
eed47984) were split by class of cell with ``make power-breakdown``, on the
power inputs of sign-off runs on those layouts. The group's tree stage was
then run again from the placements of release 1.0 and 1.1, with each clock
pin budget, to find why its setup repair grew. Nothing was laid out beyond
the tree stage, and no flow script or setting changed.

Power by class
--------------

The group's run is its whole sign-off run on the release 1.1 layout, which
gave 36.218 mW as in ``release-3``. The top's copied run held only the sdc,
constrained and exceptions checks, so the top's power check ran on its own,
in 4 minutes:

::

    signoff run signoff/sfb_top.toml --only power -j 3 --out build/signoff/sfb_top_power
    PASS  power        5 of 5 items passed, 238 s
        note: the power of carrier_group is only what Liberty and
            power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=43.125

Without the levels check, sign-off counts the groups at nothing. In a whole
run it adds each group at its own run's figure (release 1.0's run says
"each carrier_group counts with the 35.85 mW of its own run"), so the top
with its groups is 43.125 + 4 x 36.218 = 187.996 mW, the 188.0 mW of
``release-3``.

::

    make power-breakdown
    make power-breakdown POWER_LEVEL=sfb_top POWER_RUN=build/signoff/sfb_top_power
    PASS total/carrier_group: 36.218 mW against sign-off's 36.218 mW (0.000%, at most 0.5%)
    PASS total/sfb_top alone: 43.125 mW against sign-off's 43.125 mW (0.000%, at most 0.5%)

The classes also give sign-off's own split back, which shows that the
clock network is traced as sign-off traces it:

.. list-table:: Sign-off's figures and the sums of the classes (mW)
   :header-rows: 1

   * - Figure
     - Group, sign-off
     - Group, classes
     - Top alone, sign-off
     - Top alone, classes
   * - clock power
     - 7.034
     - 7.034 (814 tree cells, 2 clock gates)
     - 8.848
     - 8.848 (1,762 tree cells, 73 clock gates, 3 others)
   * - sequential power
     - 20.875
     - 20.875 (registers and latches)
     - 23.308
     - 23.309
   * - macro power
     - 1.963
     - 1.963
     - 0.006
     - 0.006
   * - total
     - 36.218
     - 36.218
     - 43.125
     - 43.125

The implementation notes give the tables (Where the power goes). For the
top with its four groups the parts are:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share (%)
   * - clock network
     - 36.984
     - 19.7
   * - registers and latches
     - 106.807
     - 56.8
   * - memories
     - 7.856
     - 4.2
   * - logic and buffers an ECO may change
     - 36.108
     - 19.2
   * - hold cells, port cells, fanout trees, tie cells
     - 0.241
     - 0.1

``make power-headroom POWER_LEVEL=sfb_top
POWER_RUN=build/signoff/sfb_top_power`` then gave the most that sizing the
changeable cells down and taking out the setup buffers could save:

::

    level          copies   cells    power resized   sizing removed of power  removal   saving
    carrier_group       4   20106    6.314    1212    0.210     949    0.596    0.174    0.385
    sfb_top             1   21518   10.854     777    0.093     772    1.270    0.165    0.258
    top with its groups: changeable cells draw 36.108 mW of 187.996 mW; the
        aim of 178.6 mW needs 9.396 mW; the estimate saves at most 1.797 mW,
        short by 7.599 mW

The target was also run on release 1.0's whole sign-off runs of both
levels (``release-2``), where the top's figure holds its groups:

::

    make power-breakdown POWER_LEVEL=sfb_top POWER_RUN=.../release2/build/signoff/sfb_top \
        POWER_GROUP_RUN=.../release2/build/signoff/carrier_group POWER_OUT=build/power/release2
    PASS total/carrier_group: 35.853 mW against sign-off's 35.853 mW (0.000%, at most 0.5%)
    PASS total/sfb_top with its groups: 186.423 mW against sign-off's 186.435 mW (0.007%, at most 0.5%)

The 12 uW between them are the rounding of the 35.85 mW that sign-off
counted for each group. The clock classes gave sign-off's 9.412 mW, and
the hold cells the 2,825 of release 1.0's top.

The script failed where it must. ``make power-breakdown-missing`` stopped on
a copy of the group's run without its SPEF, ``make power-breakdown
POWER_LEVEL=sfb_top`` stopped on the copied top run (``missing input
build/signoff/sfb_top/activity/activity.tcl``), and the group's table
against the top's report failed (``FAIL total/sfb_top: 36.218 mW against
sign-off's 43.125 mW (16.017%, at most 0.5%)``).

The group's setup repair after its tree
---------------------------------------

Four runs of the group's tree stage, on 3 threads, each in a folder of its
own with a hook that writes the endpoints before and after the setup repair
(now ``make tree-repair-report``). The release 1.0 runs used the settings
and constraints of commit 20cab87 with ``release-2``'s placement, the 1.1
runs those of this commit with ``release-3``'s. The runs with each
release's own budget wrote that release's ``7_cts.def`` exactly (sha256
6cea688e and 7938b63e), although ``release-3`` ran the stage on 8 threads.
``make tree-repair-report TREE_BUDGET=0.10`` wrote the same DEF as the
scratch run with that budget (04651ce5).

.. list-table::
   :header-rows: 1

   * - Placement, budget
     - ``clk_mod`` tree, mean arrival
     - Repair after step 2 (WNS, failing ends)
     - Cones rebuilt
     - Setup cells
     - Slack after the stage
   * - 1.0, 100 ps (``release-2``)
     - 48 buffers, 6 levels, 1.733 ns
     - +0.202 ns, 0
     - 192
     - 936, 1.48%
     - +0.431 ns
   * - 1.0, 150 ps
     - the same
     - the same
     - 192
     - 936, 1.48%
     - +0.431 ns
   * - 1.1, 100 ps (as ``closure-2``)
     - 42 buffers, 5 levels, 1.576 ns
     - +0.157 ns, 0
     - 252
     - 855, 1.44%
     - +0.474 ns
   * - 1.1, 150 ps (``release-3``)
     - 43 buffers, 6 levels, 1.598 ns
     - +0.157 ns, 1
     - 898
     - 2,344, 4.06%
     - +0.858 ns

Shares are of the standard-cell area after the stage. The two 1.1 runs
start from the same failure and agree through the repair's first step
(sizing: 1,101 cells resized, -0.218 ns, 17 ends failing). The second
(buffering) already differs: 1,921 cells resized and 698 buffers inserted
with one end still counted as failing under the 150 ps budget, against
1,904 and 703 with none under 100 ps. ``tools/logs/power-1.txt`` holds the
repair's rows of both runs and the two ``clk_mod`` trees.

The budget enters the stage only as the shift scenes' hold uncertainty
between the two clock pins. It changed the ``clk_mod`` tree on release
1.1's placement and nothing on release 1.0's. The ``clk_core`` tree and the
failing paths before the repair were the same in both 1.1 runs (WNS -0.964
ns, TNS -33.9 ns at the slow corner).

The paths that the repair worked on, with the worst slack of each family at
the slow corner before the repair (estimated wires, built tree), after it,
and in sign-off on the finished layout:

.. list-table::
   :header-rows: 1

   * - Family of endpoints
     - 1.0: ends, before, after, sign-off (ns)
     - 1.1: ends, before, after, sign-off (ns)
   * - ``u_resampler.g_tap[*].u_product``
     - 45, -0.889, +0.493, +0.563
     - 38, -0.964, +0.996, +0.834
   * - ``u_first_stage.g_multiplier[*].u_product``
     - 19, -0.908, +0.456, +0.508
     - 5, -0.063, +1.079, +0.829
   * - ``u_first_stage.g_multiplier[*].pre_add_q``
     - 13, -0.432, +0.486, +0.484
     - 15, -0.808, +1.080, +0.896
   * - ``u_resampler.mu_sum``
     - 5, -0.366, +0.614, +0.778
     - 7, -0.763, +1.283, +1.425
   * - ``u_mixer.phase``
     - 2, -0.247, +0.481, +0.550
     - 4, -0.614, +1.053, +1.242
   * - ``u_resampler.word_sum``
     - 5, -0.556, +0.602, +0.579
     - 3, -0.391, +1.129, +1.229
   * - ``u_mixer.mixed_i``, ``mixed_q``
     - none
     - 30, -0.371, +1.093, +1.029
   * - ``u_first_stage.sum_i``, ``sum_q``
     - 1, -0.008, +0.515, +0.591
     - 5, -0.237, +1.308, +1.359
   * - ``u_resampler.phase_out``
     - 7, -0.225, +0.518, +0.469
     - 5, -0.138, +1.090, +1.222
   * - ``u_rotator.scaled``
     - 2, -0.150, +0.626, +0.623
     - none
   * - ``u_mixer.u_product``, ``u_first_stage.group_sum``
     - 1, -0.026, +0.431, +0.731
     - 2, -0.088, +1.115, +1.182

Every one is a ``clk_core`` register-to-register path in the datapath, so
neither the port budgets nor the trees' latency (mean arrival 1.62 ns at
the 1.1 outline, 1.76 ns at 1.0's) bears on them. Before the tree the 1.1
placement was already 90 ps worse on the worst path (-0.855 against
-0.765 ns, ``6_place_ends.rpt``), and the tree took 109 ps more (143 ps at
1.0). The repair's estimate of the wires was not the cause either: sign-off
on the routed layout finds these paths within 0.3 ns of the slack that the
repair left, on either side, in both releases.

Cause and what it means
-----------------------

The larger repair is set off by the budget raised in commit 579bbe3. At
the 1.1 outline the second step of the repair ends with the worst end at
+0.157 ns of its own reckoning, where release 1.0's placement left
+0.202 ns. From there the small change that the budget makes in the
``clk_mod`` tree sends the later steps on another course. After the second
step the run with 150 ps still counted one end as failing and the run with
100 ps none. The later steps of the 150 ps run resized 3,916 cells and
rebuilt 898 cones, for 1,489 more cells and 0.38 ns more slack after the
stage. The cost is area (4.06% of the cells against 1.44%), not timing.
In the group's power the setup repair's buffers and rebuilt cells of both
stages (949 and 1,808) draw 0.596 and 0.507 mW on the workload, but the
rebuilt cones replaced synthesis logic, so that is not what the larger
repair costs in power.

Not checked
-----------

* Why the budget changes the ``clk_mod`` tree, and which end the repair
  still counted as failing after its second step: the tree builder's and
  the repair's messages name neither.
* The 1.1 run with the 100 ps budget was not routed, so whether it would
  close with its 0.47 ns after the tree stage is not known. The reason for
  the 150 ps budget, the top's trunk (``closure-2``), is untouched by
  this run.
* The release 1.0 runs through ``make tree-repair-report`` from this
  commit: they were made from a tree of commit 20cab87, whose group
  constraints are the same and whose settings differ in the outline
  alone.
* The top's power comes from a run of its power check alone, not from a
  whole sign-off run. Its figure and the group's whole run add up to
  ``release-3``'s 188.0 mW.
* The headroom is an upper bound: no timing was checked on the sized
  cells, and the extra internal power behind slower edges is left out.
