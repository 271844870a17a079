# afloat-ob order-book card

FPGA image of an order-book card on the LFE5U-85F, speed grade 8, CABGA756. The
card takes the normalized order-by-order feed on two RGMII ports (A and B, one
stream, first copy of each sequence number wins), keeps the top ten levels per
side of ten subscribed instruments in one book engine each, with deeper levels
in a page cache beside each pair of engines and the external page-store SRAM,
holds the order table in an ECC-protected external SRAM and publishes every
changed book on a third RGMII port. Release two adds an eleventh engine on the
same pins and clocks.

The design is specified in `doc/specification.rst` (formats, rules, budgets)
and `doc/interface.rst` (pins, register port, registers, collisions, resets).
The pin, bank and clock plan is `doc/pin_clock_plan.rst`, the I/O budgets
`doc/io_timing.rst`, the review table `doc/design_review.rst`, the protocol
models `doc/models.rst`, the testbenches `doc/testbench.rst`,
`doc/book_testbench.rst` and `doc/model_and_cases.rst`, and the flow
`doc/flow.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL of the hand-off image, release one and release two, runs
the self-checking top-level testbench of the hand-off image, the book-path
cases against the C++ model's expectations, the unit testbenches of the
arbiter, the handle and spill managers and the page cache, and a short run of
release one at its pins (all Verilator), synthesizes the hand-off image and
release one with Yosys, packs both into the device's cells with nextpnr,
checks every pin, bank, voltage and I/O standard against the Trellis
database, proves the engine's carry-chain price compare and the carry-cell
model it is simulated with against Yosys's own cell, runs the C++ book
model's tests and the flow's own self-tests, and
plants the faults of `tests/faults.tsv` into copies of the design, failing
unless each one is caught. It ends with a line `N passed, M failed`.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | the four Murphi models and their planted variants (needs the Debian package rumur) |
| `make release` | every result from committed files: the CI set, release one placed and routed on four seeds with the timing check of each, the bitstream, the release-one long, coverage, four-state and netlist runs, the hand-off image's long runs, `cache-sparse`, `book-misses` and the models |
| `make pnr-seedN BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"` then `make timing-seedN` with the same arguments | release one, placed and routed on one seed, and its timing check; add `PNR_OPTIONS=--timing-allow-fail` to keep the report and placement of a run that misses a clock (the release never does) |
| `make pnr-seedN BUILD=build/r2 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 11"` | release two, eleven engines |
| `make pnr SEED=n`, `make timing SEED=n` | the hand-off image |
| `make r1-long`, `r1-coverage`, `r1-icarus`, `r1-netlist` | release one at its pins: every case, line coverage, four-state run, netlist smoke run |
| `make cache-sparse` | the page cache sweep that `units` leaves out (known issue 4) |
| `make book-misses` | the whole-path rate cases that miss the floor (the three sweeps and both one-lot execute runs), which `book` leaves out (known issues 4 and 20) |
| `make ooc UNIT=m FREQ=f SEED=n` | one module placed and routed out of context |

`build/` holds every output and is not committed.

## Status

Figures name the commit of the design they were measured on and the run that
made them. Runs that decided something have a record under `runs/`.

