=======================================
Order-Book Card Specification
=======================================

1. Design
=========

The card builds the top ten price levels per side of up to ``ENGINES``
instruments from the team's normalized order-by-order feed and publishes every
changed book on a third Ethernet port. Release one has ten engines and release
two has eleven on the same pins and clocks. The device is the LFE5U-85F, speed
grade 8, in the CABGA756 package.

Feeds A and B carry the same multicast stream on ports A and B. Each port has
its own RGMII MAC and receive FIFO. In the book clock domain a parser per feed
turns each UDP payload into message records, and the arbiter merges the two
record streams by session and feed sequence number, so the first good copy of
every sequence number is used and the second is dropped. The decoder keeps the
messages of subscribed instruments, and the handle manager turns each message
into one or two level operations through the order table in the order-table
SRAM. Each engine keeps its top ten levels per side in registers, passes
deeper levels to its page cache, which keeps them in the page-store SRAM
through the shared spill and refill manager, and marks its book dirty when
the published state changes. The
publisher sends one dirty book per frame on port C and conflates per
instrument while the link is busy.

The hand-off image contains the complete I/O ring, the clock generator, the
three MACs, both SRAM controllers and the register port. The book path of
sections 4 to 6 is added to it for release one on the same pinout.

2. Feed Frame
=============

2.1 Framing
-----------

Every feed frame is Ethernet II carrying IPv4 without options and UDP. All
multi-byte fields of the frame, the packet header and the messages are big
endian. The frame is accepted by a port when every check below holds.

.. table:: Feed frame acceptance

   =====================  ===============================================
   Field                  Accepted value
   =====================  ===============================================
   Destination MAC        the feed's multicast MAC, 01-00-5E plus the low
                          23 bits of the group register
   Ethertype              0x0800
   IPv4 version, IHL      0x45
   IPv4 header checksum   correct
   IPv4 protocol          17
   IPv4 destination       the feed's group register
   UDP destination port   the feed's port register
   UDP checksum           not checked
   UDP length             8 + 16 + the sum of the message sizes
   =====================  ===============================================

A frame that fails one of the header checks is ignored without a count against
the feed. A frame with a receive error (RX_ER while RX_DV is high, preamble
and SFD included) or a bad FCS is counted as such by the MAC. The packet
header starts at byte 42 of the frame.

2.2 Packet Header
-----------------

The packet header is 16 bytes.

.. table:: Packet header

   ======  =====  ============  ========================================
   Offset  Bytes  Field         Meaning
   ======  =====  ============  ========================================
   0       2      session       gateway session, compared in 16-bit
                                serial-number arithmetic
   2       8      sequence      feed sequence number of the first message
   10      2      count         number of messages, 0 for a heartbeat
   12      1      version       1
   13      1      reserved      0
   14      2      header_crc    CRC-16 over offsets 0 to 13
   ======  =====  ============  ========================================

Message *k* of the packet (from 0) has feed sequence number
``sequence + k``. A heartbeat carries the sequence number that the next
message will have, so a heartbeat above the expected number opens a gap. A
header whose CRC or version is wrong makes the whole packet unusable on that
feed, which then becomes a gap for the other feed to fill.

2.3 Messages
------------

Messages follow the header back to back. The first 11 bytes are common to
every type.

.. table:: Common message prefix

   ======  =====  ============  ========================================
   Offset  Bytes  Field         Meaning
   ======  =====  ============  ========================================
   0       1      type          0x41 add, 0x4D modify, 0x45 execute,
                                0x44 delete
   1       1      flags         bit 0 side (0 bid, 1 ask), bits 7 to 1 zero
   2       2      instrument    instrument number
   4       4      inst_seq      the instrument's own sequence number,
                                1 for its first message in a session
   8       3      handle        order handle, below 1,048,576
   ======  =====  ============  ========================================

The type-specific fields follow at offset 11.

.. table:: Message types

   ========  =====  ==========================================================
   Type      Size   Fields from offset 11
   ========  =====  ==========================================================
   add       32     quantity (3), price (4), order_ref (8), reserved (4),
                    crc (2)
   modify    24     quantity (3), price (4), reserved (4), crc (2)
   execute   16     quantity (3), crc (2)
   delete    16     reserved (3), crc (2)
   ========  =====  ==========================================================

``price`` is an unsigned 32-bit tick count. The best bid is the highest price
and the best ask the lowest. ``quantity`` is an unsigned 24-bit order
quantity. For modify it is the new remaining quantity and ``price`` the new
price, and for execute it is the executed quantity. ``order_ref`` is the
gateway's reference. It is covered by the CRC and not kept, because the
handle and the feed sequence number already identify the message in a
capture entry (interface section 2.3). Reserved bytes
are sent as zero and are covered by the CRC but not interpreted. The side
field of modify, execute and delete must equal the side of the order.

A message whose CRC fails is dropped from its feed only. A type byte that is
none of the four makes the rest of the packet unusable on that feed, because
the next message's offset is unknown.

2.4 CRC-16
----------

Both CRCs use the polynomial 0x1021, initial value 0xFFFF, no reflection and
no final XOR (the CCITT-FALSE parameters; the check value of ASCII
"123456789" is 0x29B1). The CRC is sent most significant byte first and covers
every byte of its header or message before the CRC field.

2.5 Frame Sizes
---------------

A full-size frame of 1,518 bytes holds 58 bytes of headers and 91 messages of
16 bytes, and takes 1,538 bytes on the wire with preamble and inter-frame
gap. The smallest frame with one message is 14 + 20 + 8 + 16 + 16 = 74 bytes
plus the 4-byte FCS.

3. Published Frame
==================

Each frame on port C carries one book. It is Ethernet II, IPv4 without options
(TTL 1, DF set, identification counting up) and UDP with a zero checksum, to
the destination MAC, group and port held in the publisher registers, from the
card's source MAC, IPv4 address and port. The payload is 236 bytes, so the
frame is 282 bytes with the FCS and 302 bytes (2.416 µs) on the wire.

.. table:: Published payload

   ======  =====  ==============  ========================================
   Offset  Bytes  Field           Meaning
   ======  =====  ==============  ========================================
   0       2      instrument      instrument number of the engine
   2       1      engine          engine number
   3       1      status          0 live, 1 suspect, 2 stale, 3 recovering
   4       2      session         session of the last applied message
   6       2      frame_count     publisher frame counter, wraps
   8       8      feed_seq        feed sequence number of the last applied
                                  message
   16      4      inst_seq        instrument sequence number of the last
                                  applied message
   20      8      arrival_time    timestamp of that message's last byte at
                                  the feed port, ns, of the copy that
                                  passed. That is the earlier of two
                                  copies that may pass, or the copy that
                                  passed on arrival while the other waited
                                  uncommitted (section 4.2, rule 1)
   28      8      publish_time    timestamp of the frame's start, ns
   36      100    bids            ten levels, best first
   136     100    asks            ten levels, best first
   ======  =====  ==============  ========================================

A level is price (4 bytes), quantity (4 bytes) and order count (2 bytes). An
empty level is all zero. A frame copies the book at exactly one feed sequence
number (section 4.6).

The arrival time of a message that was replayed from the ring after a
recovery is that of the copy that was appended to the ring, because the ring
record keeps it (section 6.2). A frame therefore shows the same arrival time
for a message whether it was applied live or replayed. A recovery whose
messages span more than the time window of section 6.2 ends as a ring
overflow instead (section 5.5, rule 9).

4. Book Path
============

4.1 Receive and Parse
---------------------

The MAC of each feed removes the preamble and SFD and passes the frame bytes
through the receive FIFO into the book domain. Ahead of the first data word
that holds a byte with RX_ER it writes an error marker (section 7.2), and
after RX_ER on a preamble byte or the SFD it writes the marker ahead of the
first data word. The parser of that feed checks the headers of section 2.1
and cuts the UDP payload into records. A record is released at its last byte
when its CRC and the packet header CRC are good and no error marker has come
in the frame. Messages have an even size and start at an even byte, so every
record that ends before the first byte with RX_ER is released and no record
that ends at or after it. Records that were released stand whatever the FCS
turns out to be, because each has passed its own CRC. The end of the frame
carries the FCS result to the arbiter.

4.2 Arbitration
---------------

The arbiter keeps the current session and the next expected feed sequence
number ``E``. For each record it decides as below.

.. table:: Arbiter decisions

   ==========================================  ===============================
   Record                                       Outcome
   ==========================================  ===============================
   older session                                dropped
   current session, sequence below ``E``        dropped (the other feed's
                                                copy was first)
   current session, sequence equal to ``E``     passed, ``E`` advances
   current session, sequence above ``E``        gap opens, record waits in the
                                                gap buffer
   newer session                                waits like a gap
   ==========================================  ===============================

When both feeds offer a record in the same book cycle, feed A is taken first.
The outcome does not depend on this choice, because the copy that loses is
then below ``E`` and dropped.

The gap buffer holds one queue per feed of 512 entries in eight EBR each.
Every record of the current session at or above ``E``, every heartbeat above
``E`` and every record or heartbeat of a newer session takes an entry in its
feed's queue until it leaves. Each entry is stamped with its arrival in units
of 32 book cycles (384 ns). While a gap is open the records of the leading
feed wait in their queue in sequence order, and the gap closes when the
other feed delivers the missing numbers. The rules below decide every other
case, and the reference model and the RTL follow them.

