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
| `make release` | every result from committed files: the CI set, release one placed and routed on four seeds with the timing check of each, the bitstream, the release-one long, coverage, four-state and netlist runs, the hand-off image's long runs, `cache-sparse`, `arbiter-misses`, `book-misses` and the models |
| `make pnr-seedN BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"` then `make timing-seedN` with the same arguments | release one, placed and routed on one seed, and its timing check; add `PNR_OPTIONS=--timing-allow-fail` to keep the report and placement of a run that misses a clock (the release never does) |
| `make pnr-seedN BUILD=build/r2 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 11"` | release two, eleven engines |
| `make pnr SEED=n`, `make timing SEED=n` | the hand-off image |
| `make r1-long`, `r1-coverage`, `r1-icarus`, `r1-netlist` | release one at its pins: every case, line coverage, four-state run, netlist smoke run |
| `make cache-sparse` | the page cache's sweep of levels 512 ticks apart alone, the slowest of its sweeps, which `units` also runs |
| `make arbiter-misses` | the arbiter unit testbench with the pace check that `units` leaves out |
| `make book-misses` | the whole-path rate cases that miss the floor, which `book` leaves out (none at present, so it prints a note and runs nothing); a listed case without a passed check of its own fails it |
| `make ooc UNIT=m FREQ=f SEED=n` | one module placed and routed out of context |

`build/` holds every output and is not committed.

## Status

Figures name the commit of the design they were measured on and the run that
made them. Runs that decided something have a record under `runs/`.

