=======================================
Order-Book Card Protocol Models
=======================================

1. Design
=========

Four protocols of the book path are model-checked in Murphi before their RTL
is relied on. The arbiter model covers the A/B arbitration of the Order-Book
Card Specification, section 4.2. The recovery model covers the status,
recovery, handle-reuse and clearing rules of sections 5.1 to 5.4. The handle
pipeline model follows the handle manager of section 4.3 cycle by cycle, and
the page cache model follows one engine's page cache of section 10.4 cycle
by cycle (section 9). Each
model is kept at the smallest size at which requests collide, and each one
checks ownership, data, order and deadlock as listed below.

The spill model of the central spill and refill manager was removed with
that manager. The shared manager that replaced it holds no book state and
only carries page-store requests, so the spill model no longer describes
any RTL. The page cache model takes its place.

The models are checked with rumur. The generated C is compiled with
``-O2 -mcx16`` and run on three threads, with deadlock detection set to
``stuck`` and a limit of 300 s per model. ``make -C model all`` runs the four
models and fails on any error, deadlock, liveness failure, cover that is
never hit, missing summary or time-out. ``make -C model selftest`` applies
every patch in ``model/bad/`` to its model and fails unless each variant
reports its expected error. Logs are written to ``build/model/``.

2. Arbiter Model
================

2.1 Scope
---------

Two feeds carry one stream of four messages, two in session 1 and two in
session 2. Each feed sends frames of a packet header, records and an end
marker with the FCS result, and each part can be damaged independently. A
feed can also lose whole frames, fall behind the other feed by any amount,
and drop its link once and rejoin. The parser and arbiter take one message at
a time from a one-word link per feed. The gap buffer has two slots. The gap
timer is a tick that is enabled while a gap is open. A tick after progress
of ``E`` only clears the progress flag, and a tick without progress declares
the gap lost. A link drop ends the open frame and commits its records, as the
RTL does (specification rule 19). The hold limit of section 4.2 may be
reached by the oldest held record at any step, which then loses the gap or
passes the record at ``E`` without its FCS. A record that arrives at ``E``
passes at once unless a committed copy of its number is held. The held copy
then passes and the arrival is dropped as a duplicate (section 4.2, rule 1).

The checks are listed below.

.. table:: Arbiter checks

   ============================================  ================================
   Check                                         Property
   ============================================  ================================
   every sequence number passed once, in order   assertion on every pass
   passed record is intact                       assertion on every pass
   record from the gap buffer is committed,      assertion on every drain
   unless the hold limit passes it
   a record passed as it arrives finds no        assertion on every pass
   committed copy of its number held
   no record of an older session after a newer   assertion on every pass
   one starts
   loss only by a stated reason                  assertion on every loss (full,
                                                 no feed can fill, timeout
                                                 without progress, hold limit)
   a record received intact in a frame with a    assertion on every loss
   good FCS is never declared lost, unless it
   found the buffer full
   unexpected header, record or frame end        error
   buffer sorted, above ``E``, uncommitted       invariants
   records only from open frames
   the stream always drains                      liveness, no stuck state
   ============================================  ================================

A feed sends each number once, so a held copy of a number is always the
other feed's and arrived before the copy now at ``E``. The check therefore
needs no record of arrival order. A cover fails the run unless a record at
``E`` is offered while a committed copy of its number waits at the head of
the gap buffer.

2.2 Left Out
------------

A stream of five messages (three in session 1) did not finish within 300 s
(over 20 million states after 208 s, with the liveness pass still to run), so
the model was cut to four. Heartbeats, receive errors (RX_ER), the receive
FIFO depth, the same-cycle preference for feed A and the order-table clear at
a session change are not modelled. The timer is untimed, so the largest feed
skew of section 9.4 is not checked here. The hold limit is untimed too, so
the model shows that it never breaks order, sessions or the buffer, but not
that it bounds the hold. The bound is measured in the arbiter unit testbench
(cases ``hold_limit_fcs_wait`` and ``hold_limit_skew``). The gap buffer is
one list of two slots shared by both feeds, whereas the RTL keeps a queue per
feed, so the fill of one feed's queue is checked only by the C++ model's unit
tests and the unit testbench's two-entry build.

