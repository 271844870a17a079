=======================================
Book Reference Model and Feed Cases
=======================================

1. Design
=========

The book reference model is a C++17 library in ``cmodel/`` with a
command-line driver, ``obmodel``. It reads one case file, which holds the
bytes and arrival times of every frame on feeds A and B, the receive errors,
link and clock losses, resets and host commands, and it writes the expected
file. The expected file lists every state that each engine passes through,
keyed by the feed sequence number of the last message applied to it, with
status, session, instrument sequence number and the twenty slots. A
published frame must equal one of these states, and the last frame of an
engine after traffic stops must equal its final state.

The model follows the Order-Book Card Specification, sections 2 to 6, at the
level of messages and level operations. It does not model book cycles. Time
enters only where the specification makes a decision depend on it: the gap
timeout, the detection of a lost receive clock, frames cut by a loss or a
reset, the FCS that commits a buffered record, the order-table clear after a
book reset, the generation sweep and the order of events on the two feeds. The engines keep every
level of a side in one sorted store, and the slots are always the best ten
of it, so the slot contents do not depend on the spill and refill timing of
the hardware.

The generator, ``tools/gen_cases`` (Python 3, standard library only), builds
the order flow of a gateway, packs it into frames on both feeds, injects
faults and host commands, and runs ``obmodel`` on each case. It keeps its
own book of every instrument, built from the true order flow with an
independent frame encoder, and checks the model's final states against it.

2. Case File
============

2.1 Lines
---------

A case file is plain text with one event a line. Lines that start with
``#`` are comments, and the first line of a generated file names its
generator and seed. Every event line starts with its time in ns and its
kind. Times never decrease. Numbers are decimal, except frame bytes, frame
lengths, RX_ER byte indices, group addresses and engine masks, which are
hexadecimal without a prefix. The event kinds are listed below.

.. table:: Case file events

   =========================================  =====================================================
   Line                                       Meaning
   =========================================  =====================================================
   ``t PARAM name value``                     model parameter (section 5), before every other event
   ``t GROUP feed group port``                group address (hex) and UDP port of feed ``A`` or ``B``
   ``t FRAME feed fcs rxer length bytes``     frame starting at ``t``, see section 2.2
   ``t LINK feed 0|1``                        link lost (0) or back (1)
   ``t CLOCK feed 0|1``                       receive clock stops (0) or runs again (1)
   ``t RESET A|B|BOOK``                       reset of a receive domain or of the book domain
   ``t ACCEPT 0|1``                           host write of BOOK_CONTROL bit 0, other bits unchanged
   ``t ECC handle bits``                      1 or 2 bit errors in the stored entry of ``handle``
   ``t SUB engine enable instrument``         subscription table write
   ``t BASE engine side price``               ladder base price of one side (0 bid, 1 ask)
   ``t BEGIN mask``                           recovery begin, ``mask`` adds live engines (hex)
   ``t SNAPSEQ instrument inst_seq``          instrument sequence number of the snapshot at ``N``
   ``t SNAP instrument handle side price q``  snapshot add
   ``t END n``                                recovery end with feed sequence number ``N``
   =========================================  =====================================================

2.2 Frames
----------

``bytes`` holds the whole frame from the destination MAC to the FCS, two hex
digits a byte, and ``length`` (hex) counts them. ``fcs`` is ``G`` when the
FCS in the bytes is correct and ``B`` when it is not, and the model rejects a
case whose mark disagrees with the bytes. ``rxer`` is the index of the first
data byte driven with RX_ER, counted from the byte after the SFD, ``FFFF``
for none, or ``P0`` to ``P7`` for RX_ER on one preamble byte, counted from
the first, ``P7`` being the SFD. The model takes RX_ER on a preamble byte or
the SFD as RX_ER at data byte 0 (section 4.1, rule 6).