| Item | Target | Result | Commit, run |
|---|---|---|---|
| Release one closure | every clock met, hold too, on seed 1 and one other, no allow-fail | not met: at 7a86f97 seed 1 reaches clk_book 77.74 MHz and clk_tx 120.54 MHz (both fail) and clk_sram 183.89 MHz (pass), hold and every crossing pass, and seeds 2, 3 and 4 hit the stage's 10,800 s limit with 101,243, 43,027 and 54,593 arcs unrouted, so `check_timing.py release` fails; at 0d8e051 seed 4 reached clk_book 77.74, clk_sram 188.71 and clk_tx 138.81 MHz; best clk_book 80.05 MHz (13997a9 seed 2, with clk_sram 153.52 and clk_tx 116.82 failing) | 7a86f97, `make pnr-seedN timing-seedN BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10" PNR_THREADS=1 PNR_OPTIONS=--timing-allow-fail`, `runs/copy-event-wait`; 0d8e051, `runs/first-copy-rx-error`; 13997a9, `runs/release1-stages` |
| Release one size | buyer about 54,000 LUTs (plan 64,000) | 42,094 LUT4, 5,707 carry cells, 736 LUT RAM cells, 43,156 FF, 138 EBR after synthesis (53,508 LUTs counting a carry cell as two); 41,943 LUT4 at 0d8e051 | 7a86f97, `make synth BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"`, `runs/copy-event-wait` |
| Release one packed | | 59,965 logic cells (71 %); 59,824 at 0d8e051 | 7a86f97, nextpnr log of `make pnr-seed1`, `runs/copy-event-wait` |
| Release two | every clock met | not placed: 45,595 LUT4, 6,201 carry cells, 836 LUT RAM cells, 148 EBR after synthesis (57,997 LUTs counting a carry cell as two), 65,222 logic cells (77 %) after packing; 44,544 LUT4 and 62,803 cells at 878f9e7 | 516a5df, `make synth pack BUILD=build/r2 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 11"` |
| clk_sram in release one | 166.67 MHz, every sram crossing within its bound | 183.89 MHz on seed 1 at 7a86f97, widest sram-to-book crossing 3.952 ns against 5.80 ns, the 108 SRAM read-data pad routes 0.896 to 1.328 ns against 0.80 to 1.60 ns; 188.71 MHz on seed 4 at 0d8e051 with the same pad-route range | 7a86f97, `runs/copy-event-wait`; 0d8e051, `runs/first-copy-rx-error` |
| Hand-off image, every clock met, hold too | committed seed and one of three others, all four reported | all four seeds pass the timing check: clk_book 123.15, 127.10, 124.69 and 127.29 MHz, clk_sram 196.81, 204.71, 201.53 and 199.20 MHz, clk_tx 142.51, 144.36, 142.21 and 140.33 MHz, receive clocks 155.28 to 183.25 MHz; worst hold 0.317 ns, widest single-bit crossing 3.945 ns against 5.80, widest Gray-coded crossing 4.652 ns against 8.00; the same figures at 7269bf3, whose hand-off netlist is the same, and the netlist of 7a86f97 is byte-identical, so it was not routed again | 0d8e051 (RTL of 55b0832), `make pnr-seedN timing-seedN BUILD=build/ho` from an empty build folder and `check_timing.py release`, `runs/first-copy-rx-error` |
| Hand-off image size | | 10,296 LUT4 and 10,753 logic cells after packing (12 %), 15 EBR, 219 pins; 10,561 cells at d2456ef | 0d8e051, seed 1 of `build/ho` |
| Bitstream | packs | 1,962,495 bytes from the hand-off image, seed 1 (no release-one bitstream, since no release-one seed meets every clock) | 0d8e051, `ecppack` of the seed-1 configuration of `build/ho` |
| Pins, banks, I/O standards | every port on a legal pin | 219 pins, check passes, 16 bad inputs caught | 0fa6f3b, `make pins`, `make pins-selftest` |
| CI | under 20 minutes, green | 28 passed, 0 failed in 841 s (14.0 min) with nothing heavy beside it, each with its apt installs; 917 s at a9384b0 with four release-one routes beside it, 1,117 s at 7321bd6 | 2da82c0, `.ci/run` from a fresh clone with an empty HOME |
| Top-level testbench, hand-off image | passes | 14,501 passed, 0 failed (looped RX_ER frames arrive whole and aborted, as before the error marker) | a9384b0, `make tb` in the fresh-clone CI run |
| Release one at the pins, smoke | passes | 340,310 passed, 0 failed, 255 s (with `host_rx_error`: RX_ER on a preamble byte and on a message of feed A, whose records pass from feed B; 593 passed and 7 failed on the RTL of 94ca8a2); 339,711 at c6d9993 | 484db0b, `make r1-smoke` in the fresh-clone CI run, `runs/first-copy-rx-error`; the same count at 7a86f97 |
| Release one at the pins, every case | passes | 6,255,904 passed, 0 failed, every ten-engine and eleven-engine case (with `status_meets_copy`, 102,316 checks; `engines11`, `load_fcs_wait_e11` and `load_hold_skew_e11` each failed two checks on the RTL of b1bdd82, an aborted 38-byte port C frame at 18.022 µs and the identification of published frame 5); every ten-engine case passes again with feed A 100 ppm slow and B 100 ppm fast (6,232,867 checks); `feed_skew_limit` passes with 2,609 checks; the self-test catches all 13 broken inputs, the planted RTL fault and the 8 host-scenario faults | 88ca03c, `make r1-long`, `runs/copy-event-wait` |
| Latency at the pins, isolated add, modify, execute, delete | 1 µs | 658 to 674 ns (adds), 658 to 698 ns (modifies), 658 to 673 ns (executes), 659 to 673 ns (deletes), from the last byte at the feed pins to the first byte on port C; 646 to 683 ns at 4b0b70d | 974c3e7, case `latency_isolated` in `make r1-long` |
| Lag under full load at the pins | 40 µs | 24.78 µs with both feeds at line rate over ten instruments (`load_ten`), 13.00 µs all on one (`load_one`); worst of every ten-engine case 30.14 µs (`hold_late_fill`), 29.32 µs for deep-to-deep modifies through a 7.0 µs hold (`deep_modify_gap`), 26.90 µs for a sparse sweep through it (`deep_sweep_gap`), 22.67 µs with a deep book on each page cache (`deep_five_caches`); 35.98 µs on the eleven-engine image (`load_fcs_wait_e11`, which fails two other checks, known issue 23) | 974c3e7, `make r1-long` |
| 7.4 million messages a second on one instrument | none lost | 7.396 million messages a second on each feed in twelve back-to-back frames; records and duplicates equal the copies sent (1,112 each), no gap lost, every message matched with the model | 974c3e7, case `load_one` in `make r1-long` |
| Line coverage, release one with the hand-off testbench | 90 % of the RTL's lines | 96.7 % merged (4,039 of 4,178 lines), 93.7 % from release one alone (3,914); lowest file `secded.v` at 21.1 %; 6,232,828 checks passed, 0 failed; 96.7 % merged at 0d8e051 | 88ca03c, `make r1-coverage` |
| Four-state run of release one (Icarus) | no unknown control output after reset | 706 passed, 0 failed; 709 at 4b0b70d, and no build from 94ca8a2 to b1bdd82, where `rtl/book_path.v` used `answer_data` before declaring it | 7a86f97, `make r1-icarus`, `runs/copy-event-wait` |
| Netlist smoke run of release one | passes | 164,648 passed, 0 failed in the 13 cases of the smoke list's feed and load set (11 feed cases, `load_one` and `load_ten`) on the netlist of `make synth-r1`; 153,379 at 0d8e051 and 163,779 at 5fe59cc | 7a86f97, `make r1-netlist`, `runs/copy-event-wait` |
| Book-path cases | every case | 26,613 passed, 0 failed in 307 s beside four routes (with `status_meets_copy`, six session changes whose status event meets a granted publisher copy: 366 passed and 10 failed on the RTL of b1bdd82, and `first_copy_timeout_sweep` and `first_copy_fill_sweep`, 61 trials each of a later copy after `E` moves onto a held copy); `make book-misses` runs no case, since none is a known miss | 88ca03c, `make book`, `runs/copy-event-wait` |
| Port, register port and publisher unit testbenches | pass, planted faults caught | publisher 5,946 (ten engines, worst wait 24,122 ns against 24,160) and 6,076 (eleven, 26,542 against 26,576) passed, 0 failed; book registers 1,749 and book path 60 passed; engine 1,136,240 passed; all five MAC testbenches pass and each fails on its planted input (974c3e7, with RX_ER on preamble, SFD, data and FCS bytes and the error marker it must bring), and the port out of context reaches rgmii_rxc 185.0, clk_tx 175.0 and clk_book 143.8 MHz against 167, 167 and 111 (7269bf3); register port 129 and reset generator 36 checks and the publisher's 6 of 6 planted faults at 8226bf8 | 516a5df, `make -C tb/unit/publisher sim`, `make -C tb/unit/integ sim path`, `make -C tb/unit/engine test`; `make -C tb/unit/mac all timing`, `runs/first-copy-rx-error`; the rest at 8226bf8, `runs/host-fixes` |
| Unit testbenches | pass | arbiter 681 and 184 with two-entry queues (one known miss left out, known issue 21; with `tc_arbiter_arrival_behind_held_copy`, 653 passed and 28 failed on the parser and arbiter of 94ca8a2, and 180 passed and 4 failed with two-entry queues), handle manager 2,650, spill manager 71,199 checks; page cache 807,517 (single form), 827,243 and 825,150 (each engine of a pair) and 793,566 (44 cases with both engines of a pair busy at once), 0 failed, 323 s, every page cache case included | a9384b0, `make units` in the fresh-clone CI run |
| Page cache out of context | 111.1 MHz on two seeds | paired form 114.86 and 114.43 MHz on seeds 1 and 2, 117.91 and 114.63 MHz on seeds 3 and 4 (114.85, 113.90, 113.28 and 107.41 MHz at d1ab856) | 7936db8, `make ooc UNIT=page_cache FREQ=111.1 SEED=n` with nextpnr on one thread, `runs/cache-sparse-refill` |
| Page cache size | plan 1,200 LUTs and 8 EBR a cache | pair of engines 4,243 cells: 3,161 LUT4, 310 carry cells, 77 LUT RAM cells, 13 EBR, 1,868 FF (2,122 cells an engine); 4,250 at d1ab856, 3,886 at 2433f02 and 4,937 at 1df451a | 7936db8, `runs/cache-sparse-refill` |
| Page cache rates | every stream 1.5 times its line rate | sweeps 1.85 to 1.88 times (dense, one level a page, levels 48, 128 and 256 ticks apart) and 1.60 times for levels 512 ticks apart, whose top-ups set the pace, with the testbench's engine at the 6-cycle refill loop; 1.59 to 1.61 with the 7-cycle loop at 7936db8 (the last 1.42 times at d1ab856); burst on one deep level 2.68, deep-to-deep modifies 1.72 (kept) and 1.70 (create and empty), queued modifies 8.00 and executes 4.00 cycles a message | 4152a73, `make units`, `runs/engine-refill-loop`; 7936db8, `runs/cache-sparse-refill`; queue streams `runs/cache-queue` |
| Book-path rates, page store at 4 cycles | 11.4 cycles a modify, 7.5 a message | modifies between two deep levels 8.00 cycles in the queue and 8.97 in the ladder, one-lot executes 4.16 on a queued and 4.39 on a ladder level, sweeps of 40 to 68 deletes 5.88 cycles a delete dense and one level a page, 6.85 for levels 512 ticks apart (pass); 300 deletes of a dense sweep kept backlogged across about twelve publisher copies (`rate_sweep_long`) 6.68 (passes, 7.81 at b4e12bd), 60 deletes of levels 256 ticks apart across about two copies (`rate_sweep_long_256`) 6.61 (7.58 on the RTL of 92ad29f); the sweeps at b4e12bd 6.82; before the arbiter change (faad6cc) executes 8.07 and sweeps 8.00 to 8.09; 25 frames of deep-to-deep modifies at line rate pass the 40 µs lag check and 50 frames lose no gap | 3709c62, `make book`, `runs/engine-refill-loop`, `runs/book-pace`, `runs/cache-sparse-refill`; the load cases at faad6cc, `runs/book-rates` |
| Shared spill and refill manager out of context | 111.1 MHz, buyer 2,000 LUTs and 8 EBR | 159.69 and 160.33 MHz on seeds 1 and 2 with five caches; 379 cells (247 LUT4, 12 carry cells, 18 LUT RAM cells), no EBR | 6dc8ba2, `make ooc UNIT=spill_manager FREQ=111.1 SEED=n`, `runs/path-area` |
| Murphi models | each under 5 minutes, no error | arbiter 85 s (3,042,752 states, with the check that no copy passes on arrival ahead of a committed held copy), recovery 51 s, handle pipeline 146 s, page cache 178 s, all pass; 23 planted variants caught; the paired page cache model passes in 443 s outside `make model` (9383b72) | c751637, `make -C model all selftest`, `doc/models.rst` |
| C++ book model | unit tests | 65 passed (with the copy that `E` moves onto before the other feed's copy arrives, and RX_ER on a preamble byte); every committed case reproduced byte for byte | 484db0b, `make -C cmodel test` in the fresh-clone CI run |
| Planted faults | each caught by its CI check | 13 of 13 caught (F01 to F03 by `tb`, F04 by `pins`, F05 by `pack`, F06 to F08 and F10 to F13 by `units`, F09 by `r1-smoke`), 371 s | 484db0b, `make faults` in the fresh-clone CI run |
| Book engine out of context | 111.1 MHz | 120.25 MHz (seed 1) and 119.19 MHz (seed 2); 128.83 and 126.84 MHz at 45b8800 with the 7-cycle refill loop | ed69953, `make ooc UNIT=book_engine FREQ=111.1 SEED=n` with nextpnr on one core, `runs/engine-refill-loop` |
| Book engine size | plan 4,200 LUTs, buyer 3,200 with its page cache | 1,497 cells: 929 LUT4, 212 carry cells (170 of them in the ten instantiated carry-chain price compares), 24 LUT RAM cells, 1 EBR, 1,250 FF; 1,493 cells (925 LUT4) at 45b8800 and 2,512 at 1df451a | ed69953, `flow/synth.tcl` with SYNTH_TOP=book_engine, `runs/engine-refill-loop`, `runs/engine-area` |
| Book engine rate | one operation every 3 cycles | 3.000 cycles, 1,136,240 checks pass; a refill answered a cycle after its handshake blocks the engine 2 cycles beyond its operation (3 at 45b8800), so the page cache's 2-cycle answer gives a 6-cycle loop; a copy holds the engine 21 cycles | ed69953, `make -C tb/unit/engine test` |
| Parsers and arbiter out of context | 111.1 MHz | parsers and arbiter together 119.15, 121.48 and 122.59 MHz on seeds 1 to 3 (110.36, 116.31 and 110.04 MHz at 4aced58 before the append was registered; 114.92 and 114.71 MHz at 5e1c8f4) | 55b0832, `make -C tb/unit/arbiter timing` and the same nextpnr command with `--seed`, `runs/first-copy-rx-error`, `runs/book-pace` |
| Handle manager out of context | 111.1 MHz | 127.10 and 131.29 MHz on seeds 1 and 2 with the decoder (3,425 LUT4); 129.45 and 126.17 MHz at bc81afb | 7a86f97, `make -C tb/unit/handle ooc SEED=n`, `runs/copy-event-wait` |
| Decoder, publisher, book registers out of context | 111.1 MHz | decoder 161.84 / 167.48 MHz (9671ccf), publisher 128.52 / 132.71 MHz (8226bf8, nextpnr on one thread) and book registers 140.11 / 129.90 MHz (6dc8ba2), on seeds 1 and 2 | `runs/handle-area`, `runs/path-area`, `runs/host-fixes` |
| SRAM controllers out of context | 222 MHz aim | order table 219.01 and 207.77 MHz, page store 229.94 and 227.12 MHz | 7802429, `runs/sram-closure` |

## Known issues

Every missed target, failing test and unbuilt part, with its reason.

1. **Release one does not close.** The best routed clk_book is 80.05 MHz
   against 83.33 (13997a9 seed 2), and no seed has met every clock at once.
   At 7a86f97 seed 1 routes in 7,528 s and misses clk_book at 77.74 MHz,
   on a path inside engine 9 from its level pointer through the level
   store's LUT RAM to the skid register's enable, 41 columns out and 35
   back (12.86 ns, 10.13 ns of it routing), and clk_tx at 120.54 MHz,
   because port B was placed in two parts 84 rows apart; clk_sram, hold and
   every crossing pass. Seeds 2, 3 and 4 hit the stage's 10,800 s limit
   with 101,243, 43,027 and 54,593 of about 282,450 arcs unrouted, so the
   release check fails (`runs/copy-event-wait`). At 0d8e051 seed 4 met
   every clock but clk_book (77.74 MHz), whose worst path left the book
   registers' copy RAM and crossed 75 columns to the host read-data
   register (`runs/first-copy-rx-error`). At 9620b7c the worst paths stayed inside
   one engine spread over 31 columns (seed 4), and on seed 1 at 9620b7c
   and seed 2 at 13997a9 they ended on a page cache's mask block RAM
   address, with the RAM placed 61 to 94 columns from the cache
   (`runs/release1-stages`). Earlier worst paths, the handle
   manager's `engine_clear` across the die and the page-store owner lookup
   feeding the replay fill, are registered now. Three different attempts
   before this round missed the target: the central spill and refill
   manager rebuilt and pipelined (clk_book 78.36 MHz, c9ef70b,
   `runs/release1-pnr`), the page cache beside each pair of engines
   (`runs/release1-cache`), and the area work (`runs/release1-area`). A
   placement region per engine and per port, a registered page-cache mask
   RAM address and a register stage on the copy RAM's read data are the
   next steps.
   Routing takes 1,859 s to over 10,800 s depending on the seed. No
   release bitstream exists. Every run uses `flow/floorplan.py` and
   `flow/pad_routes.py`; no earlier script or patch of a placed design has
   been set aside.
2. **Release two not placed.** It synthesizes to 45,595 LUT4, 6,201 carry
   cells and 148 EBR and packs to 65,222 logic cells (77 %) at 516a5df. It
   was not placed or routed, since release one does not close yet.
3. **Page cache over its planning figure.** A pair of engines costs 4,243
   cells (3,161 LUT4, 310 carry cells, 77 LUT RAM cells and 13 EBR) at
   7936db8, 2,122 cells an engine against 1,200 LUTs and 8 EBR a cache. An
   engine and its half of a cache come to 3,615 cells against the buyer's
   3,200 LUTs. Release one synthesizes to 53,388 LUTs with this cache at
   9620b7c (`runs/release1-stages`).
4. **Other units over their planning figures.** Order-table controller
   2,674 LUT4 (plan 1,500); handle manager 3,111 LUT4 and the decoder's 263
   LUT4 (62ec098, plan 2,500 for both).
5. **Order-table controller out of context** reaches 219.01 and 207.77 MHz
   against the 222 MHz aim (7802429); the page-store controller meets it.
6. **`make release`** has not been run end to end, because release one does
   not close: its release-one routes, run without allow-fail, would stop
   on clk_book or on the 10,800 s limit, as at 7a86f97 (known issue 1).
7. **Generation wrap.** Eight session changes, or eight subscription changes
   of one engine, within one sweep lap (8.3 to 33 ms) could revive an old
   order-table entry.
8. **Gap buffer** holds 512 records per feed, 69 µs at line rate, against
   the plan's 288 µs. The lag budget needs 7.45 µs.
9. **Models cut down.** The arbitration model runs 2 + 2 messages; the
   recovery model has no modify or execute, one order per book and a 1-bit
   generation; the handle pipeline model has no double errors, sweep
   traffic or read latency above five cycles, and its liveness check asks
   only that the head message moves on. The page cache model has one
   engine, four deep levels, queues of two and one, and a window of one
   group, so neither the group step of a top-up nor its chaining to the
   head load is modelled; its paired form, with one side an engine, takes
   443 s and runs outside `make model` (`doc/models.rst` section 9).
10. **Timing analysis limits.** nextpnr treats the global clock network as
    zero delay and gets related-clock hold wrong, so hold is checked by the
    project's own analysis of the routed SDF with no skew allowance. The I/O
    budgets rest on assumed clock-tree insertion (A1) and DELAYG step (A7)
    figures that no tool checks; the SRAM read budget has 0.10 ns of setup
    and hold slack with them. The read-data ring from each returned clock
    into sram is LUT RAM, which nextpnr does not time.
11. **Publisher wait margin.** With every book dirty the worst wait is
    24,122 ns against 24,160 (ten engines) and 26,542 against 26,576
    (eleven), in the publisher's unit testbench (516a5df; 24,134 and 26,542
    at 45b8800). The wait is counted from the cycle in which the engine applies a change, so a
    shorter hold after a copy lets a change wait longer for its book's next
    frame: 24,258 ns with the 10-cycle hold of `runs/engine-copy-hold`,
    although the lag from the message's arrival does not grow.