The shared list keeps one entry per number, which stands for the first copy
held. The choice of section 4.2, rule 3, between two held copies of one
number is therefore not modelled, and neither are the arrival stamps it
compares. Because rule 3 gives two copies stamped in the same unit of 384 ns
to feed A, a copy from feed A that arrives less than 384 ns after a held copy
from feed B can still pass first. The untimed model cannot show that case.

3. Recovery Model
=================

3.1 Scope
---------

Two instruments share one handle. The gateway sends five messages, each an
add or delete on that handle or a message on another handle, and each one is
delivered or lost on both feeds. A lost message is declared lost at once. The
model keeps the reference book, the order-table entry with engine and
generation, each engine's book, status, last instrument sequence number and
gap note, a replay ring of two records, the snapshot and the generation sweep.
The generation is one bit wide (two values), so a wrap takes two begins
instead of eight. At most two recoveries begin. The host may add one live
instrument to a recovery set.

The checks are listed below.

.. table:: Recovery checks

   ============================================  ================================
   Check                                         Property
   ============================================  ================================
   every live book holds exactly the reference   invariant
   order and sequence number
   a live instrument has a current entry         invariant
   exactly when the feed gives it the handle,
   with the feed's quantity
   the handle is in at most one live book        invariant
   snapshot add meets an entry of its own set    error
   every recovery ends                           liveness, no stuck state
   ============================================  ================================

The scenarios below must be reached, and each is a cover that fails the run
when it is never hit.

.. table:: Recovery covers

   ============================================  ================================
   Cover                                         Case
   ============================================  ================================
   handle handed over inside one lost gap, then  instrument k owns the handle,
   recovered                                     one gap holds k's delete and
                                                 i's add, and i ends live with
                                                 the handle
   recovery drains with a gap noted              a second gap while stale or
                                                 recovering
   generation wraps                              one instrument begins twice
   sweep frees an old entry                      sweep after a begin
   ============================================  ================================

3.2 Left Out
------------

Modify and execute, more than one order per book, more than one snapshot add,
ring overflow with more than two records, power-up in mid-session and the
race between the sweep and live traffic in the handle pipeline are not
modelled. Delivery, ring append and every order-table access are atomic.

4. Handle Pipeline Model
========================

4.1 Timing
----------

The model follows rule 22 of the Order-Book Card Specification, section 5.5,
one book cycle per step. A message is accepted in the cycle in which the
controller takes its read, and the read carries the message's slot number as
its tag. Messages reach the head in accept order. The head loads its entry in
the cycle after its own response, evaluates in the next cycle and asks for its
write in the one after. When the controller takes the write, the slot is
freed, the entry is placed in the next of four bypass places in turn, and
every other message in flight on the handle is pointed at that place. A
message accepted in the cycle of the write is not pointed at it, because its
read on lane 1 follows the write on lane 0.

The steps of one message without stalls are listed below. The read latency
``L`` is counted from the cycle in which the controller takes the read to the
cycle of its response.

.. table:: Handle pipeline steps

   ==========================================  ===========
   Step                                        Book cycle
   ==========================================  ===========
   accept, read taken with the slot as tag     0
   read response                               ``L``
   entry loaded from the read or the bypass    ``L + 1``
   evaluation                                  ``L + 2``
   write taken, slot freed, place filled       ``L + 3``
   ==========================================  ===========

4.2 Scope
---------

The model has two handles, four slots and four bypass places, and accepts a
message at most every four cycles. Read-modify-write messages change the
entry and check messages only read it (a rejected delete, for example). Entry
values are counted modulo 4 and kept relative to the reference value of their
handle. Slots and places are renumbered after every cycle so that the head is
slot 0 and the next place to fill is place 0. Neither changes what the model
can reach.