The frame starts at ``t`` with the first preamble byte. Each byte takes 8 ns,
so data byte ``i`` is complete at ``t + 8 (9 + i)`` and the frame ends at
``t + 8 (8 + length)``. A record is released at the time of its last byte.
A testbench drives each frame at exactly its time. Frames on one feed are at
least 12 byte times apart, and no frame starts while its feed's link or
clock is down.

Time 0 of a case is the end of the order-table clear that follows power-up,
so a testbench starts the case once that clear has finished. A ``RESET
BOOK`` inside a case starts a new clear of ``CLEAR_NS``.

3. Expected File
================

3.1 Lines
---------

The first two lines are comments with the generator command and the
parameters. Every state line has the layout below, in which ``t`` is the
time in ns of the event that caused the state.

``kind t engine status session feed_seq inst_seq bid0 .. bid9 ask0 .. ask9``

Status uses the published codes (0 live, 1 suspect, 2 stale, 3
recovering). Each slot is one hexadecimal number holding price, quantity and
order count in 80 bits, in the byte order of the published frame (price in
bits 79:48, quantity in 47:16, count in 15:0), written without leading
zeros, so an empty slot is ``0``. Slots are best first. A state line is
written only when the engine's state differs from its previous line. The
line kinds are listed below.

.. table:: Expected file lines

   ========  ====================================================================
   Kind      Written when
   ========  ====================================================================
   INIT      power-up or book reset, every engine stale and empty
   CLEAR     new session, recovery begin or subscription change
   APPLY     a live message was applied
   STATUS    the status changed without a message being applied
   SNAP      a snapshot add was applied
   TAKE      a live or snapshot add removed an order from a recovering book
   END       the end command set the snapshot's sequence numbers
   REPLAY    a replayed record was applied
   SKIP      a replayed record was skipped under the handle-reuse rules
   FINAL     once per engine after the last event and timeout
   ========  ====================================================================

Note lines carry arbiter and host events for diagnosis: ``ADOPT t session
seq``, ``SESSION t session``, ``GAP t from to`` (``E`` jumped from ``from``
to ``to``), ``BEGIN t set``, ``REFUSED t``, ``END t N``, ``END_IGNORED t``,
``OVERFLOW t`` (replay ring), ``OVERFLOW_LIST t engine`` (overflow store
full) and ``RESET t``. The
last two comment lines hold counters, among them ``withdrawn`` (buffered
records removed by bad frame ends) and ``full_drops`` (records that found the
gap buffer full).

3.2 Comparison Rules
--------------------

A testbench compares each engine on its own, because replay and live
traffic of different engines interleave differently in the hardware. The
sequence of states that an engine shows between messages must equal that
engine's state lines in order. A published frame of an engine must equal
one of its state lines, no earlier than the line of the previous frame, and
the last frame of an engine that was dirty must equal its FINAL line.

The model finishes a replay at the end command. The hardware finishes it
when the ring drains, so an engine of the set may show recovering where the
model already shows live or suspect, until its replay drains. The book
contents are the same. The generated cases leave at least 4 µs between an
end command and the next message of the set.

Timing-dependent outcomes are kept clear of their thresholds. The model
stops with exit code 2 in the cases below.

* A gap is filled less than ``MARGIN_NS`` before its timeout or its hold
  limit.
* A frame holding an uncommitted record ends bad less than ``MARGIN_NS``
  from a hold limit.
* A record of a lost range arrives less than ``MARGIN_NS`` after the loss.
* A cut falls within two byte times of a record end.
* Feed data, a begin or an injected order-table error falls within
  ``MARGIN_NS`` of the end of a table clear, or an error is injected during
  the clear.
* Feed data falls within ``MARGIN_NS`` of an ``ACCEPT`` line.
* A begin arrives while a generation sweep may still run, that is less than
  ``SWEEP_NS`` after the last begin or session change.
* A message reads an injected error in an absent entry while a sweep runs,
  because the sweep may have freed the entry first.
* An engine's generation advances eight times before a sweep has covered
  the first of those advances.

4. Model Behaviour
==================

4.1 Arbitration
---------------

The rules below decide what the Order-Book Card Specification, section 4.2,
leaves open.

