# Status event against a granted copy, and the four-state build

Two defects were reproduced on the RTL of 48984dd. A status event that
came while the publisher's copy of an engine was granted cleared the book
under the copy, so port C sent an aborted frame and `frame_count` and the
IPv4 identification of the next good frame jumped by two. And Icarus could
not elaborate the book path, because `rtl/book_path.v` used `answer_data`
and `answer_double` about 555 lines before declaring them.

## The event waits for the grants

The handle manager started an event once its pipeline had drained and
raised `copy_hold` in the same cycle as the start decision. A copy that was
already running kept its grant only until the engine's clear, which drops
`copy_grant` (`granted_next = ~rst & ~clear & ...`). The publisher saw the
grant fall before `copy_done` (`copy_cut`), ended the frame with an abort
word, marked the engine owed and published it again later. The clear
reaches an engine three cycles after the start decision, so every copy
that started in the 17 cycles before that decision, or in the decision
cycle itself, was cut.

The manager now registers every engine's `copy_grant` and the publisher's
`copy_req`, raises `copy_hold` in the cycle after the event is ready, and
starts the event only once no grant is up (7a86f97). A copy can start in
the cycle before the engines see the hold, so the grants are trusted when
the hold has been up for two cycles, or when no `copy_req` has been set
for the two cycles that an engine needs to start a copy from it. A grant
falls 24 cycles after its copy starts, once the publisher has seen
`copy_done` and dropped the request, so the wait is at most 26 book cycles,
and no request is left latched in the engine to start a second copy after
the clear. `book_path` reports a clear that meets a granted copy
(specification section 5.5, rule 26, and section 10.5).

The first version had only the first of the two terms. At a reset the
event is ready for one cycle before the order-table clear starts, which
held it until the clear had finished. The first frame after the reset was
then granted only after every SUBSCRIBE event and carried an instrument
newer than the registers at its start, so 55 book-path checks failed
(frame 0 of every case at 1.188 µs). The request term restores the old
start time whenever no copy can be running. The publisher still takes the
instrument number at the grant, which the README lists as a weakness.

| Check | Before, b1bdd82 | After, 7a86f97 and 88ca03c |
|---|---|---|
| `status_meets_copy`, book path, SRAM latency 6 | 366 passed, 10 failed | 386 passed |
| `status_meets_copy`, book path, SRAM latency 3 | 370 passed, 8 failed | 386 passed |
| `engines11` at the pins, eleven engines | 3,421 passed, 2 failed | 3,424 passed |
| `load_hold_skew_e11` at the pins | 9,818 passed, 2 failed | 9,821 passed |
| `load_fcs_wait_e11` at the pins | 9,828 passed, 2 failed | 9,831 passed |
| book-path cases, `make book` | 26,226 passed (without the new case) | 26,613 passed |
| handle manager unit, planted faults | 2,650 passed, 23 of 24 (one expression stale) | 2,650 passed, 24 of 24 |

On b1bdd82 the three eleven-engine cases fail with

    FAIL engines11 18.022 us: port C frame of 38 bytes ends with a complemented FCS
    FAIL engines11 4.202 us: published frame 5 (engine 6): identification frame_count

and `status_meets_copy` aborts frames 3, 17, 32, 48 and 65 (30 to 52
bytes), each followed by an identification and `frame_count` failure. The
case sends six session changes whose events fall one frame and 44 ns
further into the publisher's round each trial. A sweep of 48 steps of 492
ns, as the defect was first shown, met a granted copy at every fifth step;
it cannot be committed, because the model stops once an engine's 3-bit
generation would wrap within one sweep, and the subscriptions at time 0
advance it once. A scratch copy of that sweep with the model's sweep time
shortened aborted frames in five of the 48 trials on b1bdd82 and passed
3,025 checks on the mended RTL; that copy is not kept.

The handle manager with its decoder was placed and routed out of context
at 111.1 MHz with `make -C tb/unit/handle ooc SEED=n`.

| Seed | bc81afb | 7a86f97 |
|---|---|---|
| 1 | 129.45 MHz | 127.10 MHz |
| 2 | 126.17 MHz | 131.29 MHz |

## Declarations ahead of use

`answer_data` and `answer_double` are now declared with the other
page-store wires ahead of the handle manager's instance (b1bdd82), and
`copy_req` and `copy_grant` in the same place, since the manager now reads
them. IEEE 1364-2005 section 4.5 makes a name used in a port connection
before its declaration an implicit scalar net, which Verilator and Yosys
accept and Icarus rejects. Every RTL module elaborates as its own top in
Icarus with `-g2005`, and `make lint` now also elaborates the hand-off
image, release one and release two in Icarus. On the file before the move
it fails with four elaboration errors.

    rtl/book_path.v:435: error: Unable to bind wire/reg/memory `answer_data' in `book_path'

`make r1-icarus` builds again and passes 706 checks at 7a86f97 (709 at
4b0b70d, the last commit at which it built).

## Release one at the pins

At 88ca03c `make r1-long` passes 6,255,904 checks with no failure, the
eleven-engine cases and `status_meets_copy` included, and its drift run
passes 6,232,867; the self-test, the planted RTL fault and the eight
host-scenario faults are all caught. `make r1-smoke` passes 340,310 checks
at 7a86f97 and `make r1-netlist` 164,648 in its 13 cases on the netlist of
`make synth-r1`. The book path's own integration bench passes 60 checks and
the book registers 1,749 (`make -C tb/unit/integ sim path`).
