signoff-group-2: second whole sign-off run of the carrier group
===============================================================

The whole ``signoff run signoff/carrier_group.toml -j 8``, made from commit
c9ae8e2 on the group's current layout (the west region 710.4 um wide; the
layout's inputs last changed in d2ad2ee, and the database is the same as
the one that ``route-top-2`` places). It took 35 minutes, 17 of them in the
DRC deck.

::

    SIGNOFF FAIL carrier_group (not signed off): 28 passed; failed: record;
        not applicable: frozen, rebuilt, levels, goals, faults
    FAIL  record  13 of 14 items passed
        fail listed: 4 figures are not in runs/signoff.csv (--record writes
        them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

Every other check passed. Figures from its report:

* slack: setup +0.653 ns (func, slow), hold +0.068 ns (func, fast) and
  +0.069 ns (shift, fast); shift setup +3.214 ns.
* clocks: skew 0.124 ns, port skew 0.064 ns, clock slew 54 ps, latency
  1.739 ns (clk_mod, slow).
* mutants: 26 of 30 (86.7%), control 15 of 20 (75%); the survivors are the
  ones the README lists.
* coverage: 99.4% of lines, 98.9% of branches.
* placement 57.1% of the core (1,344.5 x 918.5 um), 26,549 cells placed;
  wire 1.24 m, 0 router violations.
* power 35.6 mW on the workload, of which the clock 6.4 mW; static drop
  0.054% (0.65 mV).
* drc 0, lvs clean, antenna 0, equiv and rtl proved, gatesim 20 runs.

The four figures that this version of sign-off keeps were written to
``runs/signoff.csv`` by ``signoff run ... --only slack,exceptions,
constrained,sdc --record``, which gave the same values; a whole run is
needed again for the group to say PASS, which the top's levels check reads.