.. table:: Arbitration rules

   =====  =====================================================================
   No.    Rule
   =====  =====================================================================
   1      A record at ``E`` passes on its own CRC as it arrives while the
          other feed's queue holds no entry that is waiting for ``E``. While
          that queue holds one, the record instead takes an entry at ``E`` in
          its own queue, committed by its own CRC, and rule 3 decides it,
          because the other queue may hold an earlier copy of the same
          number that has not reached its head yet. A copy from the other
          feed that waits uncommitted never holds such a record back.
   2      A record above ``E`` is held in its feed's queue. A copy of a number
          that the other feed already holds is held as well, and the first
          good FCS of either frame commits the number.
   3      A held record passes when ``E`` reaches it and it is committed.
          When both queues hold a copy of that number that may pass, the
          copy with the earlier arrival time passes, and feed A's when the
          times are equal. The times are compared in their low 16 bits,
          modulo 65.536 µs, because the hold limit keeps two held copies of
          one number far less than half of that apart. The other copy at
          ``E`` leaves its queue in the same decision and is counted in
          DUPLICATES, so held records pass one per decision. A frame that ends
          with a bad FCS or with RX_ER removes its records that are still
          uncommitted in its feed's queue, and a gap that only they opened
          is withdrawn.
   4      The hold limit is 26 units. A record or heartbeat has reached it
          when 26 units have started since the unit of its arrival, between
          9.61 and 9.98 µs after it was stamped. Only entries of the current
          session at or above ``E`` are counted, and a copy removed by a bad
          FCS no longer counts.
   5      A gap is declared lost when every feed is down or has sent a number
          above ``E`` since ``E`` last advanced, when a queue is full, when
          ``E`` has not advanced for ``GAP_TIMEOUT``, or when the oldest
          record or heartbeat held in either queue has reached the hold
          limit.
   6      On a lost gap ``E`` jumps to the lowest number held in either
          queue, record or heartbeat, committed or not.
   7      When the oldest held record has reached the hold limit and the
          record at ``E`` is held uncommitted, it passes on its own CRC
          without waiting for its FCS. A bad FCS that follows removes only the
          records of that frame that are still held.
   8      A record that finds its queue full is dropped from that feed, even
          one at ``E``. The arbiter never holds a feed back for room.
   9      The gap timeout restarts whenever ``E`` advances, so a slow fill
          that keeps making progress is not cut off by it, but the hold limit
          still bounds it.
   =====  =====================================================================

A lost gap moves the books as section 5 describes. The hold limit bounds
the whole hold of a record, the wait for its FCS included, as section 9.4
derives.

A record of a newer session waits until the current session has no open gap
and the first waiting record is committed. Then the arbiter changes to the
new session, every engine is cleared and its generation advanced (section
5.4), and every subscribed book is set live with empty sides, because a
session begins with empty books. Once a gap of the old session has been lost by the timeout
or the hold limit while a newer session waits, every further hole of the old
session is lost at once. The first sequence number of a session is 1.

While BOOK_CONTROL bit 0 is clear, the arbiter drops every record, packet
header, heartbeat and frame end and empties both queues, but it keeps the
session, ``E`` and the adoption of section 5.5, rule 1. When the bit is set
again, records are taken against that session and ``E`` as if the dropped
ones had been lost on both feeds. A record of the current session above
``E`` opens a gap, which is lost by rule 5 and counted once in GAPS_LOST,
and the books move as after any gap lost on both feeds (section 5.1), so
every live book becomes suspect. A record of a newer session changes
the session as above, which empties every book, and if its first number
``n`` is above 1, numbers 1 to ``n`` - 1 are lost in the same way. Records
below ``E`` are dropped as duplicates. No book therefore stays live across
a dropped message, and no book carries the orders of one session live into
the next.

4.3 Decoder and Handle Manager
------------------------------

The decoder compares the instrument number with the subscription table and
drops messages of other instruments before any SRAM access. The handle
manager owns the order table. Every message reads its entry, sends its level
operations and writes the entry back. A modify that
changes the price sends two operations (remove from the old price, add at the
new) and one that keeps the price sends one. The pipeline accepts a message
every four book cycles. A bypass table of in-flight entries keyed by handle
gives a later message the newest value. The handle
manager is held back through the engines' ``op_ready`` when a page cache
cannot issue its page-store requests.

.. table:: Order-table entry (64 data bits plus 8 SECDED check bits)

   ========  =====  ====================================================
   Bits      Width  Field
   ========  =====  ====================================================
   63:32     32     price
   31:8      24     remaining quantity
   7:4       4      engine, 15 for a free entry
   3         1      side
   2:0       3      generation of the engine when the entry was written
   ========  =====  ====================================================

An entry is current when its engine is not 15 and its generation equals the
engine's current generation, and absent otherwise. Every message reads its
entry first, adds included, because the handle-reuse rules of section 5.3
depend on the current owner. A corrected single-bit
error is written back with the entry. A double-bit error, a handle out of
range, an add on a current entry of the same instrument, or a modify, execute
or delete on an absent entry in live traffic make that instrument stale.

4.4 Book Engine
---------------

Each engine holds two sides of ten levels (price 32 bits, quantity 32 bits,
order count 16 bits). A side keeps its levels in ten entries, which never
move, and keeps their price order in ten slots. Slot 0 holds the best level,
and each slot holds a valid bit and the 4-bit number of its level's entry.
The entry numbers in the slots of a side are always a permutation of 0 to 9:
an insert gives the new level the entry of the tenth slot, and a remove moves
the removed level's entry to the tenth slot, where it is invalid. The state
of one side is kept as the table below shows.

.. table:: Per-side state of the book engine

   =============  ==========  ================================================
   State          Kept in     Content
   =============  ==========  ================================================
   slots          register    ten of {valid, entry 4}, best first
   entry prices   register    ten of 32 bits, one per entry
   entry valid    register    ten bits, set while the entry holds a level
   level words    LUT RAM     16 words of {quantity 32, count 16}, word *e*
                              for entry *e*
   price copy     EBR         16 words of 32 bits, word *e* a copy of entry
                              *e*'s price
   =============  ==========  ================================================

The price copies of both sides share one EBR (32 words of 32 bits), which is
the only block RAM of an engine. It serves the reads of one level at a time,
which are the spilled level and the copy to the publisher, and its read
address is set a cycle ahead of the data. The matched level's word is read
from LUT RAM, because its check reaches ``op_ready`` in the same cycle.

An operation carries side, price, quantity change and count change. It
compares its price with every entry of its side at once, and the number of
valid entries ahead of the price gives the slot at which a new level goes in
or at which the matched level sits. A match updates the level, and a level
whose order count reaches zero is removed by shifting the tail of the slots
up one place and asking the page cache for the best deeper level to fill the
tenth slot. A better price without a match is inserted by shifting the tail
down one place, and the level pushed out of the tenth slot is spilled to the
cache. A price worse than a full side goes to the cache. Only the slots
shift, and a level stays in its entry until it leaves the book. An engine
starts an operation only when the previous one is written, so there is no
forwarding inside it. It sustains one operation every three book cycles.
While a refill is in flight, the engine takes no operation on either side,
because its ready output is registered before the next operation's side is
known.

4.5 Deep Levels
---------------

Levels below the tenth slot are kept in a tick-indexed ladder per side. A
page covers 16 consecutive ticks, and the ladder window is 32,768 ticks per
side from a base price set by the host, which centres the window on the
instrument's reference price (16,384 ticks on either side). The quantity and
order count of a ladder level are two 36-bit words in the page store.

Each engine has its own page cache (section 10.4), which owns every level of
its two sides below the tenth slot. It keeps the tick mask of every page and
the occupancy summaries on chip, so finding the next level of a side needs no
page-store access, and a sorted queue of the next four levels per side, from
which it answers a refill within two cycles. It tops the queue up ahead of
demand from the better of the ladder head and its overflow store. The overflow
store keeps the levels outside the window, 64 per side in price order, and a
side whose store is full and that receives another out-of-window level is
marked stale. The shared spill and refill manager (section 10.6) only carries
the page-store requests of every cache and of the replay ring to the page
store and returns each answer to the cache that asked.

4.6 Publisher
-------------

Each engine sets its dirty flag when its published state changes. The
publisher serves dirty engines in round-robin order and starts the header of
the next frame at once. The copy of the engine's slots, status and sequence
numbers is made only between messages: after every operation of the last
message has been written and no refill of that engine is in flight. No copy
starts while the handle manager applies a status event, because an event
changes the status and clears the book of every engine at once but writes
their session and sequence numbers one engine a cycle (section 10.5). The
engine takes no operation from the start of the copy until the copy has read
its last level. The copy clears the dirty flag, and a later change sets it
again, which is the conflation.

No book frame is started while PUB_GROUP holds 0.0.0.0, its reset value,
because an IPv4 datagram must not be sent to that address (RFC 1122, section
3.2.1.3). A frame already started takes the registers as they were at its
start. Books that change meanwhile stay dirty and are published, conflated,
once PUB_GROUP holds another address. After a reset of the book domain
every engine's book is stale and empty and counts as changed, so each is
published once when PUB_GROUP has been written, with the other publisher
registers as they are at the start of its frame.

5. Book Status and Recovery
===========================

5.1 Status
----------

Every engine has a status that is published with its book. The transitions
are listed below. A lost gap moves only a live book to suspect.

.. table:: Status transitions

   ===========  ==========================================  ==============
   From         Event                                       To
   ===========  ==========================================  ==============
   any          new session, for every subscribed book      live, empty
   live         gap lost on both feeds                      suspect
   live         instrument sequence jump, ECC double        stale
                error, unknown handle, handle out of
                range, overflow store full
   suspect      next message continuous in inst_seq         live
   suspect      next message not continuous                 stale
   suspect      any fault that makes a live book stale      stale
   stale        gap lost                                    stale
   stale        host begins a recovery                      recovering
   suspect      host begins a recovery                      recovering
   recovering   gap lost                                    recovering,
                                                            gap noted
   recovering   replay drains, no gap noted                 live
   recovering   replay drains, gap noted                    suspect
   recovering   replay ring overflows, or a fault that      stale
                makes a live book stale
   ===========  ==========================================  ==============

At power-up, and after a reset of the book domain, every engine is stale until
a new session starts or a recovery completes, because the card may have joined
in mid-session.

5.2 Recovery
------------

A recovery covers every instrument that is suspect or stale when it begins,
and any live instrument the host adds to it. All of them are loaded from one
snapshot taken at one feed sequence number ``N``.

1. The host writes the begin command. Every instrument of the set clears its
   book and deep levels, its generation advances, so its old order-table
   entries become absent, and its live messages are appended to the replay
   ring instead of being applied.
2. The host obtains from the gateway a snapshot of the set at feed sequence
   ``N`` and writes its orders as snapshot adds through the snapshot FIFO.
3. The host writes the end command with ``N``. The ring is replayed through
   the handle manager in feed order in cycles that live traffic leaves free,
   and records at or below ``N`` are dropped. Live messages of the set keep
   joining the tail of the ring until it is empty. Each instrument then leaves
   recovering as listed in section 5.1.

A begin is refused (status bit ``recovery_busy``) while a recovery or a
generation sweep (section 5.4) is running. A feed that only loses its link or
clock, or one corrupted frame on one feed, never needs a recovery.