| Item | Target | Result | Commit, run |
|---|---|---|---|
| Release one closure | every clock met, hold too, on seed 1 and one other, no allow-fail | not met: seed 1 routed to the end in 4,936 s at 71 % of the logic cells, clk_book 69.57 MHz, clk_sram 162.89 MHz, clk_tx 131.13 MHz (passes), every crossing inside its bound (widest 3.892 ns against 5.80); seed 2 had 48,908 arcs left after 7,926 s (placer clk_book 51.93 MHz); best clk_book so far 78.36 MHz at c9ef70b with the central manager | faad6cc, `make pnr-seedN timing-seedN BUILD=build/r1new SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10" PNR_OPTIONS=--timing-allow-fail`, `runs/release1-route` |
| Release one size | buyer about 54,000 LUTs (plan 64,000) | not met at 2f03d25: 43,076 LUT4, 5,710 carry cells, 946 LUT RAM cells, 148 EBR, 42,411 FF after synthesis (54,496 LUTs), with the two-sided engine copy; 53,211 LUTs at 5e1c8f4 (`make synth-r1`, `runs/engine-copy-hold`); at faad6cc 41,850 LUT4, 5,707 carry cells, 736 LUT RAM cells, 42,350 FF, 138 EBR after synthesis (53,264 LUTs counting a carry cell as two); 59,721 logic cells (71 %) after packing; 41,180 LUT4 and 57,901 cells at 878f9e7 before the page cache took queued requests in one cycle | faad6cc, `make synth-r1 pack-r1`, `runs/release1-route` |
| Release two | every clock met | not placed: 44,544 LUT4, 5,875 carry cells, 740 LUT RAM cells, 148 EBR after synthesis, 62,803 logic cells (75 %) after packing; 81,338 (97 %) at 32045db before the area work | 878f9e7, Yosys with `SYNTH_PARAMS="BOOK_PATH 1 ENGINES 11"` and `nextpnr-ecp5 --pack-only`, `runs/release1-area` |
| clk_sram in release one | 166.67 MHz, every sram crossing within its bound | 169.98 MHz; crossings 3.603 and 4.271 ns against 5.8 ns; pad routes 0.896 to 1.328 ns; hold 0.359 ns (before the page caches replaced the central manager) | 7802429, `runs/sram-closure` |
| Hand-off image, every clock met, hold too | committed seed and one of three others, all four reported | all four seeds pass the timing check: clk_book 109.85, 119.16, 119.26 and 127.02 MHz, clk_sram 217.34, 214.92, 203.54 and 213.77 MHz, clk_tx 153.85, 150.65, 143.84 and 134.21 MHz | faad6cc, `make pnr-seedN timing-seedN` and `check_timing.py release`, `runs/release1-route`; hold and crossings at 8226bf8 with the same RTL in `runs/host-fixes` (worst hold 0.317 ns, widest crossing 4.17 ns against 5.80) |
| Hand-off image size | | 10,204 LUT4 and 10,661 logic cells after packing (12 %), 15 EBR, 219 pins | 8226bf8, seed 1 |
| Bitstream | packs | 1,962,495 bytes from the hand-off image, seed 1 (no release-one bitstream, since it does not route) | 8226bf8, `ecppack` of the seed-1 configuration |
| Pins, banks, I/O standards | every port on a legal pin | 219 pins, check passes, 16 bad inputs caught | 0fa6f3b, `make pins`, `make pins-selftest` |
| CI | under 20 minutes, green | 28 passed, 0 failed in 1,033 s (17 min), with one release-one route and one simulation build beside it | c92e81d, `.ci/run` from a fresh clone with an empty HOME |
| Top-level testbench, hand-off image | passes | 14,501 passed, 0 failed (with the `pps_seen` clear and RX_ER on a preamble byte) | faad6cc and 2f03d25, `make tb` in `make test` |
| Release one at the pins, smoke | passes | 339,764 passed, 0 failed at 2f03d25; 339,866 passed, 0 failed, 546 s (with `first_copy_arrival`, the acceptance cases and `host_accept`) at faad6cc | `make r1-smoke` in `make test`, `runs/engine-copy-hold` |
| Release one at the pins, every case | passes | every case passes in the long run (6,050,138 checks, the eleven-engine cases on the eleven-engine image: `engines11` 3,422, `load_fcs_wait_e11` 9,842 and `load_hold_skew_e11` 9,825, worst lag 35.97 µs) and with feed A 100 ppm slow and B 100 ppm fast (6,027,022); `feed_skew_limit` (single losses filled by a feed 6.6 µs behind, then lost with it 8.0 µs behind, either side of the 7.0 µs skew limit) passes with 2,624 checks; the self-test catches all 13 broken inputs, the planted RTL fault and the 8 host-scenario faults | 4b0b70d, `make r1-long` |
| Latency at the pins, isolated add, modify, execute, delete | 1 µs | 646 to 661 ns (adds), 649 to 683 ns (modifies), 648 to 660 ns (executes), 647 to 660 ns (deletes), from the last byte at the feed pins to the first byte on port C | 4b0b70d, case `latency_isolated` in `make r1-long` |
| Lag under full load at the pins | 40 µs | 24.77 µs with both feeds at line rate over ten instruments (`load_ten`), 10.84 µs all on one (`load_one`); worst of every ten-engine case 30.14 µs (`hold_late_fill`), 29.33 µs for deep-to-deep modifies through a 7.0 µs hold (`deep_modify_gap`), 26.89 µs for a sparse sweep through it (`deep_sweep_gap`), 23.04 µs with a deep book on each page cache (`deep_five_caches`) | 4b0b70d, `make r1-long` |
| 7.4 million messages a second on one instrument | none lost | 7.396 million messages a second on each feed in twelve back-to-back frames; records and duplicates equal the copies sent, no gap lost, every message matched with the model | 4b0b70d, case `load_one` in `make r1-long` |
| Line coverage, release one with the hand-off testbench | 90 % of the RTL's lines | 96.6 % merged (3,966 of 4,104 lines), 93.6 % from release one alone (3,841); lowest file `secded.v` at 21.1 %; 6,027,049 checks passed, 0 failed | 5fe59cc, `make r1-coverage` |
| Four-state run of release one (Icarus) | no unknown control output after reset | 709 passed, 0 failed | 4b0b70d, `make r1-icarus` |
| Netlist smoke run of release one | passes | 163,779 passed, 0 failed (the feed cases of the smoke list on the netlist of `make synth-r1`) | 5fe59cc, `make r1-netlist` |
| Book-path cases | every case | 24,643 passed, 0 failed at 5e1c8f4 and at 2c68643, and `make book-misses` 192 passed, 1 failed (`rate_sweep_sparse`, 7.62 cycles a delete) at both (`runs/engine-copy-hold`); at c92e81d 23,920 passed, 0 failed in 109 s (the acceptance, first-copy, rate and full-load cases included); the five known rate misses run in `make book-misses`: 914 passed, 5 failed | c92e81d on the RTL of faad6cc, `make book`, `make book-misses`, `runs/book-rates` |
| Port, register port and publisher unit testbenches | pass, planted faults caught | all five MAC testbenches pass; register port 129 and reset generator 36 checks; publisher 5,946 (ten engines) and 6,076 (eleven) passed, 0 failed, 6 of 6 planted faults caught at 8226bf8, and 5,945 and 6,075 passed, 1 failed each at 2f03d25 (worst wait, known issue 12); book registers 1,749 and book path 60 passed | 8226bf8, `make -C tb/unit/mac sim`, `make -C tb/unit/regs test`, `make -C tb/unit/publisher sim negative`, `make -C tb/unit/integ sim path`, `runs/host-fixes` |
| Unit testbenches | pass | arbiter 201, handle manager 2,650, spill manager 71,199 checks; page cache 803,559 (single form), 823,233 and 832,531 (each engine of a pair) and 793,145 (44 cases with both engines of a pair busy at once), 0 failed, 339 s | faad6cc, `make units` in `make test` |
| Page cache out of context | 111.1 MHz on two seeds | paired form 114.85 and 113.90 MHz on seeds 1 and 2 (119.66 and 118.79 MHz at 2433f02) | d1ab856, `make ooc UNIT=page_cache FREQ=111.1 SEED=n` with nextpnr on one thread, `runs/cache-queue` |
| Page cache size | plan 1,200 LUTs and 8 EBR a cache | pair of engines 4,250 cells: 3,168 LUT4, 310 carry cells, 77 LUT RAM cells, 13 EBR, 1,867 FF (2,125 cells an engine); 3,886 cells at 2433f02 and 4,937 at 1df451a | d1ab856, `runs/cache-queue` |
| Page cache rates | every stream 1.5 times its line rate | sweeps 1.60 to 1.61 times (dense, one level a page, levels 48, 128 and 256 ticks apart), burst on one deep level 2.68, deep-to-deep modifies 1.72 (kept) and 1.69 (create and empty); sweep of levels 512 ticks apart 1.42 (fails); operations on levels in the queue 8.00 cycles a modify and 3.99 cycles an execute (19.99 and 8.98 at 55b98bb), from stimulus outside the committed cases | fdf6b5c, and every rate line the same at 2433f02 and d1ab856, `make -C tb/unit/cache sim`, `make cache-sparse`; queue streams `runs/cache-queue` |
| Book-path rates, page store at 4 cycles | 11.4 cycles a modify, 7.5 a message | modifies between two deep levels 8.03 cycles in the queue and 9.00 in the ladder (pass); one-lot executes 8.07 on a queued and on a ladder level, sweeps 8.09 cycles a delete dense and one level a page, 8.00 for levels 512 ticks apart (fail, known issue 20); 25 frames of such modifies at line rate pass the 40 µs lag check and 50 frames lose no gap | faad6cc, `make book`, `make book-misses`, `runs/book-rates`, `runs/cache-queue` |
| Shared spill and refill manager out of context | 111.1 MHz, buyer 2,000 LUTs and 8 EBR | 159.69 and 160.33 MHz on seeds 1 and 2 with five caches; 379 cells (247 LUT4, 12 carry cells, 18 LUT RAM cells), no EBR | 6dc8ba2, `make ooc UNIT=spill_manager FREQ=111.1 SEED=n`, `runs/path-area` |
| Murphi models | each under 5 minutes, no error | arbiter 139 s, recovery 81 s, handle pipeline 188 s, page cache 285 s, all pass; 22 planted variants caught; the paired page cache model passes in 443 s outside `make model` | 23c7480 and 9383b72, `make -C model all selftest`, `doc/models.rst` |
| C++ book model | unit tests | 62 passed; every committed case reproduced byte for byte | faad6cc, `make -C cmodel test` |
| Planted faults | each caught by its CI check | 13 of 13 caught (F01 to F03 by `tb`, F04 by `pins`, F05 by `pack`, F06, F07 and F10 to F13 by `units`, F08 by `book`, F09 by `r1-smoke`), 552 s; `r1-smoke` no longer reaches F08 after the page cache change (faad6cc) | c92e81d, `make faults` in the fresh-clone CI run |
| Book engine out of context | 111.1 MHz | 128.50 MHz (seed 1) and 134.28 MHz (seed 2) at 2f03d25; 128.83 and 126.84 MHz at 45b8800; 126.66 and 129.90 MHz at 94630de | `make ooc UNIT=book_engine FREQ=111.1 SEED=n`, `runs/engine-copy-hold`, `runs/engine-copy` |
| Book engine size | plan 4,200 LUTs, buyer 3,200 with its page cache | 1,763 cells at 2f03d25: 1,069 LUT4, 212 carry cells, 45 LUT RAM cells, 2 EBR, 1,256 FF (`runs/engine-copy-hold`); before it 1,493 cells: 925 LUT4, 212 carry cells (170 of them in the ten instantiated carry-chain price compares), 24 LUT RAM cells, 1 EBR, 1,250 FF; 2,512 cells at 1df451a | 94630de, and the same at 45b8800, `flow/synth.tcl` with SYNTH_TOP=book_engine, `runs/engine-area`, `runs/engine-copy` |
| Book engine rate | one operation every 3 cycles | 3.000 cycles, 989,930 checks pass; a copy holds the engine 10 cycles (21 at 45b8800) | 2f03d25, `make -C tb/unit/engine test`, `runs/engine-copy-hold` |
| Parsers and arbiter out of context | 111.1 MHz | arbiter 118.67 and 120.02 MHz (bc81afb), parser 123.29 and 127.58 MHz (6dc8ba2), on seeds 1 and 2 | `runs/accept-first-copy`, `runs/path-area` |
| Handle manager out of context | 111.1 MHz | 129.45 and 126.17 MHz on seeds 1 and 2 (4,069 cells at 62ec098, 21 LUT4 more at bc81afb) | bc81afb, `runs/accept-first-copy` |
| Decoder, publisher, book registers out of context | 111.1 MHz | decoder 161.84 / 167.48 MHz (9671ccf), publisher 128.52 / 132.71 MHz (8226bf8, nextpnr on one thread) and book registers 140.11 / 129.90 MHz (6dc8ba2), on seeds 1 and 2 | `runs/handle-area`, `runs/path-area`, `runs/host-fixes` |
| SRAM controllers out of context | 222 MHz aim | order table 219.01 and 207.77 MHz, page store 229.94 and 227.12 MHz | 7802429, `runs/sram-closure` |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. **Release one does not close.** At faad6cc release one packs to
   59,721 logic cells (71 %) and seed 1 routes to the end, but clk_book
   reaches 69.57 MHz and clk_sram 162.89 MHz against 83.33 and 166.67 MHz
   (clk_tx passes at 131.13). The longest clk_book path is the handle
   manager's unregistered `engine_clear` crossing the die in 4.85 ns into
   ten levels of a page cache's channel logic (`runs/release1-route`).
   Three different attempts have missed this target: the central spill and
   refill manager rebuilt and pipelined (best figure, clk_book 78.36 MHz
   routed at 71 %, c9ef70b, `runs/release1-pnr`), the page cache beside
   each pair of engines (`runs/release1-cache`), and the area work
   (`runs/release1-area`). The next fix is a register on the handle
   manager's engine outputs beside each pair and a region per engine and
   cache. No release-one seed has met every clock, so no release bitstream
   exists.
