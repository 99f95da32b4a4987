Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Each reviewer worked concrete cases through the plan, recomputed its
budgets and reported only faults with a failing case. The tables keep each
finding, the fix now in the specification, and the bench run or layout run
that shows it. Bench runs are named as ``design.json`` names them.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Even-stacked channels put slot 2 of every group on the sub-band edge
       (8.75 MHz at 17.5 MS/s). A 3 MBd carrier there is split in half by the
       second stage, and the upper half lands on another carrier.
     - serious
     - Each group rotates its sub-band by ``e^(j pi n/4)`` before its output
       register, so the 16 carriers sit at odd multiples of 2.1875 MHz. The
       edge carriers' image level after the second stage is reported by the
       model (see S5).
     - model report (channel of each tag, image levels); bench runs
       ``workload`` and ``latency``, bit-exact against the model for all 16
       tags
   * - R2
     - Releasing a burst in its carrier's slot delays the buffer read by 0 to
       31 cycles after the due cycle (up to 0.66 symbol at 3 MBd), varying
       with the asynchronous NCR phase, so calibration can't remove it.
     - serious
     - The scheduler sends the wait ``d`` as ``start_delay``, and the
       resampler starts its time accumulator at ``d x STEP / 32``.
     - bench run ``latency``: bursts due at every slot phase, fixed latency
       from the read and waveform timing from the due cycle
   * - R3
     - The full flag returns 3 to 5 ``clk_mod`` cycles after a write, so a
       block preload of 70 symbols overwrites symbols or wraps the pointer
       difference to empty. A combinational ``in_tag`` to ``in_ready`` path
       has only 0.7 ns of budget.
     - serious
     - ``in_ready`` is a register behind a one-beat input register, and a
       carrier reports no space at 56 symbols.
     - bench run ``preload``; port timing of ``in_ready`` at sign-off
   * - R4
     - An underflow sends zeros but leaves the late symbols queued, so every
       later burst of the carrier is shifted. A skipped entry leaves a whole
       burst queued and can block the stream.
     - serious
     - First-symbol flag, per-carrier stale count and the idle drop rule;
       skips reach the group as a start operation (see S1).
     - bench run ``errors`` (a late entry skipped on every tag, a busy skip,
       sixteen bursts owed by one carrier)
   * - R5
     - ``rst_ncr_n`` alone: the Gray bus and the valid flag clear through
       separate synchronizers, so a torn time with valid still high releases
       a burst 25.9 ms early.
     - serious
     - The raw reset clears only the valid flag, the counter restarts after
       the core side acknowledges, the core side accepts only the last time or
       the last plus one, and the plan is emptied.
     - bench runs ``reset_ncr``, ``plan_reset`` (an entry due just before
       the reset is disarmed) and ``time_loss`` (a release in the cycle of
       the loss is still sent)
   * - R6
     - A reset of one domain alone leaves an asynchronous FIFO's pointers
       inconsistent, so phantom configuration words are executed.
     - serious
     - Every asynchronous FIFO is cleared by either domain's reset through a
       handshake (see S3), and ``in_ready`` is low until both sides run.
     - bench runs ``reset_mod``, ``reset_core``, ``reset_ncr``
   * - R7
     - In shift mode all trees carry ``scan_clk`` and paths between domains
       are timed. The small ``clk_ncr`` tree against the ``clk_core`` tree
       gives about -3.1 ns of hold, and a chain ending on the ncr tree breaks
       port-register skew.
     - serious
     - The functional trees are balanced to one insertion delay, chains start
       and end on ``clk_core`` registers, and the top's clock share is at most
       1.7 ns.
     - not yet run: sign-off of both levels in ``shift`` and the own skew and
       insertion script come with the clock trees
   * - R8
     - The staggered first stage needs 10 multipliers at 10 taps, which puts
       the group at 22,000 to 24,000 cells against about 18,000.
     - serious
     - Linear-phase folding: the two carriers on branches ``b`` and ``3 - b``
       are pre-added and share a product, five multipliers at 10 taps.
     - trial synthesis cell count per unit, in the implementation notes
   * - R9
     - The plan gave the top's plan memory a Metal5 grid, but top power may
       use only TopMetal1 and TopMetal2.
     - serious
     - TopMetal2 straps cross the memory's Metal4 supply pins with via stacks.
     - floorplan check script (layers per level); grid and drop at sign-off
   * - R10
     - SRAM input hold binds at the slow corner (about 1.0 ns) more than at
       the fast one; a delay cell sized at the fast corner misses at slow.
     - minor
     - Macro input hold is closed at both corners.
     - not yet run: sign-off hold at slow and fast, hold-buffer breakdown
   * - R11
     - Reset synchronizers in the top and in each group can release one
       cycle apart, so a group can miss the first ``frame_sync`` or a
       configuration write.
     - minor
     - The top sends nothing to the groups until 8 cycles after its own
       release.
     - bench run ``reset_core`` (release at several phases)
   * - R12
     - After ``rst_core_n`` asserts, the mod side learns of it only through a
       synchronizer, so transfers are accepted into logic in reset.
     - minor
     - ``in_ready`` falls on a ``clk_mod`` edge through the clear handshake,
       and beats accepted before it are discarded by the clear (see S4).
     - bench assertion on ``in_ready`` against each reset
   * - R13
     - One full carrier blocks the whole input stream.
     - minor
     - Documented rule: the modulator keeps each carrier at most 56 symbols
       ahead.
     - interface description; bench run ``preload`` shows the stall
   * - R14
     - The column left 5 um at each end for the scan routes into the first
       and out of the last group.
     - minor
     - 30 um at each end of the column.
     - floorplan check script
   * - R15
     - A plan entry written after its start time is released at once, late.
     - minor
     - An entry found due more than one frame late is skipped.
     - bench run ``errors``