The controller keeps its requests in order, completes at most two a cycle and
answers each read 1 to 5 cycles after taking it, so a deselect cycle at a turn
of the data bus appears as a longer latency. Three stalls are chosen freely in
every cycle. An idle accept slot stands for both "no message" and "no
page-store room". The head may wait before loading while an engine has not
yet taken the level operations of the message ahead. The controller may hold
req_ready low, which holds back the write and the read of that cycle. A
single-bit error can appear in one SRAM word at a time between any two
cycles, and the next write to that word clears it.

The checks are listed below.

.. table:: Handle pipeline checks

   ============================================  ================================
   Check                                         Property
   ============================================  ================================
   every message sees the value left by all      assertion at load
   earlier messages on its handle
   writes reach the SRAM in message order        assertion at every executed
                                                 write
   no place is refilled while a message on       assertion at every write taken
   another handle points at it
   at most two writes come between filling a     assertion at load
   place and its last use
   every response finds its own slot waiting     assertion at every response
   a corrected error is rewritten before the     invariant
   pipeline is idle
   idle SRAM matches the reference               invariant
   the head message always moves on              liveness, no stuck state
   ============================================  ================================

The scenarios below must be reached, and each is a cover that fails the run
when it is never hit.

.. table:: Handle pipeline covers

   ============================================  ================================
   Cover                                         Case
   ============================================  ================================
   entry taken from the bypass table             a waiting message with its
                                                 response points at a place
   bypass arrives before the message's own       a message is pointed at a place
   read data                                     while its read is outstanding
   bypass entry used after two more writes       the bound of rule 22 is reached
   four slots in flight                          every slot is busy
   read queued behind a write on its handle in   write and read of one handle
   one cycle                                     taken together
   check reads a corrected error                 the error flag is acted on
   bypassed message reads a corrected error      the error flag is ignored
   ============================================  ================================

With three places the model also passes, with the same number of states, so
the fourth place is never used.

4.3 Left Out
------------

Read latencies above 5 cycles are not explored. With latencies up to 6 the
model passes but takes 315 s (2,091,171 states). The liveness check asks only
that the head message moves on. With "the pipeline drains" almost every state
was left to rumur's final liveness pass, which runs on one thread and did not
finish within 300 s on an earlier version of the model. Double errors, errors
in two words at once, handles out of range, the generation sweep's traffic,
separate readiness of the two lanes and the content of the entry are not
modelled. Engine back-pressure appears only as the head's wait before
loading.

5. Results
==========

The results of ``make -C model all`` at commit c751637 on the build machine
(three threads) are listed below. Other jobs kept the machine at a load of
about 8 to 10 on 15 cores, and the run took 7.8 minutes. At commit 23c7480,
under a load of about 14, the page cache model came within 15 s of the
five-minute limit (section 9.5). About half of each run is the liveness
pass. ``make -C model selftest`` at c751637 caught all 23 planted variants
in 177 s.

.. table:: Model results

   ============  ===================================  ==========  ========
   Model         Size                                 States      Run time
   ============  ===================================  ==========  ========
   arbiter       2 feeds, 2 + 2 messages, 2 slots     3,042,752   85 s
   recovery      2 instruments, 1 handle, 5           4,916,331   51 s
                 messages, ring of 2, 2 begins
   handle_pipe   2 handles, 4 slots, 4 places,        1,242,985   146 s
                 latency 1 to 5
   page_cache    2 sides, ranks 0 to 4, queues 2      3,883,602   178 s
                 and 1, store 2, table 2, 4 levels,
                 three-cycle searches
   ============  ===================================  ==========  ========

The paired form of the page cache model runs outside ``make model`` (section
9.8).

6. Counterexamples and Test Cases
=================================

Each counterexample below was produced by rumur, either on the model itself
before the rule was settled or on the plain reading of a rule that the model
now replaces. Every row is a test case that the RTL testbench must carry
under the name given. The variants in ``model/bad/`` reproduce each one.

