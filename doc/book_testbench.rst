=======================================
Book Path Testbench
=======================================

1. Design
=========

The book path testbench runs ``book_path`` at its book-domain ports under a
Verilator C++ harness (``tb/book``). It reads a feed case and its expected
file (Book Reference Model and Feed Cases, sections 2 and 3), turns each case
line into receive words, register writes and memory faults, and checks every
frame that the publisher writes on port C. One process runs a list of cases,
each on a fresh model, and ends with the line ``N passed, M failed``.

The harness owns four models around the design, each clocked by the book
clock at exactly 12 ns.

.. table:: Models around the book path

   ====================  =====================================================
   Model                 Behaviour
   ====================  =====================================================
   feed receive words    the MAC and receive FIFO of ports A and B, one word a
                         book cycle at most (specification section 7.2)
   host                  register writes and reads on the book path register
                         bus, one at a time, each waiting for ``reg_ack``
   order table           request port of specification section 7.4, 2^20
                         words of 64 bits, read latency 6 book cycles
   page store            the same port, 2^21 words of 32 bits
   port C transmitter    2,048-word transmit FIFO drained at 1 Gb/s
   ====================  =====================================================

A small wrapper, ``tb_book_top.sv``, instantiates ``book_path`` and taps the
slots of every engine by hierarchical reference, so the harness sees each
book between messages.

2. Stimulus
===========

2.1 Receive Words
-----------------

A frame is driven at exactly the time of its case line. Data byte *i* is
complete at the pins at ``t + 8 (9 + i)`` ns. The MAC holds four bytes in its
FCS delay line, so the word of bytes *2k* and *2k + 1* reaches the book path
``RX_DELAY`` after byte *2k + 5* is complete, and the status word follows the
last FCS byte by two byte times plus ``RX_DELAY``. The FCS is removed and the
status word carries FCS good (bit 0) and RX_ER seen (bit 1), exactly as the
hand-off MAC writes them. A frame with RX_ER gets one error marker (kind 3)
a byte time ahead of the first word that holds a byte with RX_ER, or ahead
of word 0 after RX_ER on a preamble byte or the SFD (specification sections
4.1 and 7.2).

Link, clock and reset lines act on the receive words as listed below. The
book path has no link input, so a link loss is seen only through the frame
that it cuts.

.. table:: Feed events at the book path ports

   ================  ==========================================================
   Case line         Effect
   ================  ==========================================================
   ``LINK f 0``      the frame in progress ends at once with a bad FCS, later
                     frames are dropped until ``LINK f 1``
   ``CLOCK f 0``     the frame in progress stops, after ``CLOCK_LOSS_NS`` the
                     receive FIFO is emptied and ``rx_reset_active`` is held
                     until the clock runs again
   ``CLOCK f 1``     a stop shorter than ``CLOCK_LOSS_NS`` ends the cut frame
                     with a bad FCS
   ``RESET A|B``     receive FIFO emptied, ``rx_reset_active`` for 740 ns, a
                     frame the book side had started is closed with the
                     reset-cut status word (bit 3)
   ``RESET BOOK``    ``rst`` for 640 ns, every FIFO and queue emptied
   ================  ==========================================================

2.2 Host Commands
-----------------

After every book reset the harness writes the configuration below, then waits
until the handle manager has written every order-table word once. The case
clock is held for the reset and the clear, so a case continues after a book
reset as if the clear took no time, and no feed data reaches the design
during the clear, where the design would drop it before the arbiter
(specification section 5.4).

The whole clear takes 6.29 ms, far longer than most cases. Once the first
pair of words is written, the harness therefore moves the handle manager's
clear counter to the last 64 words and writes the word that the clear left at
address 0 into every skipped word of its order-table model. The counter is
read back after the move, and a case fails when it did not move. The option
``--full-clear`` keeps the whole clear, and the short run takes
``basic_mixed`` once more with it. A shortened case publishes fewer frames
around the clear, so it counts fewer checks (521 against 539 in
``basic_mixed``).

.. table:: Configuration written after a reset

   ==================  =========================================
   Register            Value
   ==================  =========================================
   BOOK_CONTROL        1
   GAP_TIMEOUT         ``GAP_TIMEOUT_NS`` / 12, 583 by default
   PUB_MAC_HI/LO       01-00-5E-02-03-04
   PUB_PORTS           40100, 40200
   CARD_IP             10.0.0.99
   CARD_MAC_HI/LO      02-00-00-00-00-63
   PUB_GROUP           239.2.3.4
   FEED_x_GROUP/PORT   the last ``GROUP`` lines of the case
   ==================  =========================================

The registers are written in the order of the table. PUB_GROUP follows the
other publisher registers, because port C sends no book frame while it holds
0.0.0.0 and starts as soon as it holds an address.

Case lines that are host commands become register writes in the order of the
case. ``SUB``, ``BASE``, ``BEGIN`` and ``END`` map directly to SUBSCRIBE,
LADDER_BASE and RECOVERY_CMD, ``END`` writing RECOVERY_N first. ``SNAPSEQ``
and ``SNAP`` are sent to the engine that the testbench's copy of the
subscription table gives for the instrument. ``ACCEPT`` writes BOOK_CONTROL
with bit 0 from the line and the other bits as last written. ``ECC`` marks
the stored word of the handle, so that its next read returns ``rsp_single``
with corrected data or ``rsp_double`` with two bits flipped. Any write clears
the mark.

2.3 Memories
------------

Both memories power up with pseudo-random contents (``--seed``), because the
SRAMs are not cleared by the board. Responses return on the lane of their
request, in request order. ``--stall P`` takes ``req_ready`` of both lanes
low together in a cycle with probability *P*, as the controller does when its
queue is full. A read of an order-table word that was never written
returns ``rsp_double`` and is counted as a failure.

2.4 Port C
----------

The transmitter starts a frame when eight words or the end word are queued
and the previous frame and its 12-byte gap are over, and then takes one word
every 16 ns. A word that is not queued when the line needs it is reported as
an underrun. The first preamble byte leaves the pins ``TX_DELAY`` after the
start.