5.3 Handle Reuse
----------------

While the set's live messages wait in the ring, a handle that a recovering
instrument has freed in the feed can be taken by a live instrument before the
snapshot add or replayed delete for it is applied. Every message reads its
entry, adds included, and the rules below keep every book exact. The
recovery model found the second and fourth rows: with a snapshot add skipped
on a suspect owner, or a replayed add skipped on a recovering owner, an
instrument went live without an order (Order-Book Card Protocol Models).

.. table:: Handle-reuse rules

   =============================  ==========================================
   Request                        Outcome
   =============================  ==========================================
   live add for instrument j on   the order is first removed from the
   a current entry of a           recovering book, then j takes the handle
   recovering instrument
   live add on a current entry    that instrument becomes stale, because it
   of another live or suspect     missed a delete, and the add takes the
   instrument                     handle
   snapshot add on a current      skipped, because the handle was freed and
   entry of a live instrument     reused after ``N``
   snapshot add on a current      the handle is taken, and a suspect owner
   entry of a suspect or stale    becomes stale
   instrument
   snapshot add on another        the handle is taken and the order is
   recovering instrument's entry  removed from that book
   replayed add on another        skipped if the owner is live, otherwise
   instrument's current entry     the owner becomes stale and the add takes
                                  the handle
   replayed modify, execute or    skipped, and a real loss is still caught
   delete whose handle is absent  by the instrument sequence check
   or another instrument's
   live modify, execute or        treated as on an absent entry, so the
   delete on another              instrument becomes stale
   instrument's current entry
   =============================  ==========================================

5.4 Order-Table Clearing and Generations
----------------------------------------

The order table is cleared (every entry written free with good check bits)
after power-up and after a reset of the book domain. The books are stale then
anyway, so the feed data that arrives during the clear (records, packet
headers, heartbeats and frame ends) is dropped before the arbiter, which is
held flushed as while BOOK_CONTROL bit 0 is clear (section 4.2). The reset
has cleared the arbiter's session, so it adopts none during the clear, and
the first packet header after it sets the session and ``E`` (section 5.5,
rule 1). A flush without a reset keeps the session and ``E``. A full clear
is 1,048,576 writes, 6.3 ms at 166.67 MHz.

A session change does not clear the table, because 6.3 ms of traffic would
overflow the gap buffer. Instead every engine's generation advances, so every
entry becomes absent at once. Because the generation has three bits, an entry
left from an earlier generation would become current again after eight
advances. Every begin and every session change therefore runs a background
sweep that reads every entry and frees those whose generation is not their
engine's current one.

The sweep works on blocks of 64 entries. A block starts only when no message
in flight is on it, and messages on the block wait at accept until its frees
have been issued. The entries are read in lane cycles that messages leave
free, and the old ones are then freed. No message write on the block can fall
between the read and the free, so an entry is freed only if it is still old
when the free is written, and a new-session add or a snapshot add is never
undone. A message on the swept block waits at most one block time (about
2 µs).

A lap starts at the block where the previous lap ended and runs once round
the table. A session change during a lap restarts the block in progress and
moves the end of the lap to that block, so every entry is read once after the
latest change and no block waits more than one lap for the sweep. The next
begin waits for the sweep.

The sweep time follows from the block time measured in the handle manager
unit testbench, given below for the full table of 16,384 blocks at 83.33 MHz.

.. table:: Generation sweep time

   ==============================  ===============  ========
   Table content                   Cycles a block   Lap
   ==============================  ===============  ========
   no entry to free                42               8.3 ms
   every entry freed               170              33 ms
   ==============================  ===============  ========

Traffic at the path's peak, one message every four book cycles, adds less
than 2 % to these figures. Eight session changes within one lap could revive
an entry. That limit is a known issue.

5.5 Detailed Rules
------------------

The rules below settle what sections 4 and 5 leave open. The reference model
and the RTL follow them.

.. table:: Detailed rules

   =====  =====================================================================
   No.    Rule
   =====  =====================================================================
   1      After a reset the first packet header with a good CRC that arrives
          after the order-table clear (section 5.4) sets the
          session and ``E`` to its sequence number, as soon as the header is
          checked and before any message of its packet. If that number is 1
          every subscribed book becomes live and empty, otherwise the books
          stay stale. A later header never opens a gap or moves ``E`` by
          itself. Only power-up and a book reset make a header set them
          again, and acceptance that is switched off and on keeps them
          (section 4.2).
   2      A stale engine ignores its messages and writes no entry. Its book and sequence numbers
          stay as they were until a new session, a recovery begin or a
          subscription change clears it.
   3      A message that makes its instrument stale is not applied, except
          that a message that fills the overflow store is applied before the
          engine turns stale.
   4      An execute larger than the remaining quantity, a side field that
          differs from the order's side, and a modify, execute or delete on
          an entry that is current for another instrument also make the
          instrument stale.
   5      An execute equal to the remaining quantity removes the order. A
          modify to quantity 0 keeps the order.
   6      A live add on a current entry of a live or suspect instrument makes
          that instrument stale, because it missed a delete, and the add
          takes the handle. On a stale instrument's entry the add takes the
          handle and leaves the stale book as it is.
   7      A double-bit error on any order-table read, adds included, writes
          the entry free.
   8      SNAPSHOT_SEQ gives each engine's instrument sequence number at
          ``N``. It resets to 0 and keeps the last value written. At the end command every engine of the
          set takes ``N``, that number and the current session. Records at or
          below ``N`` are dropped, from the ring and from live traffic, until
          the engine's next clear. A skipped replay record advances the
          sequence numbers and leaves the book unchanged. It sends no
          operation, so the engine can grant a copy before the new numbers
          reach the publisher's view three cycles after the commit. That
          frame shows the same levels under the previous numbers, and the
          record's touch keeps the engine dirty for the next frame.
   9      A ring overflow makes the whole set stale and ends the recovery. A
          message of the set that finds the ring full, or whose arrival time
          lies outside the time window of the recovery (section 6.2),
          overflows the ring and is not appended. A session change cancels a
          running recovery.
   10     A snapshot add on another recovering instrument's entry takes the
          handle and removes the order from that book. On its own
          instrument's current entry it makes the instrument stale.
   11     A subscription write that changes an engine's entry clears the
          engine, advances its generation and makes it stale. A ladder base
          write takes effect at the engine's next clear.
   12     The gap timeout runs from the later of the gap opening and the last
          advance of ``E``. A gap is lost at once when every feed is down or
          has already sent a number above ``E`` (section 4.2, rule 5).
   13     Once a gap of the old session has been lost by the timeout or the
          hold limit while a newer session waits, every remaining hole of the
          old session is lost at once.
   14     A stopped receive clock counts as a lost feed after 1 µs, but the
          frame in progress is cut at once. A link loss counts at once.
   15     A frame with RX_ER counts as bad at its end even if its FCS is good.
          A heartbeat takes effect at the end of its frame, and only with a
          good FCS.
   16     Bytes beyond the UDP length are padding. A UDP length longer than
          the messages is not rejected.
   17     A record above ``E`` whose sequence number already waits uncommitted
          in the gap buffer is not dropped. Its slot is marked pending on
          both feeds, is committed by the first good FCS of either frame and
          is removed only when every frame that held it ended with a bad FCS.
   18     A record that finds the gap buffer full is dropped from its feed and
          an open gap is declared lost. The arbiter never holds a feed back
          for buffer room, because the frame's own end marker could be
          behind the held record.
   19     A link or clock loss ends the feed's open frame, and its completed
          records are committed as if its FCS were good, because each passed
          its own CRC. This avoids the deadlock the arbitration model found,
          and the model checks this rule.
   20     On a lost gap ``E`` jumps to the first buffered number even when
          that record is uncommitted, and the record then waits for its FCS
          or the hold limit (section 4.2, rule 7). The change to a newer
          session waits until that session's first buffered record is
          committed.
   21     The end command carries each instrument's sequence number at ``N``
          (SNAPSHOT_SEQ), and replay checks continuity from it. The snapshot
          is taken at or after the begin command.
   22     In one book cycle the handle manager issues its order-table write
          on lane 0 before its read on lane 1. A message holds one of four
          in-flight slots from accept until the controller takes its write,
          and its read carries the slot number as its tag. When the
          controller takes a write, the entry is placed in a bypass table of
          four places, and every message in flight on that handle takes its
          entry from there, a later write on the handle replacing it. A
          message accepted in the cycle of the write or later reads the
          SRAM, which executes requests in order. Every message waits for
          its own tagged response, so no result depends on the read latency,
          on the deselect cycle that delays a turn of the data bus, or on
          back-pressure. At most two writes come between filling a place and
          its last use, so four places never overflow.
   23     A corrected single error is written back by every message that read
          it, with the value resolved through the bypass table, and that
          write-back goes through the bypass table like any other write. A
          message that takes its entry from the bypass table ignores the
          error flags of its own read, because that data is not used.
   24     Page-store room gates only the accept of a new message, so the room
          signal counts the level operations already in flight.
   25     The end command takes effect only when the snapshot FIFO is empty,
          so every snapshot add written before it is applied first. ``N`` is
          latched when the end command is written.
   26     A status event (lost gap, session change, subscription change,
          begin, end, drain of the replay, ring overflow) starts when no
          message is in flight, no operation waits in an engine's register
          stage (section 10.3), no engine's ``copy_grant`` is set (section
          10.5) and no earlier than seven book cycles after an engine last
          took an operation. An engine reports the error of an operation
          four cycles after taking it and the book path registers the
          report once more, so every fault ahead of the event is in the
          statuses that the event reads.
   27     A fault report that reaches the handle manager in the first cycle
          of an event that clears its engine, or in the cycle after, was
          raised before the engine and its page cache saw the clear. It is
          dropped with the old book. The book path drops the reports
          raised while the manager's or the register stage's copy of the
          clear is high (section 10.3). A report in the first cycle of an event
          that leaves the book in place makes the book stale after the
          event's own change.
   =====  =====================================================================

6. Memories
===========

6.1 Order Table
---------------

The order table holds one entry per handle, 1,048,576 entries of 72 bits at
the address equal to the handle. Check bits 71:64 are an extended Hamming
code over bits 63:0 (section 6.4).

6.2 Page Store
--------------