1. After power-up or a book reset the first packet header with a good CRC
   sets the session and ``E`` to its sequence number. If that number is 1,
   the session is new and every enabled engine becomes live and empty.
   Otherwise the engines stay stale. A corrupt first message on one feed is
   therefore still filled by the other feed.
2. The gap timeout runs from the later of the gap opening and the last
   advance of ``E``, and the hold limit (``hold_limit_ns``, 9,984 ns, fixed
   as in the RTL) from the arrival of the oldest copy or heartbeat still
   held. A record whose last byte arrives exactly at a deadline comes after
   it. When a gap is lost with further holes
   behind it, ``E`` jumps to the first buffered number and each later hole
   has its own timeout, except when a newer session waits. Then every hole
   is declared lost at once and the session changes.
3. A gap is lost at once when every feed is down or has already sent a
   number above ``E``, because a feed sends in order and can no longer fill
   it. A leading feed that goes down while the lagging feed is still behind
   the gap loses nothing.
4. A link loss is seen at its event time. A receive clock stop is seen
   ``CLOCK_LOSS_NS`` later, and a shorter stop is never seen as a loss,
   although the frame in progress is cut at once.
5. A frame cut by a link loss, clock stop or receive-domain reset keeps the
   records it has already passed, and it ends at the cut as if its FCS were
   good, so its records that still wait in the gap buffer are committed
   (specification section 5.5, rule 19). A book reset loses every frame in
   progress. The model instead ends a cut frame as if its FCS were bad and
   withdraws those records, which gives other books than the design only
   where the other feed lacks them.
6. A frame with RX_ER counts as bad at its end, whatever its FCS, so its
   buffered records are withdrawn. RX_ER at data byte ``n`` drops every
   record whose last byte is at ``n`` or later, and RX_ER on a preamble byte
   or the SFD acts as RX_ER at data byte 0.
7. A heartbeat takes effect at the end of its frame and only with a good
   FCS. A heartbeat above ``E`` opens a gap like a record.
8. The parser cuts at most ``count`` messages and only within the UDP
   length. Bytes after the UDP length are padding. A UDP length longer than
   the messages is not rejected, because earlier records have already been
   released.
9. Each feed's queue holds ``GAP_BUFFER_RECORDS`` entries, counted as the
   RTL counts them: every copy that the feed holds, every heartbeat above
   ``E`` and every record or heartbeat of a waiting newer session. A gap is
   lost as soon as a queue is full, and a record that finds its queue full
   is dropped from its feed, even one at ``E``. A record of a session newer
   than the waiting one replaces the waiting records.
10. A buffered record is committed by the first good end of any frame that
    carried it, and a copy is removed when its own frame ends bad. A copy
    of a number above ``E`` that waits uncommitted is added to that slot,
    so the number waits for the first good FCS of either frame. A record
    at ``E`` passes on arrival. The model has no book cycles, so a
    committed copy that the other feed holds has left by rule 11 in the
    event that moved ``E`` onto it, and the outcome is that of the
    specification, section 4.2, rule 1.
11. Committed records leave the buffer when ``E`` reaches them. The gap is
    open while ``E`` itself is missing and a higher number is known. An
    uncommitted record at ``E`` waits for its FCS or the hold limit, and at
    the hold limit it passes on its own CRC. On a lost gap ``E`` jumps to the
    lowest number held, record or heartbeat, committed or not.
12. A newer session takes over when the current session has no record left
    in the buffer and no open gap, and the first waiting record of the new
    session is committed or one of its heartbeats has arrived. Once a gap of
    the old session has been lost by the timeout or the hold limit while a
    newer session waits, every further hole of the old session is lost at
    once.
13. ``ACCEPT 0`` empties the gap buffer, the waiting session's records
    included, and feed data is dropped until ``ACCEPT 1``. The session and
    ``E`` stay, and each feed counts as having sent nothing above ``E``.
    The numbers dropped meanwhile therefore open a gap when records are
    taken again, which is lost under rules 2 and 3, and a newer session
    takes over as rule 12 says. A book reset sets acceptance again, because
    the testbench writes BOOK_CONTROL after it.