3. Checks
=========

Every published frame and every settled book is checked as listed below.
A frame matches a model state when status, session, feed and instrument
sequence numbers and all twenty levels are equal. An engine of a recovery set
may publish status 3 where the model already shows 0 or 1 after its END
line, because the hardware drains the replay later (Book Reference Model and
Feed Cases, section 3.2).

.. table:: Checks per case

   ==========================  ================================================
   Check                       Rule
   ==========================  ================================================
   frame headers               278 bytes, destination IPv4 never 0.0.0.0,
                               addresses and ports from the registers written
                               at the frame start or 240 ns before it,
                               EtherType 0x0800, IPv4 0x45, length
                               264, DF set, TTL 1, protocol 17, header
                               checksum, identification and frame_count up by
                               one, UDP length 244 and checksum 0
   frame instrument            the SUBSCRIBE value of the frame's engine
   frame book                  a model state of that engine, at or after the
                               state of its previous frame
   arrival_time                70 to 150 ns after the last byte of a copy of
                               the applied message that may pass by the rule
                               below (APPLY and REPLAY states)
   publish_time                at most 3 µs before the first word and never
                               after it
   slot probe                  each settled book that differs from the last
                               one is the next model book or a later one
   last frame                  equal to the FINAL state, or the engine never
                               published and FINAL is the reset state
   slots at the end            equal to the FINAL book
   ENGINE_STATUS               read after traffic stops, equal to FINAL
   order table                 no read of a word never written
   port C                      no underrun, no aborted frame
   drain                       the case ends within 3 ms of case time after
                               its last line
   design messages             no ``ERROR`` line printed by the RTL
   ==========================  ================================================

The arrival time of a record is taken when the parser releases it, 102 to 112
ns after its last byte at the feed pins in every short case (``make -C tb/book
short`` on the RTL of 55b98bb). The copy that passes follows the
specification, section 4.2. The arbiter stamps held copies in units of 384 ns,
passes the committed copy with the earlier stamp, feed A on equal stamps, and
passes a copy that arrives at ``E`` at once while the other waits uncommitted.
The harness does not follow ``E``, so it takes the first copy whose header,
CRC and frame allow it to pass, and lets a later copy pass too when it arrived
less than 396 ns (a stamp unit and a book cycle) after the first, or before
the first copy's frame ended with a good FCS. A copy cut by a loss within 232
ns of its last byte, one in a frame that starts within 1.5 µs of a receive
reset or a restarted clock, and one within 1 µs of an ``ACCEPT`` line may
always pass and never count as the first. The check is made for every case, so
a frame that shows a later copy's time after both were committed fails
(``first_copy_arrival``).

A book is settled when its engine's ``boundary`` is set, no operation is in
its three stages, no refill is awaited and no copy is rotating the slots. A
settled book of a refill that finished while the next message was already in
the engine is not seen. The number of model books skipped this way is printed
for every case.

4. Measurements
===============

4.1 Latency and Lag
-------------------

The lag of a message is the time from the last byte at the feed pins of its
first usable copy to the first preamble byte of the first frame on port C
whose state includes it. A copy is usable when its CRC, its frame's FCS and
its receive-error flag are good, and the model's release time is taken if it
is earlier, so a message held behind a gap counts its hold. The
latency of an isolated message is its lag when nothing else is in flight. The
limits are 1 µs for an isolated message and 40 µs for every message of every
case. Messages applied by a replay are not measured, because they wait in the
ring for the host by design.

Both figures are taken at the book path ports and moved to the pins with the
MAC delays of the hand-off RTL, which ``mac_offset.sv`` measures with the
ECP5 primitive models. The measured delays are listed below.

.. table:: MAC delays added at the book path ports

   =========  ==================================================  ==========
   Name       Path                                                Delay
   =========  ==================================================  ==========
   RX_DELAY   byte *2k + 5* complete at the pins to word *k* at    98 to 106
              the book path, receive clock 100 ppm slow            ns, 106 used
   TX_DELAY   eighth word written to the first TX_EN at the pins  74 ns
   =========  ==================================================  ==========

The four-byte FCS delay line adds a further 32 ns before ``RX_DELAY`` starts,
so a message's last byte reaches the book path about 138 ns after the pins.

4.2 Cases
---------

The worst lag of every case is checked against 40 µs, and a case over it
fails. It is printed with the feed sequence number of the message that set
it (``measure`` lines), appended to the ``--report`` file and listed by the
``short`` target, worst first, as ``lag`` lines. A case in which no applied
message was published, or an applied message has no copy in the case file,
fails too.

The measurement cases are written by ``tb/book/gen_load.py`` into
``tests/cases/book`` with their expected files. A case whose name starts with
``latency`` is also held to 1 µs for every message. The measurement cases and
the feed cases that load one engine hardest are listed below.

.. table:: Load and latency cases

   ====================  ===================================================  =========
   Case                  Traffic                                              Limit
   ====================  ===================================================  =========
   latency_isolated      adds, modifies at the same and a new price,          1 µs each
                         executes and deletes on three instruments, one a
                         frame, 20 µs apart
   load_ten              both feeds at line rate, 12 frames of 91 executes    40 µs
                         of one lot over ten instruments
   load_one              the same on one instrument                           40 µs
   sparse_sweep          levels 16 ticks apart swept at line rate             40 µs
   burst_one             three line-rate frames on one instrument             40 µs
   deep_sweep_gap        sparse sweep through a 7.0 µs hold, nine other       40 µs
                         engines dirty
   deep_modify_gap       deep-to-deep modifies through a 7.0 µs hold          40 µs
   deep_level_burst      600 deletes and executes on one deep level           40 µs
   overflow_both_ends    overflow store filled beside nine loaded engines     40 µs
   long_sparse_sweep     1,500 levels a side swept at line rate               40 µs
   long_burst_one        500 line-rate frames on one instrument               40 µs
   load_deep_modify      the book of ``rate_modify_queue`` (section 4.3) on    40 µs
                         engine 0, then 25 back-to-back frames of 60 such
                         modifies on both feeds at line rate, feed B 2 µs
                         behind, GAPS_LOST 0
   load_deep_modify_50   the same with 50 frames (610 µs of feed)             40 µs
   ====================  ===================================================  =========

