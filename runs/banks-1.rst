banks-1: register banks, their load fractions and the clock gating estimate
===========================================================================

``make register-banks`` was run on both levels of the RTL of commit fe69624,
in a worktree of that commit, with the power report of a sign-off run of
release 1.2 for each level. The same table was then run on the gated RTL
of commit 0f2c881 (commit 9285cc8 and the scheduler's ``head`` and ``tail``
gates) to see that it gives the same fractions there. The
implementation notes give the estimate (Clock gating estimate).

Estimate on the RTL before the change
-------------------------------------

::

    make register-banks LEVEL=carrier_group THREADS=2 BANKS_ROOT=<worktree of fe69624> \
        BANKS_OUT=build/banks2/pre BANKS_POWER=.../carrier_group_eco1/power/instances.tsv
    make register-banks LEVEL=sfb_top THREADS=2 BANKS_ROOT=<worktree of fe69624> \
        BANKS_OUT=build/banks2/pre BANKS_POWER=.../sfb_top_eco1/power/instances.tsv

Each run reads the level's RTL through Yosys (``read_slang``, ``proc``,
``opt_dff``), the table ``scripts/register_banks.tsv``, the workload case of
the locked testbench with the bank and gate monitors bound into it, the
power report, and the clock network power of run ``power-1`` (7.034 and
8.848 mW). Each takes under 10 s. The first runs, with four threads into
``build/banks``, gave the same fractions for every bank and the same
estimate lines as these.

::

    level carrier_group
    inventory (Yosys read_slang, proc, opt_dff): 265 registers, 4431 bits, 1762 behind 2 clock gates; ...
    table: 80 banks cover every register bit of the level once
    152 bank instances, 4431 bits; 2 gated (1762 bits); 52 of 52 conditions checked against the
        registers' changes, none changed without its condition
    to gate: 34 bank instances, 909 bits: carrier_mixer cosine, sine; carrier_mixer gain_q; ...
      4403 flip-flops and 10 latches; 4403 flip-flops matched to the banks, 0 not ...
      clock network 7.034 mW (run power-1, release 1.1) over 4413 register sinks: 1.594 uW a sink
      one clock gate: 4.090 uW, the mean of the report's 2 sg13g2_slgcp_1
      carrier_group: 34 gates save 5.523 mW per group (fractions: mean of the four groups)

    level sfb_top
    inventory (Yosys read_slang, proc, opt_dff): 276 registers, 6504 bits, 4397 behind 73 clock gates; ...
    table: 62 banks cover every register bit of the level once
    178 bank instances, 6504 bits; 73 gated (4397 bits); 25 of 25 conditions checked against the
        registers' changes, none changed without its condition
    to gate: 8 bank instances, 162 bits: sfb_config_fifo read pointer; sfb_config_fifo write pointer;
        sfb_output_stage out_i, out_q; sfb_packet_parser packet state; sfb_predictor multiplier;
        sfb_predictor result; sfb_scheduler head; sfb_scheduler tail
      6483 flip-flops and 14 latches; 6483 flip-flops matched to the banks, 0 not ...
      clock network 8.848 mW (run power-1, release 1.1) over 6497 register sinks: 1.362 uW a sink
      one clock gate: 2.275 uW, the mean of the report's 73 sg13g2_slgcp_1
      sfb_top: 8 gates save 0.885 mW
      top with its groups: 4 x 5.523 + 0.885 = 22.977 mW; the aim of 178.6 mW from release 1.1's
        187.996 mW needs 9.396 mW: reached, 165.019 mW estimated

The group's 34 are the mixer's six banks, the sequencer's frame line and its
four ``gain`` and four ``remaining`` elements, the first stage's band pair,
band outputs and ``sum_q``, the buffer's ``flush_end``, the coefficient
port's ``carried_tap``, ``coef_low`` and the eight slot words, three banks
of the resampler and two of the rotator.

The gated RTL
-------------

