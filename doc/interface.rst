Stilt-SFB interface
===================

This is what the modulator and the digital front end see of the filter bank:
its ports, the symbol stream, the configuration packets and registers, and
the outcome wherever two requests meet on one address or resource. The
specification gives the design behind it, and its frame timeline gives the
cycle of every composite sample.

Ports
-----

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Clock
     - Purpose
   * - ``clk_core``, ``clk_mod``, ``clk_ncr``, ``scan_clk``
     - in
     - west
     -
     - clocks
   * - ``rst_core_n``, ``rst_mod_n``, ``rst_ncr_n``
     - in
     - west
     - asynchronous
     - resets, active low
   * - ``in_valid``, ``in_type``, ``in_tag[3:0]``, ``in_data[31:0]``
     - in
     - west
     - ``clk_mod``
     - symbol stream
   * - ``in_ready``
     - out
     - west
     - ``clk_mod``
     - symbol stream
   * - ``out_valid``, ``out_i[13:0]``, ``out_q[13:0]``
     - out
     - east
     - ``clk_core``
     - composite
   * - ``test_mode``, ``scan_en``
     - in
     - west
     - static
     - test controls
   * - ``scan_in[7:0]``
     - in
     - west
     - ``scan_clk``
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - east
     - ``scan_clk``
     - chain outputs, 0 while ``scan_en`` is 0

Symbol stream
-------------

The west port is a valid/ready stream on ``clk_mod``. A beat is transferred in
a cycle in which ``in_valid`` and ``in_ready`` are both high. ``in_type``
selects the meaning of ``in_data``.

