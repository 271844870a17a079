# Release one after the engine register stages

Release one was placed and routed three times in this round, each on
several seeds side by side with `make pnr-seedN timing-seedN
BUILD=build/r1... SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10" PNR_THREADS=1
PNR_OPTIONS=--timing-allow-fail`: at 338aef5 (seed 3) as the baseline, at
13997a9 with a register stage in front of every engine and the page-store
answers registered with their owners (seeds 1 to 4), and at 9620b7c, which
adds the arbiter's twin drop, the sparse-sweep chaining in the page cache
and the engine's earlier refill request (seeds 1 to 4, all routed to the end).

## Cause and fix

At faad6cc the worst clk_book path was the handle manager's `engine_clear`
crossing the die into ten levels of a page cache (`runs/release1-route`).
Seed 3 at 338aef5 routed in 2,949 s and moved the worst path to the
page-store answer steering: the owner queue's LUT RAM read fed the handle
manager's replay fill logic in the same cycle, 13.0 ns with 9.94 ns of
routing.

    routing  0.85  1.25 Net book.path.owner_head[2] (18,5) -> (18,3)
    routing  1.78  6.89 Net book.path.manager.fill_bad_LUT4_C_D[1] (18,7) -> (36,13)
    Sink book.path.manager.word0_buffer[0]_TRELLIS_FF_Q_6.CE

Both are now registered: the manager's operations, `engine_clear` and
`touch` pass a stage beside each engine (`runs/engine-stage`), and a
page-store answer is registered again with its owner before the replay
ring and the spill manager see it (specification section 7.4).

With both in place, the worst clk_book path of seed 2 at 9620b7c is the
stage's ready. It starts at an engine's `op_ready`, crosses the die to the
stage's ready gate and again to the handle manager's issue logic, 13.22 ns
with 11.02 ns of routing:

    routing  3.21  5.14 Net book.path.op_ready[9] (107,90) -> (73,61)
    routing  2.95  9.99 Net book.path.manager.op_waiting_LUT4_C_D[1] (73,54) -> (35,28)
    Sink book.path.engine[4].stage.in_touch_TRELLIS_FF_Q.DI

clk_tx fails on the transmit FIFOs' read reset. Yosys merged the identical
reset flops of the three ports' FIFOs into one, so port C's copy drives port
B's transmitter 3.74 ns away:

    routing  3.74  4.13 Net clock.tx_link_reset (98,7) -> (121,60)
    Sink port_b.transmitter.length_TRELLIS_FF_Q_10.CE

On seed 4 at 9620b7c the worst clk_book path stays inside one engine,
whose cells the placer spread over 31 columns: the level memory read, the
emptied compare and the refill request that now leaves from the select
stage, into the skid register's enable, 13.28 ns with 10.36 ns of routing.
Out of context the same path meets 111.1 MHz (120.25 MHz,
`runs/engine-refill-loop`).

    routing  1.95  2.35 Net book.path.engine[5].book.level_pointer[2] (39,48) -> (60,36)
    routing  1.31 11.09 Net book.path.engine[5].book.ask_next_LUT4_Z_C[1] (60,33) -> (43,39)
    Sink book.path.engine[5].book.skid_valid_TRELLIS_FF_Q.CE

On seed 2 at 13997a9 the worst clk_book path ran from a page cache's
top-up state through its rank logic into the address of one of its mask
block RAMs, which the placer had put 61 columns away. Seed 1 at 9620b7c
ends the same way: an engine's registered clear reaches its page cache
2.45 ns away and leaves for a mask RAM 94 columns away, 13.01 ns in all.

    routing  2.45  2.84 Net book.path.book_clear[5] (57,30) -> (22,16)
    routing  4.16 12.84 Net book.path.cache[2].pair.deep.ram_side[1] (20,20) -> (114,22)
    Sink book.path.cache[2].pair.deep.mask_ram.0.4.ADB13

## Results

| Run | Logic cells | clk_book (MHz) | clk_sram (MHz) | clk_tx (MHz) | Router |
|---|---|---|---|---|---|
| faad6cc seed 1 (`runs/release1-route`) | 59,721 (71 %) | 69.57 | 162.89 | 131.13 | 4,936 s |
| 338aef5 seed 3 | 59,721 (71 %) | 76.95 | 173.10 | 136.44 | 2,949 s |
| 13997a9 seed 2 | 59,737 (71 %) | 80.05 | 153.52 | 116.82 | 8,703 s |
| 13997a9 seeds 1, 3, 4 | 59,737 (71 %) | | | | 20,395, 48,330 and 59,238 arcs left at the stage limit of 10,800 s |
| 9620b7c seed 2 | 59,849 (71 %) | 75.65 | 176.93 | 116.47 | 1,859 s |
| 9620b7c seed 1 | 59,849 (71 %) | 76.84 | 181.06 | 122.87 | 5,896 s |
| 9620b7c seed 3 | 59,849 (71 %) | 74.40 | 177.68 | 126.02 | 6,701 s |
| 9620b7c seed 4 | 59,849 (71 %) | 75.30 | 173.37 | 130.48 | 4,514 s |
| target | | 83.33 | 166.67 | 125.00 | |

At 9620b7c release one synthesizes to 41,968 LUT4, 5,710 carry cells, 736
LUT RAM cells, 43,087 FF and 138 EBR, 53,388 LUTs counting a carry cell as
two.

## Fix that follows

At f53bac8 the stage takes an operation only while it is empty, so its
ready to the manager comes from its own flip-flops, and every transmit
FIFO keeps its own reset flops. Release one was placed and routed at
f53bac8 on seeds 1 to 3, but none of them had finished routing when this
record was written (74,202, 149,768 and 73,571 arcs left after about
2,000 s), so whether the change helps is not known. The next steps are a
placement region per engine, which keeps the engine's compare and request
logic together, and the page cache's mask RAM addresses from a register.

## Checks

`make timing-seedN` was run on every routed seed. Hold passes everywhere
(worst 0.317 ns at 9620b7c seed 2, 0.359 ns on seed 1), and every crossing is inside its bound:
the widest single-bit crossing from clk_sram into clk_book is 4.189 ns
against 5.80 ns (4.387 ns on seed 4, 4.240 ns on seed 1, 4.300 ns on seed 3), and the widest Gray-coded crossing 5.004 ns against 8.00
ns (9620b7c seed 2). The runs fail on the clocks only.

## Hand-off image

The transmit FIFO change reaches the hand-off image, so it was placed and
routed again at d2456ef on all four seeds with `make pnr-seedN
timing-seedN BUILD=build/ho` and judged with `tools/check_timing.py
release`, which passes.

| Seed | clk_book (MHz) | clk_sram (MHz) | clk_tx (MHz) |
|---|---|---|---|
| 1 | 126.45 | 203.09 | 138.52 |
| 2 | 119.35 | 211.06 | 147.25 |
| 3 | 114.00 | 224.32 | 141.32 |
| 4 | 122.14 | 216.45 | 138.62 |

The worst hold slack is 0.317 ns and the widest single-bit crossing 4.074
ns against 5.80 ns. The image packs to 10,561 logic cells (12 %).

## Not checked

The pad routes were not read. Release two was not synthesized or placed.
No bitstream was packed, since no seed meets every clock.

![placement](placement.png)

The picture shows 9620b7c seed 4, with the book path in red.