12. **Late deep faults beside a status event.** Status events wait until the
    engines' errors of earlier operations have arrived (specification
    section 5.5, rules 26 and 27), but the handle manager cannot see when a
    page cache has finished an engine's deep work. A deep fault of an
    operation ahead of a lost gap or a replay drain can therefore arrive
    after the event, so the book briefly publishes suspect or live before it
    turns stale, and a live book outside a begin's mask stays out of that
    recovery. No test reaches this.
13. **Boundaries not fully registered.** The handle manager's operations,
    `engine_clear` and `touch` pass a register stage beside each engine,
    whose ready to the manager comes from its own flip-flops since f53bac8
    (specification section 10.3). `copy_hold` from the manager and
    `copy_req` from the publisher still reach the engine through one gate
    of that stage, and the publisher's `tx_valid` to port C still leaves
    logic.
14. **Host scenarios not covered.** No case wraps the capture ring, wraps a
    generation (eight begins a sweep apart), sends a QSPI burst across the
    end of a book reset at the pins (the register port unit testbench does),
    uses a PPS period of one second, checks RATE after a book reset, fills
    the replay ring or reaches the edge of its 2^32 ns time window at the
    pins (the last two are unit cases), or runs the host scenarios on eleven
    engines or the netlist.
15. **Recovery time window.** A recovery whose set keeps trading must finish
    replaying within about 4.29 s of its first ring record, or the set turns
    stale as on a full ring (specification section 5.5, rule 9).
