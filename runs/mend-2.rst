mend-2: a kept entry decided in the scheduler's cycle of a modulator reset
==========================================================================

The scheduler sees a modulator reset in the cycle that the 4th ``clk_core``
edge after the fall of ``rst_mod_n`` starts. In release 2.3 it decided no
release or skip in that cycle, but its disarm of a decided entry still acted
there. An entry armed in the cycle of the fall, which counts as not yet
armed and is kept, therefore left the plan without a release or a skip when
its carrier's slot was decided in that cycle. The modulator sends such an
entry again after the reset, and the carrier, flushed with ``stale`` at 0 by
the reset operation, ended its flush on that entry's ``plan_start`` symbol:
each later release of the carrier read the symbols of the burst before it.
A busy carrier's entry was dropped the same way instead of being skipped.

Fix
---

At 582a1b1 the scheduler decides a kept entry (one armed in the four cycles
before it sees the reset) in that cycle as in any other. Its release, or
its skip if the carrier is busy, goes on the group's start bus first; the
group's reset operation follows one cycle later (``reset_pending``, four
registers); and a skip of the same carrier goes out again behind it, since
the reset operation voids the count of the operation before. The carrier
therefore drops the symbols that the modulator sends again for the entry,
and its later bursts read their own. The release keeps its delay, 0 to 31
cycles, as in any slot.

A new assertion, ``a_leave_decided`` in the scheduler, holds that an armed
entry leaves only by a release or skip decided for it, by a late skip, or
by the disarm of a time loss or of a modulator reset.

The model already counted the release or skip of such an entry. It now
also gives up a busy skip of an entry armed since the fall that is still on
its way when the scheduler sees the reset, as the RTL does, and an entry
that waited at the head of the plan for the time to become valid counts as
armed in that cycle at every corner. Every earlier case regenerates
byte-identical.

Case ``reset_mod_decision``
---------------------------

Four rounds (seed 1313). In each, an ``rst_ncr_n`` pulse empties the plan,
the hit carrier's entry (start at count 1) is written behind it and waits at
the head for the time, and it is armed in the cycle in which the first
valid count is seen. ``rst_mod_n`` falls in that cycle and rises 200 ns
later, so the scheduler sees the reset in the cycle that decides the
carrier's slot. The rise of ``rst_ncr_n`` is placed so that this holds.
After the reset the modulator sends the entry again with ``plan_start`` and
then three later bursts. Tags 9 and 12 are free, and their entries are
released with delay 3; tags 6 and 3 are still in a burst of 60 symbols,
which underflows, and their entries are skipped.

The case is checked at the model's fast and nominal corners. At the slow
corner the crossing takes one more cycle, the decision comes before the
scheduler sees the reset, and the entry is given up, as the specification
allows; the modulator's stimulus cannot follow that.

Results
-------

The bench on the RTL (the file list of the working tree, one scheduler
swapped):

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Case
     - Result
   * - release 2.3 (cec3879)
     - ``reset_mod_decision``
     - BENCH FAIL: ``check composite FAIL 19947 samples compared, 8655 mismatches``
   * - release 2.3 (cec3879)
     - the two release rounds alone
     - BENCH FAIL: 4,213 of 10,498 samples
   * - release 2.3 (cec3879)
     - the two skip rounds alone
     - BENCH FAIL: 4,880 of 12,580 samples
   * - 582a1b1
     - ``reset_mod_decision``
     - BENCH PASS, 19,947 samples exact
   * - 582a1b1's logic, before its assertion was added
     - the release rounds alone, the skip rounds alone
     - BENCH PASS, 10,498 and 12,580 samples exact
   * - 582a1b1, crossing skew, seeds 1 and 2
     - ``reset_mod_decision``
     - BENCH FAIL: 6,508 and 6,548 samples, from the first round on
   * - 582a1b1
     - the 13 other cases
     - BENCH PASS, ``a_leave_decided`` never fires

The skew result is the boundary that the specification lets move: the skew
model delays the configuration FIFO's clear flag by a cycle at random, which
moves each decision before the reset. The case is left out of ``make
skew-sim`` for that reason.

The assertion was seen to fail on a bad input: with release 2.3's scheduler
and the assertion added, ``reset_mod_decision`` stops on
``a_leave_decided`` once in each round, for carriers 9, 6, 12 and 3, at
39,465, 103,057, 166,021 and 224,242 ns.

Limits
------

* One more cycle in the reset's crossing turns each of the case's kept
  entries into a given-up one, so a modulator cannot tell which of the two
  an entry is when its slot starts in the cycle that the 5th edge after the
  fall starts. The documents state the boundary and that it can move.
* The case, like ``reset_mod_release``, is in the group's design
  description only, so it is not in the top's own sign-off bench, coverage,
  mutants or gate-level simulation.