The two ``load_deep_modify`` cases are rate cases of section 4.3 and live in
``tests/cases/rate``.

4.3 Rates
---------

A rate case times a run of messages that the book path serves as fast as it
can. A packet lost on both feeds holds the next packet behind a gap, the gap
is lost when feed B sends above it, and the packet's records wait for its FCS
and then leave the gap buffer together. The harness takes as each message's
order-table write the first write of its handle after the message's first
copy reached the pins. A run's figure is the number of book cycles from the
write of its first message to the write of its last, divided by the number of
messages between them. The first records of a full packet (eight modifies
or ten executes) reach the hold limit before the FCS arrives and pass one by
one at the line rate (specification section 4.2, rule 7), so every run
starts at the 21st message of its packet.

A case names its run and settings in comment lines, which the book model
skips. They are listed below. A run over its bound fails the case, and so
does a run whose first or last message is not in the case or shares its
handle with an earlier message of its packet. Each figure is printed in a
``rate`` line and listed by ``short``.

.. table:: Bench lines of a case

   ==============================  ============================================
   Line                            Effect
   ==============================  ============================================
   ``# PAGE_STORE_LATENCY n``      the page store answers a read *n* book cycles
                                   after the request, the order table keeps
                                   ``--sram-latency``
   ``# RATE kind first last b``    the run of feed sequence numbers *first* to
                                   *last* takes at most *b* book cycles a
                                   message
   ``# GAPS_LOST n``               GAPS_LOST, read after traffic, equals *n*
   ==============================  ============================================

``tools/gen_cases --rate`` writes the rate cases into ``tests/cases/rate``
with their expected files (``make -C cmodel rate-cases``), and
``check-cases`` regenerates them. In every case below the page store answers
4 book cycles after a request, instrument 101 sits on engine 1 and engine 0
carries instrument 100 without traffic. The bounds are 1.5 times the line
rate of specification section 9.1, 11.4 cycles a modify and 7.5 cycles a
16-byte message.

.. table:: Rate cases

   ====================  ================================================  ========  =====
   Case                  Book and run                                      Run       Bound
   ====================  ================================================  ========  =====
   rate_modify_queue     ten bids one tick apart, then two bid levels 20   40        11.4
                         and 25 ticks below the mid with 50 orders of ten  modifies
                         lots each, both in the page cache's queue, and
                         60 modifies that each move one order to the
                         other level
   rate_modify_ladder    the same with six levels of one order between     40        11.4
                         the slots and the two levels, which are then in   modifies
                         the ladder
   rate_execute_queue    the book of ``rate_modify_queue`` and 88          68        7.5
                         executes of one lot on its better deep level      executes
   rate_execute_ladder   the same on the book of ``rate_modify_ladder``    68        7.5
                                                                           executes
   rate_sweep_dense      90 bid levels of one order one tick apart, then   68        7.5
                         88 deletes of the best level                      deletes
   rate_sweep_page       the same 16 ticks apart, one level a page         68        7.5
                                                                           deletes
   rate_sweep_sparse     62 bid levels 512 ticks apart, 60 deletes of the  40        7.5
                         best level, one level a group                     deletes
   rate_sweep_long       380 bid levels of one order one tick apart, then  300       7.5
                         360 deletes of the best level in packets of 60    deletes
                         that alternate between the feeds
   rate_sweep_long_256   the same with 126 levels 256 ticks apart and 120  60        7.5
                         deletes                                           deletes
   ====================  ================================================  ========  =====

A gap holds at most one frame of one feed, because the hold limit of 9.61
µs is shorter than the 12.3 µs of a full frame, so the cases above time at
most 68 messages. ``rate_sweep_long`` sends its run as packets of 60
deletes, 8.3 µs on the wire, that alternate between the feeds with feed B 4
µs behind, each packet lost on the other feed. Every packet ends before its
first record reaches the hold limit and is released whole at its FCS, and
the two feeds together deliver about twice the line rate. The path therefore
stays backlogged, and the timed 300 deletes span about twelve frames of the
publisher, each of which holds the engine for its copy. The first packet
passes as it arrives and is not timed.

The figures measured with the RTL at 55b98bb are listed below (each case run
alone by the harness at 1451f78). Every run over its bound fails its case.

.. table:: Rate figures at 55b98bb

   ====================  ==========  =====  ======
   Case                  Cycles a    Bound  Result
                         message
   ====================  ==========  =====  ======
   rate_modify_queue     20.59       11.4   fails
   rate_modify_ladder    9.00        11.4   passes
   rate_execute_queue    8.76        7.5    fails
   rate_execute_ladder   8.07        7.5    fails
   rate_sweep_dense      8.09        7.5    fails
   rate_sweep_page       8.09        7.5    fails
   rate_sweep_sparse     8.00        7.5    fails
   ====================  ==========  =====  ======

At the same commit ``load_deep_modify`` reaches a worst lag of 99.93 µs at
feed sequence 1,609, its last modify, and ``load_deep_modify_50`` loses gaps
that both feeds delivered, so its books turn suspect and engine 0 ends
stale.

The figures with the RTL at 5e1c8f4, whose arbiter passes held records 4
cycles apart, are listed below, from ``make book`` and ``make book-misses``
with the cases of 524371c.

.. table:: Rate figures at 5e1c8f4

   ====================  ==========  =====  ======
   Case                  Cycles a    Bound  Result
                         message
   ====================  ==========  =====  ======
   rate_modify_queue     8.00        11.4   passes
   rate_modify_ladder    9.00        11.4   passes
   rate_execute_queue    4.16        7.5    passes
   rate_execute_ladder   4.30        7.5    passes
   rate_sweep_dense      6.78        7.5    passes
   rate_sweep_page       6.78        7.5    passes
   rate_sweep_sparse     7.62        7.5    fails
   rate_sweep_long       7.83        7.5    fails
   ====================  ==========  =====  ======