16. **Pad routes of release one read on one seed per run.** The 108 SRAM
    read-data pad routes take 0.896 to 1.328 ns against 0.80 to 1.60 ns on
    seed 1 at 7a86f97 (`runs/copy-event-wait`) and on seed 4 at 0d8e051
    (`runs/first-copy-rx-error`). The other seeds of both runs left no
    routed design, and the pad routes of the runs at 9620b7c and 13997a9
    (`runs/release1-stages`) were not read.
17. **Repeated testbench code.** The unit testbenches repeat their port
    maps and some stimulus tasks, and the two benches read their case files
    with separate code, as the duplicate finder reports. The expected-file
    reader is shared (`tb/case_files.h`).
18. **MDIO read setup with a PHY that drives MDIO low only.** Such a PHY
    leaves the high level to the board pull-up, and at the assumed 1.5 kΩ
    ± 5 % and 40 pF a rising read bit reaches the card's threshold 79.3 ns
    after the PHY releases the line, so the read setup misses by 15.3 ns
    (I/O timing budget, section 7). The check closes with a PHY that drives
    both levels (64.0 ns of slack), or when the largest pull-up resistance
    times the bus capacitance stays below 50.8 ns. The PHYs and the board
    are not yet chosen.
19. **C++ model differs from the design in two rules.** It ends a frame cut
    by a link loss, clock stop or receive reset as bad and withdraws its
    held records, where the design commits them, and it checks only the
    order count, before the commit, not the level quantity (Book Reference
    Model and Feed Cases, section 4). No case reaches either difference.
