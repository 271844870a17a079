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
(specification section 5.5, rule 26, and section 10.5). With the wait
taken out of the mended RTL (`ev_go_next = ev_ready`), that check prints
six ERROR lines in `status_meets_copy`, and the case fails 10 of its
checks as on b1bdd82.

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

## Release one placed and routed

Release one was synthesized at 7a86f97 with `make synth BUILD=build/r1
SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"`: 42,094 LUT4, 5,707 carry cells, 736
LUT RAM cells, 43,156 flip-flops and 138 EBR, 53,508 LUTs counting a carry
cell as two, and 59,965 logic cells (71 %) after packing. That is 151 LUT4
more than at 0d8e051, for a handful of registers and gates in the handle
manager, so most of it is the synthesis falling out differently. Seeds 1 to
4 were placed and routed side by side, each on one thread, with `make
pnr-seedN timing-seedN BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"
NETLIST=build/r1/synth/ob_top.json PNR_THREADS=1
PNR_OPTIONS=--timing-allow-fail`, with the other runs of this record and a
CI run beside them.

| Seed | clk_book 0d8e051 | clk_book 7a86f97 | clk_sram 0d8e051 | clk_sram 7a86f97 | clk_tx 0d8e051 | clk_tx 7a86f97 |
|---|---|---|---|---|---|---|
| 1 | limit | 77.74 | limit | 183.89 | limit | 120.54 |
| 2 | limit | limit | limit | limit | limit | limit |
| 3 | limit | limit | limit | limit | limit | limit |
| 4 | 77.74 | limit | 188.71 | limit | 138.81 | limit |

MHz, against 83.33, 166.67 and 125.00; "limit" marks a seed stopped by
the stage's 10,800 s limit before routing ended. Seed 1 routed in 7,528 s
after 445 s of placement. Its receive clocks reach 158.08, 175.28 and
163.80 MHz, the worst hold slack is 0.359 ns, and every crossing is inside
its bound: the widest single-bit crossing is 3.952 ns against 5.80 (clk_sram
to clk_book), the widest Gray-coded one 6.639 ns against 8.00 (the book
reset into port B's transmit FIFO), and the 108 SRAM read-data pad routes
take 0.896 to 1.328 ns against 0.80 and 1.60 ns. Seeds 2 to 4 stopped with
101,243, 43,027 and 54,593 of about 282,450 arcs still to route:

    seed 2: Info:     428000 |   120779     305584 |  333   625 |    101243|      20.87    9881.79|
    seed 3: Info:     693000 |   228038     460167 |  409   583 |     43027|      15.98    9830.94|
    seed 4: Info:     652000 |   212282     435291 |  484   516 |     54593|     228.34    9797.60|

`check_timing.py release` fails: seed 1 misses clk_book and clk_tx, and
seeds 2 to 4 left no report.

Seed 1's worst clk_book path stays inside engine 9, from its level pointer
through the LUT RAM of the level store and the select logic to the skid
register's enable, 41 columns out and 35 back (12.86 ns, 10.13 ns of it
routing):

    Info:   clk-to-q  0.40  0.40 Source book.path.engine[9].book.level_pointer_TRELLIS_FF_Q_1.Q
    Info:    routing  2.33  2.72 Net ... (37,77) -> (78,74)
    Info:    routing  2.07 10.99 Net ... (84,75) -> (49,73)
    Info:                          Sink book.path.engine[9].book.skid_valid_TRELLIS_FF_Q.CE
    Info: 2.73 ns logic, 10.13 ns routing

Its worst clk_tx path runs from port B's transmitter state to its length
register's enable across 84 rows (8.30 ns, 7.00 ns routing), because the
placer split port B between the top and the bottom right of the die, as the
picture shows. Neither path touches the handle manager, and neither mend is
on a path that limits a clock. Every run uses `flow/floorplan.py` and
`flow/pad_routes.py`; no script or patch of an earlier fix to a placed
design is left out of the flow.

Seed 4's folder still held the timing report of 0d8e051 after its route
stopped at the limit, and the release check read it as a current seed.
`make pnr-seedN` now removes a seed's timing report and picture before it
routes. The recipe was checked with `make -n`, and the release check then
reports seeds 2 to 4 as missing; the new recipe has not yet run a route.

## Hand-off image

The hand-off image was synthesized again at 7a86f97 with `make synth
BUILD=build/ho`. Its netlist is byte-identical to the one of 0d8e051
(SHA-256 ba3c63ea...), because the book path is not part of it, so its
routes were not run again and the figures of `runs/first-copy-rx-error`
stand.

## Not done or not checked

- Release one still does not close (README known issue 1), and seeds 2
  to 4 did not finish routing.
- No Murphi model covers the hand-off between a status event and a
  publisher copy; it is checked by the book path's simulation check and the
  cases above.
- The publisher still aborts a frame whose grant falls before
  `copy_done`. The book path no longer reaches that path, and its unit
  testbench still drives it with a clear during a copy.
- The 48-trial sweep was run only in a scratch copy with the model's sweep
  time shortened, and not on the release-one testbench.

Placement of release one, seed 1 at 7a86f97, from `tools/placement_png.py`:
the book path in red, the order-table controller green, the page-store
controller cyan, ports A, B and C orange, blue and purple, the registers
yellow-green.

![placement](placement.png)