The page store holds 2,097,152 words of 36 bits. Each word has four bytes of
data, and bit ``32 + b`` is the even parity of data byte ``b``.

.. table:: Page-store map

   =======================  ==========  =====================================
   Words                    Count       Content
   =======================  ==========  =====================================
   0 to 1,441,791           1,441,792   ladders, 22 sides x 65,536 words
   1,441,792 to 1,572,863   131,072     replay ring, arrival times, one word
                                        a record
   1,572,864 to 2,097,151   524,288     replay ring, four words a record
   =======================  ==========  =====================================

Side *s* is ``2 x engine + ask``. Tick *t* of the window of side *s* uses
words ``65,536 s + 2 t`` (quantity) and ``65,536 s + 2 t + 1`` (order count).

Record *r* of the replay ring, for *r* from 0 to 131,071, takes the four
words ``1,572,864 + 4 r`` to ``1,572,864 + 4 r + 3`` and the time word
``1,441,792 + r``, as listed below. Words 0 to 3 are written and read as two
pairs and the time word alone on lane 0, so a record costs five accesses to
append and five to replay.

.. table:: Replay ring record

   =========  ============================================================
   Word       Content
   =========  ============================================================
   0          engine 31:28, type 27:26, side 25, handle out of range 24,
              instrument sequence bits 15:12 in 23:20, handle 19:0
   1          instrument sequence bits 11:8 in 31:28, feed sequence less
              that of the first record of the recovery in 27:0
   2          price
   3          instrument sequence bits 7:0 in 31:24, quantity 23:0
   time word  arrival time bits 31:0
   =========  ============================================================

The replay rebuilds bits 63:32 of the arrival time from the time origin of
the recovery, which is the arrival time of its first ring record less
2^20 ns (1.048576 ms). With the origin split into ``o_hi`` and
``o_lo``, a record whose time word is ``w`` replays with bits 63:32 equal to
``o_hi + 1`` if ``w < o_lo`` and ``o_hi`` otherwise. This is exact for
every arrival time in the time window from the origin up to, but not
including, the origin plus 2^32 ns. A message of the set whose
arrival time lies outside the window overflows the ring (section 5.5, rule
9), so a record replays with its exact time or not at all. The table below
gives the window against the first record's arrival time ``t0``.

.. table:: Time window of a recovery

   ===========================  ==========================================
   Bound                        Arrival time
   ===========================  ==========================================
   first time kept              ``t0 - 1,048,576`` ns
   last time kept               ``t0 + 4,293,918,719`` ns
   ===========================  ==========================================

The margin before ``t0`` covers a record that waited in the gap buffer for
an earlier-numbered one and so arrived before ``t0`` (at most the 10.2 µs
hold of section 9.4), and a small backward step of the timestamp by the
host. The window depends on the arrival times of the set's messages alone,
not on the time of the end command or of the replay. A recovery whose set
keeps trading must therefore drain within 4.29 s of its first ring record.
A set that overflows is stale and can be begun again by the host.

6.3 On-Chip Memories
--------------------

.. table:: Block RAM allocation

   =====================  ======  =============================================
   Memory                 EBR     Content
   =====================  ======  =============================================
   MAC FIFOs              12      receive and transmit frames of three ports
   gap buffer             16      records behind a gap
   decoder, handles       16      handle manager slot stamps (4) and slot
                                  item fields (4), publisher view (5), sweep
                                  mark list (2), snapshot sequence words (1)
   SRAM controllers       8       request and read-data queues
   page caches            65      per pair of engines 8 tick masks (4 sides
                                  x 2,048 pages x 16 bits), 1 page summary
                                  (4 sides x 64 groups x 32 bits), 3 overflow
                                  store (4 sides x 64 entries x 80 bits) and
                                  1 refill-port copy of the queue prices; 74
                                  with eleven engines, whose single-form
                                  cache takes 9
   engines                10      one each, a copy of the entry prices for
                                  the spill and the copy; 11 with eleven
                                  engines
   publisher              12      frame buffer and header templates
   register port          12      snapshot FIFO, capture ring, transmit frames
   =====================  ======  =============================================

6.4 SECDED Code
---------------

Check bits ``c[6:0]`` are the Hamming parity bits of data bits 63:0 placed at
the non-power-of-two positions 3, 5, 6, 7, 9 and onward of a 71-bit codeword,
and ``c[7]`` is the even parity of all 71 other bits. The decoder forms the
syndrome from ``c[6:0]`` and the overall parity from all 72 bits.

.. table:: Decoder outcome

   ================  ==============  =======================================
   Syndrome          Overall parity  Outcome
   ================  ==============  =======================================
   zero              even            no error
   any               odd             single error, corrected
   nonzero           even            double error, detected
   ================  ==============  =======================================

A single error whose syndrome points past bit 71 is reported as a double
error. ``rtl/secded.v`` and the testbench's reference code use the same
position table.

7. Internal Interfaces
======================

7.1 Modules
-----------

The hand-off image is built from the modules below. Every module carries the
``ENGINES`` parameter where a count depends on it.

.. table:: Hand-off modules

   ==================  ==============  ==================================================
   Module              Clocks          Content
   ==================  ==============  ==================================================
   ob_top              all             pins, I/O cells, instances
   clock_gen           ref             EHXPLLL, VCO 500 MHz, outputs of the clock plan
   reset_gen           ref, all        per-domain resets, RESET pulses, clock-loss
                                       detection
   sync_bit            dest            two-flop synchronizer
   sync_pulse          src, dest       toggle pulse synchronizer
   async_fifo          wr, rd          dual-clock FIFO, Gray pointers, own reset sync
   rgmii_rx            rx_x            IDDRX1F input cells, byte stream
   rgmii_tx            tx, tx90        ODDRX1F output cells, forwarded clock
   mac_rx              rx_x            preamble strip, FCS check, FIFO words
   mac_tx              tx              preamble, padding, FCS, gap, underrun abort
   mac_port            rx_x, tx, book  one port, FIFOs, loopback, host frame, counters
   sram_ctrl           sram, book,     one SRAM bank, queues, I/O cells, returned clock,
                       sram_x_rd       2:1 boundary, code generation and check
   secded              any             encoder and decoder of section 6.4
   sram_test           sram            memory test of interface section 2.2
   qspi_slave          qspi            QSPI shifting and the request handshake
   regfile             book            register decode, global registers
   mdio_master         book            MDC and MDIO frames
   timestamp           tx, book        64-bit counter, PPS capture, sample handshake
   ==================  ==============  ==================================================

7.2 FIFO Words
--------------

The receive and transmit FIFOs of each port are 18 bits wide and carry two
bytes a word, so the book side can keep up with the line at one word per book
cycle.

.. table:: FIFO word, bits 17:16 ``kind``

   ====  ===================================================================
   kind  Content of bits 15:0
   ====  ===================================================================
   0     two bytes, first in 15:8
   1     one byte in 15:8, the last data byte of an odd-length frame
   2     end of frame, receive status (receive FIFO) or send (transmit FIFO)
   3     receive FIFO: error marker, bits 15:0 zero, at most one a frame,
         ahead of the first data word that holds a byte with RX_ER, or
         ahead of the one-byte word of an odd-length frame whose first FCS
         byte has it; transmit FIFO: end of frame, abort
   ====  ===================================================================

In the transmit FIFO, bit 0 of an end or abort word is set for a looped
frame, after which the transmitter may shorten the gap (Order-Book Card
Interface, section 3).

.. table:: Receive status word

   ======  ================================================================
   Bits    Meaning
   ======  ================================================================
   0       FCS good
   1       RX_ER seen while RX_DV was high
   2       cut for lack of FIFO room
   15:8    whole frames lost for lack of room before this one, saturating
   ======  ================================================================

7.3 Register Bus
----------------

The QSPI slave hands every access to ``regfile`` through one toggle handshake.
Inside the book domain the register bus below reaches every unit. A unit
answers in the cycle after ``reg_strobe`` or holds ``reg_wait`` until it
can.

.. table:: Register bus

   ===========  =====  ====  ===========================================
   Signal       Width  Dir   Meaning
   ===========  =====  ====  ===========================================
   reg_strobe   1      in    one-cycle request
   reg_write    1      in    1 write, 0 read
   reg_addr     16     in    word address
   reg_wdata    32     in    write data
   reg_rdata    32     out   read data, valid with reg_ack
   reg_ack      1      out   request done
   ===========  =====  ====  ===========================================

7.4 SRAM Request Port
---------------------

Each SRAM controller takes requests in the book domain, two lanes a book
cycle, because the sram clock runs at twice the book clock. Lane 0 is issued
on the first sram cycle of the book cycle and lane 1 on the second.

.. table:: SRAM request port, per lane

   =============  =====  ====  ============================================
   Signal         Width  Dir   Meaning
   =============  =====  ====  ============================================
   req_valid      1      in    request present
   req_ready      1      out   request accepted in this book cycle
   req_write      1      in    1 write, 0 read
   req_addr       A      in    word address
   req_wdata      D      in    data without check bits
   req_tag        8      in    returned with the response
   rsp_valid      1      out   read data present, in request order
   rsp_data       D      out   corrected data
   rsp_tag        8      out   tag of the request
   rsp_single     1      out   corrected single error
   rsp_double     1      out   double or parity error
   =============  =====  ====  ============================================

A request is sampled on the sram edge between two book edges, so the
requesting side must drive every request signal from book-domain registers
and hold it until the next book edge. ``req_ready`` leaves the controller from
a register and changes only on book edges outside a reset.

Responses return in request order, but not always on the lane of their
request. A deselect cycle that turns the data bus shifts every later
response by one sram cycle, so a word requested on lane 0 can return on
lane 1 and the next one on lane 0 of the following book cycle, until the
queue runs empty. The replay ring also reads its time word alone on lane 0.
The book path therefore keeps the owner of every read word in request order,
lane 0 ahead of lane 1, routes each answer by the owner at the head, and
puts the spill and refill manager's words back on the lanes of their
requests. The replay ring counts its words itself.
A read that follows a write to the same address returns the written data,
because the SRAM executes them in order.
Each controller makes its own copies of the book and sram resets at its
reset inputs, so ``req_ready`` and the register port come back two book
cycles after those inputs fall and refuse every request until then. The book
path registers every response before any logic. An order-table answer
reaches the handle manager one book cycle after it leaves the controller. A
page-store answer is registered a second time together with its owner, read
from the owner queue's LUT RAM, so it reaches the replay ring and the spill
and refill manager two book cycles after it leaves the controller.

