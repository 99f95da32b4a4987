Runs
====

One row per layout or synthesis run that was kept. Slack is setup at the slow
corner with 5% OCV and the clock uncertainty, from the flow's own timer with
ideal clocks before the clock tree. A record in this folder describes each
run that decided something. The first runs were made from the working tree
before their inputs were committed; their commit column names the commit that
first held those inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - synth-1
     - both
     - d64f015
     - synthesis
     - -0.03 (estimate)
     - 0
     - not run
     - not run
     - not run
     - group 24,361 cells, top 18,387
     - ``synth-1.rst``
   * - place-1
     - carrier_group
     - d64f015 (RTL), e8539a5 (flow)
     - global placement
     - +0.490
     - 0
     - not run
     - 0.099
     - not run
     - core 1,530 x 850.5 um, 55.5%
     - ``place-1.rst``
   * - place-1
     - sfb_top
     - d64f015 (RTL), e8539a5 (flow)
     - global placement
     - -0.903
     - -58.8
     - not run
     - 0.094
     - not run
     - die 2,560 x 3,617 um, 64.1%
     - ``place-1.rst``
   * - route-1
     - carrier_group
     - 031b050 (RTL, ten taps), flow in the working tree
     - clock tree and first repair
     - -0.118, then +0.733
     - -2.691, then 0
     - -2.081, then +0.194
     - not run
     - not run
     - 24,361 cells from synthesis
     - ``route-1.rst``
   * - scan-1
     - carrier_group
     - 031b050 (RTL, ten taps), flow in the working tree
     - detailed route, scan shift simulation
     - +0.439
     - 0
     - +0.062 (fast)
     - 0
     - 0 (router)
     - 4,728 flops in 8 segments
     - ``scan-1.rst``
   * - route-2
     - carrier_group
     - 0c208df (RTL, eight taps), flow in the working tree
     - finished database
     - -0.309, then +0.659
     - -0.593, then 0
     - +0.072 (fast)
     - 0
     - 0 (router)
     - 4,403 flops in 8 segments
     - ``route-2.rst``
   * - route-3
     - carrier_group
     - 0c208df (RTL, eight taps), flow in the working tree
     - GDS, views; sign-off slack, electrical, clocks, placement, routing,
       antenna, grid, macros, sdc, constrained, exceptions, structure,
       crossings
     - +0.664
     - 0
     - +0.213 (slow), +0.064 (fast)
     - 0
     - 0 (router); drc not run
     - 26,642 cells, 57.1%, die 1,376.6 x 918.5 um
     - ``route-3.rst``, ``scan-2.rst``
   * - signoff-group-1
     - carrier_group
     - 084d842
     - whole sign-off
     - +0.664
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 26,642 cells, 57.1%, 35.6 mW, IR 0.06%
     - ``signoff-group-1.rst``
   * - route-top-1
     - sfb_top
     - 9d78d2d
     - GDS; sign-off layout and timing checks; own flat timing
     - +0.580 (flat -0.808)
     - 0 (flat -1.301)
     - +0.031
     - 0
     - 0 (router); drc not run
     - die 9.47 mm2
     - ``route-top-1.rst``
   * - route-top-2
     - sfb_top
     - this record's commit
     - GDS; sign-off layout and timing checks; own flat timing
     - +0.518 (flat +0.421)
     - 0
     - +0.128 (flat +0.040)
     - 0
     - 0 (router); drc not run
     - 35,576 cells, 62.4%
     - ``route-top-2.rst``
   * - signoff-group-2
     - carrier_group
     - c9ae8e2 (layout inputs d2ad2ee)
     - whole sign-off
     - +0.653
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 26,549 cells, 57.1%, 35.6 mW, IR 0.05%
     - ``signoff-group-2.rst``
   * - signoff-top-1
     - sfb_top
     - 4682ea1 (layout of route-top-2)
     - whole sign-off
     - +0.518
     - 0
     - +0.128 (fast)
     - 0
     - 0 (drc), lvs clean
     - 9 checks failed on net and cell names and scan inputs
     - ``signoff-top-1.rst``
   * - route-top-3
     - sfb_top
     - 30aa42c
     - GDS; 14 sign-off checks; own checks
     - +0.608 (flat +0.527)
     - 0
     - +0.093 (flat +0.030)
     - 0
     - 0 (router); drc not rerun
     - 34,406 cells, 62.3%, 42.1 mW, IR 0.09%
     - ``route-top-3.rst``
   * - release-1
     - both
     - 6d1d2a8
     - make signoff from a clean clone
     - group +0.653, top +0.585 (flat +0.585)
     - 0
     - group +0.068, top +0.078 (flat -0.007)
     - 0
     - 0 at both levels, lvs clean
     - group SIGNOFF PASS; top FAIL on the record of power, then SIGNOFF PASS on a rerun
     - ``release-1.rst``
   * - ci-1
     - both
     - 6cca693 (before: 7bc9270)
     - make ci from a clean clone: placement of both levels, the group routed
       with its views
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 12 min 37 s, was 19 min 35 s sequential; 9 passed, 0 failed
     - ``ci-1.rst``
   * - closure-1
     - both
     - 21527f8
     - routed, both levels
     - group +0.518, top +0.651 (layout tool); flat +0.366
     - 0
     - flat +0.093 (every instance, both modes)
     - 0
     - 0 (router), antennas 0
     - group 26,877 cells, top 35,999; pin gap 4 ps; scan_en 5 levels
     - ``closure-1.rst``
   * - release-2
     - both
     - 20cab87
     - make signoff SIGNOFF_FLAGS=--release from a clean clone
     - group +0.469, top +0.630 (flat +0.468)
     - 0
     - group +0.069, top +0.120 (flat +0.093)
     - 0
     - 0 at both levels, lvs clean
     - SIGNOFF PASS at both levels with --release; 8 of 8 steps, 67 min
     - ``release-2.rst``
   * - ci-2
     - both
     - 20cab87 (failed step at 21527f8)
     - make ci from a clean clone
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 10 min 0 s; 9 passed, 0 failed
     - ``ci-2.rst``
   * - hold-kinds-1
     - sfb_top
     - 582ec35 (flow), layout of release-2 from global route
     - finish; sign-off --only slack, electrical, sdc, constrained, exceptions
     - +0.636
     - 0
     - +0.072 (flat +0.011)
     - not recorded
     - router 0, sign-off not run
     - 0 routed hold cells (1,690 in release-2); top hold cells 1.67%
     - ``hold-kinds-1.rst``
   * - antenna-1
     - both
     - 03fe1a1 (flow), 679a18d (abstract)
     - routed, both levels; sign-off antenna at both
     - group +0.518, top +0.661 (layout tool)
     - 0
     - group +0.084, top +0.150 (layout tool)
     - 0
     - 0 (router), antennas 0 at both levels
     - top 35,305 cells; 5 diodes, against 680 at ce25bdc
     - ``antenna-1.rst``
   * - floorplan-1
     - sfb_top
     - 7d58766 (west 350, east 250); 7d58766 with 300 and 300, kept as
       329ef43
     - routed; sign-off --only slack
     - +0.365 and +0.624 (layout tool); sign-off +0.357 and +0.604
     - 0
     - sign-off +0.113 and +0.046
     - 0 (2,013 and 2,089 edges over the adjusted capacity, all with free
       tracks)
     - 0 (router)
     - die 7.33 mm2 for both; top hold cells 1.28% at 300, 300
     - ``floorplan-1.rst``
   * - closure-2
     - both
     - b250791
     - routed, both levels; the project's checks
     - not recorded
     - not recorded
     - flat +0.069 (shift, fast)
     - not recorded
     - not recorded
     - group 26,595 cells, top 33,673; clock pin gap up to 114 ps, over the
       100 ps budget (4 items failed)
     - ``closure-2.rst``
   * - closure-3
     - both
     - 579bbe3
     - routed, both levels; the project's checks; group's whole sign-off,
       top's whole sign-off with --release
     - group +0.765, top +0.399 (layout tool); flat +0.316; sign-off group
       +0.692, top +0.413
     - 0
     - group +0.086, top +0.060 (layout tool); flat +0.078
     - 0 (top: 94 edges over the adjusted capacity, all with free tracks)
     - 0 (router), antennas 0 at both levels
     - group 27,558 cells, top 32,989; pin gap 13 ps at most; top hold cells
       1.32%
     - ``closure-3.rst``
   * - memory-r90
     - plan memory alone
     - a123494 to cf25d28
     - the kit's DRC deck on the memory at R0 and at R90
     - not run
     - not run
     - not run
     - not run
     - no rule fires more often at R90 (590 rules; the extra rules, 292,
       give no marker)
     - 768 off-grid markers at each orientation, from the memory's own pins
     - ``memory-r90.rst``
   * - release-3
     - both
     - 8a06692
     - make signoff SIGNOFF_FLAGS=--release from a clean clone
     - group +0.692, top +0.413 (flat +0.412)
     - 0
     - group +0.070, top +0.050 (flat +0.077)
     - 0
     - 0 at both levels, lvs clean
     - SIGNOFF PASS at both levels with --release; 8 of 8 steps, 61 min;
       top die 7,334,957 um2
     - ``release-3.rst``
   * - ci-3
     - both
     - 8a06692
     - make ci from a clean clone
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 9 min 36 s; 9 passed, 0 failed
     - ``ci-3.rst``
   * - equivalence-1
     - both
     - e3dcae3 (targets), release 1.1's routed netlists
     - equivalence of the final netlists with the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - group 1,009 and top 1,221 compare points proved in 46 s and 110 s;
       a wrong top netlist found unequal
     - ``equivalence-1.rst``
   * - power-1
     - both (power); carrier_group (tree stage)
     - this record's commit; layouts of release-3 (8a06692) and release-2
       (20cab87)
     - sign-off power check of the top alone; the group's tree stage from
       both placements with both clock pin budgets
     - +0.858 (1.1, 150 ps), +0.474 (1.1, 100 ps), +0.431 (1.0, either)
     - 0
     - +0.100 to +0.101 (fast)
     - not run
     - not run
     - setup cells 2,344, 855 and 936; top with groups 187.996 mW, of which
       at most 1.8 mW within an ECO's reach
     - ``power-1.rst``
   * - capture-1
     - both
     - 3413ad3 (timing), 42ef181 (crossings), layouts of release-3
     - sign-off --only sdc, constrained, exceptions, slack, electrical,
       clocks, then crossings, in capture besides func and shift
     - capture: group +4.316, top +2.296
     - 0
     - capture: group +0.070, top +0.050
     - not run
     - not run
     - every group passed at both levels; capture views within 3.7 ps of
       flat timing
     - ``capture-1.rst``
   * - signoff-eco1-1
     - both (ECO eco1)
     - 018d14d (clean clone)
     - whole sign-off with --record
     - +0.055 (group), +0.100 (top); min period -0.020 at the groups' clock pins
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group 525,548 um2, top 719,292 um2; top with groups 187.21 mW
     - ``signoff-eco1-1.rst``
   * - ci-4
     - both
     - 76cd59f (clean clone)
     - make ci: synthesis, placement, early checks of every mode
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9 of 9 steps passed in 317 s
     - ``ci-4.rst``
   * - signoff-eco1-2
     - both (ECO eco1)
     - e72a250 (ECO), 7b03b36 (record)
     - whole sign-off with --record
     - +0.144 (group), +0.100 (top); group view's min period 7.094
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group 525,875 um2, top 719,292 um2; top with groups 187.28 mW
     - ``signoff-eco1-2.rst``
   * - release-4
     - both (release 1.2, ECO eco1)
     - 7b03b36 (clean clone)
     - make signoff SIGNOFF_FLAGS=--release
     - +0.144 (group), +0.100 (top)
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group PASS; top FAIL on the power aim alone (187.28 mW, at most 178.6); 17 of 18 steps passed in 2,503 s
     - ``release-4.rst``
   * - compare-1
     - both (release 1.1, rebuilt)
     - 7b03b36 (working tree), cea769f (capture views)
     - sign-off slack check and flat timing on release 1.1's databases
     - +0.692 (group), +0.413 (top), flat +0.412
     - 0
     - +0.070 (group), +0.050 (top), flat +0.077
     - not run
     - not run
     - the per-mode figures of release 1.1 for the README's comparison
     - ``compare-1.rst``
   * - ci-5
     - both
     - d830ea0 (clean clone)
     - make ci: synthesis, placement, early checks of every mode
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9 of 9 steps passed in 433 s
     - ``ci-5.rst``
   * - antenna-2
     - both
     - b4e25b1 (checks); layouts of ``release-4``, then b986d5f (ECO)
     - the kit's antenna deck and a stricter copy on the merged GDS
     - not run
     - not run
     - not run
     - not run
     - strict copy 0 at both levels; kit's deck 6 items on the top's decap
       cell (release 1.1 and ``release-4``), 0 after b986d5f
     - top 903 to 1,170 s a deck on 4 threads
     - ``antenna-2.rst``
   * - views-corners-1
     - both
     - b4e25b1; views of ``release-4``
     - reading of the timing views' clock-to-output delays
     - not run
     - not run
     - not run
     - not run
     - not run
     - fast views 0.817 to 0.877 ns (group), slow 1.939 to 2.168 ns
     - ``views-corners-1.rst``
   * - release-5
     - both (release 1.2, ECO eco1)
     - 0e3a4df (clean clone)
     - make signoff SIGNOFF_FLAGS=--release
     - +0.144 (group), +0.100 (top)
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group PASS; top FAIL on the power aim alone; 18 of 20 steps passed in 2,979 s, antenna-gds failed on a stamp race of its two makes
     - ``release-5.rst``
   * - release-6
     - both (release 1.2, ECO eco1)
     - b2c372f (clean clone)
     - make signoff SIGNOFF_FLAGS=--release
     - +0.144 (group), +0.100 (top)
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group PASS; top FAIL on the power aim alone (187.28 mW, at most 178.6); 19 of 20 steps passed in 2,738 s, antenna decks 0 items
     - ``release-6.rst``
   * - ci-6
     - both
     - a89dc39 and a0b313f (clean clones)
     - make ci: synthesis, placement, early checks of every mode, antenna cases
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10 of 10 steps passed in 395 s and 391 s
     - ``ci-6.rst``
   * - eco-gds-1
     - both (ECO eco1)
     - 8be30a9 (guard), its successor (GDS without times); working tree
     - ECO rebuilt to its merged GDS, twice for the GDS
     - not run
     - not run
     - not run
     - not run
     - not run
     - DEF and netlist equal ``release-6``'s; GDS the same bytes in two builds
     - ``eco-gds-1.rst``
   * - unrun-1
     - both (release 1.1's GDS; RTL)
     - cc865a4 (working tree)
     - stricter antenna deck on release 1.1's merged GDS; testbench with crossing skew
     - not run
     - not run
     - not run
     - not run
     - strict copy 0 items at both levels
     - skew 20 of 20 runs bit-exact; skew-sim-bad fails as it must
     - ``unrun-1.rst``
   * - compare-2
     - both (release 1.1, rebuilt)
     - 771ae83 (working tree) and its successor's check scripts
     - flat timing check on three extractions of release 1.1's layouts
     - +0.316 (layout tool's extraction), +0.412 (OpenROAD's)
     - 0
     - +0.078, +0.077
     - not run
     - not run
     - the check's own extraction now runs in OpenROAD, as the ECO's does
     - ``compare-2.rst``
   * - release-7
     - both (release 1.2, ECO eco1)
     - 771ae83 (clean clone)
     - make signoff SIGNOFF_FLAGS=--release
     - +0.144 (group), +0.100 (top)
     - 0
     - +0.070 (group), +0.050 (top)
     - 0
     - 0
     - group PASS; top FAIL on the power aim alone (187.28 mW, at most 178.6); 25 of 26 steps passed in 2,837 s; GDS equal to ``runs/release-1.2.md5``
     - ``release-7.rst``
   * - ci-7
     - both
     - ad6cc50 and 91b2b86 (clean clones)
     - make ci: synthesis, placement, early checks of every mode, antenna cases
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10 of 10 steps passed in 400 s and 343 s
     - ``ci-7.rst``
   * - banks-1
     - both (RTL of fe69624, then the gated RTL)
     - fe69624 (worktree), 0f2c881
     - register bank table on the workload case, clock gating estimate
     - not run
     - not run
     - not run
     - not run
     - not run
     - 34 banks to gate a group, 8 at the top; estimate 165.0 mW for the top with its groups
     - ``banks-1.rst``
   * - gating-1
     - both (gated RTL)
     - 9285cc8, 0f2c881 (working tree)
     - testbench, coverage, mutants, four-state, crossing skew, scan flush
     - not run
     - not run
     - not run
     - not run
     - not run
     - every case bit-exact, latency 42; mutants 26 of 30 and 14 of 20 (group), 29 of 30 and 17 of 20 (top)
     - ``gating-1.rst``
   * - closure-4
     - carrier_group
     - 0f2c881 (working tree)
     - GDS, whole sign-off with --record
     - +0.635
     - 0
     - +0.071
     - 0
     - 0
     - die 1,512.96 x 808.92 um, cell area 506,493 um2; SIGNOFF PASS, 31.202 mW
     - ``closure-4.rst``
   * - closure-4
     - sfb_top
     - 0f2c881 (working tree), 2e74c1a (scan stitch)
     - GDS, whole sign-off with --record
     - +0.653
     - 0
     - +0.061
     - 0
     - 0
     - die 2,122.56 x 3,390.66 um, cell area 728,761 um2; 167.365 mW with its groups; faults failed on the old patches (mended)
     - ``closure-4.rst``
   * - hold-kinds-2
     - sfb_top
     - 708367d (working tree, layouts of closure-4)
     - layout against sign-off hold slack by kind of path
     - not run
     - not run
     - +0.061 (sign-off), +0.073 (layout)
     - not run
     - not run
     - near the margin the layout is at most 41.6 ps optimistic; the 50 ps margin stands
     - ``hold-kinds-2.rst``
   * - release-8
     - both (release 2.0)
     - 233245c (clean clone)
     - make signoff SIGNOFF_FLAGS=--release
     - +0.635 (group), +0.653 (top)
     - 0
     - +0.071 (group), +0.061 (top)
     - 0
     - 0
     - SIGNOFF PASS at both levels; 24 of 24 steps passed in 3,039 s; 167.36 mW with the groups; checksums in ``runs/release-2.0.md5``
     - ``release-8.rst``
   * - ci-8
     - both
     - 233245c and 98b2359 (clean clones)
     - make ci: synthesis, placement, early checks of every mode, antenna cases
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10 of 10 steps passed in 528 s and 591 s
     - ``ci-8.rst``
   * - capture-2
     - both (release 2.0)
     - 507e8a8 (working tree)
     - layouts from floorplan to GDS and views with capture in the base settings; capture checks, checks-base
     - not run
     - not run
     - not run
     - not run
     - not run
     - final DEF, netlist and GDS of both levels as in ``runs/release-2.0.md5``; capture views byte-identical to release 2.0's
     - ``capture-2.rst``
   * - iq-swap-1
     - top (release 2.1 ECO)
     - ee8aa63 (working tree)
     - ten layouts of the ECO iq_swap on release 2.0's top; timing against release 2.0 in every mode and corner
     - not run
     - not run
     - not run
     - not run
     - not run
     - 37 cells added, 74 nets routed; every scene within 10 ps of release 2.0 (func setup 0.652 ns, hold 0.064 ns)
     - ``iq-swap-1.rst``
   * - signoff-iq-1
     - both (release 2.1)
     - ee8aa63 (working tree)
     - whole sign-off of the ECO's top with ``--record``; the group's drc; both with the kit's extra rules
     - FAIL (goal bound and faults, see record)
     - not run
     - not run
     - not run
     - not run
     - extra-rule drc passed at both levels; faults passed run alone
     - ``signoff-iq-1.rst``
   * - ci-9
     - both
     - bc4dbee (clean clone)
     - ``bash .ci/run``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11 of 11 steps passed in 412 s
     - ``ci-9.rst``
   * - release-9
     - both (release 2.1)
     - 1aa16cc (clean clone)
     - ``make signoff SIGNOFF_FLAGS=--release``
     - group PASS, top FAIL (no bench copy yet)
     - not run
     - not run
     - not run
     - not run
     - 38 of 40 steps; release 2.0 and 2.1 checksums as recorded
     - ``release-9.rst``
   * - stale-1
     - group (release 2.2)
     - dc98071 (RTL), 9131a58 (working tree)
     - bench case ``errors`` on the old and new sequencer; group bench, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - old count fails ``errors`` (970 of 7,226 samples), new one passes; mutants as release 2.0
     - ``stale-1.rst``
   * - relayout-1
     - both (release 2.2)
     - 8ed2339
     - both levels from synthesis; sign-off slack and electrical
     - group +0.728, top +0.507
     - 0
     - group +0.053, top +0.075
     - 0 (detailed route)
     - 0
     - group 1,229,973 um2, top 7,230,607 um2
     - ``relayout-1.rst``
   * - capture-3
     - group (release 2.2)
     - 8ed2339 (layouts of relayout-1)
     - sign-off's hold endpoints at the first stages' D pins by mode
     - not run
     - not run
     - +0.259 at those endpoints, shift and capture alike
     - not run
     - not run
     - 60 endpoints in shift and capture, 0 in func
     - ``capture-3.rst``
   * - release-10
     - both (release 2.2)
     - 8ed2339 (clean clone)
     - ``make signoff SIGNOFF_FLAGS=--release``, stopped in its last step
     - group +0.728, top +0.507
     - 0
     - group +0.053, top +0.075
     - 0
     - 0
     - FAIL: record (figures of release 2.0), top insertion 5.05 ns; 27 of 31 ended steps passed
     - ``release-10.rst``
   * - relayout-2
     - top (release 2.2)
     - 790e664
     - top from floorplan, trees without a buffer distance; sign-off slack, electrical; clock checks
     - +0.717
     - 0
     - +0.070
     - 0 (detailed route)
     - 0
     - insertion 3.312 ns; 52 of 52 clock checks
     - ``relayout-2.rst``
   * - release-11
     - both (release 2.2)
     - 9b56d32 (clean clone)
     - ``make signoff SIGNOFF_FLAGS=--release``
     - group +0.728, top +0.717
     - 0
     - group +0.053, top +0.070
     - 0
     - 0
     - SIGNOFF PASS at both levels; 31 of 31 steps in 4,142 s; checksums in ``runs/release-2.2.md5``
     - ``release-11.rst``
   * - drc-extra-1
     - both (release 2.2)
     - 9b56d32 (working tree, layouts of release-11)
     - sign-off's drc alone with the kit's extra rules
     - not run
     - not run
     - not run
     - not run
     - 0 (group 814 s, top 1,160 s)
     - both passed
     - ``drc-extra-1.rst``
   * - ci-10
     - both
     - 243dbb3 (clean clone)
     - ``bash .ci/run``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11 of 11 steps passed in 515 s
     - ``ci-10.rst``
   * - mend-1
     - RTL (release 2.3)
     - 43ae8bc to 665d8f3
     - bench ``reset_mod_release`` on three versions of the RTL, crossing skew at two seeds
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.2's RTL 7,596 of 23,118 samples wrong, 15ccfc1 exact
     - ``mend-1.rst``
   * - relayout-3
     - both (release 2.3)
     - 15ccfc1 (group 43ae8bc), then f3113bb for the top
     - both levels from synthesis; sign-off slack, electrical
     - group +0.542, top +0.674 (first top layout -2.089 in the flow)
     - 0
     - group +0.073, top +0.080
     - 0 (detailed route)
     - 0
     - group 20,985 cells from synthesis, top 26,785; group 55.9% placed
     - ``relayout-3.rst``
   * - ci-11
     - both
     - 88629fe (clean clone)
     - ``bash .ci/run``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11 of 11 steps passed in 474 s
     - ``ci-11.rst``
   * - release-12
     - both (release 2.3)
     - 88629fe (clean clone)
     - ``make signoff SIGNOFF_FLAGS=--release``
     - group +0.542, top +0.674
     - 0
     - group +0.073, top +0.080
     - 0
     - 0
     - SIGNOFF PASS at both levels; 29 of 29 steps in 3,505 s; checksums in ``runs/release-2.3.md5``
     - ``release-12.rst``
   * - drc-extra-2
     - both (release 2.3)
     - 88629fe (working tree, layouts of release-12)
     - sign-off's drc alone with the kit's extra rules
     - not run
     - not run
     - not run
     - not run
     - 0 (group 661 s, top 1,029 s)
     - both passed
     - ``drc-extra-2.rst``
   * - mend-2
     - RTL (release 2.4)
     - 582a1b1
     - bench ``reset_mod_decision`` on two schedulers, crossing skew at two seeds, the assertion on a bad copy
     - not run
     - not run
     - not run
     - not run
     - not run
     - release 2.3's scheduler 8,655 of 19,947 samples wrong, 582a1b1 exact
     - ``mend-2.rst``
   * - relayout-4
     - sfb_top (release 2.4)
     - 582a1b1 (RTL), f40e79c (record)
     - the top from synthesis; sign-off slack, electrical; recorded checks
     - +0.519 (sign-off; flow +0.607)
     - 0
     - +0.046
     - 0 (detailed route)
     - 0
     - top 26,733 cells from synthesis
     - ``relayout-4.rst``
   * - release-13
     - both (release 2.4)
     - f40e79c (clean clone)
     - ``make signoff SIGNOFF_FLAGS=--release``
     - group +0.542, top +0.519
     - 0
     - group +0.073, top +0.046
     - 0
     - 0
     - SIGNOFF PASS at both levels; 29 of 29 steps in 3,744 s; checksums in ``runs/release-2.4.md5``
     - ``release-13.rst``
   * - ci-12
     - both
     - 34b4591 (clean clone)
     - ``bash .ci/run``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 11 of 11 steps passed in 547 s
     - ``ci-12.rst``
   * - drc-extra-3
     - sfb_top (release 2.4)
     - f40e79c (working tree, layout of relayout-4)
     - sign-off's drc alone with the kit's extra rules
     - not run
     - not run
     - not run
     - not run
     - 0 (1,302 s)
     - passed
     - ``drc-extra-3.rst``