``rate_sweep_long`` fails for the publisher's copy, which holds the engine
21 cycles a frame and gives 7.81 cycles a delete by specification section
9.1. On a scratch copy of the RTL in which the engine never grants a copy,
the same case runs at 6.99 cycles, and its other 624 checks pass in both
runs. The short sweeps span about two frames of the publisher and pass.

The engine at ed69953 makes its refill request from the select stage, so a
dense sweep takes 6 cycles a delete instead of 7 (specification section
10.4.6). The figures of the sweeps are listed below, from ``make book`` with
the RTL of ed69953 and from the same cases on the RTL of 92ad29f. The other rate cases
give the same figures at both commits: modifies 8.00 cycles in the queue
and 8.97 in the ladder, executes 4.16 and 4.39.

.. table:: Sweep figures before and after the 6-cycle refill loop

   ====================  ==========  ==========  =====  ======
   Case                  92ad29f     ed69953     Bound  Result
   ====================  ==========  ==========  =====  ======
   rate_sweep_dense      6.82        5.88        7.5    passes
   rate_sweep_page       6.82        5.88        7.5    passes
   rate_sweep_sparse     6.82        6.85        7.5    passes
   rate_sweep_long       7.81        6.68        7.5    passes
   rate_sweep_long_256   7.58        6.61        7.5    passes
   ====================  ==========  ==========  =====  ======

The sparse sweep is held to the page cache's 7-cycle top-up once the
queue's lead is used up, and two of its deletes wait 12 cycles where a
refill meets a landing queue head, so it is 0.03 cycles slower. ``rate_sweep_long``
now runs in ``short`` and no rate case is a known miss. ``rate_sweep_long_256``
was added at the same time, because its top-ups take a group step at every
other level. It failed at 92ad29f and was never a listed miss. A long sweep
of levels 512 ticks apart cannot be written, because the window holds at
most 64 such levels a side, which ``rate_sweep_sparse`` already sweeps.

5. Runs
=======

The make targets of ``tb/book`` are listed below. Every target that runs
cases ends with the summary line and fails on any failure, on a missing
summary, on a non-zero exit or on a time-out.

.. table:: Make targets

   ==============  ==========================================================
   Target          Content
   ==============  ==========================================================
   short           every case of ``tests/cases/feed``, ``tests/cases/book`` and
                   ``tests/cases/rate`` but the known misses in three
                   processes, ``engines11`` and the ``*_e11`` cases on the
                   eleven-engine model, about five minutes
   misses          the rate cases that miss the floor (``RATE_MISSED``, at
                   present none), run outside CI as ``make
                   book-misses``. With no case listed it prints a note and
                   runs nothing. A listed case without a passed check of its
                   own fails it.
   long            the long cases of ``make -C cmodel long-cases``
   load-cases      rewrites the measurement cases with the reference model
   offsets         the MAC delay measurement of section 4.1 (Icarus)
   planted         a copy of the RTL in which a level is removed at a count
                   of two, which must fail on ``basic_mixed``
   selftest        broken inputs (no expected file, an unknown case line, a
                   short expected line, a case for another engine count, a
                   rate bound of 2 cycles a modify, a run whose last message
                   is not in the case, a ``RATE`` line without its bound, a
                   GAPS_LOST of 0 asked of a case that loses gaps), each of
                   which must stop the harness with a failure
   ==============  ==========================================================

Each case spends about 6.3 ms of simulated time, most of a run's wall time, on
the order-table clear that follows the reset.

At f780542 ``make book`` passed every case, 20,942 checks with none failed,
in 790 s on the shared build machine at a load of about 13. The worst lag
was 36.98 us with eleven engines (``load_fcs_wait_e11``) and 34.51 us with
ten (``hold_late_fill``), and the worst latency in ``latency_isolated`` was
0.654 us. At f44202c the same target failed ``clear_deep_reads``, whose
replayed frame carried an arrival time of 0, and at a load of 14 to 16 each
of its three shards was stopped by the 600 s time-out after six or seven of
its eleven cases.

6. Limits
=========

The testbench drives the book path, not the pins. The RGMII cells, the
receive FIFO crossing, the QSPI port and the SRAM controllers are replaced by
the models of section 2, so drifting PHY clocks, QSPI timing and SRAM I/O
timing are not exercised here. The status and sequence numbers of an engine
are seen only in published frames, because the slot probe reads the engine
alone. A link loss that cuts no frame has no effect at these ports.

7. Spill Manager Unit Cases
===========================

The spill manager unit testbench (``tb/unit/spill``) runs ``spill_manager``
with ten ``book_engine`` instances and a page-store model of the port of
specification section 7.4. The model queues 16 requests, answers reads in
order after 8 book cycles and, like the controller, leaves a deselect cycle
at every turn of the data bus. A case can lengthen the read latency to hold a
landing entry open. The model counts a read of a word that was never written,
or that belongs to a ladder of an engine cleared since its last write, as a
failure.

Each case below works on the ask side of one engine, with ten asks above its
deep levels. After the case the testbench compares both sides of the engine
with its own reference book, then removes the side order by order, so that
every deep level comes up through a refill and is compared in the slots. Most
cases also check at the manager's ports that their condition was reached (for
example, that a request reached the manager while the words of its level were
still in flight) and report ``not reached`` when it was not. A case that
fails ends with a clear of its engine, so the next case starts from an empty
book. The rules are those of specification section 10.4.5 and the rates those
of section 10.4.6.

