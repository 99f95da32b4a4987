Stilt-SFB specification
=======================

Stilt-SFB is the transmit synthesis filter bank of the LEO user terminal. It
takes mapped symbols for up to 16 MF-TDMA burst carriers from the modulator,
resamples each carrier to 4.375 MS/s with its own Doppler time scale, shifts it
by its own Doppler frequency, and sums all 16 into one complex composite at
70 MS/s for the digital front end. The bank sits between the modulator (west)
and the front end (east) of the transmit baseband. It is built in IHP SG13G2
and runs its datapath at 140 MHz.

Two levels are hardened. The top, ``sfb_top``, holds the input port, the
configuration path, the burst scheduler, the range-rate predictor and the
second-stage synthesizer. The partition ``carrier_group`` is placed four times
(``u_group0`` to ``u_group3``), and each instance serves four carriers.

This document is the reference for the RTL, the reference model in ``model/``
and the testbench. Everything that can be seen at the ports is also listed in
the interface description.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - Runs
   * - ``clk_core``
     - 140 MHz
     - 7.142
     - datapath, buffer read side, scheduler, predictor, output
   * - ``clk_mod``
     - 100 MHz
     - 10.0
     - input port, parser, buffer write side
   * - ``clk_ncr``
     - 27 MHz
     - 37.037
     - network clock reference time counter
   * - ``scan_clk``
     - 25 MHz
     - 40.0
     - every register, in shift mode only

The three functional clocks are asynchronous to each other. There are two
modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are
1, and a clock mux at each functional clock pin of the top passes
``scan_clk``, so every register of both levels shifts on one clock.

The datapath counts in core cycles. A frame is 32 cycles, which is one sample
period of a carrier at 140/32 = 4.375 MS/s. A frame has four slots of 8
cycles. Frame cycle ``t`` (0 to 31) belongs to slot ``t / 8``, and slot ``s``
of every group belongs to that group's carrier ``s``. A group's sub-band runs
at 17.5 MS/s (one sample every 8 cycles), and the composite at 70 MS/s (one
sample every 2 cycles).

The 4-bit carrier tag selects group ``tag[3:2]`` and slot ``tag[1:0]``.

Frame timeline
~~~~~~~~~~~~~~

Cycle numbers below count rising edges of ``clk_core``. Cycle ``N`` is the
clock period that begins with edge ``N``, and a register written at edge ``N``
shows its new value in cycle ``N``. Edge 0 is the second rising edge after
``rst_core_n`` rises (with ``test_mode`` at 0), at which the top's reset
synchronizer releases; the first register update after reset is at edge 1.

* Frame 0 starts at cycle 16, and frame ``f`` starts at cycle
  ``16 + 32 f``. The top's frame counter is at frame cycle 0 in that cycle.
  The top drives ``frame_sync`` high for one cycle so that each group's
  registered copy of it is high in frame cycle 1. Nothing reaches the groups
  before cycle 8, so every group's own reset synchronizer has released by
  then.