.. table:: Counterexamples

   ==========================================  ==============================================
   Test case                                   Failing case and decision
   ==========================================  ==============================================
   tc_arbiter_duplicate_of_pending             Feed B's copy of a number arrives while feed
                                               A's copy waits uncommitted and is dropped. A's
                                               frame is then withdrawn (bad FCS or link
                                               drop), so the number is declared lost
                                               although B's frame was good.
                                               The slot is now marked pending on both feeds.
   tc_arbiter_buffer_full_of_open_frame        With the arbiter holding a feed back for
                                               room, the buffer fills with uncommitted
                                               records of one open frame and its end marker
                                               waits behind them (deadlock). A record that
                                               finds the buffer full is now dropped. Since
                                               the hold limit releases the head, that
                                               variant no longer deadlocks and was removed
                                               from ``model/bad/``.
   tc_arbiter_link_drop_mid_frame              A link drop leaves uncommitted records whose
                                               frame end never arrives. A drop now ends the
                                               open frame and commits its records. The C++
                                               model withdraws them instead, because the
                                               book testbench presents a link loss as a bad
                                               FCS.
   tc_arbiter_arrival_behind_held_copy         Feed B loses 1 and holds 2, which its link
                                               drop commits. Feed A's 1 passes, so ``E``
                                               steps onto B's held copy, and A's 2 arrives
                                               and passes first although it came later. A
                                               lost gap that makes ``E`` jump onto a held
                                               copy opens the same window. A record at
                                               ``E`` now waits behind a committed held copy
                                               of its number (variant
                                               ``arbiter_arrival_passes_held_copy``).
   tc_recovery_snapshot_meets_suspect          During a recovery of i, j's delete and i's add
                                               of the handle are lost in one gap. The
                                               snapshot add for i meets j's entry (j suspect)
                                               and is skipped, and i later goes live without
                                               the order. The add now takes the handle and j
                                               becomes stale.
   tc_recovery_replay_add_meets_set_owner      Both instruments recover, the snapshot gives
                                               the handle to i, i's delete after ``N`` is
                                               lost, and j's replayed add is skipped, so j
                                               goes live without the order. A replayed add
                                               now skips only a live owner.
   tc_recovery_gap_while_recovering            A gap during recovery ends in live with a
                                               message missing. The book ends suspect.
   tc_recovery_handoff_in_one_gap              Review case of one gap holding k's delete and
                                               i's add. The model reaches and passes it.
   tc_recovery_generation_wrap                 Without the sweep, the second begin makes an
                                               entry of two generations ago current again.
   tc_handle_pipe_bypass_full                  With two bypass places, A (handle 0) is
                                               accepted at cycle 0, B and C (handle 1) at 4
                                               and 8 and D (handle 0) at 12. An engine
                                               holds A until cycle 11, so A's write at 13
                                               points D at place 0, and C's write at 19
                                               refills place 0 while D still points at it.
                                               Four places are used, and three also pass.
   tc_handle_pipe_late_response                A bypassed message loads without its own
                                               response. A is accepted at cycle 0, B on
                                               the same handle at 4, and A's write at 5
                                               points B at the bypass. B leaves at 8, and
                                               its read response, 4 cycles after the read,
                                               finds the slot free. Every message now waits
                                               for its own tagged response.
   tc_handle_pipe_writeback_after_bypass       A check message behind an update on its
                                               handle reads a corrected error (error after
                                               cycle 4, response at 5, update's write taken
                                               at 5). It takes its entry from the bypass but
                                               writes back its raw read at 8, which restores
                                               the value from before the update. A bypassed
                                               message now ignores its read's error flags.
   tc_handle_pipe_check_writeback              A check message that reads a corrected error
                                               and does not write leaves the error in the
                                               SRAM.
   tc_handle_pipe_write_then_read              With the read of a cycle issued before its
                                               write, B accepted at cycle 4 on the handle
                                               that A writes at 4 reads the value from
                                               before A's write and is not pointed at the
                                               bypass. The write goes on lane 0 before the
                                               read on lane 1.
   ==========================================  ==============================================

7. Rules for the Specification
==============================

The models depend on the rules below, which the specification does not yet
state or states differently.