.. table:: Spill manager unit cases

   ================================  =====  ====================================================
   Case                              Rule   Check
   ================================  =====  ====================================================
   tick_back_to_back                 4, 12  two executes of a ladder level of two orders, a
                                            level emptied, created again and updated, and two
                                            changes whose first alone would go negative, each
                                            sent before the previous one's words return and
                                            merged into its transaction (review finding 27)
   page_moves                        5      three moves between ticks of one page, one emptying
                                            and creating, one keeping both levels, sent back to
                                            back (review finding 27)
   landing_deep_operation            2      an update and a removal of queue entries whose
                                            words are still landing
   landing_pushed_out                2, 3   a new level that would push a landing entry out of
                                            a full queue waits for the landing, and the entry
                                            is then demoted
   spill_demote                      3      a spill into a full queue demotes the worst entry,
                                            and an update of that level sent at once finds it
                                            in the ladder
   refill_landing_head               6, 7   the fifth refill in a row waits for its landing
                                            head and is answered with it
   refill_behind_emptying_operation  6, 7   a refill with an empty queue waits while the
                                            removal of the only ladder level is in flight and
                                            is answered with ``refill_empty``
   refill_behind_deep_operation      6, 7   the same with an update that keeps the level,
                                            answered with the updated level
   head_search_removal               10     the next ladder level is removed at offsets of -20
                                            to 20 cycles from a queue removal whose top-up
                                            takes the head and starts a search, and the
                                            manager must see every offset of 3 to 20 cycles
   head_search_new_level             10     a level better than the next head is added at the
                                            same offsets
   head_search_head_removal          10     the head's own level is removed at the same
                                            offsets, and the top-up must take the next level
                                            (review finding 31)
   transactions_full                 4      twelve read-modify-writes on distinct ticks with
                                            the read latency raised fill the eight
                                            transactions, and the requests behind them wait
                                            (review finding 36)
   deep_errors                       12     negative quantity, orders gone with quantity
                                            left, change of a missing ladder or queue level,
                                            new level without an order and a count past
                                            65,535, each one ``deep_error`` pulse with the
                                            book unchanged, and a legal level of zero
                                            quantity with orders, no pulse (review finding
                                            38)
   clear_open_transactions           13     a clear with two read-modify-writes and four
                                            landing reads open and a refill waiting gives no
                                            refill answer, error or stale pulse, and the same
                                            ticks are built again and changed (review finding
                                            37)
   rate_sweep                        rates  2,000 asks 16 ticks apart removed one every 11.27
                                            cycles, every refill in order, lag under 12 cycles
   rate_modifies_create_empty        rates  1,000 modifies one every 17.0 cycles, a little
                                            faster than the modify line rate, each
                                            emptying a ladder level and creating another, lag
                                            under 17 cycles, at most four page-store accesses
                                            a message, bank occupancy printed (review finding 7)
   rate_modifies_both_stay           rates  the same with both levels kept, at most eight
                                            accesses a message
   ================================  =====  ====================================================

Every refill answer must match a request of its engine and side, and at most
16 ladder words may be read and not yet answered, the eight transactions of
specification section 10.4.4. ``make -C tb/unit/spill sim`` ends with the line
``N passed, M failed`` and passes only with no failure. The simulation option
``+trace`` prints the page-store accesses, requests and refills of every case.

8. Page Cache Unit Testbench
============================

8.1 Design
----------

The page cache unit testbench (``tb/unit/cache``) runs one ``page_cache`` on
its own, written from specification sections 4.5, 7.6, 9.1, 10.4 and 10.6
without the RTL. The cache sits between three models of the testbench, listed
below, and one process runs every case in turn. Each case starts from a clear
with both bases 16,384 ticks below the reference price 1,000,000, so every
window spans that price.

.. table:: Models around the page cache

   ===========  ===============================================================
   Model        Behaviour
   ===========  ===============================================================
   engine       the channel of specification section 7.6, driven as
                ``book_engine`` drives it: an operation is taken every three
                cycles and its item appears three cycles later, the channel
                holds two items, no operation is taken while a refill is
                awaited and the next one is taken in the cycle after the
                answer. Ten slots per side turn level operations into spills,
                deep operations and refill requests.
   page store   the spill and refill manager and the SRAM as one cache sees
                them: ``store_ready`` is a register set from the previous
                cycle's ``store_valid`` and never high two cycles running,
                reads are answered in request order, ``answer_valid`` coming
                2 to 80 cycles after the cycle of the handshake as the case
                sets, and a case can add random stalls, stall bursts
                and a parity error on the next read of a chosen tick
   reference    per side an ordered map of the levels below the slots, the
                window of the base latched at the clear, the limit of 64
                levels outside it, the refusals of rule 12, and every value
                that a level inside the window has held since its last write
   ===========  ===============================================================

The paired form of the cache, which serves two adjacent engines, is built
and run beside the single form. Each engine then has its own engine model,
reference, clear and base, the page store keeps four books named {engine,
side}, and at most eight reads may be in flight for the pair. Every case
runs on engine 0 and then on engine 1, followed by the pair cases of section
8.3.

The page-store words power up with noise, because the SRAM is never cleared,
and a read issued before a clear or reset is answered with noise, so a cache
that uses such an answer writes or refills a value that no level ever had.
A parity error is signalled with the stored data, so a landing fill with an
error still refills the right level.

8.2 Checks
----------

The checks below run in every case. A case ends when nothing has moved for
120 cycles, and a cache that never drains fails the case after 4,000,000
cycles.