7.5 Top-Level Nets
------------------

The testbench observes the domain resets of ``ob_top`` by name, so the
top level keeps the nets below.

.. table:: Top-level nets observed by the testbench

   ==============  =========================================================
   Net             Meaning
   ==============  =========================================================
   clk_book        book clock, 83.33 MHz
   clk_sram        sram clock, 166.67 MHz
   clk_tx          tx clock, 125 MHz
   rst_book        the top level's own copy of the book reset, two book
                   cycles behind the reset block, high active
   rst_sram_root   sram domain reset as it leaves the reset block; every
                   sram unit follows it four sram cycles later
   rst_tx          tx domain reset, high active
   rst_rx[2:0]     receive domain resets of ports A, B and C, high active
   ==============  =========================================================

7.6 Book Engine Ports
---------------------

``book_engine`` takes level operations from the handle manager, exchanges
spills, deep operations and refills with its page cache, and
hands its book to the publisher. Every port is in the book domain.

.. table:: Book engine ports

   ===============  =====  ====  ================================================
   Signal           Width  Dir   Meaning
   ===============  =====  ====  ================================================
   clear            1      in    empties both sides (new session, recovery begin)
   op_valid         1      in    operation present
   op_ready         1      out   operation taken in this cycle
   op_side          1      in    0 bid, 1 ask
   op_price         32     in    level price
   op_qty_delta     33     in    signed quantity change of the level
   op_count         2      in    order count change, 00 none, 01 plus one,
                                 11 minus one
   op_last          1      in    last operation of its message
   mgr_valid        1      out   spill, deep operation or refill request present
   mgr_ready        1      in    page cache takes it in this cycle
   mgr_kind         2      out   0 deep operation, 1 spill, 2 refill request
   mgr_side         1      out   side
   mgr_price        32     out   price of the deep operation or spilled level
   mgr_qty          33     out   quantity change (deep) or level quantity (spill)
   mgr_count        2      out   count change of a deep operation
   mgr_level_count  16     out   order count of a spilled level
   refill_valid     1      in    refill answer present
   refill_side      1      in    side of the answer
   refill_empty     1      in    no deeper level exists
   refill_price     32     in    level that fills the tenth slot
   refill_qty       32     in
   refill_count     16     in
   touch            1      in    published state outside the slots changed
   copy_req         1      in    publisher asks for a copy, held until done
   copy_hold        1      in    no copy may start in this cycle
   copy_grant       1      out   copy running or finished
   copy_valid       1      out   copy_level carries the next level
   copy_level       80     out   price, quantity, count, zero for an empty slot
   copy_done        1      out   all twenty levels sent
   dirty            1      out   published state changed since the last copy
   boundary         1      out   every operation of the last message is written
   error            1      out   an operation did not fit the book, one cycle
   ===============  =====  ====  ================================================

An operation is compared in its first cycle, selected in its second and
written in its third, and the next operation is taken after the write, so the
engine takes one operation every three cycles. An update whose order count
reaches zero removes the level. A side that was full and loses a level asks
for a refill, and the engine takes no operation until the answer arrives.
The request is raised from the select stage, once the matched level's word
shows that the remove will be written, so the page cache can take it in the
write cycle. An answer must come at least a cycle after its handshake, so
it always meets the written remove, and it is written in the cycle it
arrives.
``op_ready`` comes from registers, decided a cycle ahead from the engine's
next state, and an operation offered in the cycle of a ``clear`` is applied
to the emptied book (the handle manager never offers one then). The copy
rotates each side through its first slot, bids then asks, one level a cycle,
and ten rotations leave every side as it was. No operation is taken from the
cycle in which the copy starts until its last rotation, so the next one is
taken 21 cycles after the start, while ``copy_grant`` stays set until
``copy_req`` falls. ``error`` is raised for a
modify, execute or delete of a price that is not in the book, a level whose
quantity would go negative, pass 4,294,967,295 or leave a nonzero quantity
with no orders, and an order count that would overflow. The handle manager
turns it, like the page cache's ``deep_error`` (section 10.4.5, rule 12),
into a stale status. Both come after the handle manager has committed the
message, so its order-table write and sequence numbers stand and the stale
book shows them. A refusal below the tenth slot can therefore be published
live at those numbers, with the top ten unchanged, before the book turns
stale.

8. Capacities
=============

The capacities below are fixed by the formats and memories of sections 2 and
6.

.. table:: Capacities

   ==============================  =============================================
   Item                            Capacity
   ==============================  =============================================
   order handles                   1,048,576 (0 to 1,048,575)
   order quantity                  24 bits
   level quantity, order count     32 bits, 16 bits, an operation past either
                                   makes the book stale (section 7.6)
   engines                         10 (release one), 11 (release two)
   top levels per side             10, in registers
   ladder window                   32,768 ticks per side from the base price
   overflow store                  64 levels per side, outside the window
   replay ring                     655,360 words, 131,072 records, 17.7 ms of
                                   line-rate traffic, arrival times within
                                   4.29 s of the first record
   gap buffer                      16 EBR, 512 records per feed, 69 µs of
                                   line-rate traffic
   ==============================  =============================================

9. Budgets
==========

9.1 Message Rate
----------------

A full-size feed frame takes 1,538 bytes on the wire, 12.304 µs at 1 Gb/s,
and holds 91 messages of 16 bytes. One feed therefore delivers at most 7.40
million messages a second, one every 11.27 book cycles at 83.33 MHz. The
arbiter passes one copy, so the book path sees the same peak. Every stage
after the arbiter must serve every stream of one instrument at no less than
1.5 times its line rate, so a backlog released from the gap buffer or the
replay ring drains at half the line rate or faster while traffic continues
(section 9.4).

.. table:: Stage rates against the line rate

   ====================  ========================  ============  =====
   Stage                 Capacity                  Demand        Ratio
   ====================  ========================  ============  =====
   arbiter, held         1 record per 4 cycles,    7.40 M/s      2.82
   records               20.8 M/s
   handle manager        1 message per 4 cycles,   7.40 M/s      2.82
                         20.8 M/s
   engine                1 operation per 3         7.40 M/s      3.75
                         cycles, 27.8 M/s
   engine, repricing     2 operations each,        4.88 M/s      2.85
                         13.9 M/s                  (60 a frame)
   page cache            section 10.4.6            7.40 M/s or   1.5
                                                   4.88 M/s      (target)
   engine, sweep of the  6-cycle refill loop and   7.40 M/s      1.68
   one dirty book        a 21-cycle copy every
                         201.3 cycles, 12.4 M/s
   ====================  ========================  ============  =====

A repricing modify moves an order to a new price and takes two operations.
Records held in the gap buffer pass at one a decision, and a decision
needs the next head loaded from the queue's block RAM and its classes
registered, four cycles in all.

Every frame that the publisher sends of a book holds that book's engine for
21 cycles while the copy reads its levels (section 7.6). When only one book
is dirty, its frames follow each other every 2.416 µs, which is 201.3 book
cycles, so a sweep of the top, whose deletes each take 6 cycles with their
refill (section 10.4.6), averages 6 × 201.3 / 180.3 = 6.70 cycles a delete.
That is 1.68 times the line rate. With ten dirty books a book is copied once
in ten frames, and the same sweep averages 6.06 cycles. A sweep of levels
one a group apart waits on the page cache's 7-cycle top-up instead, which
goes on during the copy.

9.2 SRAM Accesses
-----------------

The SRAM controllers run at 166.67 MHz, twice the book clock, and take two
requests a book cycle. The order table needs a read and a write per message,
41.7 million accesses a second at the handle manager's peak of one message
every four cycles, which is 25 % of the bank. The page store is loaded most by
a modify that moves an order between two deep prices that both keep their
levels: two deep operations of a two-word read and a two-word write each,
eight accesses. The tick masks are in the page caches (section 10.4), so
creating or emptying a level costs no mask access, and an emptied level's
words are not written. The controllers leave a deselect cycle wherever the
data bus turns between reads and writes, which adds at most two sram cycles
per two-word write.

.. table:: Page-store load at 1.5 times the line rate

   ==========================  ========  ==========  ===========  ==========
   Stream                      Cycles    Messages    Cycles       Bank
                               per msg               per second
   ==========================  ========  ==========  ===========  ==========
   deep-to-deep modifies       8 + 4     7.32 M/s    87.8 M/s     53 %
   deep executes or deletes    4 + 2     11.1 M/s    66.6 M/s     40 %
   sweep of the top            2         11.1 M/s    22.2 M/s     13 %
   ==========================  ========  ==========  ===========  ==========

A ring record takes five accesses to append and five to replay, two pairs
and the time word alone (section 6.2). A recovering instrument's messages
make no deep access while they wait in the ring, so appends never add to
these peaks.
The page store carries the streams of every engine together, and the bank
keeps the sum of ten engines' streams below its rate only because at most one
line rate of messages reaches the book path. At 83.33 MHz the page store
could not carry 1.5 times the deep-to-deep stream with the ring beside it,
which is why the sram clock is twice the book clock.

9.3 Latency
-----------

The latency from the last byte of an isolated message at the feed pins to the
first byte of its published frame must not exceed 1 µs. The estimate per
stage is listed below, and the testbench measures the total from the pins.

.. table:: Latency estimate

   ================================================  ========
   Stage                                             Estimate
   ================================================  ========
   RGMII input cells and MAC receive                 32 ns
   receive FIFO crossing                             40 ns
   parser, arbiter, decoder                          50 ns
   order-table read, ECC, read-data ring (not add)   100 ns
   register stage and engine operation               52 ns
   publisher start and crossing to tx                40 ns
   MAC transmit and output cells                     30 ns
   total                                             344 ns
   ================================================  ========

9.4 Lag Under Full Load
-----------------------

Under full load no published book may lag the feed by more than 40 µs. The
lag of a book is the age of the oldest feed message that it does not yet
show, counted from the first copy of that message that stands. A published
frame takes 2.416 µs on the wire, and once a change is applied its book waits
at most for the frame in progress and one frame per other dirty book. The
pipeline adds under 1 µs, and what is left is the budget for holds behind a
gap, as listed below.