.. table:: Rules decided by the models

   ====  ==========================================================================
   Rule  Text
   ====  ==========================================================================
   A1    A record whose number already waits uncommitted in the gap buffer is not
         dropped. The slot is marked pending on this feed too, it is committed by
         the first good FCS of either frame, and it is removed only when every
         frame holding it has ended with a bad FCS.
   A2    A record that finds the gap buffer full is dropped from its feed, and an
         open gap is then declared lost. The arbiter never holds a feed back for
         buffer room.
   A3    A link or clock loss ends the feed's open frame as if its FCS were bad.
   A4    A gap is also declared lost at once when every feed that is up has
         delivered a record above ``E``.
   A5    The change to a newer session waits until the first record of that
         session in the gap buffer is committed.
   A6    On a lost gap ``E`` jumps to the first buffered number even when that
         record is uncommitted, and the record then waits for its FCS.
   R1    A snapshot add that meets a current entry of a suspect instrument takes
         the handle, and that instrument becomes stale. Only a live owner makes
         the snapshot add skip.
   R2    A replayed add that meets a current entry of another instrument is
         skipped when that instrument is live. Otherwise that instrument becomes
         stale and the add takes the handle.
   R3    A live add that meets a current entry of another instrument that is not
         recovering makes that instrument stale and takes the handle.
   R4    A modify, execute or delete on a current entry of another instrument is
         treated as on an absent entry.
   R5    Every message, including add, reads the entry, because R2, R3 and the
         handle-reuse rules depend on it.
   R6    Messages of a stale instrument are not applied.
   R7    The end command carries each set instrument's instrument sequence number
         at ``N``, and the replay checks continuity from it.
   R8    The snapshot is taken at or after the begin command.
   P1    In one book cycle the handle manager issues its write before its read.
   P2    A message holds one of four slots from accept until its write is
         taken, waits for its own tagged response, and takes its entry from the
         bypass place that the last write on its handle filled (rule 22).
   P3    A corrected single error is written back by every message that read it,
         with the value resolved through the bypass table, and that write-back
         takes part in the bypass table like any other write.
   P4    Page-store room gates only the accept of a new message, so the room
         signal must count the level operations of the messages in flight.
   ====  ==========================================================================

8. Known Weaknesses
===================

The arbiter model is cut to four messages and does not check feed skew
against the gap timeout or the length of a hold. Rule R7 is used by the recovery model but no
counterexample has been run without it. In the recovery model, R1 also
covers the review case of one gap holding both delete and add, so a variant
that recovers only the named instrument still passes. The handle pipeline
model's liveness check asks only that the head message moves on, not that
the pipeline drains. The specification clears the whole order table at a session change
(6.3 ms) while the gap buffer holds about 288 µs of records at line rate, so
a session change at full rate would overflow the gap buffer. This conflict
is not modelled and needs a decision in the specification.

9. Page Cache Model
===================

9.1 Scope
---------

The page cache model (``model/page_cache.m``) follows the page cache of one
engine, specification section 10.4, one book cycle per step. Both sides share
the sequencer, the refill port, a transaction table of two entries and the
clear. Prices are ranks, 0 being the best, and the same ranks are used on
both sides. The window holds ranks 1 to 3, with ranks 1 and 2 in page 0 and
rank 3 in page 1 of one group. Rank 0 is better than the window and rank 4
worse, so both go to the overflow store.

The bid side uses every rank, a queue of two entries and a store of two, and
may hold two levels outside the window. The ask side uses ranks 1, 3 and 4
with a queue of one entry, which is the least that puts its levels into the
ladder and the table. Its limit of zero levels outside the window makes rank
4 turn the book stale. At most four deep levels exist at once over both
sides. A level holds one order, and its amount (0 or 1) stands for both its
quantity and its order count. A merged change is the sum of the changes, so
it can be -1, 0 or +1.

The engine keeps, per side, whether its ten slots are full and the rank of
its tenth slot. While a side is full it sends deep operations below the tenth
slot (a new level, or the removal of one), spills the tenth slot, or asks for
a refill. After a spill the new tenth slot is any better rank. After a refill
request the engine sends nothing on either side until the answer, which moves
the tenth slot to the answered level, while ``refill_empty`` leaves the side
not full until the engine fills it again at any rank. On the ask side the
engine fills its slots and spills only with a tenth slot better than every
rank. The channel holds one message. A book that turns stale sends nothing
more until a clear.