.. list-table:: Symbol beat (``in_type`` = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``i``
     - in-phase value, two's complement
   * - 23:12
     - ``q``
     - quadrature value, two's complement
   * - 24
     - ``first``
     - first symbol of a burst
   * - 25
     - ``plan_start``
     - first symbol of the carrier's first burst after a reset (see below)
   * - 31:26
     - reserved
     - stored and ignored

``in_tag`` addresses the carrier. The symbol is appended to the carrier's
buffer in group ``in_tag[3:2]``, slot ``in_tag[1:0]``.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Configuration beats have ``in_type`` = 1, and ``in_tag`` is ignored. A packet
is a header beat followed by ``count`` data beats. Symbol beats may come
between the beats of a packet and are taken as symbols.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``address``
     - register address of the first data beat
   * - 23:16
     - ``count_minus_1``
     - number of data beats minus one (1 to 256 beats)
   * - 31:24
     - reserved
     - ignored

Data beat ``k`` of the packet writes ``in_data`` to address ``address + k``
(modulo 2^16). A write to an unused address is dropped.

Registers
---------

All registers are written through configuration packets only, and none can
be read back. Reset values apply after ``rst_core_n``. Bits above a
register's field are ignored when it is written.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x0001
     - ``OUT_SHIFT``
     - 2:0
     - 6
     - composite scaling (output stage)
   * - 0x0001
     - ``IQ_SWAP``
     - 3
     - 0
     - I and Q of the composite exchanged at the east port (output stage),
       from release 2.2
   * - 0x0002
     - ``RANGE_RATE``
     - 19:0
     - 0
     - predicted range rate, two's complement, in units of c x 2^-32
   * - 0x0010
     - ``PLAN_LOW``
     - 31:0
     - 0
     - bits 31:0 of the next plan entry
   * - 0x0011
     - ``PLAN_HIGH``
     - 15:0
     - 0
     - bits 47:32 of the next plan entry; a write appends the entry
   * - 0x0020 + c
     - ``RF_FREQ[c]``
     - 19:0
     - 0
     - RF frequency of carrier ``c``, unsigned, in units of 4.375 MHz / 16
   * - 0x0030 + c
     - ``NOMINAL_STEP[c]``
     - 23:0
     - 0
     - nominal resampler step of carrier ``c``: symbol rate / 4.375 MHz x 2^24
   * - 0x1000 to 0x1FFF
     - group space
     - 31:0
     -
     - passed to the configuration bus as ``cfg_addr = address[11:0]``
   * - 0x2000 to 0x23FF
     - group broadcast
     - 31:0
     -
     - written to local address ``address[9:0]`` of all four groups

``PLAN_LOW`` keeps its value after an append, so a second ``PLAN_HIGH``
write alone appends an entry with the same low word.

In the group space, ``cfg_addr[11:10]`` selects the group (it must equal the
strap ``group_id``) and ``cfg_addr[9:0]`` is the group's local address.

.. list-table:: Group registers (local address)
   :header-rows: 1

   * - Local address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000 + 2 w
     - ``COEF_LOW[w]``
     - 31:0
     - 0
     - taps 0 and 1 of coefficient word ``w`` (bits 31:0 of the word)
   * - 0x001 + 2 w
     - ``COEF_HIGH[w]``
     - 31:0
     - 0
     - taps 2 and 3 of word ``w``; a write stores the 64-bit word
   * - 0x200 + 2 s
     - ``NCO_FREQ[s]``
     - 23:0
     - 0
     - frequency word of slot ``s``, two's complement
   * - 0x201 + 2 s
     - ``STEP[s]``
     - 23:0
     - 0
     - resampler step of slot ``s``, unsigned

``COEF_LOW`` is a holding register shared by all words: a ``COEF_HIGH[w]``
write stores ``{data, holding}`` as word ``w``. The coefficient memory has no
reset, so it must be loaded after power-up. ``NCO_FREQ`` and ``STEP`` are
written by the range-rate predictor. A host write to them is also taken, and
lasts until the predictor's next update.

Plan entries
------------

.. list-table:: Plan entry (48 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``start``
     - start time in NCR ticks (27 MHz), modulo 2^24
   * - 27:24
     - ``tag``
     - carrier
   * - 39:28
     - ``length``
     - number of symbols, 1 to 4095 (0 is taken as 1)
   * - 47:40
     - ``gain``
     - burst gain, unsigned, in units of 1/256

Coefficient word
----------------

The resampler's coefficient memory holds 256 words of 64 bits, four 16-bit
two's complement taps a word. Word ``w = 2 p + h`` holds taps ``4 h`` to
``4 h + 3`` of phase ``p`` (0 to 127), tap ``4 h + k`` in bits
``16 k + 15 : 16 k``.

Flow control
------------

The stream moves a beat in every ``clk_mod`` cycle in which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` comes from a register, so it changes
only just after a ``clk_mod`` edge. A beat that has been taken waits in a
one-beat input register until its carrier's buffer or the configuration FIFO
can take it, and ``in_ready`` is low while it waits.

A carrier reports no space once its buffer holds 56 symbols. The beats behind
a waiting symbol wait too, whatever their carrier or type, so one full
carrier stops the whole stream. The modulator must therefore keep every
carrier at most 56 symbols ahead of the bursts that read it. The beats that
are already on their way when the carrier reports no space still go in. For
example, a preload of 70 symbols to one carrier, offered in every cycle,
stops with 61 symbols in the buffer and one in the input register (62
taken), and the other 8 go in as the carrier's burst reads them.

A symbol whose carrier has space, with no beat waiting ahead of it, is in
the buffer at the fourth ``clk_mod`` edge after the edge that accepted it.
The carrier fetches its head symbol in frame cycle ``8 s - 1`` (cycle 31 of
the frame before for slot 0), three cycles before its read cycle
(specification, Frame timeline). The fetch sees the symbol if the
``clk_core`` edge that starts that cycle is the third ``clk_core`` edge
after that fourth ``clk_mod`` edge, or a later one. A synchronizer that
takes a changed pointer bit a cycle late adds one ``clk_core`` edge. At the
nominal clock rates this is at most four ``clk_mod`` and four ``clk_core``
periods, so the first symbol of a burst on an idle carrier is in time if it
is accepted at least 69 ns before the ``clk_core`` edge that starts frame
cycle ``8 s - 1`` of the release frame. A release that finds its carrier
flushing starves, and a flushing carrier ends its flush only in a read cycle
in which no release acts. After a reset or a flush, the first burst's
``plan_start`` symbol must therefore be seen by the fetch in frame cycle
``8 s - 1`` of a frame before the release frame. For example, an entry
released in frame 0 after ``rst_core_n`` always starves, even with its
first symbol already in the buffer.

Configuration words go through a FIFO to the core side. They are executed in
stream order, at most one bus write every 2 core cycles on average, so a long
coefficient load also holds the stream back.

Composite output
----------------

``out_i`` and ``out_q`` carry one composite sample every second ``clk_core``
cycle, with ``out_valid`` high, from cycle ``18 + L`` after the core reset is
released (``L`` = 42). ``out_valid`` is high in those cycles also while every
carrier is idle, and the sample is then 0. The first symbol of a burst first
shows ``L`` cycles after it was read, as the specification's frame timeline
gives.

``out_i`` carries the in-phase part and ``out_q`` the quadrature part while
``IQ_SWAP`` is 0. With ``IQ_SWAP`` at 1 they are exchanged, and the front
end sees the composite's spectrum mirrored about DC. The setting does not
change ``out_valid`` or the latency.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - ``in_ready``
     - ``out_valid``
   * - ``rst_mod_n``
     - low while the reset is low, and until both sides of every FIFO run
       again
     - unchanged; bursts in flight finish with zeros
   * - ``rst_core_n``
     - falls on a ``clk_mod`` edge within 4 cycles, and stays low until both
       sides of every FIFO run again
     - low from the reset until cycle ``18 + L`` after its release
   * - ``rst_ncr_n``
     - unchanged
     - unchanged; bursts in flight finish

A beat accepted in the cycles between ``rst_core_n`` falling and ``in_ready``
falling is discarded. After any reset the modulator starts each carrier's
first burst with ``plan_start`` set, since every carrier drops its symbols
until such a burst arrives. The plan is kept over ``rst_mod_n`` and emptied
by ``rst_core_n`` and ``rst_ncr_n``; the host writes the plan again after
those.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A plan entry appended while the scheduler reads the plan memory
     - The write goes first and the scheduler's read follows in the next
       cycle. An entry appended to an empty plan becomes the head and is
       armed once its carrier has no armed entry.
   * - A plan entry appended while the plan holds 256 entries
     - The decoder waits until the scheduler has taken the head, so the
       configuration FIFO fills and the stream stalls. No entry is lost.
   * - Two plan entries of one carrier
     - The second waits at the head of the plan until the first has been
       released or skipped, and so do the entries behind it. Entries must
       therefore be appended in start-time order.
   * - A plan entry whose carrier is still in a burst at its release
     - The entry is skipped, and its carrier drops that burst's symbols.
   * - A plan entry found 6 or more NCR ticks past its start when armed
     - The entry is skipped, and its carrier drops that burst's symbols.
   * - Many skipped or starved bursts of one carrier before their symbols
       arrive
     - The carrier counts up to 511 bursts that it owes and drops each
       one's symbols as they arrive. A modulator stays well below that
       count if it never writes a plan entry for a carrier while 256 of
       that carrier's entries wait for their first symbols to be sent.
   * - ``rst_mod_n`` falling in the cycles just before a release or a skip
       reaches a carrier
     - The operation still acts, and its entry is given up as an armed one
       is. The carrier's stale count is 0 after the reset, and its next
       entry, armed in the cycle of that release or later, is kept. The
       modulator resumes as after any modulator reset (the specification,
       Resets and errors).
   * - ``rst_mod_n`` falling in the cycle in which an entry is armed whose
       slot starts just after the scheduler sees the reset
     - The entry is kept. It is released in its slot, or skipped if its
       carrier is busy, the group's reset operation follows a cycle later,
       and a skip of the carrier again behind it, so the carrier drops the
       symbols that the modulator sends again for the entry and its later
       bursts read their own.
   * - Coefficient writes while carriers run
     - Bus writes land only in the four cycles of a slot in which the
       resampler does not read, so they never stall the datapath. A word
       written while a carrier runs is used from its next read on, so a
       running burst can see old and new words in one frame. Load
       coefficients while the carriers that use them are idle.
   * - A range-rate, RF frequency or nominal step update during a burst
     - The predictor sends all 16 carriers' new ``NCO_FREQ`` and ``STEP``.
       Each carrier takes them in the frame cycles that the specification
       gives (Range-rate predictor), and its time accumulator and NCO phase
       run on without a jump.
   * - A new predictor input while an update is sent
     - The update restarts at carrier 0 after the bus write in progress, so
       the last value written always wins.
   * - A host write to ``NCO_FREQ`` or ``STEP`` and a predictor update
     - The predictor has the bus; the decoder waits. The host's value
       lasts until the predictor's next update.
   * - A broadcast write
     - Written to the four groups in four bus cycles; a write that follows
       it waits.
   * - A write to address 0x0001 while carriers run
     - ``OUT_SHIFT`` and ``IQ_SWAP`` change together from one composite
       sample on. Which sample it is depends on the configuration path's
       crossing. The specification (I and Q exchange) bounds it to a window
       of about 7 samples that opens a few cycles after the write's data
       beat, and a sample in the window may have either setting.
   * - Symbol beats between the beats of a configuration packet
     - Taken as symbols, in stream order; the packet continues with its next
       configuration beat.
   * - A symbol for a carrier that is idle
     - Kept at the head if it has ``first`` set and no stale burst is
       counted, otherwise dropped (one symbol a frame).