* A release of carrier ``(g, s)`` is driven on the start bus by the top in
  frame cycle ``8 s`` (its slot's first cycle), and the group reads the first
  symbol from its buffer two cycles later, in frame cycle ``8 s + 2``. This is
  the *read cycle* of the burst.
* Composite sample ``n`` (counting from 0) leaves the east port in cycle
  ``16 + 2 n + 2 + L`` with ``out_valid`` high, where ``L`` is the fixed
  latency. ``out_valid`` is high in exactly these cycles, every second cycle
  from cycle ``18 + L`` on, also while every carrier is idle (the samples are
  then 0).

Fixed latency
~~~~~~~~~~~~~

The latency ``L`` runs from the read cycle of a carrier's first symbol to the
cycle in which the first composite sample that carries the symbol is at the
east port. It is the same for every carrier and burst.

.. list-table::
   :header-rows: 1

   * - Section
     - Cycles
   * - buffer read (the head symbol is fetched ahead of the read cycle)
     - 0
   * - resampler products and accumulation
     - 14
   * - two-neighbour interpolation
     - 3
   * - gain and mixer
     - 5
   * - first-stage synthesizer and half-channel rotation, to the group output
       register
     - 12
   * - group output register to top input register
     - 1
   * - second stage, to the output register
     - 7
   * - **L**
     - **42**

The limit is 56 cycles. The first symbol of a burst released in frame ``f``
by carrier ``(g, s)`` is read in cycle ``16 + 32 f + 8 s + 2`` and first
reaches composite sample ``16 f + 4 s``, which leaves the port in cycle
``16 + 32 f + 8 s + 2 + L``. Every section's count may move while timing is
closed, as long as the total stays at ``L``.

The group drives ``sub_valid`` high in frame cycles 4, 12, 20 and 28 from
frame 1 on. In frame cycle ``8 r + 4`` of frame ``F`` its output register
holds ``V[4 (F - 1) + r]``, so sample ``V[n]`` is at the group's east edge in
cycle ``52 + 8 n``. A group aligns to the first ``frame_sync`` in frame
cycle 1, so it would miss a release in frame cycle 0 of frame 0 (cycle 16).
None can happen there, because no plan entry reaches the scheduler that
early after a reset. Entries that fall due in frame 0 are released in frame
0 or 1 by the scheduler's rule (Time base and scheduler), with
``d = c - D - 1``.

The group-to-top step is exactly one register-to-register cycle. The group
drives ``sub_*`` from registers at its east edge, and the top captures them in
registers placed next to each group's east edge.

Ports and formats
-----------------

The top's ports, the symbol stream, the configuration packets, every
register, the plan entry and the coefficient word are given in the interface
description, with the outcome wherever two requests meet.

Group ports
-----------

.. list-table:: Group ports
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Purpose
   * - ``clk_core``, ``clk_mod``, ``rst_core_n``, ``rst_mod_n``
     - in
     - west
     -
     - clocks and raw resets
   * - ``wr_valid``, ``wr_slot[1:0]``, ``wr_data[31:0]``
     - in
     - west
     - ``clk_mod``
     - symbol writes
   * - ``wr_full[3:0]``
     - out
     - west
     - ``clk_mod``
     - no space, per slot
   * - ``cfg_valid``, ``cfg_addr[11:0]``, ``cfg_data[31:0]``
     - in
     - west
     - ``clk_core``
     - configuration bus
   * - ``start_valid``, ``start_op[1:0]``, ``start_slot[1:0]``,
       ``start_length[11:0]``, ``start_gain[7:0]``, ``start_delay[4:0]``
     - in
     - west
     - ``clk_core``
     - start operations
   * - ``busy[3:0]``
     - out
     - west
     - ``clk_core``
     - carrier in a burst, per slot
   * - ``frame_sync``
     - in
     - west
     - ``clk_core``
     - frame start
   * - ``group_id[1:0]``
     - in
     - west
     - static
     - strap, the instance's number
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - static
     - test controls
   * - ``sub_valid``, ``sub_i[15:0]``, ``sub_q[15:0]``
     - out
     - east
     - ``clk_core``
     - sub-band sample
   * - ``scan_in[7:0]``
     - in
     - north
     - ``scan_clk``
     - chain entries
   * - ``scan_out[7:0]``
     - out
     - south
     - ``scan_clk``
     - chain exits

Every group port is registered inside the group next to its pin. Group
outputs come straight from registers. ``sub_valid`` is high in one cycle of
every 8.

Configuration bus timing
------------------------

The top drives ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` to all four
groups, at most one write a cycle and only in slot cycles 4 to 7 of the top's
frame counter (the bus cycles). The group registers the bus at its pins and
writes its coefficient memory in the next cycle, which always falls in slot
cycles 5 to 7 or 0 of a slot, where the resampler does not read. A broadcast
write takes four bus cycles, one for each group. The predictor and the
decoder share the bus: while the predictor sends an update, the decoder
waits.

The decoder executes at most one word of the configuration FIFO a cycle.
It writes a top register at the end of that cycle, and drives a bus word in
the next cycle, so it executes a bus word only in the cycle before a bus
cycle. A word that waits in the FIFO is executed in the cycle after the word
ahead of it, or, if it is a bus word, driven in the first bus cycle after
that cycle. For example, a ``COEF_LOW`` and a ``COEF_HIGH`` word that wait
behind a ``PLAN_HIGH`` word executed in frame cycle 8 are driven in frame
cycles 12 and 13. The write window that I and Q exchange gives holds for a
word that finds nothing ahead of it.

Time base and scheduler
-----------------------

The time counter counts ``clk_ncr`` cycles modulo 2^24 (0.62 s). It is crossed
to ``clk_core`` in Gray code with a valid flag.

The raw ``rst_ncr_n`` clears only the valid flag, at once. The counter keeps
its value, so the Gray bus never tears while the core side may still take it.
The core side returns an acknowledgement, which is its synchronized copy of
the valid flag, and the ncr side takes it through its own synchronizer. The
ncr side's reset synchronizer releases at the second rising edge ``r`` of
``clk_ncr`` after ``rst_ncr_n`` rises. At edge ``r + 1`` the counter is set to
0, provided that the acknowledgement is seen low (it always is after a reset
pulse of at least 100 ns with both clocks running; otherwise the ncr side
waits for it), and from edge ``r + 2`` on the counter increments at every edge
and the valid flag is 1. So the first valid count is 1. The counter and its Gray copy
are updated on the same ``clk_ncr`` edge. The core side takes the Gray value
through a two-stage synchronizer and then one register that decodes and
checks it, so a count becomes visible to the scheduler from the third
``clk_core`` edge strictly after the ``clk_ncr`` edge that produced it. In
simulation a ``clk_core`` edge at the same instant as the ``clk_ncr`` edge
samples the old value, so it is not counted. After ``rst_core_n`` no time is
visible before cycle 3, and a raw ``rst_ncr_n`` is seen by the core side at
the third ``clk_core`` edge after it falls. The core side accepts a new time sample only
when it equals the last accepted one or the last plus one. At the first
sample after the valid flag rises, any value is accepted.

The plan memory (256 x 48) is a ring of entries in start-time order. A write
to ``PLAN_HIGH`` appends one entry. While the ring is full, the decoder waits
(the configuration FIFO then fills and ``in_ready`` falls). A write and a
read of the plan memory in the same cycle are ordered write first; the read
is made in the next cycle.

The scheduler keeps one armed entry per carrier. It reads the entry at the
head of the ring and arms it as soon as its carrier has no armed entry; the
head then advances. Entries are armed, and the late rule applied, only while
the time is valid. An entry whose carrier is still armed waits at the head,
and so do the entries behind it.

Reading an entry from the plan memory takes four cycles, and arming is
bounded as follows. An entry at the head is armed in the first cycle in which
the time is valid and its carrier has no armed entry. So an entry that waits
for its carrier is armed in the cycle in which that carrier's entry is released
or skipped (its slot's first cycle), and the entry behind an armed entry is
armed at most 4 cycles after it if its carrier is free, or 5 when a plan
append meets its read in the cycle after the arming. An entry armed in cycle ``a`` is due at
the earliest in cycle ``a + 1``.

The decoder writes ``PLAN_HIGH`` at the edge that ends the cycle in which it
executes the word, and the ring's tail advances at that edge. An entry
written at edge ``E`` to an empty plan has been read into the head in cycle
``E + 3``, and it is armed in that cycle if the time is valid and its carrier
has no armed entry. A second ``PLAN_HIGH`` write at edge ``E + 1`` goes to
the memory ahead of that read, so the entry is then armed in cycle ``E + 4``.

An armed entry falls *due* in the first cycle in which
``(time - start) mod 2^24 < 2^23``. It is *late* if at arming
``(time - start) mod 2^24`` lies in 6 to 2^23 - 1, which is more than about
one frame past its start; a late entry is skipped at once. In its due cycle
``D`` the entry waits for its carrier's slot: it is released in the first
cycle ``c > D`` with frame cycle ``8 s``, with the delay ``d = c - D - 1``
(0 to 31) sent as ``start_delay``. An entry whose carrier is busy in cycle
``c`` is skipped instead. A carrier is busy for a release in frame ``f`` when
its previous burst was released before frame ``f`` and ends in frame ``f`` or
later, so bursts can follow each other in consecutive frames.

A skip is sent to the group as a start operation (below), so that the
group drops that burst's symbols. The group registers the start bus at its
pins, so a carrier acts on an operation in the cycle after the one in which
the operation is on the bus, and its new ``stale`` count or flush state holds
from the cycle after that. Releases follow the frame timeline, and skips and
flushes are sent in these cycles:

.. list-table:: Skips and flushes on the start bus
   :header-rows: 1

   * - Operation
     - On the start bus in cycle
     - Carrier acts in cycle
   * - skip of a late entry armed in cycle ``a``
     - ``a + 3``, or ``a + 4`` when a release or skip of the same group is
       decided in cycle ``a + 2`` (slot cycle 7)
     - ``a + 4``, or ``a + 5``
   * - skip of an entry whose carrier is busy
     - ``c``, the cycle with frame cycle ``8 s`` in which it would have been
       released
     - ``c + 1``
   * - flush after the time is lost in cycle ``T``
     - ``T + 1``, to every group
     - ``T + 2``, every carrier of the group

When the core side loses the time (the valid flag seen low), the plan is
emptied and the armed entries are disarmed in that cycle. A release whose
slot cycle is that same cycle was decided in the cycle before and is still
sent. An entry that the decoder writes at the edge that ends that cycle stays
in the plan, as one written later does, and is armed once the time is valid
again. Only the entries written at earlier edges are removed.

Range-rate predictor
--------------------

For each carrier ``c`` the predictor computes, with
``R = RANGE_RATE`` (signed) and products taken exactly:

* ``NCO_FREQ = sat24((RF_FREQ[c] x R + 2^11) >>> 12)``
* ``STEP = sat24u(NOMINAL_STEP[c] + ((NOMINAL_STEP[c] x R + 2^31) >>> 32))``

``sat24`` limits to the two's complement range of 24 bits and ``sat24u`` to 0
to 2^24 - 1. ``>>>`` is an arithmetic shift (floor). A write to
``RANGE_RATE``, ``RF_FREQ[c]`` or ``NOMINAL_STEP[c]`` starts an update of all
16 carriers, carrier 0 first, as 32 bus writes (``NCO_FREQ`` then ``STEP`` for
each carrier). The first bus write goes out in the first bus cycle at least
12 cycles after the edge at which the decoder writes the register that
started the update, and each later one in the first bus cycle at least 12
cycles after the one before. From its second write on, an update therefore
sends one write every 16 cycles. A write that arrives during an update
restarts it at carrier 0 after the bus write in progress, which keeps the
value it was computed with.

A bus write driven in cycle ``N`` is stored by the group at edge ``N + 2``,
whether the predictor or the host sent it. The carrier of slot ``s`` takes
``STEP`` in frame cycle ``8 s`` and ``NCO_FREQ`` in cycle ``8 s + 9`` of
every frame (cycle 1 of the next frame for slot 3), as the group holds them
in that cycle. For example, a ``STEP`` write for slot 1 driven in frame
cycle 6 is stored at the edge that starts frame cycle 8 and used in the same
frame, while one driven in frame cycle 7 is used from the next frame on.

Carrier group
-------------

Symbol buffer and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier owns 64 words of the group's two-port buffer (slot ``s`` at
addresses ``64 s`` to ``64 s + 63``), written on ``clk_mod`` and read on
``clk_core``, with a 7-bit Gray write and read pointer crossing per carrier.
``wr_full[s]`` is high while the write side counts 56 or more symbols in the
carrier's buffer. It leaves 8 places for the writes already on their way. One
full carrier stops the whole input stream, so the modulator must keep each
carrier at most 56 symbols ahead of its bursts.

Reading a carrier
~~~~~~~~~~~~~~~~~

A carrier is idle, active or flushing. Each carrier has a count ``stale`` of
bursts whose first symbol is still to be dropped. It holds up to 511 and
stops there, so a carrier can owe at most 511 bursts. A modulator stays far
below that if it never writes a plan entry for a carrier while 256 of that
carrier's entries wait for their first symbols to be sent, because the
buffer and the input register hold at most 65 more first symbols.
In its read cycle of every frame (frame cycle ``8 s + 2``) a carrier either
reads one symbol for its burst, or drops at most one symbol, by these rules:

* **Flushing**: every symbol that a fetch in the cycle after the one in
  which the flush operation acts would see in the buffer is *old* (one
  ``clk_core`` edge more than a fetch in the cycle it acts would see). After
  a time loss in cycle T, that is a fetch in cycle T + 3. Old symbols are
  dropped first, whatever their flags,
  since it belongs to the emptied plan. A burst that was active then goes on
  reading its own symbols among the old ones, and a starved burst leaves them
  as they are. After the old symbols, the head symbol is dropped, unless it has both ``first`` and
  ``plan_start`` set. Such a symbol ends the flush: if ``stale`` is 0 it is
  kept and the carrier becomes idle; otherwise it is dropped, ``stale`` is
  decremented, and the carrier becomes idle.
* **Idle**: a head symbol without ``first`` is dropped. A head symbol with
  ``first`` is dropped if ``stale`` is above 0 (which then decrements), and
  kept otherwise.
* **Active**: see below.

A release finds the carrier idle or flushing. If the carrier is idle and its
head symbol has ``first`` and ``stale`` is 0, that symbol is read in the read
cycle and the burst starts. Otherwise the burst is *starved*: it runs for its
full length on zero symbols, ``stale`` is incremented, and a flushing carrier
stays flushing (active with zeros, then back to flushing).

An active burst reads a new symbol in each frame in which its time
accumulator passes a symbol boundary, until ``length`` symbols have been
taken. If the head is empty or has ``first`` set when a symbol is needed, the
burst has *underflowed*: it takes zero for that symbol and for every later
one, and reads nothing more. After its ``length`` symbols, the burst shifts in
8 more zero symbols at its symbol rate, so that the pulse tails finish. It
ends in the frame whose read cycle shifts in the eighth of them (its sample
there is 0), and the carrier is idle or flushing from the next frame. The read
cycles of a burst's first and last frames belong to the burst, so no symbol is
dropped in them. ``busy[s]`` is high from the release to the end. The symbols that
an underflowed burst left are dropped by the idle rule after it ends.

Start operations arrive on the start bus with ``start_op``:

.. list-table::
   :header-rows: 1

   * - ``start_op``
     - Name
     - Effect on carrier ``start_slot``
   * - 0
     - release
     - starts a burst with ``start_length``, ``start_gain``, ``start_delay``
   * - 1
     - skip
     - ``stale`` is incremented
   * - 2
     - flush
     - ``stale`` is set to 0 and the buffered symbols are marked old (see
       Flushing above), and every carrier of the group flushes after its
       active burst, if any
   * - 3
     - reset
     - ``stale`` is set to 0, and every carrier of the group flushes after
       its active burst, if any. Nothing is marked old.

Resets of the group's core side leave every carrier flushing, with no
symbol old, since the buffers are empty after the clear. A reset of the
group's write side (``rst_mod_n``), seen on the read side through the buffer
clear, does the same, and so does the reset operation that the top sends a
few cycles later (Resets and errors). The modulator therefore marks with ``plan_start`` the
first burst that it sends for each carrier after any reset of the bank.

Resampler
~~~~~~~~~

Each carrier has a time accumulator ``mu`` (24-bit fraction of a symbol), a
delay line ``x[0..7]`` of complex 12-bit symbols (``x[0]`` newest) and a
24-bit ``STEP``. At release the delay line is cleared, the first symbol is
shifted in, and ``mu`` starts at ``floor(d x STEP / 32)``. In every later frame
of the burst, ``mu + STEP`` is formed; on a carry past 2^24 one symbol is
shifted in, and ``mu`` keeps the remainder. The frame's output is then
computed with the new ``mu`` and delay line.

With ``p = mu[23:17]`` (phase) and ``f = mu[16:9]`` (interpolation weight),
and ``c_p[k]`` the 16-bit coefficient of phase ``p``, tap ``k``, where phase 128
of tap ``k`` is phase 0 of tap ``k + 1`` and phase 0 of tap 8 is 0:

* ``S_p = sum_k x[k] c_p[k]`` and ``S_p1 = sum_k x[k] c_(p+1)[k]``, exactly,
  separately for I and Q;
* ``Y_p = sat16((S_p + 2^11) >>> 12)`` and ``Y_p1`` alike;
* ``Y = sat16(Y_p + ((f x (Y_p1 - Y_p) + 128) >>> 8))``.

Tap ``k`` at phase ``p`` is the root-Nyquist pulse at time
``k + p/128 - 4`` symbols, so the delay line holds the pulse's eight symbol
spans.

Gain and mixer
~~~~~~~~~~~~~~

* ``G = (Y x gain + 128) >>> 8`` for I and Q, with ``gain`` from the release.
* The NCO phase ``phi`` (24 bits) of a frame is that of the frame before
  plus the ``NCO_FREQ`` taken in it (Range-rate predictor), and 0 in the
  release frame. Its index ``a = phi[23:14]`` reads
  ``cos`` and ``sin`` from a quarter-wave table
  ``T[i] = round(32767 sin(2 pi i / 1024))``, ``i`` = 0 to 256, with
  ``i = a[7:0]``:

  .. list-table::
     :header-rows: 1

     * - ``a[9:8]``
       - ``cos``
       - ``sin``
     * - 0
       - ``T[256 - i]``
       - ``T[i]``
     * - 1
       - ``-T[i]``
       - ``T[256 - i]``
     * - 2
       - ``-T[256 - i]``
       - ``-T[i]``
     * - 3
       - ``T[i]``
       - ``-T[256 - i]``

* ``M_i = sat16((G_i cos - G_q sin + 2^14) >>> 15)`` and
  ``M_q = sat16((G_i sin + G_q cos + 2^14) >>> 15)``.

``M`` is the carrier's sample ``m_s[j]`` for frame ``j``. An idle carrier's
sample is 0.

First-stage synthesizer
~~~~~~~~~~~~~~~~~~~~~~~

The prototype ``h1`` has ``4 T1`` taps (``T1 = TAPS_PER_BRANCH`` = 8) and is
symmetric. Its taps are 16-bit two's complement integers with 14 fractional
bits. Each branch ``h1[4 k + b]`` sums to exactly 2^14, so the prototype sums
to ``4 x 2^14``. The RTL's coefficient package ``sfb_coef_pkg`` holds the
taps, and the reference model reads them from it.

.. list-table:: Taps of ``h1``
   :header-rows: 1

   * - Taps
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0 to 7
     - -153
     - -389
     - -416
     - -187
     - 406
     - 1059
     - 1167
     - 545
   * - 8 to 15
     - -900
     - -2478
     - -2925
     - -1495
     - 2279
     - 7621
     - 12745
     - 15889
   * - 16 to 23
     - 15889
     - 12745
     - 7621
     - 2279
     - -1495
     - -2925
     - -2478
     - -900
   * - 24 to 31
     - 545
     - 1167
     - 1059
     - 406
     - -187
     - -416
     - -389
     - -153

Sub-band sample ``n = 4 q + r`` of the group is

* ``A[n] = sum_s sum_k h1[4 k + b] W(s n) m_s[q - k - e]``, with branch
  ``b = (r - s) mod 4`` and ``e = 1`` where ``r < s``, else 0;
* ``W(k)`` multiplies by ``j^(k mod 4)``: ``(i, q)``, ``(-q, i)``,
  ``(-i, -q)``, ``(q, -i)``, with 17-bit results;
* ``U[n] = sat16((A[n] + 2^15) >>> 16)``.

So carrier ``s`` sits on a time grid offset by ``s`` sub-band samples, and its
sample of frame ``j`` first reaches sub-band sample ``4 j + s``. ``A`` is
exact. The two carriers on branches ``b`` and ``3 - b`` share a product after a
pre-add, since those branches hold the same taps in reverse order.

The group then rotates its sub-band by half a channel,
``V[n] = U[n] e^(j pi n / 4)``, with ``C = 23170``:

* ``n`` even: ``V[n] = W(n / 2) U[n]``, saturated to 16 bits;
* ``n`` odd: ``u_i = sat16(((U_i - U_q) C + 2^14) >>> 15)``,
  ``u_q = sat16(((U_i + U_q) C + 2^14) >>> 15)``, and
  ``V[n] = W((n - 1) / 2) u``, saturated to 16 bits.

``n`` counts from 0 at frame 0. ``V[n]`` is driven on ``sub_i`` and ``sub_q``
with ``sub_valid``.

Second-stage synthesizer and output
-----------------------------------

The prototype ``h2`` has ``4 T2`` taps (``T2 = STAGE2_TAPS`` = 16) and is
symmetric. Its taps have the format of ``h1``'s and come from the same
package, and each branch ``h2[4 k + r]`` sums to exactly 2^14.

.. list-table:: Taps of ``h2``
   :header-rows: 1

   * - Taps
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0 to 7
     - -184
     - -452
     - -461
     - -195
     - 200
     - 497
     - 513
     - 220
   * - 8 to 15
     - -229
     - -575
     - -602
     - -262
     - 276
     - 705
     - 750
     - 332
   * - 16 to 23
     - -545
     - -1389
     - -1475
     - -654
     - 705
     - 1854
     - 2040
     - 942
   * - 24 to 31
     - -1067
     - -2973
     - -3522
     - -1790
     - 2315
     - 7882
     - 13592
     - 16320
   * - 32 to 39
     - 16320
     - 13592
     - 7882
     - 2315
     - -1790
     - -3522
     - -2973
     - -1067
   * - 40 to 47
     - 942
     - 2040
     - 1854
     - 705
     - -654
     - -1475
     - -1389
     - -545
   * - 48 to 55
     - 332
     - 750
     - 705
     - 276
     - -262
     - -602
     - -575
     - -229
   * - 56 to 63
     - 220
     - 513
     - 497
     - 200
     - -195
     - -461
     - -452
     - -184

The four groups' sub-band samples ``V_g[q]`` arrive
in the same cycle. With ``P_r[q] = sum_g W(g r) V_g[q]`` (exact, 18 bits),
composite sample ``4 q + r`` is

* ``B[4 q + r] = sum_k h2[4 k + r] P_r[q - k]``, exact;
* ``out = sat14((B + 2^(z - 1)) >>> z)`` with ``z = 11 + OUT_SHIFT``.

A full load of 16 carriers at full scale suits ``OUT_SHIFT`` = 5 or 6. The
lower settings give up to 18 dB more gain for a few carriers. At 0 the first
composite sample of a lone burst is at least one step when the burst's gain
is 255, each part of its first symbol is -2048 or 2047, and the resampler's
coefficient words give tap 0 of every phase the value 32767 and every other
tap 0, so that the resampler passes its newest symbol at 8 times its value.
This holds at every start delay. The sample carries the symbol through the
end taps ``h1[0]`` and ``h2[0]`` alone, and it is 3 steps from 0 in both
parts for a carrier in an even slot, and 5 steps in one part (0 in the other)
in an odd slot. The testbench's latency check relies on this to find the
first sample of each burst.

I and Q exchange
~~~~~~~~~~~~~~~~

From release 2.2 the output stage can exchange the two parts of the
composite at the east port. With ``IQ_SWAP`` at 1, ``out_i`` carries the
quadrature part and ``out_q`` the in-phase part of every sample, which
mirrors the composite's spectrum about DC. Tag 0, for example, then leaves
at -2.1875 MHz instead of 2.1875 MHz. Scaling, ``out_valid`` and the latency
``L`` are the same with either setting.

``IQ_SWAP`` is bit 3 of the ``OUT_SHIFT`` register's word (address 0x0001),
so one write sets both fields. It is 0 after ``rst_core_n`` and keeps its
value through ``rst_mod_n`` and ``rst_ncr_n`` alone. No case of release 2.0
sets the bit. ``scripts/out_shift_writes.py`` (``make iq-swap-bit-check``)
reads every configuration write of their stimulus files through the model's
packet parser and finds only the words 0, 3, 5 and 6 at that address, and
the ``test_mode`` run writes 0 there.

The output stage forms the in-phase part of sample ``n`` in cycle
``16 + 2 n + L`` and loads a copy of both fields into its hold bank in the
same cycle. The quadrature part is scaled and the two parts are exchanged
with these copies, so both fields of one write take effect from the same
sample, the first whose in-phase cycle comes at or after the decoder's
write.

The decoder writes the register at the 4th to the 17th ``clk_core`` edge
after the ``clk_mod`` edge that took the data beat (the first edge after it
counts as the 1st), as long as no configuration word waits ahead of it. The
window follows from the configuration path. The input register passes the
word on at the next ``clk_mod`` edge, the configuration FIFO's crossing
takes 15 ns to 100 ns, the bounds of the model's corners, and the decoder
writes at the next ``clk_core`` edge. That is 25 ns to 110 ns after the
``clk_mod`` edge, so the 4th edge at the earliest and the 17th at the
latest with a 7.142 ns period. The RTL writes at the 4th or 5th edge, or
one later when a synchronizer takes a changed pointer bit a cycle late. A
sample whose in-phase cycle falls between the window's edges may have
either setting, which makes about 7 samples a write. The expected files of
the test cases skip these samples and list each of them under both
settings.

Image limit
-----------

For a 3 MBd carrier with the resampler's root-raised-cosine pulse (roll-off
0.25), the images that a carrier puts inside any other carrier's band lie at
least 30 dB below it, and its own-band error is at least 30 dB down. The
second stage's 16 taps per branch meet this with the least area (images of an
edge carrier -30.4 dB, own-band error -31.2 dB); the implementation notes give
the figures against the tap count. The first stage's images on the group's
other carriers are -43 dB.

Channel map
-----------

Group ``g`` is centred at ``17.5 g`` MHz. Within its sub-band (17.5 MS/s,
-8.75 to 8.75 MHz) slot ``s`` sits at ``c_s`` = 2.1875, 6.5625, -6.5625 and
-2.1875 MHz for ``s`` = 0 to 3. So tag ``t = 4 g + s`` sits at

    ``f(t) = ((17.5 g + c_s + 35) mod 70) - 35`` MHz,

which is an odd multiple of 2.1875 MHz, from -32.8125 to 32.8125 MHz.

.. list-table:: Channel of each tag (MHz)
   :header-rows: 1

   * - Group
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - 0
     - 2.1875
     - 6.5625
     - -6.5625
     - -2.1875
   * - 1
     - 19.6875
     - 24.0625
     - 10.9375
     - 15.3125
   * - 2
     - -32.8125
     - -28.4375
     - 28.4375
     - 32.8125
   * - 3
     - -15.3125
     - -10.9375
     - -24.0625
     - -19.6875

Resets and errors
-----------------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in each level that uses it (bypassed by ``test_mode``). Every
reset pulse lasts at least 100 ns, so that each synchronizer sees it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_mod_n``
     - Parser, configuration FIFO and all buffers clear on both sides.
       Active bursts run on with zeros (underflow). Entries armed before
       the fall are disarmed without a skip operation, and every carrier
       flushes with ``stale`` at 0 once the releases and skips already on
       their way have acted. The plan is kept.
   * - ``rst_core_n``
     - Scheduler, predictor, configuration FIFO, buffers, the groups' read
       sides, synthesizers and output clear. The plan is empty (the memory
       keeps its contents), every carrier flushes, ``out_valid`` is low. The packet parser is on
       the mod side and keeps its place in a packet, but the words that
       reach the configuration FIFO while it clears are lost.
   * - ``rst_ncr_n``
     - The raw reset clears only the time-valid flag, and the counter
       restarts at 0 once the core side has seen the flag drop. The plan is
       emptied and every armed entry disarmed, and every carrier is sent a
       flush. Active bursts go on.

Asynchronous FIFOs (the configuration FIFO and each group's buffer pointers)
are cleared by the reset of either domain, through a handshake. No register of
a running domain is cleared asynchronously by another domain's reset, and no
pointer is cleared while the other side can still use it. Each side has a
state, crossed to the other side as two flags (``stopped``, ``cleared``):

.. list-table::
   :header-rows: 1

   * - State
     - Flags
     - Entered
     - Left
   * - stop
     - 1, 0
     - own reset (asynchronously), or in run on seeing the other side in
       stop
     - to clear, once out of reset and the other side is seen stopped
   * - clear
     - 1, 1
     - from stop; the side's own pointer is cleared on entry, and
       ``cleared`` rises two cycles later
     - to run, two cycles after the other side is seen cleared
   * - run
     - 0, 1
     - from clear
     - to stop (own reset, or other side seen in stop)

A side accesses the FIFO only in run and while the other side is not seen
stopped. Pointers have no reset of their own; they are cleared only in the
clear state. A reset pulse that ends before the other side reacts still
leaves its side in stop until the other side has stopped, so no reset is
missed.

After ``rst_mod_n`` falls, the core side sees the mod side stopped at the
2nd ``clk_core`` edge (the first edge after the fall counts as the 1st) and
makes no access from then on. A carrier decides in the cycle before its read
cycle, so a read cycle that the 2nd edge starts still takes its symbol, and
read cycles from the 3rd edge on find none. At the 3rd edge the read side
enters stop, and every carrier is set to flush, an active one after its
burst.

The scheduler sees the reset in the cycle that the 4th edge starts, through
the configuration FIFO's clear. It disarms every entry armed in a cycle
before the one in which ``rst_mod_n`` falls. An entry armed in that cycle or
later counts as not yet armed and is kept, unless its release, or a skip for
a busy carrier, was decided before the scheduler saw the reset. Such an
entry is given up as an armed one is. In the cycle in which it sees the
reset, the scheduler decides the release or skip of a kept entry as in any
other cycle, and no other.

The scheduler puts a reset operation on every group's start bus in the next
cycle, or one cycle later on a group's bus that carries a release or skip in
that cycle. The reset operation reaches the carriers after every release and
skip decided before it, so these still act. A release starts its burst,
which starves unless its read cycle still takes a symbol, and a skip, or a
release that finds its carrier busy, increments ``stale``. The reset
operation then sets ``stale`` to 0 and flushes every carrier again, so that
no entry given up at the reset leaves a carrier owing a burst. Behind it the
scheduler sends a skip again for each kept entry that was late, or whose
release or skip it decided in the cycle in which it saw the reset, so that
the carrier drops that burst's symbols when the modulator sends them again.

For example, a release in the cycle of the fall or in one of the next four
gives up its entry. Its burst underflows, or starves when the release is
in the cycle that the 1st edge starts or later. The carrier's next entry,
armed in the cycle of that release, is kept and later released on its own
symbols. An entry armed in the cycle of the fall and due at once, whose
carrier's slot starts in the cycle that the 5th edge starts, is kept: it is
released there with its delay and starves, or is skipped if its carrier is
busy, and the skip sent again drops the symbols that the modulator sends
again for it. The crossing can take one cycle more, which moves these
figures by one cycle.

``in_ready`` is a ``clk_mod`` register. It is low while the beat held in the
input register cannot move on (its carrier reports no space, or the
configuration FIFO is full), and while either the mod or the core side of the
FIFOs is in reset or not yet resumed. After ``rst_core_n`` falls, ``in_ready``
falls on a ``clk_mod`` edge, at most 4 ``clk_mod`` cycles later. A beat that
was accepted in those cycles is discarded by the clear, as the reset requires.

After a pulse of ``rst_mod_n`` or ``rst_core_n`` alone, or after resets that
are released together as at power-up, with both clocks running, ``in_ready``
is high again at the latest at the 16th ``clk_mod`` edge after the reset
rises, unless a full carrier or a full configuration FIFO holds it low. The
handshake takes about 13 of these cycles after ``rst_mod_n``, alone or with
the other resets, and 11 after ``rst_core_n`` alone: two synchronizer stages
each way, two cycles from clear to ``cleared``, a second sample of
``cleared``, and the ``in_ready`` register.

Floorplan and clocking
----------------------

The floorplan and clock plan are derived in the implementation notes
from the sizes found at synthesis.

Clock gating
~~~~~~~~~~~~

Release 2.0 clocks the register banks that load rarely through clock
gates. Every bank of at least 8 register bits that shares one load enable
and loads in at most half of the workload's cycles is clocked through
``sfb_clock_gate`` (the kit's ``sg13g2_slgcp_1``, with ``scan_en`` as its
test enable), and has no feedback mux. The gate's enable is the condition
on which the bank loaded in release 1.1, formed in the same cycle, with
every clear of the bank ORed in after any register. The gate is therefore
open in exactly the cycles in which the bank loaded or was cleared before,
reset and the first cycle after it included, and the bank holds the same
values as in release 1.1 in every cycle.

No enable is a register of its own. An enable in slot cycles is a small
decode of the frame counter register (``slot_cycle`` is
``frame_cycle[2:0]``). The gate's clock pin is earlier than its registers'
by the tree below the gate, which the 7.142 ns period covers. An enable that
comes from a port, such as ``in_valid`` and ``in_ready`` at the input
register, is timed against the gate's earlier clock within the port budget.
A bank whose load condition could not meet the gate's setup would keep its
feedback mux and be listed with its slack in the implementation notes. No
bank needs this so far.

In ``shift`` every gate is open through ``scan_en``, and the gated
registers stay on their scan chains. In capture (``scan_en`` at 0) every
gate follows its functional enable.

Every gated bank except the configuration FIFO's words and pointers is
cleared asynchronously by the reset of its own domain, as synchronized in
its level, and the reset term keeps its gate open for the whole reset. A
simulation that starts in reset, without a falling reset edge, therefore
still clears the bank on its first clock edges. A reset of another domain
alone does not touch the bank. No gated bank is clocked by ``clk_ncr``. The
FIFO's words have no reset, and its pointers are cleared only in the clear
state of the handshake (Resets and errors), which opens their gates. That
happens after a reset of either domain, so the words are then empty,
whatever they hold.

The table lists every gate of both levels. Its enables leave out the reset
term (``| !rst_n`` of the bank's domain), which every gate has but those of
the configuration FIFO. The gates of a generate loop share a row, and their
bits are given as count and width. Before release 2.0 the top already gated
its input register, the parser's write ports, the FIFO's words, the plan
head and each carrier's armed entry, the predictor's registers, the
configuration bus and plan low word, and the second stage's input banks and
delay lines, and the group gated its first-stage histories and its resampler
delay line (73 gates on 4,397 bits at the top, 2 on 1,762 bits in a group).
The other rows are new in release 2.0.

.. list-table:: Clock gates and their banks
   :header-rows: 1
   :widths: 6 22 17 7 8 24 16

   * - Level
     - Gate instance
     - Registers
     - Bits
     - Clock
     - Enable
     - Reset of its domain alone
   * - top
     - ``u_input_port.u_load_gate``
     - ``beat_type``, ``beat_tag``, ``beat_data``
     - 37
     - ``clk_mod``
     - a beat is accepted (``in_valid & in_ready``)
     - cleared (``rst_mod_n``)
   * - top
     - ``u_packet_parser.u_packet_gate``
     - ``in_packet``, ``remaining``, ``address``
     - 25
     - ``clk_mod``
     - a configuration beat moves on (``beat_move & beat_type``)
     - cleared (``rst_mod_n``)
   * - top
     - ``u_packet_parser.g_port[g].u_gate``, ``g`` = 0 to 3
     - ``slot``, ``data``
     - 4 x 34
     - ``clk_mod``
     - a symbol beat for group ``g`` moves on
       (``beat_move & ~beat_type & beat_write & (beat_tag[3:2] == g)``)
     - cleared (``rst_mod_n``)
   * - top
     - ``u_config_fifo.g_word[i].u_gate``, ``i`` = 0 to 7
     - ``word``
     - 8 x 48
     - ``clk_mod``
     - a write into word ``i`` (``write & (wr_ptr[2:0] == i)``, with
       ``write = wr_en & wr_run``)
     - kept (no reset), and marked empty by the cleared pointers
   * - top
     - ``u_config_fifo.u_wr_ptr_gate``
     - ``wr_ptr``, ``wr_gray``
     - 8
     - ``clk_mod``
     - a write, or the handshake's clear state (``wr_clear | write``)
     - no reset, cleared in the clear state after ``rst_mod_n`` or
       ``rst_core_n``
   * - top
     - ``u_config_fifo.u_rd_ptr_gate``
     - ``rd_ptr``, ``rd_gray``
     - 8
     - ``clk_core``
     - a read, or the handshake's clear state
       (``rd_clear | (rd_en & rd_valid)``)
     - no reset, cleared in the clear state after ``rst_core_n`` or
       ``rst_mod_n``
   * - top
     - ``u_config_decoder.u_plan_low_gate``
     - ``plan_low``
     - 32
     - ``clk_core``
     - a ``PLAN_LOW`` word is executed (``fifo_pop & is_plan_low``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_config_decoder.u_bus_gate``
     - ``cfg_addr``, ``cfg_data``
     - 44
     - ``clk_core``
     - a bus write or a granted predictor write
       (``update_grant | bus_write``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_predictor.u_range_gate``
     - ``range_rate``
     - 20
     - ``clk_core``
     - a ``RANGE_RATE`` write (``set_range``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_predictor.g_carrier[c].u_rf_gate``, ``c`` = 0 to 15
     - ``rf_value``
     - 16 x 20
     - ``clk_core``
     - an ``RF_FREQ[c]`` write (``set_rf & (set_index == c)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_predictor.g_carrier[c].u_nominal_gate``, ``c`` = 0 to 15
     - ``nominal_value``
     - 16 x 24
     - ``clk_core``
     - a ``NOMINAL_STEP[c]`` write (``set_nominal & (set_index == c)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_predictor.u_product_gate``
     - ``digit``, ``high``, ``low``
     - 51
     - ``clk_core``
     - an update starts, a product step, or the next product after a
       grant (``trigger | (state == MULTIPLY) |
       ((state == REQUEST) & update_grant)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_predictor.u_result_gate``
     - ``result``
     - 24
     - ``clk_core``
     - the rounding cycle (``~trigger & (state == ROUND)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_scheduler.u_tail_gate``
     - ``tail``
     - 9
     - ``clk_core``
     - a plan entry is appended (``write``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_scheduler.u_head_pointer_gate``
     - ``head``
     - 9
     - ``clk_core``
     - an entry is armed, or the time base is lost (``arm | time_lost``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_scheduler.u_head_gate``
     - ``head_entry``
     - 48
     - ``clk_core``
     - a plan memory read returns (``read_returning``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_scheduler.g_carrier[c].u_gate``, ``c`` = 0 to 15
     - ``entry``
     - 16 x 44
     - ``clk_core``
     - the head entry is armed for carrier ``c``
       (``arm & (head_tag == c)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_second_stage.g_input[g].u_gate``, ``g`` = 0 to 3
     - ``sample_i``, ``sample_q``
     - 4 x 32
     - ``clk_core``
     - group ``g``'s sub-band sample arrives (``sub_valid[g]``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_second_stage.u_hold_gate``
     - ``p_i_hold``
     - 18
     - ``clk_core``
     - every second cycle, with the in-phase part of ``P_r``
       (``!select_phase[0]``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_second_stage.g_line[r].u_gate``, ``r`` = 0 to 3
     - ``entry`` (15 entries of 36 bits)
     - 4 x 540
     - ``clk_core``
     - the quadrature pass of branch ``r``
       (``select_q & (select_branch == r)``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_output_stage.u_hold_gate``
     - ``shift_hold``, ``swap_hold``, ``i_hold``
     - 18
     - ``clk_core``
     - every second cycle, with the I sum (``!sum_is_q``)
     - cleared (``rst_core_n``)
   * - top
     - ``u_output_stage.u_out_gate``
     - ``out_i``, ``out_q``
     - 28
     - ``clk_core``
     - every second cycle, with the Q sum (``sum_is_q``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_registers.u_coef_low_gate``
     - ``coef_low``
     - 32
     - ``clk_core``
     - a ``COEF_LOW`` write to the group
       (``selected && coef_space && !local_addr[0]``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_registers.g_slot[s].u_freq_gate``, ``s`` = 0 to 3
     - ``nco_freq[s]``
     - 4 x 24
     - ``clk_core``
     - an ``NCO_FREQ`` write for slot ``s`` (``write && !local_addr[0]``,
       with ``write = selected && slot_space && local_addr[2:1] == s``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_registers.g_slot[s].u_step_gate``, ``s`` = 0 to 3
     - ``step[s]``
     - 4 x 24
     - ``clk_core``
     - a ``STEP`` write for slot ``s`` (``write && local_addr[0]``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_buffer.u_flush_gate``
     - ``flush_end``
     - 28
     - ``clk_core``
     - a flush operation while the read side runs
       (``run && flush_mark``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_sequencer.g_carrier[c].u_gain_gate``, ``c`` = 0 to 3
     - ``gain[c]``
     - 4 x 8
     - ``clk_core``
     - a release that starts a burst of carrier ``c``
       (``gain_load && slot == c``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_sequencer.g_carrier[c].u_remaining_gate``, ``c`` = 0 to 3
     - ``remaining[c]``
     - 4 x 12
     - ``clk_core``
     - that release, or a symbol due while symbols remain
       (``remaining_load && slot == c``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_sequencer.u_frame_gate``
     - ``frame_active``, ``frame_clear``, ``frame_shift``,
       ``frame_symbol``
     - 27
     - ``clk_core``
     - the decision cycle, slot cycle 1 (``decide``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_resampler.u_cycle0_gate``
     - ``mu_sum``, ``slot_step``
     - 49
     - ``clk_core``
     - slot cycle 0 (``slot_cycle == 3'd0``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_resampler.u_cycle1_gate``
     - ``mu`` (4 x 24), ``weight``
     - 104
     - ``clk_core``
     - slot cycle 1 (``slot_cycle == 3'd1``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_resampler.u_line_gate``
     - ``line`` (4 x 8 symbols of 24 bits)
     - 768
     - ``clk_core``
     - slot cycle 5 (``slot_cycle == 3'd5``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_resampler.u_coefficients.u_carried_gate``
     - ``carried_tap``
     - 16
     - ``clk_core``
     - slot cycle 7 (``slot_cycle == 3'd7``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_resampler.u_phase_low_gate``
     - ``phase_low``
     - 16
     - ``clk_core``
     - slot cycles 2 and 6 (``slot_cycle == 3'd2 || slot_cycle == 3'd6``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_gain_gate``
     - ``gain_value``
     - 8
     - ``clk_core``
     - slot cycles 2 and 6 (``slot_cycle == 3'd6 || slot_cycle == 3'd2``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_cycle1_gate``
     - ``phase`` (4 x 24), ``active_late``, ``active_last``
     - 98
     - ``clk_core``
     - slot cycle 1 (``slot_cycle == 3'd1``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_cycle3_gate``
     - ``gain_q``
     - 16
     - ``clk_core``
     - slot cycle 3 (``slot_cycle == 3'd3``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_cycle5_gate``
     - ``sine_low``, ``mixed_i``
     - 32
     - ``clk_core``
     - slot cycle 5 (``slot_cycle == 3'd5``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_cycle6_gate``
     - ``cosine``, ``sine``
     - 32
     - ``clk_core``
     - slot cycle 6 (``slot_cycle == 3'd6``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_mixer.u_cycle7_gate``
     - ``gain_i``, ``mixed_q``
     - 32
     - ``clk_core``
     - slot cycle 7 (``slot_cycle == 3'd7``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_first_stage.u_history_gate``
     - ``bank0`` (7 x 32), ``bank1`` to ``bank3`` (8 x 32 each),
       ``phase``
     - 994
     - ``clk_core``
     - slot cycle 3 (``slot_cycle == 3'd3``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_first_stage.u_sum_i_gate``
     - ``sum_i``
     - 33
     - ``clk_core``
     - every second cycle, on the in-phase sums of the window
       (``!sum_cycle[0]``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_first_stage.u_sum_q_gate``
     - ``sum_q``
     - 33
     - ``clk_core``
     - every second cycle, on the quadrature sums (``sum_cycle[0]``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_first_stage.u_band_gate``
     - ``band_i``, ``band_q``
     - 32
     - ``clk_core``
     - slot cycle 7 (``slot_cycle == 3'd7``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_first_stage.u_pair_gate``
     - ``band_difference``, ``band_sum``
     - 34
     - ``clk_core``
     - slot cycle 0 (``slot_cycle == 3'd0``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_rotator.u_rotated_gate``
     - ``rotated_i``
     - 16
     - ``clk_core``
     - slot cycle 2 (``slot_cycle == 3'd2``)
     - cleared (``rst_core_n``)
   * - group
     - ``u_rotator.u_output_gate``
     - ``sub_i``, ``sub_q``
     - 32
     - ``clk_core``
     - slot cycle 3 (``slot_cycle == 3'd3``)
     - cleared (``rst_core_n``)

The top has 83 gates on 4,595 register bits, and each group 37 gates on
2,704 bits, so the four groups hold 148 gates on 10,816 bits. In the group
``slot_cycle`` is the low three bits of the group's frame counter. The
first stage's accumulators keep the condition that they had in release 1.1,
a decode of ``sum_cycle``, a register that runs one slot cycle ahead of the
counter. At the top ``sum_is_q`` and ``select_phase`` are decoded from
``stage2_slot_cycle``, a register that equals the low three bits of the
top's frame counter in every cycle, reset included.

RTL freeze
----------

The RTL was frozen at commit 8310713 for releases 1.0 to 1.2. At that
freeze the testbench covered 99.2% of the RTL's lines and 98.9% of its
branches (both levels, through the top), which are release 1.1's figures,
and CI checks coverage from then on.

Release 2.0 changes the RTL to clock register banks through gates (Clock
gating, above), at commit 9285cc8 and at commit 0f2c881, which adds the
scheduler's ring pointers that the register bank table of run ``banks-1``
found. The reason is the power
breakdown of run ``power-1``. Registers draw 106.8 of release 1.1's
188.0 mW for the top with its groups, most of them clocked in every cycle
behind a feedback mux, and an ECO on the signed-off layout may not change
them. Release 2.0's coverage figures are in the README's table of targets
and results.

Any later change to the RTL must give its reason in its commit message: a
sign-off or timing report, a review finding, or a failing test.
