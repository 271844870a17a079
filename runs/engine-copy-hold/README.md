# Book engine copy hold, two-sided copy not kept

At 5e1c8f4 every frame that the publisher sends of a book holds that book's
engine for 21 cycles, because the copy rotates the bids and then the asks
through their first slot, one level a cycle, and no operation may be taken
until the last rotation. With one dirty book a frame goes out every 201.3
book cycles, so a sweep of the top averages 7 x 201.3 / 180.3 = 7.81 cycles
a delete against the rule of 7.5 (specification, section 9.1).

The change below was built on its own branch at 2f03d25 to 046dccd and
measured. It is not on main, because it takes release one past the buyer's
LUT figure and the publisher past its wait budget (section 3). Main keeps
the 21-cycle hold.

## 1. Change

The copy reads both sides at once. The bids still rotate through the
first slot, and each ask slot is read through a slot counter and a 10:1
multiplexer of the ask slot pointers. The price memory gained a second read
port for the asks, which Yosys maps to a second DP16KD. Each ask level waits
in a 16-word LUT RAM of 81 bits (price, quantity, count and the slot's valid
bit) and is sent after the ten bids. The last levels of both sides are read
in cycle 10 after the start, so an operation can be taken in that cycle and
writes its level in cycle 13. The publisher sees the same port timing as
before: bids on `copy_level` in cycles 2 to 11, asks in 12 to 21, and
`copy_done` with the last one.

The bids keep the rotation because it costs almost nothing. A scratch copy
of the engine at 5e1c8f4 with `copy_start` tied low, which removes the copy
and its rotation, synthesized to 921 LUT4 against 925. A counter multiplexer
for the bids as well would have added about 60 LUT4 and saved one cycle of
hold.

## 2. Results

Engine cells are from `make ooc UNIT=book_engine FREQ=111.1 SEED=n`
(Yosys with `flow/synth.tcl`), run with `taskset` on one core a seed, the
two seeds side by side. Cells count LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4,
as in `runs/engine-copy`. The sweep figure is the arithmetic of section 9.1,
not a simulation.

| Item | 5e1c8f4 | 2f03d25 |
|---|---|---|
| Copy hold | 21 cycles | 10 cycles |
| Sweep of one dirty book | 7.81 cycles a delete (1.44 times) | 7.37 cycles a delete (1.53 times) |
| Engine LUT4 / CCU2C / DPR16X4 / EBR / FF | 925 / 212 / 24 / 1 / 1,250 | 1,069 / 212 / 45 / 2 / 1,256 |
| Engine cells | 1,493 | 1,763 |
| Engine routed, seed 1 / seed 2 | 128.83 / 126.84 MHz (45b8800, same RTL) | 128.50 / 134.28 MHz |
| Release one LUT4 / CCU2C / DPR16X4 / EBR / FF | 41,791 / 5,710 / 736 / 138 / 42,350 | 43,076 / 5,710 / 946 / 148 / 42,411 |
| Release one LUTs (LUT4 + 2 x CCU2C), buyer 54,000 | 53,211 | 54,496 (fails) |

Release one is `make synth-r1` at each commit.

    Info: Max frequency for clock 'clk': 128.50 MHz (PASS at 111.10 MHz)   (seed 1)
    Info: Max frequency for clock 'clk': 134.28 MHz (PASS at 111.10 MHz)   (seed 2)
    Info:         TRELLIS_COMB:    1817/  83640     2%

The worst path on seed 1 runs from `price_q` through a carry-chain price
compare and the matched pointer into `level_pointer` (2.16 ns logic, 5.62 ns
routing).

## 3. Misses

The change adds 144 LUT4 an engine, 1,285 over release one, against about
100 allowed over all ten engines, and takes release one past the buyer's
54,000 LUTs. Scratch variants of the new engine give the split. Holding the
copy register instead of loading it from the delay line gives 981 LUT4, so
the choice between the bids' read path and the delay line on the 80-bit
`copy_level` costs about 89. Dropping the 10:1 multiplexer of the ask
pointers gives 1,009, so it costs about 61. Both grow with the design,
because reading two levels a cycle and sending one needs a buffer and a
second source for the output register. No cheaper form was found.