2. **Release two not placed.** It synthesizes to 44,544 LUT4, 5,875 carry
   cells and 148 EBR and packs to 62,803 logic cells (75 %) at 878f9e7. It
   was not placed or routed, since release one does not close yet.
3. **Page cache over its planning figure.** A pair of engines costs 4,250
   cells (3,168 LUT4, 310 carry cells, 77 LUT RAM cells and 13 EBR) at
   d1ab856, 2,125 cells an engine against 1,200 LUTs and 8 EBR a cache. An
   engine and its half of a cache come to 3,618 cells against the buyer's
   3,200 LUTs. Release one has not been synthesized with this cache.
4. **Sparse sweep below 1.5 times the line rate.** The page cache serves a
   sweep of levels 512 ticks apart at 1.42 times the line rate (7.96
   sequencer cycles a level against 7.5), because every top-up there empties
   its group (`runs/cache-lean`). Sweeps of levels up to 256 ticks apart
   reach 1.60 times. `make cache-sparse` runs that case and fails (2433f02 and d1ab856),
   and `units` leaves it out by name. On the whole book path the sweep of
   62 such levels takes 8.00 cycles a delete at 55b98bb and 7.62 at
   5e1c8f4 and 2c68643 (`rate_sweep_sparse`);
   `make book-misses` runs it and fails, and `book` leaves it out.