On the gated RTL the script first stopped with ``register
u_registers.nco_freq has bits on two clocks``. The inventory kept one clock
for each register variable, and each slot's element of ``nco_freq`` now has
a gate of its own. It now keeps the clock and gate of every bit and checks
them for each bank. A bank's bits must all be gated or all ungated, and a
gated bank may sit on more gates than one only if its table line gives as
many enables. A gated bank with a load condition is counted at the edges of
its gated clock at which the condition held, and a gate that stays closed
at an edge where its condition held fails the run. The make target gained
``BANKS_OUT`` and ``BANKS_TABLE``.

::

    make register-banks LEVEL=carrier_group THREADS=2 BANKS_OUT=build/banks2/post
    make register-banks LEVEL=sfb_top THREADS=2 BANKS_OUT=build/banks2/post

.. list-table:: Before and after the RTL change, same table
   :header-rows: 1

   * - Figure
     - Group, fe69624
     - Group, gated
     - Top, fe69624
     - Top, gated
   * - bits behind clock gates
     - 1,762
     - 2,704
     - 4,397
     - 4,594
   * - clock gates
     - 2
     - 37
     - 73
     - 83
   * - bank instances with another fraction
     -
     - 0 of 152
     -
     - 0 of 178
   * - banks to gate
     - 34
     - 0
     - 8
     - 0
   * - banks kept ungated with a load enable
     - 18
     - 17
     - 17
     - 15

Every bank of the estimate is gated on the new RTL, and so are the three
half-rate partners that the rule left out at 0.5009 (``sum_i``,
``shift_hold`` with ``i_hold``, ``p_i_hold``). The gates open at up to 30
further edges of the run while the reset holds them open, which the
output's gated clock column includes.

Failure cases
-------------

Each bad table is the run's table with one line changed, in
``build/banks2/bad``.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Message
   * - ``gain_q`` on slot cycle 4
     - fe69624
     - ``u_mixer.gain_q: 5732 changes at edges where `slot_cycle == 3'd4` was false``
   * - ``gain_q`` on slot cycle 4
     - gated
     - the same, and ``its gate stayed closed at 8904 edges where `slot_cycle == 3'd4` held``
   * - ``coef_low`` on ``selected && coef_space``, wider than its gate
     - gated
     - ``its gate stayed closed at 1024 edges``
   * - line of ``nco_freq[3]`` left out
     - both
     - ``register u_registers.nco_freq (group_registers, 24 of 96 bits) belongs to no bank``
   * - ``coef_low[0], coef_low[1]`` for a plain vector
     - gated
     - ``no packed array declaration of coef_low in group_registers``
   * - one line for ``nco_freq`` with one enable
     - gated
     - ``u_registers.nco_freq: on 4 gated clocks, but the table gives 1 load enable``
   * - the same line with 4 enables
     - gated
     - passes
   * - ``gain_q`` on clock ``cycle3_clk``, its gate's output
     - gated
     - ``u_mixer.gain_q: clock cycle3_clk in the table, gates on ['clk'] in the RTL``
   * - the parser's write ports on ``clk`` and ``beat_move``, a generate
       index that leaves the value and the gated clocks unbound
     - gated
     - ``no activity of bank u_packet_parser.write port[0] at its gated clock in the top``,
       and the same for ports 1 to 3
   * - the top's power report for the group
     - fe69624
     - ``0 flip-flops matched`` and ``bank u_registers.coef_low to gate matches no register``

The first runs had also seen a line naming ``coef_lo`` and a table without
``mixed_q`` fail, and both still fail on the gated RTL. The left-out
``nco_freq[3]`` passed the first script on the RTL of fe69624, which then
gave three ``nco_freq`` banks of 32 bits (``table: 79 banks cover every
register bit of the level once``). It took the size of an element from the
number of elements that the table named. It now takes the element count
from the variable's packed declaration in the RTL.

Not covered
-----------

The estimate is the model's and not a power run. The gated RTL has not been
laid out or signed off, so its timing, its clock trees and the gates' own
power are not known. The workload case alone was run. The register part is
somewhat optimistic (about 0.4 mW a group, Clock gating estimate). A
packed array whose outer range is given by a parameter cannot be split by
element in the table, and the run stops on one.