The page store executes the requests of one cache in order, so a read takes
its words in the cycle it is issued and a write takes effect at once. Answers
return in request order any number of cycles later and are captured into the
table in the cycle they arrive.

9.2 Timing
----------

The sequencer takes one item at a time in the priority order of section
10.4.3, and both sides compete at each priority. An item applies its whole
result in its write cycle. No other item runs and the refill port writes
only the queue, so the mask, summary and head words that an item read two
cycles earlier are still current when it decides, and the block RAM latency
shows only as the length of the item. The item lengths follow the Details
table of section 10.4.7, with a store operation cut to one cycle and every
search taking the three cycles of a search whose summary word is empty, as
listed below.

.. table:: Items of the page cache model

   ==================  ==========  ===========  ==========================
   Item                Cycles      Write cycle  Fill beside in cycles
   ==================  ==========  ===========  ==========================
   landing fill        1           1            none
   completion          1, or 3     1            2
                       if removed
   request             1           1            none
   demote, ladder      3           3            1, 2
   demote, store       4           4            1, 2, 4
   top-up, ladder      3, or 6     3            1, 2, 4, 5
                       next page
   top-up, store       4           4            1, 2
   search              3           3            1, 2
   ==================  ==========  ===========  ==========================

A request is one cycle because no refill can meet it. A refill behind it
waits in the channel until the request is written (rule 15), and the engine
sends nothing behind a refill, so the length of a request changes nothing
that the model checks. The refill port runs in every cycle in which neither
the item nor a fill beside it writes the queue. A landing fill beside an item
takes a returned landing answer (or a void one) at the head of the table.

Refill requests arrive in any cycle. Spills, deep operations and clears
arrive only between items, and answers arrive between items except a landing
answer at the head of the table, which a fill beside the item may take. In every other case an arrival inside an
item has the same effect as one in the cycle after it. A clear is offered
only while a read is outstanding, because a clear with none leads back to the
start state.

9.3 Checks
----------

The checks are listed below. The reference holds the amount of every deep
level of both sides and is updated when a request is written and when a
refill is answered.

.. table:: Page cache model checks

   ============================================  ================================
   Check                                         Property
   ============================================  ================================
   every deep level is in exactly one of         invariant
   queue, ladder, store and demoted level
   queue, store, demoted level, ladder words,    invariant
   landing read data and the result of an open
   read-modify-write equal the reference
   every deep level is worse than the tenth      invariant
   slot, and a side that is not full has none
   queue and demoted level are better than       invariant
   ladder and store
   queue and store sorted best first             invariant
   a valid ladder head is the best ladder level  invariant
   a refill waits only while one is out          invariant
   a refill answer is the best deep level and    assertion at every answer
   its amount, and ``refill_empty`` comes only
   when no deep level exists
   a completion leaves the reference amount      assertion at the write
   a landing answer fills its own level, the     assertion at the write
   first landing entry of its side
   no ``deep_error`` for a legal request         assertion at the write
   no top-up of an open tick, no search of an    assertion at the write
   empty ladder, table and store never overflow
   refills answered, requests taken and          liveness
   transactions closed
   ============================================  ================================

The liveness property is checked without the clear as a way out, because no
clear is offered while the table is empty. A stuck refill or request with
reads outstanding therefore still fails once those reads have returned.

The scenarios below must be reached, and each is a cover that fails the run
when it is never hit.

.. table:: Page cache model covers

   ============================================  ================================
   Cover                                         Case
   ============================================  ================================
   refill waits on a landing head                the head's words are still out
   refill waits on an empty queue                ladder, store or demote holds
                                                 the next level
   waiting refill answered empty                 the last deep level is emptied
                                                 by an open read-modify-write
   refill answered beside an item                the refill port takes the head
                                                 inside an item
   request dropped at a landing entry            rule 2
   insert dropped at a landing entry             rule 2, full queue
   request waits for table room                  rule 4
   change merged into an open read-modify-write  section 10.4.4
   answer after a clear dropped                  a void transaction closes
   level demoted into the ladder, into the       rule 3
   store
   queue topped up from the store                rule 8
   landing fill beside an item                   section 10.4.3
   transaction table full                        two reads open
   both sides in the table                       one read of each side
   clear with answers outstanding                rule 13
   book turns stale                              rule 14
   demote pending                                a spill into a full queue
   ============================================  ================================