5. **Other units over their planning figures.** Order-table controller
   2,674 LUT4 (plan 1,500); handle manager 3,111 LUT4 and the decoder's 263
   LUT4 (62ec098, plan 2,500 for both).
6. **Order-table controller out of context** reaches 219.01 and 207.77 MHz
   against the 222 MHz aim (7802429); the page-store controller meets it.
7. **`make release`** has not been run end to end, because release one does
   not route.
8. **Generation wrap.** Eight session changes, or eight subscription changes
   of one engine, within one sweep lap (8.3 to 33 ms) could revive an old
   order-table entry.
9. **Gap buffer** holds 512 records per feed, 69 µs at line rate, against
   the plan's 288 µs. The lag budget needs 7.45 µs.
10. **Models cut down.** The arbitration model runs 2 + 2 messages; the
    recovery model has no modify or execute, one order per book and a 1-bit
    generation; the handle pipeline model has no double errors, sweep
    traffic or read latency above five cycles, and its liveness check asks
    only that the head message moves on. The page cache model has one
    engine, four deep levels, queues of two and one, and a window of one
    group, so the group step of a top-up is not modelled; its paired form,
    with one side an engine, takes 443 s and runs outside `make model`
    (`doc/models.rst` section 9).
11. **Timing analysis limits.** nextpnr treats the global clock network as
    zero delay and gets related-clock hold wrong, so hold is checked by the
    project's own analysis of the routed SDF with no skew allowance. The I/O
    budgets rest on assumed clock-tree insertion (A1) and DELAYG step (A7)
    figures that no tool checks; the SRAM read budget has 0.10 ns of setup
    and hold slack with them. The read-data ring from each returned clock
    into sram is LUT RAM, which nextpnr does not time.