.. table:: Lag budget

   ===========================================  ============  ============
   Item                                         Ten engines   Eleven
   ===========================================  ============  ============
   publisher wait                               24.2 µs       26.6 µs
   pipeline                                     1.0 µs        1.0 µs
   left for holds                               14.8 µs       12.4 µs
   whole hold, FCS wait included                10.2 µs       10.2 µs
   margin                                       4.6 µs        2.2 µs
   largest skew with a single loss filled       7.0 µs        7.0 µs
   shortest spacing of two longest holds        16.8 µs       24.0 µs
   ===========================================  ============  ============

A message held behind a gap for a time *T* waits at most *T*, provided every
later stage serves its stream faster than the line rate, because a message
that arrives later finds a shorter queue ahead of it. If *r* is the service
rate as a multiple of the line rate, the backlog left by the hold is gone
*T* / (*r* - 1) after the hold ends. Every stream of one instrument is served
at no less than 1.5 times its line rate, so the backlog of a hold of *T* is
gone 2 *T* after it ends. The rates of each stage are in section 9.1, and the
page cache's are measured in its unit testbench.

A hold ends when the gap is filled or lost, and it would otherwise go on
until the FCS of the frame whose records are needed next. Rules 4, 5 and 7
of section 4.2 end it at the hold limit instead, which is reached at most
9.98 µs after arrival. The arbiter's decision and output stages add up to
0.2 µs, so the whole hold of a record is at most 10.2 µs, which leaves 2.2 µs
of margin with eleven engines. Without rule 7 a record at ``E`` could wait
up to a frame time, 12.3 µs, for its FCS, and without the hold limit a fill
that restarts the gap timeout could hold a record for the feed skew plus the
timeout.

A packet lost on the leading feed opens a gap when that feed's next record
arrives, and the lagging feed delivers the lost records one skew after their
own time, which is before one skew has passed since the gap opened. The gap
is therefore filled if the skew is below ``GAP_TIMEOUT``. ``GAP_TIMEOUT``
resets to 583 book cycles (7.0 µs), which is the largest skew for which a
single loss is still filled. Values above 620 cycles (7.44 µs) are clamped,
which keeps the timeout below the earliest hold limit of 9.61 µs, so the
hold limit never cuts off a fill that the timeout allows. A larger skew
makes every gap on the leading feed time out and be declared lost, so the
affected books turn suspect.

A second hold that starts before the backlog of the first is gone adds what
remains of the first. If the first hold lasted *T1* and the second starts *s*
after the first began, the first leaves a backlog of *T1* - (*r* - 1)(*s* -
*T1*) of line-rate traffic, which delays a message by that amount divided by
*r*. With *T1* and the second hold both at 10.2 µs and *r* = 1.5, the
remaining delay must stay within the margin, so *s* must be at least 10.2 +
2 (10.2 - 1.5 × 2.2) = 24.0 µs with eleven engines and 10.2 + 2 (10.2 - 1.5
× 4.6) = 16.8 µs with ten. Holds spaced 30.6 µs or more apart never add.

10. Book Path Interfaces
========================

10.1 Modules
------------

The book path is built from the modules below, all in the book domain except
where a clock is named.

.. table:: Book path modules

   ==================  ========================================================
   Module              Content
   ==================  ========================================================
   feed_parser         one per feed, header checks, record cutting, CRC-16
   feed_arbiter        session and sequence order, gap buffer, gap timeout
   msg_decoder         subscription filter, engine number
   handle_manager      order-table pipeline, bypass table, level operations,
                       book status, recovery and replay
   op_slice            one per engine, register stage of the level
                       operations, clear and touch (section 10.3)
   book_engine         2 x 10 slots per instrument (section 7.6)
   page_cache          one per engine, queue, tick masks, summaries, ladder
                       words, overflow store (section 10.4)
   spill_manager       page-store arbitration of the caches and answer
                       routing (section 10.6)
   publisher           round robin over dirty engines, frames to port C
   book_regs           book path registers, snapshot FIFO, message capture
   ==================  ========================================================

10.2 Records
------------

A parser hands each released message to the arbiter as one record, and the
arbiter hands the records it passes to the decoder in the same format.

.. table:: Record

   ===========  =====  ==========================================================
   Field        Width  Meaning
   ===========  =====  ==========================================================
   feed         1      0 feed A, 1 feed B
   frame        4      frame number of the feed, counting up, for FCS commit
   session      16     packet header session
   sequence     64     feed sequence number of the message
   msg_type     2      0 add, 1 modify, 2 execute, 3 delete
   side         1      0 bid, 1 ask
   instrument   16     instrument number
   inst_seq     32     instrument sequence number
   handle       24     order handle as received
   quantity     24     quantity field
   price        32     price field, zero for execute and delete
   time         64     timestamp when the record was released
   ===========  =====  ==========================================================

A parser also reports the end of every frame that released at least one
record (feed, frame, FCS good) and every heartbeat (feed, session, sequence).
A record's timestamp is the book domain's copy of the timestamp counter,
which trails the tx domain counter by at most 100 ns.

10.3 Level Operations
---------------------

The handle manager turns each message into level operations on the ports of
section 7.6. An add gives one operation with count plus one and the order's
quantity. An execute gives one with the executed quantity taken off and count
minus one when the order is filled. A delete gives one with the remaining
quantity taken off and count minus one. A modify at the same price gives one
with the quantity difference, and one at a new price gives two: the old level
loses the remaining quantity and one order, and the new level gains the new
quantity and one order. The last operation of every message carries
``op_last``. A message that produces no operation is applied to the status
and sequence numbers only.

The manager's outputs to the engines are broadcast across the device, so
every engine takes its operations, its ``clear`` and its ``touch`` from a
register stage of its own (``op_slice``), placed beside the engine and its
page cache. The stage holds one operation and adds one cycle to each of the
three. It takes an operation from the manager only while it is empty, so
its ready comes from its own flip-flops and the engine's ``op_ready`` never
crosses the device to the manager. The stage is free again the cycle after
the engine takes, and the engine takes at most one operation in three
cycles, so the engine's rate is unchanged. The
engine and its half of the page cache see ``clear`` in the same cycle, and
an operation offered with a clear still meets the emptied book. The manager
counts an operation as taken when the stage loads it, and the rules below
keep its timing assumptions true.

.. table:: Register stage rules

   =====  =====================================================================
   No.    Rule
   =====  =====================================================================
   1      The manager writes a message's status and sequence numbers for the
          publisher when the stage takes the last operation. While the stage
          holds an operation, it raises the engine's ``copy_hold`` and masks
          its ``copy_req`` unless a copy is already granted, so no copy starts
          between that write and the engine's take. The mask lets the held
          operation pass an engine that waits with a pending copy.
   2      A copy request that is not yet granted closes the stage to the
          first operation of a new message, as the engine itself does, so a
          stream of messages never starves the copy. The rest of an open
          message still passes.
   3      The stage's held flag reaches the manager through one register,
          and the manager's wait before a status event restarts while any
          stage holds an operation (section 5.5, rule 26).
   4      No operation waits in a stage when its clear arrives, because
          events start only once every stage is empty. A simulation check
          reports a clear that meets a held operation, and another reports a
          copy that starts while one is held.
   5      Fault reports raised while the manager's or the stage's copy of a
          clear is high are dropped in the book path (section 5.5, rule 27).
   =====  =====================================================================

``copy_hold`` and ``copy_req`` pass the stage through one gate and are not
registered there.

10.4 Page Cache
---------------

10.4.1 Operation
~~~~~~~~~~~~~~~~

``page_cache`` sits beside its engine and holds every level of the engine's
two sides that is not in the slots. Each such level is in exactly one of three
places: the side's queue, its ladder or its overflow store. Every level in the
queue is better than every level in the ladder and the store, which is the
ordering rule that the rules of section 10.4.5 keep. A refill is answered from
the head of the queue, and the queue is topped up from the better of the
ladder head and the store's best level, ahead of demand.

The cache takes the engine's spills, deep operations and refill requests in
the order the engine sent them, through one channel for both sides. A refill
at the head of the channel is served by the refill port, which runs beside
the item sequencer, and everything else is an item of the sequencer. The
sequencer runs one item at a time for both sides, because at most one line
rate of traffic reaches one engine, so no item reads state that an earlier one
has yet to write. The ladder words of a level travel together as one
page-store request (quantity word and count word) through the spill and
refill manager.

.. table:: Page cache ports

   ===============  =====  ====  ================================================
   Signal           Width  Dir   Meaning
   ===============  =====  ====  ================================================
   clear            1      in    the engine's clear (section 7.6)
   base             64     in    window base, bid in 31:0, ask in 63:32
   mgr_*            --     in    engine channel of section 7.6, ``mgr_ready`` out
   refill_valid     1      out   refill answer present, one cycle
   refill_side      1      out   side of the answer
   refill_empty     1      out   no deeper level exists
   refill_price     32     out   level that fills the tenth slot
   refill_qty       32     out
   refill_count     16     out
   stale            1      out   one-cycle pulse, rule 14
   deep_error       1      out   one-cycle pulse, rule 12
   store_valid      1      out   page-store request present, from a register
   store_ready      1      in    request taken in this cycle
   store_write      1      out   1 write both words, 0 read both words
   store_side       1      out   side
   store_tick       15     out   tick ``price - base`` of the level
   store_qty        32     out   quantity word of a write
   store_count      16     out   order count of a write, bits 31:16 of the word
                                 are zero
   store_tag        5      out   returned with the answer of a read
   answer_valid     1      in    answer of a read, in request order
   answer_tag       5      in    tag of the read
   answer_qty       32     in
   answer_count     16     in
   answer_error     1      in    parity error in either word
   ===============  =====  ====  ================================================

One cache can also serve two adjacent engines (parameter ``PAIRED`` = 1). It
then holds four sides, each named by {engine, side}, which share the
sequencer, the transaction table, the overflow-store operations and the
page-store requests, and it keeps a channel, a waiting refill, a clear count
and the status pulses per engine. At most one line rate reaches the two
engines together, so the rates of section 10.4.6 hold for the pair. The ports
that change are listed below. Index 0 is the even engine of the pair and sits
in the low bits.