Second round
------------

The second round read the reviewed plan and the requirements; nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - After a starved or skipped burst, a carrier sends the previous burst's
       symbols from then on: the late first symbol is flagged, so the drop
       rule keeps it, and the group is never told of a skip.
     - serious
     - A skip is sent to the group as start operation 1, and each carrier
       counts up to 511 stale bursts (skipped or starved) and drops their
       first symbols and followers.
     - bench run ``errors`` (starved burst, then the next burst bit-exact;
       sixteen skipped bursts of one carrier, all dropped)
   * - S2
     - Emptying the plan by ``rst_ncr_n`` leaves a carrier's buffer full of
       the old burst with its first symbol at the head, so nothing drains it;
       the stream then blocks the new plan behind it.
     - serious
     - On an empty plan every carrier flushes: it drops symbols until a first
       symbol marked ``plan_start``, which the modulator sets on the first
       burst of each carrier after any reset.
     - bench run ``plan_reset``
   * - S3
     - ``rst_mod_n`` clearing core-side FIFO registers asynchronously lets
       running core logic capture a torn entry or a phantom valid.
     - serious
     - The clear handshake (stop, clear, run): no register of a running
       domain is cleared by another domain's reset, and no pointer is
       cleared while the other side can use it.
     - bench runs ``reset_mod``, ``reset_core`` and ``test_mode`` (one clock
       on every domain pins the handshake's cycles); protocol assertions in
       the handshake's RTL
   * - S4
     - ``in_ready`` cleared asynchronously by ``rst_core_n`` changes between
       ``clk_mod`` edges, so the modulator and the port can disagree about a
       transfer.
     - serious
     - ``in_ready`` changes only on ``clk_mod`` edges.
     - bench assertion on ``in_ready``
   * - S5
     - With 8 taps per branch the second stage puts images of the edge
       carriers into neighbouring carriers' channels only about 20 dB down.
     - serious
     - The specification now limits images and own-band error to -30 dB, and
       the second stage has 16 taps per branch (-30.4 dB and -31.2 dB for the
       edge carriers); 24 taps would exceed the top's size ceiling.
     - model report; implementation notes

Mutants that reach no port
--------------------------

The mutants check leaves some changes of the RTL uncaught. Each row below
gives the analysis of why no input sequence at the top's ports shows the
change, so the row stands as a finding on the design. Mutants are numbered as
the check lists them at each level, and the RTL stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Change and analysis
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The group's frame counter with ``aligned`` stuck at 1, or with
       ``running`` set without waiting for frame cycle 31. The top sends the
       first ``frame_sync`` 16 cycles after its reset releases, so a group's
       counter never reaches 31 before it, and ``running`` then only lets the
       top capture the group's output in frame 0, which is still the reset's
       zero.
     - minor
     - None. The flag guards a stand-alone group whose reset releases long
       before its first ``frame_sync``, which the top never does.
     - group mutants 15 and 91 survive
   * - M2
     - The sequencer starts a burst on a release whose ``start_slot`` is not
       the deciding slot. The top sends a release only in its carrier's own
       slot cycle, so the case never arises.
     - minor
     - None. The assertion ``a_release_in_slot`` states the rule.
     - group mutant 104 survives
   * - M3
     - Two changes that hide each other: the sequencer produces a sample in
       every decision cycle, also for an idle carrier, and the resampler's
       delay line loses its reset. An idle carrier's delay line is all zero
       after reset or after the eight tail symbols of its last burst, so its
       extra samples are 0. A carrier whose line was never cleared has never
       been produced, and a release clears the line first.
     - minor
     - None. Either one alone would keep the output right; both together
       would not.
     - group mutants 25 and 26 survive
   * - M4
     - The core side of the time crossing keeps any new sample rather than
       only the last time or the last plus one. The Gray count changes one
       bit per ``clk_ncr`` edge, more than five ``clk_core`` cycles apart,
       and its one jump of many bits (the restart at 0) is made while the
       core side's valid flag is low. So every sample taken with valid high
       is the old or the new count, even with a synchronizer that takes a bit
       one cycle late, and the filter never acts.
     - minor
     - None. The filter would matter only for a skew longer than a
       ``clk_ncr`` period.
     - top mutant 95 survives
   * - M5
     - The write side of a clear handshake keeps ``cleared`` high on its way
       from run to stop. That path is taken only when the read side resets,
       and the write side then waits in clear for the read side's
       ``cleared``, which rises from its reset value only after the read
       side has left reset. By then the write side's own flag is set again,
       as it would be without the change. Legal and shorter core resets
       (15.5, 30.5, 50.5 and 100.5 ns in ``reset_core``) show nothing.
     - minor
     - None. The reset of the flag on the way to stop is a margin, not a
       need.
     - top mutant 93 (configuration FIFO) and group mutant 90 (buffer)
       survive
   * - M6
     - The group buffer's write side resumes up to a cycle early: its read
       side's ``cleared`` rises one cycle after entering clear, or its write
       side runs without waiting to see the read side's ``stopped`` fall.
       The top's configuration FIFO runs the same handshake on the same
       clocks and resets, and its ``port_run`` gates ``in_ready`` and every
       write into the buffers, so an earlier group resume never shows.
     - minor
     - None. With a skewed crossing the two handshakes can resume a cycle
       apart, but the resume time is bounded only from above.
     - group mutants 7 and 103 survive
   * - M7
     - The write side's ``cleared`` falls one cycle after it enters run, so
       its pulse lasts two ``clk_mod`` cycles after a modulator reset. The
       read side samples it at least twice in 20 ns, so it always runs. Only
       a synchronizer that takes the rising bit a cycle late and the falling
       one on time could shorten the pulse below two samples and leave the
       read side in clear.
     - minor
     - None. The zero-delay simulation makes no such skew, and the
       project's sign-off refuses a testbench bind into the kit's
       flip-flops, which would make it. The project's ``make skew-sim``
       makes it on the unmutated design, which stays bit-exact in every case
       but ``test_mode``, whose rounds must repeat edge for edge; it cannot
       run the mutants.
     - group mutant 100 survives

Release 1.2 plan review
-----------------------

The plan of release 1.2 (power recovery by ECO on release 1.1's routed
databases, the capture mode, a hand-off SDC without the sign-off command)
was reviewed before the ECO was written. The last column says what shows
each fix, and how far it has run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A change judged only on paths through the changed cell: a removed
       repair buffer hands its loads back to a driver whose other load ends
       a near-critical path; sizing down loads speeds up their driver and
       breaks hold on a short path; the smallest drive breaks slew and
       capacitance limits.
     - serious
     - Each trial is timed at the driver and every load of each changed net,
       in every mode and corner, with slew, capacitance and fanout, and
       undone if any fails (``flow/eco1_choose.tcl``).
     - the ECO's log ``build/eco1/LEVEL/changes.tsv`` (run
       ``eco1-attempts``: 156 trials undone by edge rate, 117 by setup, 54 by
       fanout, 6 by hold in the group); sign-off's slack and electrical
       checks of both ECO configurations in every mode and corner passed in
       the release run (``release-4``). In ``signoff-eco1-1`` the top's
       minimum period at the groups' clock pins failed by 20 ps, until the
       group's check kept 0.12 ns of setup (``signoff-eco1-2``)
   * - E2
     - A buffer removal judged on estimated wire fails only after routing,
       after the views were written.
     - serious
     - After rerouting, antenna repair and fill, each level is extracted as
       sign-off extracts it and timed in every mode and corner; changes on
       paths under the check margin, or at pins over a limit, go back to
       their start cell and route again, before views are written
       (``flow/eco1_check.tcl``, up to four rounds; setup margin 0.12 ns in
       the group, so that its view's minimum period clears the top's
       clock, and 0.02 ns for hold).
     - the check rounds' logs (group: 226 changes restored in round 1, 24
       in round 2, nothing in round 3; top: 9 and nothing; run
       ``signoff-eco1-2``); flat timing of the ECO databases with all four
       instances in every mode (``make checks-eco``, 73 passed in run
       ``release-4``); the group view's minimum period of 7.094 ns against
       7.142 ns, and the top's slack check passed (``release-4``)
   * - E3
     - Sizing a scan flop changes its clock pin and reroutes its leaf net,
       so hold moves on paths with no changed cell and the clock tree no
       longer matches the start.
     - serious
     - Only combinational cells and buffers with no pin on a clock net may
       change; registers, latches, clock gates, tree cells, macros, hold
       cells, tie cells, port buffers and the test enables' and resets'
       fanout trees keep their size.
     - sign-off's frozen check with ``clock_tree`` kept: 0 changes at both
       levels (runs ``signoff-eco1-1`` and ``release-4``); ``make power-breakdown`` splits off
       what the ECO may change (run ``power-1``)
   * - E4
     - The ECO rewrites the group's views, and make rebuilds the top's
       release 1.1 database on them.
     - serious
     - The ECO's views are targets of their own in ``build/eco1``; the top's
       release 1.1 database reads only release 1.1's group views; the
       capture SDC is in no file list of the release 1.1 flow.
     - ``make release-1.1-check`` in a clean clone (final DEF and netlist
       of both levels equal to run ``release-3``'s) and ``make
       eco-rebuilds-nothing``, both passed in runs ``signoff-eco1-1`` and ``release-4``; the
       wrong-checksum case failed as it must
   * - E5
     - Fill takes every free site before a rerouted net needs a diode.
     - minor
     - Antenna repair (jumpers, then diodes with the other cells locked)
       comes before fill.
     - sign-off's antenna and frozen checks on both ECO databases passed
       (runs ``signoff-eco1-1`` and ``release-4``); on the merged GDS of
       both ECO levels the kit's KLayout antenna deck and a stricter copy
       found nothing once the ECO turned the top's one decap cell into
       fill (run ``antenna-2``, ``make antenna-gds``)
   * - E6
     - With ``scan_en`` static in every mode, the clock gates' test enables,
       the scan-output gating and the change from shift to capture are
       untimed.
     - minor
     - In capture ``scan_en`` has no case value and arrives 20 ns after
       ``scan_clk`` rises, the tester's timing; ``test_mode`` stays a case
       value.
     - sign-off timing in capture at both levels on release 1.1 (run
       ``capture-1``) and on the ECO (runs ``signoff-eco1-1`` and ``release-4``, capture passed
       at every corner); ``make scan-en-capture`` reads ``scan_en``'s own
       paths on the ECO (hold +20.403 ns at least, setup +3.075 ns at
       least, the project's own timing); the budget and its reason in
       ``constraints/LEVEL_capture_scan.sdc``

Release 2.0 plan review (register clock gating)
-----------------------------------------------

The plan of release 2.0 clocks every register bank that loads rarely
through a clock gate. One reader had the requirements and the whole plan
with its new section, and looked by reading for faults of all three kinds
(ordinary operation, limits and mode changes, and budgets). The last column
names what must show each fix; runs ``gating-1`` and ``release-8`` showed
every one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The plan kept each enable in a register of its own, known from the
       first cycle of reset, and also put the bank's clear into that
       enable. A register at its reset value cannot carry the clear. At a
       reset value of 0, a bank that is cleared by a clock (an NCO phase
       bank) sees no edge in reset, so it stays unknown after power-up and
       keeps its old value after ``rst_core_n`` alone. At a reset value of
       1, the gate is still open in the first cycle after reset, and the
       bank loads once more than in release 1.1.
     - serious
     - A gate's enable is the bank's old load condition in the same cycle,
       with every clear of the bank ORed in after any register. The gate
       is then open in every cycle of a clear and closes in the cycle in
       which the clear ends.
     - the four-state reset simulation (``make four-state``), and the
       locked testbench's cases of each reset alone in mid-traffic with
       its accesses in the first cycle after each reset, bit-exact (runs
       ``gating-1`` and ``release-8``)
   * - G2
     - An enable that is decoded from the frame counter's next value and
       registered still holds its own reset value in the first cycle after
       reset, so it adds or drops one load of idle data there. No port
       shows that load. Each such register thus gives a mutant that the
       locked testbench cannot catch, and the mutants check cannot pass.
     - serious
     - No enable has a register of its own. A slot-cycle enable is a small
       decode of the frame counter register in the same cycle, timed
       against the gate's earlier clock. A bank whose load condition fails
       the gate's setup keeps its feedback mux and is listed with its
       slack.
     - the mutants check of both levels within the locked limits (runs
       ``gating-1`` and ``release-8``), sign-off's timing of every gate's
       enable in every mode (``release-8``), and the implementation notes'
       list of banks kept ungated
   * - G3
     - At full load the top's input register loads on ``in_valid`` and
       ``in_ready`` in about half of the ``clk_mod`` cycles. Its enable
       cannot be known a cycle early, and a registered enable would hold
       the beat for one more stage. One beat more than the 8 places that a
       full carrier keeps for writes on their way could then enter it, and
       overwrite an unread symbol when one carrier is filled back to back.
     - serious
     - The fix of G2 covers it. An enable that comes from a port is its
       load condition in the same cycle, timed against the gate's earlier
       clock within the port budget, and the input path keeps its stages.
     - sign-off's port budget from ``in_valid`` to the gate's enable in
       ``func`` (``release-8``), and bench run ``preload``, which fills a
       carrier to its limit (``gating-1`` and ``release-8``)
   * - G4
     - Gating removes a feedback mux for each gated bit, so the group's
       cell area falls, and its outline, solved at 54%, shrinks together
       with the top's column. The plan left open whether release 2.0 keeps
       release 1.1's outline or takes a new one, which chip integration
       must then receive.
     - minor
     - Release 2.0 takes the outlines that the flow solves at 54%, under
       the same die-area ceilings, since the locked goals are maxima. Pin
       sides and order stay as they are, and the integration notes give
       the new outline and pin positions.
     - the floorplan check (54% within its tolerance), sign-off's die-area
       goals (``release-8``), and the integration notes' outline table

Release 2.1 plan review (I and Q exchange by ECO)
-------------------------------------------------

The plan of release 2.1 adds ``IQ_SWAP`` by a functional ECO on release
2.0's routed top. One reader had the requirements, the whole plan with its
new section and the released design, and looked by reading for faults of
all three kinds. The last column names what shows each fix. Release 2.1
was never released: release 2.2 lays ``IQ_SWAP`` out with the top from its
RTL, so H1's ECO edits and repeaters are replaced by the flow's synthesis
and repair, while H2 to H4 hold as they stand. The last column names the
checks of release 2.2, which its release run passed (README), and those of
the ECO, which run ``iq-swap-1`` passed at commit 76e2367.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - ``OUT_SHIFT``'s register and its write decode are in the
       configuration decoder in the west region, not in the output stage.
       Edits taken from the output stage's synthesis alone would lack the
       new bit's decode, so the ECO's netlist would fail its equivalence
       with the patched RTL. The bit's wire runs about 1,800 um to the east
       output registers, over an ``_1`` driver's capacitance limit, and then
       drives 28 selects against the kit's fanout limit of 8.
     - serious
     - The edits come from the patched synthesis of both units. The bit's
       register and load mux sit in the decoder, its wire is repeated at
       both ends of the channel (which has no rows, so the 1,513 um across
       the column has no repeater), and the copy drives the selects
       through 4 buffers of 7 loads each.
     - release 2.2: ``make equivalence-final`` (the final netlist equal to
       the RTL) and sign-off's electrical and slack checks of ``sfb_top`` in
       every mode and corner; the ECO: ``make iq-swap-compare``,
       ``iq-swap-equivalence``, ``iq-swap-timing`` and the frozen checks of
       ``sfb_top_iq_swap``
   * - H2
     - The case generator runs every case at the model's fast, nominal and
       slow crossing delays and rejects a case whose composites differ. A
       mid-stream write reaches the output stage about 22 ns after its
       beat at the fast corner and 114 ns at the slow one, so six or seven
       samples after each write differ between corners.
     - serious
     - The samples inside each write's window are skipped and listed under
       both settings, and every other sample is bit-exact. The
       specification and interface give the window as the 4th to the 17th
       ``clk_core`` edge after the ``clk_mod`` edge that took the beat.
     - the bench's ``iq_swap`` case on the RTL and on the final netlists
       (``make iq-swap-bench``, ``iq-swap-bench-final``, sign-off's bench
       and gatesim), and ``make skew-sim`` with the case
   * - H3
     - Every locked case keeps the bit at 0 and the new case would change
       it only by writes, so a mutant that drops the bit's reset passes,
       and no run shows what a reset of each domain alone does to it.
     - minor
     - The ``iq_swap`` case sets the bit and asserts ``rst_core_n`` alone
       during a burst (the composite leaves unswapped), writes the bit in
       the first cycles after a reset, and asserts ``rst_mod_n`` and then
       ``rst_ncr_n`` alone with the bit at 1 (it is kept).
     - the ``iq_swap`` case, ``make iq-swap-bench-wrong`` (a copy that keeps
       the bit through ``rst_core_n`` fails it), and the mutants check of
       ``sfb_top`` (29 of 30, 17 of 20)
   * - H4
     - ``OUT_SHIFT`` is held for the Q half in the output stage's hold bank
       on the I cycle, while a select read when the output registers load
       at the end of the Q cycle would take a write of both fields one
       sample early in half of the phases.
     - minor
     - The bit is copied into the hold bank with ``OUT_SHIFT`` on the I
       cycle, and the copy drives the selects.
     - the ``iq_swap`` case's write of both fields, and
       ``make iq-swap-bench-wrong`` (a copy that reads the decoder's bit at
       the Q cycle fails it)