12. **Publisher wait over its budget.** With every book dirty the worst
    wait from an applied change to the first byte of the frame that carries
    it is 24,258 ns against 24,160 (ten engines) and 26,670 against 26,576
    (eleven) in the publisher's unit testbench at 2f03d25, which fails. The
    copy now holds the engine 10 cycles instead of 21, and a change applied
    sooner after its book's copy waits longer for the next frame, because a
    frame's copy comes about 20 cycles before its first byte reaches the
    wire. The lag from a message's arrival does not grow. At 45b8800 the
    figures were 24,134 and 26,542 ns (`runs/engine-copy`,
    `runs/engine-copy-hold`).
13. **Late deep faults beside a status event.** Status events wait until the
    engines' errors of earlier operations have arrived (specification
    section 5.5, rules 26 and 27), but the handle manager cannot see when a
    page cache has finished an engine's deep work. A deep fault of an
    operation ahead of a lost gap or a replay drain can therefore arrive
    after the event, so the book briefly publishes suspect or live before it
    turns stale, and a live book outside a begin's mask stays out of that
    recovery. No test reaches this.
14. **Boundaries not yet registered.** The handle manager's operation
    outputs to the engines and the publisher's `tx_valid` to port C still
    leave logic.
15. **Host scenarios not covered.** No case wraps the capture ring, wraps a
    generation (eight begins a sweep apart), sends a QSPI burst across the
    end of a book reset at the pins (the register port unit testbench does),
    uses a PPS period of one second, checks RATE after a book reset, fills
    the replay ring or reaches the edge of its 2^32 ns time window at the
    pins (the last two are unit cases), or runs the host scenarios on eleven
    engines or the netlist.