14. When both feeds hold a copy of the number at ``E`` that may pass, the
    committed ones or at the hold limit both, the copy that arrived first
    passes, and feed A's on equal times. The passed record carries the
    feed and time of its copy. The model's times are those at the pins, so
    copies that arrived within a few tens of nanoseconds of each other may
    pass the other way in the RTL, which changes only the arrival time.

4.2 Handle Manager and Engines
------------------------------

1. A stale engine ignores its messages, and its book and sequence numbers
   stay as they were until a new session, a recovery begin or a subscription
   change clears it. Its order-table entries are neither read nor written.
2. A message in which the handle manager finds a fault is not applied and
   leaves the sequence numbers unchanged. A fault that an engine or a page
   cache finds is reported after the message is committed, so its
   sequence numbers stand (specification section 7.6). A full overflow
   store is such a fault. There the message is applied and shown live in
   an ``APPLY`` line, and a ``STATUS`` line then makes the engine stale,
   because the page cache raises ``stale`` a few cycles after the slots
   have changed.
3. Besides the faults of the specification, these make a live or suspect
   instrument stale: an execute larger than the remaining quantity, a side
   field that differs from the order's side, and a modify, execute or delete
   on an entry current for another instrument.
4. An execute equal to the remaining quantity removes the order. A modify to
   quantity 0 keeps the order, and an add with quantity 0 counts an order.
5. A live add on a current entry of another live or suspect instrument
   makes that instrument stale with its book unchanged, because it missed a
   delete, and the add takes the handle. On a current entry of a stale
   instrument the add takes the handle and the stale book is unchanged. On
   a current entry of a recovering instrument the order is first removed
   from that book (a ``TAKE`` line).
6. A double bit error on any order-table read, an add included, makes the
   message's instrument stale and writes the entry free. A single error is
   corrected without effect on the books.
7. The slots always hold the best ten levels, so the page cache's queue and
   overflow store together hold every deeper level outside the ladder
   window, on either side of it. A side that holds more than
   ``OVERFLOW_LEVELS`` of them after a message or snapshot add makes its
   engine stale (specification section 10.4.5, rule 14).
8. A subscription write that changes an engine's entry clears the engine,
   advances its generation and makes it stale. Writing the same value has no
   effect. A disabled engine is stale and empty. If two engines hold the
   same instrument the lower one receives its messages.
9. A ladder base write takes effect at the engine's next clear.
10. An operation that would raise a level's order count above 65,535 or
    its quantity above 4,294,967,295 makes the instrument stale and is not
    applied, because the engine or the page cache refuses it. The model
    checks only the order count, of an add, snapshot add or modify to a new
    price, and before the message is committed, so there the sequence
    numbers stay unchanged. No case reaches either limit.

4.3 Recovery
------------

1. The begin command carries a mask of live engines to add to the set. The
   set's books keep their published sequence numbers until the end command.
2. The snapshot gives each instrument's sequence number at ``N``
   (``SNAPSEQ``, 0 when not written). At the end command each engine of the
   set takes ``N``, that number and the current session, and the first
   replayed record must continue it.
3. Records of the set at or below ``N`` are dropped at the end and after it,
   until the engine is next cleared.
4. A replayed record that is skipped under the handle-reuse rules advances
   the engine's sequence numbers and leaves the book.
5. The outcome of a snapshot add depends on the current owner of its
   handle, as listed below. A snapshot add for an instrument outside a
   running recovery is ignored.
6. A replayed add on a current entry of another instrument is skipped when
   that instrument is live. Otherwise that instrument becomes stale, its
   book is left as it is, and the add takes the handle. A replayed modify,
   execute or delete whose entry is absent or another instrument's is
   skipped.