.. table:: Checks of the page cache unit testbench

   =====================  =====================================================
   Check                  Rule
   =====================  =====================================================
   refill answer          answers a waiting request of its side, one cycle
                          long, and equals the best level below the slots or
                          ``refill_empty`` when there is none
   ``deep_error``         one pulse per refused change (rule 12) and per
                          parity error, within 1,000 cycles after the cache
                          took the change, and none left over at the end of
                          the case
   ``stale``              one pulse per new out-of-window level past 64 (rule
                          14), within 400 cycles after the cache took it, and
                          none left over at the end of the case
   page-store write       carries a value that its level held since the
                          previous write of its tick, never an order count of
                          zero
   page-store read        of a tick written since the last clear or reset, and
                          never the second read of a tick without a write of it
                          between, except once after a refusal or parity error
   request port           a request is held unchanged until it is taken, and at
                          most eight reads are in flight (section 10.4.4)
   words at the end       every level inside the window below the best four of
                          its side has its quantity and count in the page store
   drain at the end       refill requests on each side until ``refill_empty``,
                          every answer compared
   reset                  every valid output low from the second cycle after
                          ``rst`` rises (section 10.4.7)
   read tag               entry (bits 2:0) held by no other read in flight,
                          clear count (bits 4:3) that of its engine, advanced
                          by one at each clear of that engine only
   paired refill answer   to one engine a cycle
   =====================  =====================================================

The cache queues two requests of its own, so up to two requests taken after a
clear, before any request of an item taken after it and within eight cycles
plus any stall, may belong to the book before the clear. They are checked
against that book. Writes that repeat the request just before them are
counted and printed, not failed.

8.3 Cases
---------

The cases are listed below with the rules of specification section 10.4.5
that they cover. A case named ``tc_cache_*`` is a counterexample of the page
cache model. Cases that check a collision also check that it was reached, for
example that a second change was taken before the words of the first one
returned, and fail with ``not reached`` otherwise. Every stream of the rate
cases also has a ``_rate_18`` case (section 8.4).