16. **Recovery time window.** A recovery whose set keeps trading must finish
    replaying within about 4.29 s of its first ring record, or the set turns
    stale as on a full ring (specification section 5.5, rule 9).
17. **Page-cache partition routed once.** clk_sram and the crossings were
    routed with the page caches only on seed 1 at faad6cc (162.89 MHz,
    crossings inside their bounds); the pad routes of that run were not
    read.
18. **Repeated testbench code.** The unit testbenches repeat their port
    maps and some stimulus tasks, and the two benches read their case files
    with separate code, as the duplicate finder reports. The expected-file
    reader is shared (`tb/case_files.h`).
19. **MDIO read setup with a PHY that drives MDIO low only.** Such a PHY
    leaves the high level to the board pull-up, and at the assumed 1.5 kΩ
    ± 5 % and 40 pF a rising read bit reaches the card's threshold 79.3 ns
    after the PHY releases the line, so the read setup misses by 15.3 ns
    (I/O timing budget, section 7). The check closes with a PHY that drives
    both levels (64.0 ns of slack), or when the largest pull-up resistance
    times the bus capacitance stays below 50.8 ns. The PHYs and the board
    are not yet chosen.
20. **Runs of 16-byte messages below 1.5 times the line rate on the whole
    path.** With the page store answering in 4 cycles, runs released at
    once from the gap buffer take 8.07 cycles a one-lot execute, on a queued
    or a ladder level, and 8.09 cycles a delete in the dense and one-a-page
    sweeps, against 7.5 (faad6cc, `make book-misses`). The arbiter hands
    held records on 8 cycles apart when both feeds hold the backlog, since
    each number takes a pass decision and a duplicate drop, each waiting for
    a head reload; that stage is not in the stage table of specification
    section 9.1. The publisher's copy holds an engine 10 cycles a frame
    at 2f03d25 (21 before), which gives a sweep 7.37 cycles a delete
    (section 9.1), at the cost of known issues 12 and 23. The modifies on queued levels now meet their
    bound (8.03 cycles) and the full-load cases pass.
21. **C++ model differs from the design in two rules.** It ends a frame cut
    by a link loss, clock stop or receive reset as bad and withdraws its
    held records, where the design commits them, and it checks only the
    order count, before the commit, not the level quantity (Book Reference
    Model and Feed Cases, section 4). No case reaches either difference.
22. **Weaknesses found and not yet tested.** A copy at E that arrives while
    the other feed's committed copy is still being loaded into its head
    passes at once, so the frame shows the later arrival time. A refill
    that reaches a page cache in the write cycle of its engine's queue
    update has no targeted case, and the page cache Murphi model was not
    updated for the rank compare. `mac_rx` reports RX_ER only at the frame
    end, so records ahead of the frame end may be released after an RX_ER
    byte (read from the code, not run). The MDIO master takes a command one
    book cycle after a read ends, so a host that does not wait can drive
    MDIO up to 96 ns while the PHY still drives. The book-path harness
    cannot place RX_ER on a preamble byte, and no case delays the PUB_GROUP
    write to show that books changed meanwhile are published after it.
    `tests/cases/r1/host_recovery.expect` no longer reproduces from
    `r1_host_cases.py` (two GAP lines 5.5 µs apart), with the old model too.
23. **Release one over the buyer's LUT figure.** At 2f03d25 release one
    synthesizes to 43,076 LUT4 and 5,710 carry cells, 54,496 LUTs against
    the buyer's 54,000 (53,211 at 5e1c8f4). The engine's two-sided copy
    adds 144 LUT4 an engine, about 89 of them for the second source of the
    80-bit `copy_level` register and 61 for the multiplexer of the ask slot
    pointers, and one EBR an engine (148 in all) (`runs/engine-copy-hold`).