7. A ring overflow makes every instrument of the set stale and ends the
   recovery, and a later end command is ignored. A message of the set
   overflows the ring when ``RING_RECORDS`` records wait in it, or when its
   arrival time lies outside the window from 2^20 ns before the first ring
   record's time to 2^32 ns after that (specification section 6.2).
8. A session change cancels a running recovery, and later snapshot adds and
   end commands are ignored.
9. A begin is refused while a recovery, a generation sweep or a table clear
   runs. An end command whose ``N`` is below a record that an engine of the
   set received before the begin is rejected as a case error, because the
   snapshot must be taken at or after the begin.

The snapshot add outcomes are listed below.

.. table:: Snapshot add on a current entry

   ===================================  ======================================
   Current owner                        Outcome
   ===================================  ======================================
   the snapshot's own instrument        the instrument becomes stale
   a live instrument                    skipped
   a suspect instrument                 the handle is taken and the owner
                                        becomes stale
   a stale instrument                   the handle is taken
   another recovering instrument        the order is removed from that book
                                        (``TAKE``) and the handle is taken
   ===================================  ======================================

4.4 Order-Table Clear and Generations
-------------------------------------

The order table is cleared only after a book reset. During the clear the
feeds are ignored before the arbiter, so records, heartbeats and frame ends
that arrive in it are dropped, and the first packet header after it adopts
the session as after power-up. Host register writes are served during the
clear, and a begin is refused.

A session change leaves the table as it is and advances every engine's
generation, which is three bits wide, so every entry becomes absent at once.
Every session change and every begin starts a generation sweep, and a
session change during a sweep restarts it. The model finishes a sweep
``SWEEP_NS`` after its last start and frees every entry that is not current
at that time, which also removes any injected error in those entries. A
session adopted at sequence 1 right after a reset or power-up advances no
generation and starts no sweep, because the table is already empty. A
subscription change advances its engine's generation without a sweep.

5. Parameters
=============

The parameters and their defaults are listed below. A case file sets them
with ``PARAM`` lines, and ``obmodel --engines`` and ``--gap-timeout-ns``
override them.

.. table:: Model parameters

   ==================  =========  ===============================================
   Name                Default    Meaning
   ==================  =========  ===============================================
   ENGINES             10         engines, 10 or 11
   GAP_TIMEOUT_NS      7000       gap timeout without progress of ``E``
   CLOCK_LOSS_NS       1000       receive clock stop before the feed is down
   GAP_BUFFER_RECORDS  512        entries of each feed's gap-buffer queue
   RING_RECORDS        131072     replay ring records (five page-store words each)
   OVERFLOW_LEVELS     64         out-of-window levels per side below slots
   WINDOW_TICKS        32768      ladder window per side
   MARGIN_NS           500        least distance of an event from a threshold
   SWEEP_NS            13000000   longest generation sweep
   CLEAR_NS            6291456    order-table clear after a book reset
   ==================  =========  ===============================================

6. Cases
========

6.1 Short Cases
---------------

The short cases are committed in ``tests/cases/feed`` as ``.case`` and
``.expect`` pairs, 7.6 MB together. Every case subscribes instruments 101 to
110 (111 with eleven engines) and sets each ladder window to end or start at
the instrument's mid price, except the deep-level cases of section 6.2.
The two acceptance cases, the two first-copy sweeps and
``status_meets_copy`` subscribe instruments 100 to 109 instead, so
instrument 101 sits on engine 1. Feed B trails feed A by 1.5 µs unless
listed otherwise. The cases are listed below.