20. **Weaknesses found and not yet tested.** A refill that reaches a page
    cache in the write cycle of its engine's queue update has no targeted
    case, and the page cache Murphi model was not updated for the rank
    compare. The MDIO master takes a command one book cycle after a read
    ends, so a host that does not wait can drive MDIO up to 96 ns while the
    PHY still drives. No case delays the PUB_GROUP write to show that books
    changed meanwhile are published after it.
    `tests/cases/r1/host_recovery.expect` no longer reproduces from
    `r1_host_cases.py` (two GAP lines 5.5 µs apart), with the old model too.
    The book-path testbench accepts a published arrival time up to 396 ns
    later than the first copy's, a margin left from the 384 ns hold stamps,
    although the arbiter ranks exact arrival times; its fill sweep
    (`first_copy_fill_sweep`) therefore cannot show a later copy passing,
    and the arbiter unit cases carry that check. A record at `E` waits
    behind any unreleased entry of the other queue, not only a copy of its
    own number, so while a gap is filled every record of the filling feed
    passes through the merge, a few cycles later than on arrival.
    `status_meets_copy` holds six session changes, the most before a
    generation would wrap (known issue 7), placed at the phases where a
    sweep of 48 met a granted copy, so a shift of the publisher's frame
    timing by about 100 ns could move its events off the copies.