.. table:: Page cache ports that change with PAIRED = 1

   ================================  ============  ======================================
   Signal                            Width         Meaning
   ================================  ============  ======================================
   clear, stale, deep_error          2             one per engine
   base                              128           engine 0 in 63:0
   mgr_*                             2 x width     one channel per engine
   refill_valid                      2             answer for that engine, one a cycle
   refill_side, refill_empty,        2 x width     the same answer on both buses
   refill_price, refill_qty,
   refill_count
   store_side                        2             {engine, side}
   ================================  ============  ======================================

10.4.2 State
~~~~~~~~~~~~

The state of each side is listed below. A word of a lower memory is valid only
while the bit above it is set, and a word read under a clear bit counts as
zero, so clearing a side clears only its group bits, queue, store count and
head.

.. table:: Per-side state of the page cache

   ================  =============  ===============================================
   State             Kept in        Content
   ================  =============  ===============================================
   tick masks        EBR            2,048 words of 16 bits, bit *t* of page *p*
                                    set when rank ``16 p + t`` holds a level
   page summary      EBR            64 words of 32 bits, bit *p* of group *g* set
                                    when page ``32 g + p`` has a set mask bit
   group bits        register       64 bits, bit *g* set when group *g* has a set
                                    page bit
   ladder head       register       valid and rank of the best ladder level
   queue             register,      four entries, best first, each {landing,
                     LUT RAM, EBR   price 32, quantity 32, count 16, rank 15};
                                    the refill port reads its own copy of the
                                    prices from EBR, and the rank of each
                                    entry is also kept in a LUT RAM of its
                                    slot, so all four are read at once
   overflow store    EBR            64 entries, best first, {price 32, quantity
                                    32, count 16}, and the entry count
   outside count     register       out-of-window levels in queue and store
   demoted level     register       the level pushed out of a full queue
   refill waiting    register       a refill request waits for the queue head
   ================  =============  ===============================================

The cache also keeps a transaction table of eight entries shared by both sides
and the clear count (2 bits), which every request carries in its tag.

A rank is the distance of a tick from the best end of the window, so rank 0
is the best tick of the side: ``price - base`` for an ask and
``base + 32,767 - price`` for a bid. The masks and summaries are indexed by
rank and the page-store words by tick ``price - base`` on either side
(section 6.2). A price is in the window when its rank is 0 to 32,767. The
quantity word of a ladder level holds the level quantity in bits 31:0, and
the count word holds the order count in bits 15:0 with bits 31:16 zero.

A landing entry is a queue entry whose level has left the ladder and whose
words have not yet returned. Its price is known.

10.4.3 Sequencer
~~~~~~~~~~~~~~~~

The sequencer takes one item at a time in the priority order below. An item
that cannot complete is dropped without writing anything, and its source
offers it again later. Only a request, a top-up or a search is ever dropped,
so answers and demotes always drain. A landing fill at the head of the
transaction table may also run beside another item, in a cycle in which that
item only waits for its block RAM reads, because a fill writes nothing but
its own queue entry and the table head. Without it a sweep of one level a
page falls below 1.5 times its line rate at a page-store round trip of 16
cycles.

.. table:: Sequencer items

   ========  ====================  ==============================================
   Priority  Item                  Source
   ========  ====================  ==============================================
   1         answer                the oldest open transaction whose answer has
                                   arrived: a landing fill or a completion
   2         demote                the level pushed out of a full queue
   3         request               spill or deep operation at the head of the
                                   channel
   4         search                a side whose head is invalid and whose group
                                   bits are not zero
   5         top-up                a side whose queue holds fewer than four
                                   entries and has a source
   ========  ====================  ==============================================

Block RAM reads go through the RAM's output register, so an item that needs a
mask or summary word reads it two cycles before it decides. An item that
touches a page reads its mask word and its group's summary word together and
writes both back in its last cycle. A search reads the summary word of the
lowest set group bit and then the mask word of that group's lowest set page,
and sets the head to the lowest set tick. A top-up that takes the head and
leaves its page with other set bits sets the head to the next of them in the
same item. One that empties the page reads the mask of the next set page of
the same group, taken from the summary word it already holds, and sets the
head from it. One that empties the group reads the summary word of the next
set group of the same group word, taken from the group word it already holds,
and goes on as a search does from that summary word. Otherwise the head
becomes invalid and a search follows.

The refill port serves a refill at the head of the channel in the first cycle
in which the sequencer does not write the queue. The overflow store takes one operation at a time
(find, insert, remove or take the best) and every operation ends within
``STORE_CYCLES`` = 80 cycles.

10.4.4 Transactions
~~~~~~~~~~~~~~~~~~~

Every page-store read opens a transaction, which holds the side, the tick,
the kind (completion or landing) and, for a read-modify-write, the sum of the
engine's quantity and count changes. The table has eight entries in request
order, because a stream of deep-to-deep modifies keeps four of them open over
a page-store round trip. Answers return in request order, so an answer always
belongs to the oldest open transaction. An answer is captured in the cycle it arrives,
and its item later closes the transaction. A read-modify-write marks its tick
open until it closes. A deep operation on an open tick adds its change to that
transaction instead of reading again, so a burst of operations on one level
costs one round trip and a write that the SRAM executes ahead of every later
read of the tick. A clear voids every open transaction, and an answer whose
transaction is void or whose tag carries another clear count closes its
transaction and writes nothing. Writes open no transaction.

10.4.5 Rules
~~~~~~~~~~~~

The rules below are numbered for the tests that cite them. They apply to each
side on its own. The frontier of a side is the worst price in its queue,
landing entries included.

.. table:: Page cache rules

   ====  ========================================================================
   No.   Rule
   ====  ========================================================================
   1     A deep operation or spill is in the queue domain when the ladder and
         the store of the side are both empty, or when the queue is not empty
         and the price is at least as good as the frontier. Everything else
         is in the ladder domain when its price is inside the window and in
         the store domain when it is not.
   2     In the queue domain a price equal to a ready entry updates that entry
         and removes it when its count reaches zero. A new price is inserted in
         price order and must add one order (a spill carries its level). A
         price equal to a landing entry, or an insert that would push a landing
         entry out of a full queue, is dropped and offered again.
   3     An insert into a full queue pushes the worst entry out as the demoted
         level. The side takes nothing but answers and the demote until the
         demote has written the level into the ladder or the store.
   4     In the ladder domain a price whose mask bit is clear is a new level.
         It must add one order (or be a spill), and its words are written
         without a read. A price whose mask bit is set starts a
         read-modify-write, or adds its change to the open transaction of
         its tick. While the table is full, a request that is not merged
         into an open transaction waits whether its mask bit is set or not.
   5     A completion adds the summed change to the returned words. A level
         whose count reaches zero is removed from the mask and summaries and
         its words are not written. Otherwise both words are written back.
   6     A refill takes a ready queue head. A landing head sets the refill
         waiting. An empty queue sets it waiting when the ladder, the store
         or the demoted level of the side is not empty, and otherwise
         answers ``refill_empty``. A waiting refill is answered as soon as
         the head is ready, or with ``refill_empty`` once queue, ladder,
         store and demoted level are all empty. The demoted level counts
         because refills can empty the queue while an answer item holds
         the demote back.
   7     In the store domain a price equal to a stored level updates it and
         removes it when its count reaches zero, and a new price is inserted
         in price order and must add one order (or be a spill).
   8     A side is topped up while its queue holds fewer than four entries.
         The store's best level may be taken whenever it is better than the
         window, because it is then better than every ladder level.
         Otherwise the ladder head is taken when it is valid and its tick is
         not open, and a store level worse than the window only when the
         ladder is empty (group bits zero). In any other case the top-up
         waits, because an open or unsearched ladder level may be better
         than the store's level. A store level is appended to the queue as
         a ready entry. A ladder head has its mask bit cleared, is appended
         as a landing entry and is read in a transaction, which waits for
         room in the table.
   9     An answer of a landing transaction fills the first landing entry of
         its side.
   10    Adding a ladder level better than a valid head moves the head to it.
         Removing the head's level, by a completion or a top-up, moves the
         head as section 10.4.3 states or makes it invalid.
   11    A store operation holds only its own cache. Items of both sides wait
         until it ends, except a landing fill beside it (section 10.4.3).
   12    A deep operation or completion that would leave a negative quantity
         or a quantity with no orders, changes a missing level or overflows the
         quantity (32 bits) or the order count raises ``deep_error`` and
         leaves the level unchanged. A level of zero quantity with orders is
         legal (section 5.5 rule 5).
         Changes merged into one transaction are checked on their sum. A
         spill of a price that is already held raises ``deep_error``.
   13    A clear empties both sides in one cycle: group bits, queue, store
         count, outside count, head, demoted level, waiting refill and the
         channel input. It advances the clear count and voids every open
         transaction. The base is latched at reset and at each clear.
   14    A side holds at most 64 levels outside the window, counted over its
         queue and store together. A new out-of-window level beyond that is
         dropped and raises ``stale``, so a demote always finds room in the
         store.
   15    A request stays at the head of the channel until its item writes
         it. A refill behind a request is therefore served only after that
         write, and never from a queue entry that the request still changes.
   16    A clear also ends the item in flight, which then writes nothing.
         An item that went on would put a level of the cleared book into the
         emptied ladder, store or queue.
   17    An item computes its queue write in the cycle of the write, from
         the queue as it stands then, and a level that a top-up takes leaves
         the ladder or the store in that same cycle. The refill port may
         take the head in any earlier cycle of the item, and a level that
         is in neither place could be answered with ``refill_empty``.
   ====  ========================================================================

A ``deep_error`` is raised when the change is checked, which for a
read-modify-write is a page-store round trip after the engine sent it, so
later operations of that engine may be applied before its status turns
stale. A stale book is rebuilt by recovery, so those operations are never
published as live. A page-store parity error in an answer raises
``deep_error``. A landing fill still fills its entry, and a completion writes
nothing.

10.4.6 Rates
~~~~~~~~~~~~

Every stream of one instrument must be served at no less than 1.5 times its
line rate (section 9.1), which leaves 7.5 book cycles a message for 16-byte
messages and 11.4 cycles a modify for 24-byte modifies. The cycle counts below
are the budget of the sequencer. The unit testbench measures each stream.