.. table:: Short cases

   =====================================  ==================================================================
   Case                                   Content
   =====================================  ==================================================================
   basic_mixed                            mixed flow on four instruments and an unsubscribed one, heartbeats
   burst_one                              three line-rate frames of 91 executes or deletes on one instrument
   deep_book                              300 levels a side, modifies between deep prices, sweeps of the top
   sparse_sweep                           levels 16 ticks apart, top 25 levels of each side swept at line rate
   modify_top                             modifies to and from ranks 9 to 12 and deep ranks
   gap_one_feed                           packets lost on A, then B, then A, skew of 0.8 to 2.5 µs
   gap_both                               losses on both feeds: a stale instrument stays stale, a loss shown
                                          only by a heartbeat
   feed_skew                              CRC losses on the leading feed filled by a feed 5 µs behind
   feed_skew_limit                        five CRC losses on the leading feed filled by a feed 6.6 µs
                                          behind, then five lost with it 8.0 µs behind, either side of
                                          the 7.0 µs limit; skews nearer 7.0 µs meet the model's timing
                                          margin at the gap timeout
   link_drop                              link loss on each feed cutting a frame, no gap
   clock_drop                             receive clock stops of 50 µs on B and 3 µs on A
   crc_errors                             message and header CRC errors on either feed
   fcs_errors                             FCS, RX_ER and data errors while records wait in the gap buffer
   session_change                         two session changes, the new session first on A, then on B
   recovery_reuse_live_first              recovering instrument frees a handle after ``N``, a live add takes
                                          it before the snapshot add
   recovery_reuse_snap_first              the same with the live add after the snapshot add
   recovery_lost_reuse                    k's delete of h and i's add of h lost on both feeds, one recovery
   ecc_errors                             single and double order-table errors, recovery of the stale one
   engines11                              eleven engines, all busy
   book_reset                             book reset in mid-session, records and a begin during the table
                                          clear, adoption as stale after it, recovery of all (6.4 ms)
   pending_both_feeds                     frames on A with a message CRC error and a bad FCS, B 1.5 µs
                                          behind with its copies pending on the same slots
   link_drop_pending                      A's link drops while records of the cut frame wait behind a CRC
                                          gap, B lost the packet
   recovery_snapshot_meets_suspect        during a recovery of i, j's delete and i's add of h are lost in
                                          one gap, i's snapshot add takes h from suspect j
   recovery_replay_add_meets_set_owner    i and j recover, i's delete of h after ``N`` is lost, j's
                                          replayed add takes h and i turns stale
   load_hold_skew_e11                     eleven engines at line rate, B 6.7 µs behind, A loses the last
                                          message of frame 3 and the first of frame 4, B loses frame 4
   load_fcs_wait_e11                      eleven engines at line rate, A 1 µs ahead, the first message of
                                          frame 3 fails its CRC on both feeds
   hold_late_fill                         as ``load_hold_skew_e11`` with ten engines, but B resends n+1
                                          alone 11 µs after A's n+2, after the hold limit, so n+1 is lost
                                          and its instrument turns stale
   accept_same_session                    instruments 100 to 103 live, acceptance off while sequence 9
                                          (a delete of 101's bid) passes on both feeds, on again for 10 and
                                          11, then 36 µs of idle feed
   accept_session_change                  the same start, acceptance off while session 2 sends messages 1
                                          to 4, on again for 5 (instrument 100) and 6 (instrument 102)
   first_copy_arrival                     a loss on both feeds, then B's copy of the next message first and
                                          A's 0.4, 1.2, 2.5 and 4.0 µs later, and a long frame on B 1.5 µs
                                          ahead whose copies wait uncommitted while A's pass at ``E``
   first_copy_timeout_sweep               61 trials of a loss on both feeds followed by one execute of one
                                          lot on instrument 101, B's copy first and A's 6,836 to 7,316 ns
                                          later in steps of 8 ns, so that some of A's copies reach ``E`` in
                                          the cycles after the gap timeout has moved ``E`` onto B's
                                          committed copy
   first_copy_fill_sweep                  61 trials of a packet of two messages, an unsubscribed one and an
                                          execute on instrument 101, whose first message fails its CRC on
                                          B, with A's frame 400 to 880 ns behind in steps of 8 ns, so that
                                          A's first message fills the gap and moves ``E`` onto B's committed
                                          execute 128 ns before A's copy of it arrives
   status_meets_copy                      six trials of one packet of ten adds, one on each instrument, B
                                          300 ns behind, then the next session's first packet, one add,
                                          1,584 to 13,884 ns after B's last byte in steps of 2,460 ns, so
                                          that the status event of the new session falls one frame and
                                          44 ns further into the publisher's round each trial, and in four
                                          or five trials while a copy is granted
   =====================================  ==================================================================

The subscriptions at time 0 advance every engine's generation once, so
``status_meets_copy`` holds six session changes, the most that fit before
the generation would wrap within one sweep.

In the two ``load_*_e11`` cases the lost messages belong to instrument 999,
which no engine subscribes, so every book ends live. The book testbench runs
them with its eleven-engine model and checks their lag against 40 µs.

6.2 Deep-Level Cases
--------------------

The deep-level cases exercise the page cache through the whole book path.
Each sets both ladder bases of every engine to the mid price less 16,384
ticks, so the windows span 16,384 ticks on either side of the mid price, as
the host sets them in operation. The two gap cases run feed B 9 µs behind
feed A, and A loses one packet that carries only messages of an unsubscribed
instrument. B's copy arrives after the gap timeout, so the records behind
the loss are held for exactly 7.0 µs, the gap is declared lost and every
engine turns suspect until its next message. No subscribed book misses a
message, so every book is cross-checked. The cases are listed below.

.. table:: Deep-level cases

   ==================  ==============================================================  ========
   Case                Content                                                          Review
   ==================  ==============================================================  ========
   deep_sweep_gap      400 bid and ask levels 16 ticks apart, 300 bid levels swept      D1, 6
                       at line rate through the 7.0 µs hold, one message in ten for
                       the other nine engines
   deep_modify_gap     200 levels a side two ticks apart with two orders each, 420      D1, 7
                       messages through the 7.0 µs hold, nine in ten of them
                       modifies between ticks 30 to 400 from the mid (keeping,
                       creating and emptying levels) and one in ten for the other
                       engines
   deep_level_burst    641 orders on the 25th bid level, then 600 deletes and           D1
                       executes of them in frames of 91
   overflow_both_ends  30 bid levels above the window below the slots and 34 below      D2
                       it, built among four messages of the other engines for each,
                       a stored level removed and replaced, then a 65th that spills
                       the tenth slot into the full store and turns the engine stale
   topup_execute       60 times the best level of a side emptied and, 0 to 2            D4
                       messages later, one lot executed at the side's 14th level,
                       which the cache is reading into its queue
   clear_deep_reads    two frames of 60 deep modifies, a begin for that engine 550 ns   D4
                       after the last byte while its read-modify-writes are in
                       flight, modifies into the ring, the end, and more modifies
   window_drift        bids swept, then 40 asks and 40 bids placed below the bottom     D5
                       of both windows, so the store holds asks better than every
                       ladder level, then 60 asks and 30 bids swept
   deep_five_caches    engines 0, 2, 4, 6 and 8, one on each page cache, each with      --
                       30 levels a side two ticks apart added in a shuffled order,
                       then 250 deep-to-deep modifies, ten bid levels swept and ten
                       ask levels swept beside 60 modifies, the five instruments'
                       messages dealt in turn at line rate
   ==================  ==============================================================  ========

A recovering book keeps the sequence numbers of the last message applied
before its begin (section 4.3), so a message must reach the handle manager
before a begin that the model places after it. In the book path testbench a
begin 150 ns after the last byte overtook the last modify and one 250 ns
after it did not, so the begin of ``clear_deep_reads`` follows the last byte
by 550 ns. A count of reads at the cache ports then found one read of that
engine in flight at the clear. Clears with more reads in flight are left to
the page cache unit testbench.

Two page caches ask the spill and refill manager in one cycle only when
their requests are made in the same or the next cycle, which deep traffic
on one instrument, or on one cache, never does. A count of such cycles, kept by a
display added to a copy of ``spill_manager.v`` and run in the book path
testbench, found 266 cycles of ``deep_five_caches`` with two caches asking,
in 129 of which the grant was chosen between two eligible caches, nearly
all during the deep-to-deep modifies (6611b98). No cycle had three caches
asking, and no other ten-engine short case had two.

6.3 Long Cases
--------------

``make -C cmodel long-cases`` writes the long cases to ``build/cmodel/long-cases``.
They are listed below and are not committed.

.. table:: Long cases

   ==================  =================================================================
   Case                Content
   ==================  =================================================================
   long_burst_one      500 line-rate frames of 91 messages on one instrument
   long_deep_book      4,000 levels a side, 20,000 deep modifies, sweeps
   long_sparse_sweep   1,900 levels a side 17 ticks apart, 1,500 levels swept a side
   long_modify_top     40,000 modifies around the tenth slot
   long_basic_mixed    mixed flow in 2,000 bursts with heartbeats
   long_overflow       100 bid levels outside the window, the engine turns stale
   long_mixed          100,000 messages on ten instruments with single-feed faults
   ==================  =================================================================

6.4 Rate Cases
--------------

``make -C cmodel rate-cases`` (``tools/gen_cases --rate``) writes the rate
cases and their expected files to ``tests/cases/rate``, where they are
committed. They hold a run of messages behind a packet lost on both feeds,
or load one instrument at line rate, and carry comment lines that name a
page-store latency, a run and its bound for the book path testbench (Book
Path Testbench, section 4.3). The model skips those lines.

7. Checks
=========

``make -C cmodel test`` runs the checks below. Each one fails when its tool,
input or output is missing.

.. table:: Checks

   ==================  ===================================================================
   Check               Method
   ==================  ===================================================================
   unit tests          CRC check values, frame acceptance, arbiter decisions, commit and
                       pending slots, every status transition, every handle-reuse rule,
                       table clear, generations and sweep, cases (a) and (b), the
                       counterexamples of section 7.1, rejected case lines, timing
                       hazards
   wrong expectation   a unit test with a false CRC check value must report a failure
   cross-check         the generator compares the final book, status and instrument
                       sequence number of every engine with its own gateway books
   reproduction        the short and rate cases are regenerated and must equal the committed
                       files
   tamper check        a changed gateway book and a changed expected slot must both be
                       caught
   ==================  ===================================================================

The cross-check compares books only for engines whose instrument lost no
message. Case ``gap_both`` checks statuses only.

7.1 Counterexample Tests
------------------------

Every counterexample of the protocol models that the model can express at
the level of messages is a unit test under its own name, listed below. Each
one was run once against a copy of the model with the old rule put back and
failed there. The handle pipeline counterexamples (``tc_handle_pipe_*``)
depend on book cycles and are left to the RTL testbench.

.. table:: Counterexample tests

   ========================================  ========================================  ====================================
   Unit test                                 Old rule that fails it                    Case
   ========================================  ========================================  ====================================
   tc_arbiter_duplicate_of_pending           copy of a pending number dropped          pending_both_feeds
   tc_arbiter_buffer_full_of_open_frame      gap lost and the record taken again       none
   tc_arbiter_link_drop_mid_frame            cut frame keeps its buffered records      link_drop_pending
   tc_arbiter_arrival_behind_held_copy       record at E passes ahead of a held copy   first_copy_timeout_sweep
   tc_recovery_snapshot_meets_suspect        snapshot add skipped on a suspect owner   recovery_snapshot_meets_suspect
   tc_recovery_replay_add_meets_set_owner    replayed add skipped on any owner         recovery_replay_add_meets_set_owner
   tc_recovery_gap_while_recovering          replay drains to live with a gap noted    recovery_snapshot_meets_suspect
   tc_recovery_handoff_in_one_gap            none, the review case passes              recovery_lost_reuse
   tc_recovery_generation_wrap               the sweep frees nothing                   none
   ========================================  ========================================  ====================================

A queue of 512 entries holds 69 µs of one feed at line rate, and the hold
limit releases a gap within 10 µs, so no committed case fills it. The unit
tests fill queues of two entries.
The generation wrap needs eight begins at least ``SWEEP_NS`` apart, which
is too long for a short case.