The publisher testbench fails its wait check, as the larger cut of
`runs/engine-copy` did:

    load run: 135 frames on the wire in 300 us, worst wait 24258 ns over 124 frames, budget 24160 ns
    load run: 136 frames on the wire in 300 us, worst wait 26670 ns over 124 frames, budget 26576 ns

The wait is counted from the cycle in which the engine applies a change. A
frame's copy comes about 20 cycles before its first byte reaches the wire,
and a change can now be applied 11 cycles sooner after the copy, so it waits
up to 11 cycles longer for the book's next frame (124 ns more than the
24,134 ns of `runs/engine-copy`). The lag from a message's arrival does not
grow, because such a message used to wait in front of the engine for the
same cycles. The budget is left as it is.

## 4. Checks

| Run | Result |
|---|---|
| `make lint` | pass |
| `make -C tb/unit/engine test` | 989,930 passed, 0 failed; 3.000 cycles an operation; 274 copies overlapped by 765 operations, hold 10 cycles on all 241 copies that found an operation waiting |
| `make -C tb/unit/engine negative` | both planted faults caught (9,217 and 12,276 failures) |
| `make -C tb/unit/publisher sim` | ten engines 5,945 passed, 1 failed (wait); eleven engines 6,075 passed, 1 failed (wait), run from the built model after the ten-engine failure stopped make |
| `make -C tb/unit/publisher negative` | 6 of 6 planted faults caught, each with failures beside the wait check (1 to 546), since the clean run fails that check too |
| `make book` | 24,643 passed, 0 failed at 2c68643, every case with the same count as at 5e1c8f4; 24,469 at 2f03d25 with the old probe |
| `make book-misses` | 192 passed, 1 failed: `rate_sweep_sparse` at 7.62 cycles a delete against 7.5, the same figure and counts as at 5e1c8f4 |
| `make tb` | 14,501 passed, 0 failed (2f03d25) |
| `make r1-smoke` | 339,764 passed, 0 failed at 2f03d25 and at 2c68643 |

The engine testbench now checks that no operation is taken inside the hold,
that a waiting operation is taken exactly 10 cycles after the start, that
every level sent is the level at the grant while later operations change the
book, and that a clear in the asks' stream drops `copy_grant` with no
`copy_done` and is followed by a copy of the empty book (six cases, cleared
while ask 0, 4 and 9 is sent, with and without an operation taken after the
hold). The book-path and release-one harnesses took a book as settled only
with `copy_grant` low, which now skips the books that take operations during
the asks' stream, so `make book` compared fewer books (24,469 checks). They
now skip only the cycles in which the bids rotate (2c68643).

On the engine of 5e1c8f4 the new engine checks give 79 failures ("no
operation was taken while the asks were sent" among them). Scratch engines
that resume one and three cycles early give "inside its hold" and "copy
differs from the reference" failures. With copies in flight a refill blocks
the engine 17.21 cycles beyond its operation on average (27 at most),
against 19.62 (36) at 45b8800.

## 5. Long sweep

The short whole-path rate cases give the same figures as at 5e1c8f4 (dense
and one-a-page sweeps 6.78 cycles a delete, sparse sweep 7.62), because
they end before a copy of their book falls inside the timed window. The long
dense sweep `rate_sweep_long` of main (300 timed deletes across about twelve
frames) was run on the book-path harness built at 2c68643:

| Commit | Copy hold | `rate_sweep_long` |
|---|---|---|
| 5e1c8f4 | 21 cycles | 7.83 cycles a delete, fails against 7.5 |
| 2c68643 | 10 cycles | 7.36 cycles a delete, 622 passed, 0 failed |

    rate rate_sweep_long: delete feed_seq 441 to 740, 7.36 cycles a message (bound 7.5), page store latency 4

The two-sided copy therefore meets the rate and is the fix for it, once its
cost fits the buyer's LUT figure and the wait budget of the specification's
lag table is settled.

## 6. Not checked

Release one was not packed, placed or routed with the change, and the
publisher's wait was not measured at 5e1c8f4 here (the 24,134 ns is from
45b8800).

![placement](placement.png)

The picture shows the engine alone, seed 1 of the out-of-context run at
2f03d25.