.. table:: Page cache cycles per message

   ========================  =================================================  ======
   Stream                    Items                                              Budget
   ========================  =================================================  ======
   sweep, dense ladder       refill port, top-up (4), landing fill (1)          5
   sweep, one level a page   refill port, top-up with next page (6), fill (1)   7
   sweep, one level a group  refill port, top-up with next group chained to     7
                             the head load (7), fill beside it
   burst on one deep level   request (3), merged into the open transaction      3
   deep-to-deep modify       two requests (3 each), two completions (2 each)    10
   burst on a queued level   request updating a queue entry (4)                 4
   modify between two        two requests updating queue entries (4 each)       8
   queued levels
   ========================  =================================================  ======

The engine's own loop for a sweep is six cycles. The delete is taken in
cycle 0 and written in cycle 3. Its refill request is registered from the
select stage in cycle 2, so the cache takes it in cycle 3, and the answer
comes in cycle 5 and is written there, so the next delete is taken in cycle
6. Each frame published of the book adds the copy's 21 cycles, which
section 9.1 shares out over the deletes between two frames. A top-up that
empties its group reads the next group's summary word and then the mask word
of its first page, which takes 8 cycles with the idle cycle of its pick. The
head load that ends it therefore starts the next top-up of the side without
an idle cycle while nothing else waits (section 10.4.7), so a sweep of
levels 512 ticks apart, one level a group, costs 7 cycles a level. Such a
sweep is held to the cache's 7 cycles, not to the engine's loop, once the
queue's lead is used up. The engine takes a deep
operation every three cycles and holds up to two in its channel registers,
so a stream of operations on queued levels runs at the budget above, and
the publisher's copies come on top of it. A stream of out-of-window
operations costs up to ``STORE_CYCLES`` each and is not held to the 1.5
times.

10.4.7 Details
~~~~~~~~~~~~~~

The RTL fixes the details below where the rules leave a choice. With
``PAIRED`` = 1 one cache serves engines 2c and 2c + 1. Every engine-side port,
``clear``, ``stale`` and ``deep_error`` is then doubled with the even engine in
the low bits, ``base`` is 128 bits wide and ``store_side`` is {engine, side}.
The four sides share the sequencer, the transaction table, the request queue
and the block RAMs, and each side keeps its own queue, head, group bits and
counts. With ``PAIRED`` = 0 the ports are those of section 10.4.1. Cycles are
book cycles, and the cycles of an item include the idle cycle of its pick.

.. table:: Page cache details

   ====================  ==========================================================
   Item                  Behaviour
   ====================  ==========================================================
   channel input         One entry per engine. ``mgr_ready`` is a register that is
                         high while the entry will be empty in the next cycle, so
                         it is also high in the write cycle of a queue update,
                         which always takes its request. An item offered in the
                         cycle of ``clear`` is dropped.
   pick                  In an idle cycle after every item, in the order
                         completion, demote, request, search, top-up. The two
                         engines' requests alternate, and searches and top-ups
                         rotate over the sides. A search or top-up is picked
                         without looking at a clear of its side and ends
                         without writing when it finds the side emptied.
   chained top-up        A head load goes on to a top-up of its side in the
                         next cycle, with no idle cycle, when in the head's
                         wait cycle no completion, demote or request waited,
                         no other side was ready for a search or top-up, the
                         side's queue had room and its store held no level
                         better than the window. The top-up drops itself if
                         the load found no level. An item that arrives in the
                         load cycle waits for that top-up.
   request               3 cycles in the ladder domain (new level, merge or
                         opened read). A request inside the window is compared
                         with every entry of its queue at once in its wait
                         cycle, by rank, and an entry outside the window counts
                         as better when it is better than the window. It then
                         inserts into the queue in 3 cycles or updates an entry
                         in 4, the entry's words being read and summed in the
                         third and written in the fourth. A request outside the
                         window is compared by price, a spill with the queue
                         head first and any other request with the frontier,
                         and the queue domain adds 2 cycles per entry compared
                         from the head and 2 for an update of an entry. Whether
                         the tail of a full queue is landing is taken in the
                         wait or compare cycle, and whether the matched entry
                         is landing in the deciding or compare cycle, so a fill
                         in that cycle can make the request wait and come
                         again.
   demote                The pushed-out level waits in the item's level
                         registers, so only completions are picked before it.
                         3 cycles into the ladder.
   completion            2 cycles, 3 when the level is removed. The sum is formed
                         in the pick cycle from the head entry's registered answer
                         and sum. Removing the head's level moves the head as a
                         top-up does, with the same added cycles.
   top-up                3 cycles from the ladder, 4 from the store. A top-up that
                         empties the head's page adds 3 cycles to read the next
                         page of the group. One that empties the group adds 5 to
                         read the next group of its group word, or 9 for a search
                         when the word holds no other group. A top-up is picked
                         without looking at the transaction table or the request
                         queue. It is dropped in its last cycle if the table was
                         full in its wait cycle, the request queue is full or its
                         source is no longer the one rule 8 takes.
   search                9 cycles.
   refill port           Serves a refill at the head of a channel, one engine a
                         cycle, in any cycle in which the sequencer neither writes
                         the queue nor reads its words. ``refill_valid`` is a
                         register, at the earliest two cycles after the engine's
                         handshake. A refill that must wait stays in the channel,
                         and one whose head has just been filled waits a cycle
                         more. A refill that enters the channel in the write
                         cycle of its engine's queue update is offered to the
                         port a cycle later.
   landing fill          Beside the sequencer in the same cycles as the refill
                         port, except the cycle after the table head moves and the
                         cycle after a fill of the same side. It also closes voided
                         transactions.
   refill waiting        A demoted level of the side that is not yet written
                         counts as a deeper level.
   top-up source         A store level better than the window first, then a ladder
                         head that is valid and not open, then a store level worse
                         than the window while the ladder is empty.
   transaction table     Eight entries. The tag holds the engine's clear count in
                         bits 4:3 and the entry in bits 2:0. Sums are 40 bits for
                         the quantity and 18 for the count.
   page-store requests   Two registered entries with ``store_valid`` from the
                         first. A completion, demote or request is picked only
                         while at most one is held. Requests queued before a clear
                         still leave.
   overflow store        Each side's levels are kept worst first, so the best is
                         the last entry. Find, insert and remove scan from the
                         worst end one entry a cycle, and each entry is acted on
                         from registers a cycle after its compare. Such an item
                         takes the store count plus 7 cycles, 71 at most.
   window                Keys are 32 bits wide, so the bid base plus 32,767 must
                         not exceed 4,294,967,295.
   reset                 ``rst`` passes a two-stage local copy, and every valid
                         output is low from the second cycle after ``rst`` rises.
   ====================  ==========================================================

10.5 Publisher Port
-------------------

The publisher writes its frames into the transmit stream of port C as 18-bit
words (section 7.2). It raises ``copy_req`` and starts the Ethernet, IPv4 and
UDP headers as soon as it picks an engine. It samples the engine's status,
session and sequence numbers when the copy is granted, so that they belong to
the same message boundary as the levels, writes them, and then appends the
twenty levels as they arrive, so the frame starts on the wire before the copy
ends. A change of status before the grant is carried by that frame, and the
dirty flag clears at the grant. The publish time is the book domain's
timestamp when the publisher picks the engine.

The session, sequence numbers and arrival time reach the publisher from a
block RAM of the handle manager, written one cycle after a commit and read
through the RAM's output register. A read that meets a write of the same
engine is never used, because an engine grants a copy at least five cycles
after it takes an operation. The status passes two registers instead, so a
commit's status and numbers reach the publisher in the same cycle. A status event
sets the status and clears the book of every engine it covers in one cycle,
but writes their numbers one engine a cycle, so the handle manager raises
``copy_hold`` once the event is ready and keeps it until the last of those
words can be read. The hold is raised only when no message is in flight, so
an engine that waits with a pending copy never holds back an operation that
the event waits for. A copy that was granted before the hold keeps running,
and the event starts only once every engine's ``copy_grant`` has fallen, so
the copy reads its last level before the clear and its frame goes out
whole. The grants and the publisher's ``copy_req`` are registered in the
handle manager. A copy can start in the cycle before an engine sees the
hold, so the manager trusts the grants only once the hold has been up for
two cycles, or once no ``copy_req`` has been set for the two cycles that an
engine needs to start a copy from it. An event that meets no copy therefore
starts as early as the pipeline allows. A grant falls 24 cycles after its
copy starts, when the publisher has seen ``copy_done`` and dropped the
request, so the wait ends at most 26 book cycles after the last copy
started.

10.6 Spill and Refill Manager
-----------------------------

``spill_manager`` carries the page-store requests of every page cache to the
page-store controller and returns each answer to the cache that asked. It
holds no book state. Every cache's request leaves that cache from a register,
and the grant, the selected request and the answers are registered in the
manager, so no path joins two caches in one cycle and each stage tolerates
added latency. The manager is placed beside the page-store controller and each
cache beside its engine.

.. table:: Spill and refill manager ports

   ===============  ==============  ====  ==========================================
   Signal           Width           Dir   Meaning
   ===============  ==============  ====  ==========================================
   store_*          per cache       in    requests of section 10.4.1,
                                          ``store_ready`` out
   answer_valid     ENGINES         out   one-hot, answer for that cache
   answer_tag       5               out   tag of the read
   answer_qty       32              out   quantity word
   answer_count     16              out   count word, bits 15:0
   answer_error     1               out   parity error in either word
   ps_req_*         2 lanes         out   page-store request port of section 7.4
   ps_rsp_*         2 lanes         in    page-store responses
   ===============  ==============  ====  ==========================================

The manager grants one cache a book cycle in round-robin order among those
with a request. The grant is a register computed from the requests of the
cycle before, and a cache that was granted is left out of the next grant, so a
cache is served at most every other cycle. The granted request is registered
in one copy per cache, which is held at zero unless that cache is granted, and
the copies are ORed onto the port. It leaves as a pair of words in one book
cycle, the quantity word on lane 0
at address ``65,536 s + 2 t`` and the count word on lane 1 at ``65,536 s + 2 t
+ 1``, where ``s = 2 x engine + side`` and ``t`` is the tick. The owner (engine
and tag) of every read pair waits in an owner queue of 16 entries, and each
answer pair is registered and driven to every cache with the one-hot
``answer_valid``. A grant is made only while the output stage has room.

The replay ring of the handle manager shares the page-store port with the
manager. Both take the whole port, both lanes, for a book cycle and alternate
when both ask, and the owner of every read word travels with it so that the
answer returns to its user (section 7.4 keeps responses in request order).