9.4 Left Out
------------

The model picks the next item in the cycle after an item ends, so the
overlapped pick of section 10.4.7 is not checked. A search of six cycles
only adds two cycles in which the refill port and fills act beside it, and
it cost a fifth more states, so every search takes three. Quantities apart from
order counts, levels of more than one order, parity errors, the page-store
request queue and ``store_ready``, the skid register of the engine, reset
and the rates of section 10.4.6 are not modelled. A void flag stands for the
clear count in the tag, so a tag that wraps after four clears is not
checked. A clear clears the tick masks, so block RAM words under a cleared
group bit are not modelled. The window has one group, so a top-up never
leaves the head invalid while ladder levels remain, every search follows
a completion that removed the head or a level added to an empty ladder, and
the step to the next group of a group word (section 10.4.3) is never taken. The bid side holds only two
ranks outside the window against a limit of two, so the room for a demote
that rule 14 keeps is never short, and the limit is reached only on the ask
side.

A first version with ranks 0 to 4 and up to two orders on every bid level
in the window, no limit on the deep levels and requests of three cycles did
not finish within 600 s (over 10 million states). The order counts, the limit
of four levels and the one-cycle request are the cuts that brought it under
300 s.

9.5 Size and Run Time
---------------------

The page cache model explores 3,883,602 states. ``make -C model page_cache``
took 168 s on three threads at a load of about 15 on 15 cores at commit
a18daf6, liveness pass included, and 285 s at a load of about 14 within the
whole ``make model`` run at 23c7480. With six-cycle searches it explored 4,789,562 states in 206 s to
274 s at loads of 18 to 36, so a busy machine can take the model close to the
300 s limit.

9.6 Counterexamples and Test Cases
----------------------------------

Each counterexample below was produced by rumur, either on the rules as
first written (F1 and F2, since corrected in the specification) or on the
variant in ``model/bad/`` named with it. Prices are ranks of the bid side
unless the ask side is named, and the engine's tenth slot is better than
every rank used. Every row is a test case that the unit testbench of the
page cache must carry under the name given.