21. **Arbiter pace while the other feed still delivers.** A run of 40 held
    records whose copies on the other feed are uncommitted, while that feed
    still delivers the rest of its frame, passes 4.51 cycles a record apart
    against the 4 cycles of specification section 9.1, because a decision
    waits for a cycle without an arrival (arbiter unit case
    `held_twin_pace_with_arrivals`, a6c4f8e on the RTL of 5e1c8f4, `make
    arbiter-misses`: 224 passed, 1 failed; still 4.51 at 5d0dc47). With both frames complete the
    same run passes at 4.00 cycles. `units` leaves the check out with
    `+skip_misses`. At 4.51 cycles the stage still serves 2.5 times the
    line rate, and the whole-path cases above do not show it.
22. **Instrument number taken at the copy grant.** The publisher takes a
    frame's instrument number from SUBSCRIBE at the engine's copy grant,
    while specification section 4.6 has a started frame take the registers
    as they were at its start. A SUBSCRIBE write that lands between a
    frame's start and its grant starts a status event, which holds the
    grant, so the frame carries the new instrument with the book that the
    event cleared. The testbenches compare the instrument with the
    registers at the frame's start. No committed case reaches it; a first
    version of the grant wait did, for the first frame after a reset, and
    failed 55 book-path checks (`runs/copy-event-wait`).