.. table:: Page cache unit cases

   ====================================  ======  ==================================================
   Case                                  Rules   Content
   ====================================  ======  ==================================================
   queue_basic                           1, 2,   levels below the slots on both sides, better levels
                                         6       that spill, updates of queue entries, removals of
                                                 the top
   ladder_basic                          1, 4,   300 levels per side over many pages and groups,
                                         5, 8,   200 updates, the base input changed without a
                                         10, 13  clear
   random_narrow                         all     3,000 random messages on both sides, a few levels
                                                 outside the window, read latency 12
   random_wide                           all     the same over 6,000 ranks with read latency 6 to
                                                 30 and 30 % stalls
   random_mixed                          all     twelve rounds of 200 to 900 random messages, a
                                                 sixth outside the window, read latency 6 to 80,
                                                 40 % stalls, each round cut by a clear with a new
                                                 base
   tick_back_to_back                     4, 5,   both orders of a ladder level, a level emptied,
                                         12      created and updated, and two changes of which only
                                                 the sum is legal, each taken before the previous
                                                 one's words return (review finding 27)
   page_moves                            5       moves between ticks of one page, emptying and
                                                 creating (review finding 27)
   landing_deep_operation                2, 9    an update and a removal of entries whose words are
                                                 still landing
   landing_pushed_out                    2, 3    an insert that would push a landing entry out
                                                 waits, and the entry is then demoted
   spill_demote                          3       a spill into a full queue demotes its worst entry,
                                                 and an update sent at once finds it in the ladder
   refill_landing_head                   6, 9    the fifth refill in a row waits for its landing
                                                 head
   refill_behind_emptying_operation      6       a refill with an empty queue waits for the removal
                                                 of the only ladder level and is answered empty
   refill_behind_deep_operation          6       the same with an update, answered with the level
   head_search_removal                   10      the next ladder level removed -20 to 20 cycles
                                                 from a top-up that takes the head
   head_search_new_level                 10      a level better than the next head added at the
                                                 same offsets (review finding 41)
   head_search_head_removal              10      the head's own level removed at the same offsets
                                                 (review finding 31)
   transactions_full                     4       twelve read-modify-writes with latency 60 fill
                                                 the eight transactions, and the rest wait
   deep_errors                           12      each refusal of rule 12 alone, a spill of a held
                                                 price, a count past 65,535, and a legal level of
                                                 zero quantity with orders
   d4_execute_during_topup               8       an execute of 100 at the fifth level P, then a
                                                 refill whose top-up must wait for P's write
                                                 (review finding D4)
   clear_reads_outstanding               13      a clear with two read-modify-writes and landing
                                                 reads in flight and a refill waiting, then the
                                                 same ticks built and changed (review finding D4)
   overflow_both_ends                    7, 14   63 bids outside the window at both ends and a
                                                 64th spilled into the full queue, then a new one
                                                 at either end and a spilled one, each dropped with
                                                 a stale pulse (review finding D2)
   drift_sweep_ask, drift_sweep_bid      1, 7,   56 levels past the window's best end, then the
                                         8       whole side swept (review finding D5)
   store_beside_ladder                   11      store operations on the bid side beside ladder
                                                 work and refills on the ask side
   store_backpressure                    all     2,000 random messages with 70 % stalls and stall
                                                 bursts of 300 cycles
   parity_errors                         12      a completion and a landing fill with a parity
                                                 error
   landing_two_sides                     9       landing fills of both sides in flight together
   clear_during_search                   13      a clear 0 to 15 cycles after the removal that
                                                 starts a head search (review finding 32)
   reset_mid_traffic                     13      a reset with reads and items in flight, an item
                                                 offered in the first cycle after it
   window_edges                          1, 7,   the bid window ending at price 4,294,967,295 and
                                         14      the ask window starting at price 1, levels outside
                                                 them on the worse side only
   large_quantities                      4, 12   levels near 4,294,967,295 and changes of up to
                                                 2,147,483,647 either way, merged
   sweep_both_sides                      8, 9    the bid and ask tops removed in turn at the line
                                                 rate
   tc_cache_topup_store_past_open_head   8       a refill while the ladder head's tick is open
                                                 must not bring a store level from below the window
                                                 into the queue
   tc_cache_topup_store_past_search      8       the same while the head search after the head's
                                                 removal runs, 24 offsets
   tc_cache_refill_empty_with_demote     3, 6    refills empty the queue while a demote waits for a
                                                 stalled page store, and none may answer empty
   tc_cache_topup_open_tick              6, 8    the ladder's only level emptied by a
                                                 read-modify-write while refills empty the queue,
                                                 the last refill answered empty
   tc_cache_landing_read_again           2       a removal of a landing level, no second read of
                                                 its tick
   tc_cache_merge_into_open_tick         4       a level emptied and created again before the
                                                 answer, one read and one write
   tc_cache_clear_with_reads_out         13      the same cut by a clear, nothing written after it
   tc_cache_clear_during_search          10, 13  a demote into the empty ladder, its level emptied
                                                 and a clear 0 to 12 cycles later
   tc_cache_refill_in_queue_write        6, 8,   a second refill in each cycle of a top-up from the
                                         17      store, 13 offsets
   tc_cache_refill_during_store_take     6, 17   a third refill in each cycle around a store take,
                                                 13 offsets
   sweep_sparse_line, sweep_sparse_rate  rates   2,000 asks 16 ticks apart removed from the top
   sweep_spacing_48, _128, _256, _512    rates   asks 48 to 512 ticks apart (500 at most, the
                                                 window's fill beyond) removed from the top, and
                                                 ``sweep_spacing_512_line`` at the line rate
   sweep_dense_line, sweep_dense_rate    rates   1,000 bids one tick apart removed from the top
   burst_one_level_line,                 rates   600 deletes and executes on the 25th ask level of
   burst_one_level_rate                          700 orders (review finding D1)
   modify_keep_line, modify_keep_rate    rates   600 modifies between 40 ladder levels that keep
                                                 their orders
   modify_create_line,                   rates   600 modifies that empty a level and create or join
   modify_create_rate                            another
   queue_modify_rate                     rates   600 modifies between two levels of 50 orders 15 and
                                                 20 ranks below the best bid, both in the queue
   queue_execute_rate                    rates   600 executes of one lot on the second of them
   ====================================  ======  ==================================================

The pair cases below run only in the paired form. Their streams alternate
between the two engines, because at most one line rate reaches both.

.. table:: Page cache pair cases

   ====================================  ======  ==================================================
   Case                                  Rules   Content
   ====================================  ======  ==================================================
   pair_random                           all     4,000 random messages on both engines with the same
                                                 bases, so only the engine bit keeps their words
                                                 apart, read latency 6 to 40 and 30 % stalls
   pair_clear_engine_0,                  13      a clear of one engine while read-modify-writes and
   pair_clear_engine_1                           landing reads of both are in flight, then a new
                                                 book on the cleared engine
   pair_overflow_one                     14      the overflow store of one engine past 64 levels
                                                 beside random messages on the other, a stale pulse
                                                 on the first engine only
   pair_sweeps_line, pair_sweeps_15      rates   sweeps of both engines in turn at the line rate
                                                 and at 1.5 times it
   pair_sweep_burst_15                   rates   a sweep on one engine and a burst on one deep
                                                 level of the other at 1.5 times the line rate
   pair_modifies_15                      rates   deep-to-deep modifies on both engines at 1.5 times
                                                 the modify line rate
   pair_sweeps_dense_line,               rates   bid sweeps one tick apart on both engines in turn
   pair_sweeps_dense_15                          at the line rate and at 1.5 times it
   pair_sweeps_dense_rate,               rates   509 bids one tick apart, or 509 asks 16 ticks
   pair_sweeps_page_rate                         apart, on each engine, both tops removed in feed
                                                 order
   pair_sweep_burst_rate                 rates   the ask sweep 16 ticks apart on engine 0 beside
                                                 500 deletes and executes on one deep level of
                                                 engine 1
   pair_burst_sweep_rate                 rates   the burst on engine 0 beside the dense bid sweep
                                                 on engine 1
   pair_modifies_rate                    rates   500 modifies on each engine between 40 ladder
                                                 levels that keep their orders
   pair_clear_beside_reads_0,            13      four clears of one engine while the other has
   pair_clear_beside_reads_1                     read-modify-writes and landing reads out and a
                                                 refill waiting, the clear counts one, two, three
                                                 and zero apart, and the other engine's changed
                                                 levels written after their answers and its refill
                                                 answered after the clear
   pair_refill_buses                     --      every refill answer of 120 sweep removals carries
                                                 the same fields on both buses (specification
                                                 section 10.4.1)
   pair_refills_together,                6       refill requests of both engines -4 to 4 cycles
   pair_refills_together_sides                   apart, on the same side or opposite sides, with
                                                 both at their channel heads together at one
                                                 offset at least
   pair_store_beside_ladder_0,           11      about 50 bids outside the window of one engine
   pair_store_beside_ladder_1                    changed beside sweeps and changes of the other
                                                 engine's asks, in feed order, a request of the
                                                 ladder engine waiting 80 + 64 cycles at most
   pair_backpressure                     all     2,000 random messages on both engines with 70 %
                                                 stalls and a 300-cycle stall burst each time the
                                                 backlog falls to 200 operations, then sweeps of
                                                 both through 50 % stalls
   ====================================  ======  ==================================================

At the line rate the lag must stay under one message interval, and at 1.5
times the line rate under four intervals over the 1,200 messages of the
stream, which it exceeds if the pair serves less than 1.5 times.

In a ``pair_*_rate`` case the two streams share the line rate. The
operations of both engines are numbered in one feed order, the messages
alternate between the engines, and each operation is taken only after the one
before it, one a cycle, as fast as the engines take them. Each stream then
carries half the line, so its line rate is half the line rate, and its
multiple is its messages over its cycles, counted as in the single cases,
against half the line rate. The pair's multiple counts the messages of both
streams against the full line rate, from the first operation of either to the
last answer or request of either. Both streams and the pair must reach 1.5 at
a read latency of 12 cycles. With the page cache at 1df451a
``pair_refill_buses`` fails, because each engine's bus holds that engine's
last answer, and every other pair case passes.

8.4 Rates
---------

A ``_line`` case sends its stream at the line rate, one message every 11.27
cycles (a modify every 17.1), with a read latency of 12 to 18 cycles, and the
lag of every operation behind its due time must stay under one interval. It
also holds the page-store requests to the counts of specification section
9.2: one read per refill in a sweep, a read and a write per message in a burst
and two of each per modify. A ``_rate`` case sends the same stream as fast as
the engine takes it and measures the cycles from the first operation to the
last refill answer, or to the last page-store request of the stream. The rate
is the line interval over the cycles per message, and it must be at least
1.5 at a read latency of 12 cycles, the spill and refill manager's figure in
the book path. A ``_rate_18`` case repeats the stream at 18 cycles, the
manager's slow end, and is printed, not checked.

A ``queue_*`` stream works on two queue entries with the ladder empty, so it
makes no page-store request, and its cycles run from the first operation to
the last item that the cache takes. Specification section 10.4.6 gives the
cache no cycle budget for the queue domain, so these streams are held to the
whole path's 1.5 times the line rate, 11.4 cycles a modify and 7.5 cycles an
execute. With the page cache at 55b98bb (``make -C tb/unit/cache sim
CASE=queue_modify_rate,queue_execute_rate`` at 6284c11) they take 19.99
cycles a modify (0.86 times) and 10.99 cycles an execute (1.03 times) in
both forms and fail, beside 9.91 and 4.21 cycles for the ladder streams
``modify_keep_rate`` and ``burst_one_level_rate``.

The rates measured with the page cache at commit 1e1437a are listed below
(``make -C tb/unit/cache sim`` at testbench commit be70004). Only the column
at 12 cycles is checked.

.. table:: Page cache rates at 1e1437a

   ============================  ========  ==========  ==========  ==========  ==========
   Stream                        Messages  Cycles a    Multiple,   Cycles a    Multiple,
                                           message,    latency 12  message,    latency 18
                                           latency 12              latency 18
   ============================  ========  ==========  ==========  ==========  ==========
   sweep, 16 ticks apart         1,990     7.22        1.56        8.09        1.39
   sweep, 48 ticks apart         490       7.63        1.48
   sweep, 128 ticks apart        240       8.68        1.30
   sweep, 256 ticks apart        115       9.32        1.21
   sweep, 512 ticks apart        52        11.37       0.99
   sweep, dense                  990       7.00        1.61        7.13        1.58
   burst on one deep level       600       3.02        3.74        3.02        3.74
   modifies, both levels kept    600       7.96        2.15        7.97        2.14
   modifies, create and empty    600       8.75        1.95        8.73        1.96
   ============================  ========  ==========  ==========  ==========  ==========

The pair rates measured with the page cache at 1df451a are listed below
(``make units UNITS_ONLY=cache`` at testbench commit ecc741a). A stream's
multiple is against half the line rate and the pair's against the full line
rate (section 8.3).

.. table:: Page cache pair rates at 1df451a

   ================================  ========  ==========  ==========  ==========  ==========
   Streams, engine 0 and engine 1    Messages  Cycles a    Multiple    Multiple    Multiple
                                     each      message     of each     of the      of the
                                               each,       stream,     pair,       pair,
                                               latency 12  latency 12  latency 12  latency 18
   ================================  ========  ==========  ==========  ==========  ==========
   dense sweeps                      499       7.12        3.17        3.16        3.06
   sweeps, 16 ticks apart            499       12.06       1.87        1.87        1.87
   sweep and burst                   499, 500  10.02       2.25        2.24        2.32
   burst and dense sweep             500, 499  7.32        3.08        3.08        2.98
   modifies, both levels kept        500       19.85       1.72        1.72        1.73
   ================================  ========  ==========  ==========  ==========  ==========

8.5 Runs
--------

The make targets of ``tb/unit/cache`` are listed below. ``DUT`` names the
RTL files (``rtl/page_cache.v`` and ``rtl/reset_copy.v`` by default),
``PAIRED`` lists the forms to run (``0 1`` by default, 0 the single form and
1 the paired form), ``CASE`` runs one case, ``SEED`` sets
the random seed, and the simulation option ``+trace`` prints every
operation, item, request, answer and pulse.

.. table:: Make targets of the page cache unit testbench

   ========  ===================================================================
   Target    Content
   ========  ===================================================================
   sim       every case of both forms, built side by side, the paired form run
             as three processes (``+part=0``, ``+part=1`` and ``+part=pair``
             for each engine's cases and the pair cases), about 200 seconds,
             passing only on a zero exit status and the line ``N passed, 0
             failed`` from each process
   planted   the first case with one refill answer moved by a tick before the
             checker sees it, which must fail
   lint      Verilator lint of the RTL with every warning
   pair      the dense and sparse sweeps with ``book_engine`` itself driving the
             cache, every refill checked and the rate held to 1.5
   coverage  every case with Verilator line coverage, and the share of the
             cache's lines reached
   mutants   ``COUNT`` mutants of the cache drawn with the operators of
             ``tools/plant_faults.py``, each run to its first failure, with
             the line and outcome of every mutant
   ========  ===================================================================

With the page cache at 4dfc4a6 the cases reach all 485 lines of
``page_cache.v`` that Verilator counts (``make coverage``).

8.6 Limits
----------

The engine is a model of ``book_engine``'s channel timing, not the engine
itself. The ``pair`` target checks that model on the sweeps, where the real
engine and the model give the same 6.00 cycles a removal, dense and one
level a page, with the engine of ed69953 (7.00 and 7.22 with the page
cache at 558c489 and the 7-cycle refill loop). The page store answers one cache, so the manager's
round robin over ten caches and the replay ring appear only as latency and
stalls. The time at which ``deep_error`` is raised is bounded only loosely,
because a read-modify-write can wait behind a full table and a stalled page
store. The reference applies changes one at a time, so merged changes whose
sum is legal where one of them alone is not are tested only in
tick_back_to_back. Writes that repeat the previous request are counted but allowed. The
top-level cases of review findings D1, D2 and D5 are not part of this
testbench. The feed order of the pair rate cases lets one operation through
a cycle, not one message every four cycles as the handle manager does, so a
pair multiple above 2.82 is the cache's own and not reached in the book
path.