.. table:: Page cache model counterexamples

   ==========================================  ==============================================
   Test case                                   Failing case and decision
   ==========================================  ==============================================
   tc_cache_topup_store_past_open_head         Spill 4 into the empty side, add 0 and 1 (4
                                               is demoted to the store), add 2 (a new
                                               ladder level) and add 2 again, which opens a
                                               read-modify-write. A refill takes 0 and the
                                               search sets the head to 2. Rule 8 as first
                                               written took store level 4 because the head
                                               was open, so the next refills answer 1 and
                                               4 and skip 2. The same happens while the
                                               head is invalid. Rule 8 now takes a store
                                               level worse than the window only from an
                                               empty ladder (F1, variant
                                               ``page_cache_topup_store_past_ladder``).
   tc_cache_refill_empty_with_demote           Queue {3, 4}, add 0 (4 is demoted to the
                                               ladder), delete 4 (a read-modify-write that
                                               empties it) and add 1, which demotes 3. The
                                               answer arrives, and its completion goes
                                               before the demote. Refills take 0 and then
                                               1 while the completion removes 4, and a
                                               third refill finds queue, ladder and store
                                               empty while 3 waits in the demote register.
                                               Rule 6 answered ``refill_empty``. A demoted level
                                               now keeps the refill waiting (F2, variant
                                               ``page_cache_refill_empty_with_demote``).
   tc_cache_topup_open_tick                    Ask side: add 1, add 3 (3 is demoted to the
                                               ladder), delete 3 (its read is out), refill
                                               takes 1, the search sets the head to 3, and
                                               a top-up that ignores the open tick makes 3
                                               a landing entry although it is being
                                               deleted (variant
                                               ``page_cache_topup_open_tick``, review
                                               finding D4).
   tc_cache_landing_read_again                 Ask side: add 1, add 3 (demoted to the
                                               ladder), a refill takes 1, and a top-up
                                               makes 3 a landing entry. Delete 3 then reads
                                               tick 3 again instead of waiting, so the fill
                                               puts the old level back into the queue
                                               (variant ``page_cache_landing_read_again``,
                                               rule 2).
   tc_cache_merge_into_open_tick               Ask side: add 1, add 3 (demoted to the
                                               ladder), delete 3 and add 3 again before the
                                               answer. A second read of tick 3 returns the
                                               words from before the delete, so its
                                               completion writes two orders where the book
                                               holds one (variant
                                               ``page_cache_open_tick_read_again``, section
                                               10.4.4).
   tc_cache_clear_with_reads_out               Ask side: add 1, add 3 (demoted), delete 3
                                               and add 3 again, then a clear with the read
                                               of tick 3 out. Unless the clear voids the
                                               transaction, its completion later writes
                                               level 3 back although the book is empty
                                               (variant ``page_cache_answer_after_clear``,
                                               rule 13).
   tc_cache_clear_during_search                Ask side: add 1, add 3 (demoted into the
                                               empty ladder, so a search is due) and delete
                                               3, then a clear in the first cycle of the
                                               search. A search that goes on writes a head
                                               into the empty ladder (variant
                                               ``page_cache_clear_keeps_search``, rule 16).
   tc_cache_refill_in_queue_write              Add 0 and 1, add 4 (demoted to the store),
                                               a refill takes 0, and a second refill
                                               arrives in the write cycle of the top-up
                                               that brings 4 from the store. If the port
                                               served it there and the top-up's write won,
                                               1 would be both in the slots and in the
                                               queue (variant
                                               ``page_cache_refill_port_in_queue_write``,
                                               section 10.4.3).
   tc_cache_refill_during_store_take           Add 0 and 1, add 4 (demoted to the store).
                                               Refills take 0 and 1, and a third refill
                                               waits for the demote. If a top-up took 4 out
                                               of the store at its pick, the waiting refill
                                               would find nothing in the next cycle and
                                               answer ``refill_empty`` (variant
                                               ``page_cache_store_taken_early``, rule 17).
   ==========================================  ==============================================

A variant that lets requests of a side go on while its demote is pending
passes. The demote comes before every request in the priority order, and
only answers can hold it back, so rule 3's hold on requests is implied by
the priority. It matters in the RTL because the RTL picks the next item in
the write cycle of a request, before the demote is visible.

9.7 Rules for the Specification
-------------------------------

The rules below came out of the model and are now in the specification,
section 10.4.5.

.. table:: Rules decided by the page cache model

   ====  ==========================================================================
   Rule  Text
   ====  ==========================================================================
   6     An empty queue keeps a refill waiting while the demoted level of the
         side is pending (F2).
   8     A store level worse than the window is taken only when the ladder is
         empty. One better than the window may be taken at any time (F1).
   15    A request stays at the head of the channel until it is written.
   16    A clear ends the item in flight.
   17    An item computes its queue write in its write cycle, and a level that
         a top-up takes leaves its source in that cycle.
   ====  ==========================================================================

9.8 Paired Form
---------------

The constant ``PAIRED`` makes the two sides belong to two engines that share
one cache, as the paired form of specification section 10.4.7 does. Each
engine then has its own clear, which voids only its own transactions and
drops only its own channel message, and its own refill, so two refills can be
outstanding and one can wait while the other is answered. The sides keep
their sizes. With ``PAIRED`` set the model passes with 8,440,662 states in
443 s at a load of about 15 (commit 9383b72). That is beyond the 300 s
limit, so the paired run is not part of ``make model``. Each engine has one
side in this form, so a pair's four sides sharing one table are not
explored.

9.9 Known Weaknesses
--------------------

The model is cut hard to stay under 300 s. One order per level means that a
stale read shows as a level that is present or missing, not as a wrong
quantity. The transaction table has two entries against eight in the RTL,
so the table is full far more often than in the RTL. Liveness asks only
that a drained state can still be reached, so starvation of the ask side
under a fixed tie-break is not excluded.
