release-10: first release run of release 2.2 (failed, stopped)
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 8ed2339 in
``/var/cache``, with an empty home folder, started at 03:02 on 2026-12-24.
Both levels were laid out from the committed sources (their final DEF,
netlist and GDS came out byte-identical to run ``relayout-1``'s), and the
two lanes ran until 03:51, when the run was stopped in its last step, the
antenna decks on the merged GDS, because its failures were known by then.
27 of the 31 steps that had ended passed.

Failures
--------

Both sign-off runs passed every check but ``record`` (and, at the top,
``levels``, which reads the group's failed report)::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 17528, recorded as 17448 (within 0.02)
    SIGNOFF FAIL carrier_group (not signed off): 28 passed; failed: record; ...

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 26428, recorded as 26418 (within 0.02)
            fail setup_slack_ns: 0.50739, recorded as 0.65258 (within 0.143)
            fail wire_length_um: 2.7693e+06, recorded as 2.6828e+06 (within 5.37e+04)
    SIGNOFF FAIL sfb_top (not signed off): 29 passed; failed: levels, record; ...

``runs/signoff.csv`` still held release 2.0's figures. The new layouts
move them, so both levels are signed off again with ``--record`` on the
final layouts and the file is committed with the release.

``make checks-base`` failed on the top's clock insertion from the pins::

    FAIL insertion/func/clk_core/slow_1p08V_125C: 5.053 ns (at most 4.600), latest u_group2/u_first_stage.sum_i[7]$_DFF_PN0_/CLK at 5.053, mean 4.932, 22718 sinks
    FAIL insertion/func/clk_mod/slow_1p08V_125C: 5.180 ns (at most 4.600), ...
    FAIL insertion/func/clk_ncr/slow_1p08V_125C: 5.158 ns (at most 4.600), ...
    FAIL insertion/shift/scan_clk/slow_1p08V_125C: 5.295 ns (at most 4.600), ...
    FAIL insertion/capture/scan_clk/slow_1p08V_125C: 5.295 ns (at most 4.600), ...

Release 2.0 had 3.731 ns. The tree builder's ``clk_core`` tree of the
top's west registers was 35 to 56 levels deep with a latency of 4.50 to
4.78 ns, against 26 to 43 levels and 3.31 to 3.55 ns in release 2.0's
layout built again at 233245c. Its top branch runs from the mux at
y = 1,376 um down to the die's south edge and back, and a later branch
strings ten buffers north and south again, 160 um apart, as the buffer
distance asks. Every other tree is padded to the latest one, so every
insertion grew with it. Run ``relayout-2`` takes the buffer distance out of
the top's tree building.

What passed
-----------

The power breakdowns (group 31.504 mW, top with its groups 169.202 mW),
the gate enables' slacks and their wrong case, the scan flush of both
levels, the four-state simulations, all five IQ_SWAP bench steps and the
check that no other case sets ``IQ_SWAP``, the skew simulation and its bad
case, the floorplan checks, the equivalence of both final netlists with the
RTL and its wrong case, the hand-off SDC check and its wrong case, the GDS
time checks, the buffer-removal guard, a second make that ran no tool, and
the antenna decks on the three small cases.

Not run
-------

The antenna decks on the merged GDS of both levels were stopped.
