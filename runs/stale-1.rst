stale-1: a carrier that owes more than 15 bursts
================================================

Each carrier counts the bursts whose first symbol it still has to drop
(``stale``). The count was 4 bits and stopped at 15, so from the 16th
skipped or starved burst on, the carrier forgot what it owed. The 16th
skipped burst's first symbol then stayed at the head, and the carrier's next
release read it as the first symbol of its own burst. The case ``errors``
did not show it, because tag 2 sent the symbols of only fifteen of its
sixteen late bursts, which the 4-bit count matched exactly.

Fix
---

The count is 9 bits in ``carrier_sequencer`` (``STALE_MAX`` = 511) and in
the reference model. The specification (Reading a carrier) gives the limit
and a rule for the modulator that stays well below it. In the case
generator, tag 2 of ``errors`` now sends the symbols of all sixteen late
bursts. The regenerated ``errors.stim`` gains the 16th burst's one symbol
beat, and the notes line of ``errors.stim`` and ``errors.expect`` changes;
the expected samples do not change. Every other case regenerates
byte-identical.

Results
-------

The bench's ``errors`` run on the RTL, at dc98071, with the sequencer
before and after the fix:

.. list-table::
   :header-rows: 1

   * - Sequencer
     - ``errors``
   * - 4-bit count (76e2367)
     - BENCH FAIL: ``check composite FAIL 7226 samples compared, 970 mismatches``
   * - 9-bit count (dc98071)
     - BENCH PASS, 33 late writes skipped, 45 of 78 entries agree with the model

The group's sign-off with ``--only bench,coverage,mutants`` on the new RTL
(working tree at 9131a58, ``build/try-group-function``):

::

    PASS  bench        14 of 14 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 215 s

The surviving mutants are those of release 2.0 (group 7, 16, 26, 27, 90,
91, 94, 96, 99 and 100). None of them lies in the new count.

Not run
-------

A sequence of 17 late entries, which first showed the fault, was not added
as a case; the widened ``errors`` case fails on the old count and passes on
the new one.
No case makes a carrier owe anywhere near 511 bursts, so the count's stop
at 511 is not simulated.
