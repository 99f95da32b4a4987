mend-1: releases and skips on their way at a modulator reset
============================================================

After ``rst_mod_n`` falls, each group sees its buffer's write side stop at
the 2nd ``clk_core`` edge and flushes every carrier with ``stale`` at 0.
The scheduler saw the reset only at the rise of the configuration FIFO's
clear, in the cycle of the 4th edge, and kept deciding until then. A
release or skip decided in the cycles between therefore reached a carrier
that was already flushing. The carrier counted a starved or skipped burst,
later dropped the next burst's ``plan_start`` symbol as that burst's, and
every burst after it read the symbols of the one behind it.

Fix
---

The scheduler sends a reset operation (``start_op`` 3) to every group in
the cycle in which it sees the reset. It follows every release and skip
decided before it, and the carrier sets ``stale`` to 0 and flushes again,
marking nothing, since the buffer is empty. An assertion holds the
operation to cycles in which the group's buffer is stopped.

Two more changes keep the modulator's rule of the integration notes true
around the fall. An entry armed in the cycle of the fall or later (the
successor of a release on its way) counts as not yet armed, so the
scheduler keeps the entries armed in the four cycles before it sees the
reset. A late entry armed then has its skip sent again behind the reset
operation, which voids the first one.

The model now sees the write side stop at the 2nd edge and lets the
scheduler act from the 5th edge (the 6th at the slow corner). Every
existing case regenerates byte-identical.

The new case ``reset_mod_release`` drives 16 carriers with OUT_SHIFT 4 and
the pulse-shaping coefficients, plan entries written 1,200 ticks ahead, and
seven resets. They fall 4 and 2 cycles before a skip reaches the start bus,
4, 3, 2 and 1 cycles before a release does, and 1 cycle before a release
that is followed by a late entry. After each reset the modulator sends
every carrier's first entry that was not yet armed with ``plan_start``.

Results
-------

The bench on the RTL, with the scheduler and sequencer of each commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_mod_release``
   * - release 2.2 (b5c4b1e)
     - BENCH FAIL: ``check composite FAIL 23118 samples compared, 7596 mismatches``
   * - reset operation, no late skip again (43ae8bc)
     - BENCH FAIL: ``check composite FAIL 23118 samples compared, 1781 mismatches``,
       all after the last reset
   * - 15ccfc1
     - BENCH PASS, ``check composite PASS 23118 samples compared, 0 mismatches``
   * - 15ccfc1, crossing skew, seeds 1 and 2
     - BENCH PASS with 5,388 and 5,968 late first-stage captures

Every other case passes on 15ccfc1 with the fixed bench (the ``iq_swap``
case with its patched copy). The sequencer's new assertion, that a reset
operation comes only while the buffer is stopped, was seen to fail on a
copy that asserts the opposite: ``reset_mod`` then stops on
``a_reset_while_cleared`` in all four groups at 47,285 ns, the cycle of its
reset operation.

Limits
------

* A release of an entry that was armed after the fall and was due at once
  can still be decided before the scheduler sees the reset. The reset
  operation then voids its stale count, although the modulator sends that
  burst again. It needs a plan entry written after its own start, for a
  carrier whose previous burst was released in those four cycles. No case
  has it.
* The crossing can see the fall one cycle later, which moves the boundary
  between a disarmed and a kept entry by one cycle (the specification,
  Resets and errors). The case keeps every arm away from the fall, and
  the skew simulation passes, but no case puts an arm in that cycle.
