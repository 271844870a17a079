# Book engine refill loop

In a sweep of the top every delete empties a slot of a full side, and the
engine holds its next operation until the page cache's refill answer is
written. At 92ad29f that loop took 7 cycles, and with the publisher's
21-cycle copy once a frame the long sweep of one dirty book
(`rate_sweep_long`) ran at 7.81 cycles a delete against 7.5. At ed69953 the
loop takes 6 cycles and the same case runs at 6.68.

## 1. Trace

One delete of `rate_sweep_long` was traced with monitors in scratch copies
of `rtl/book_engine.v` and `rtl/page_cache.v` in the build folder (not
committed). They printed, every cycle, the engine's stages, its channel
handshake and refill answer, and the cache's sequencer state and refill
port. The case was run alone through the ten-engine book-path harness
(`make -C tb/book misses` with `RTL` set to the copies). The swept book is
that of engine 1, on the first page cache. Cycle numbers are the monitor's
own.

The delete at 92ad29f repeats every 7 cycles:

| Cycle | Engine | Sequencer | Refill port |
|---|---|---|---|
| 11054 | delete taken | top-up wait | |
| 11055 | compare | top-up commit | |
| 11056 | select, remove of the last order found | head follow | |
| 11057 | write, request registered | head wait | |
| 11058 | request taken | head load | |
| 11059 | | idle | serves |
| 11060 | answer written | idle | |
| 11061 | delete taken | top-up wait | |

The cache answers two cycles after the handshake and its sequencer is idle
when the port serves, so the cache is not the limit. The engine already
knew in the select cycle that the remove would be written and would need a
refill. That term (`ask_next`) masked `op_ready` a cycle ahead, but the
request itself was pushed into the channel register only by the write
stage, so it reached the cache a cycle after the write. That cycle can go.

Two other cuts were considered and not built. Writing the answer and
comparing the next operation in one cycle would need a forwarding path
from the refill bus into the ten price compares, which the engine avoids by
starting an operation only after the previous one is written. Letting an
operation that matches a ladder level pass a refill in flight would need
`op_ready` to depend on the operation's price and side, while it is a
register decided before the operation is seen.

## 2. Fix

The refill request is pushed from the select stage with `ask_next`, so the
cache takes it in the write cycle and its answer arrives, and is written,
in cycle 5 after the delete was taken. The next delete is taken in cycle 6.
`refill_wait` is still set by the write, which is never later than the
cache's handshake, and any answer comes at least a cycle after the
handshake. A clear in the select cycle stops the push. One in the write
cycle empties the channel register, and the cache drops an item offered in
the cycle of its clear (specification section 10.4.7), because the engine
and its half of the cache see the clear in the same cycle.

At ed69953 the same delete repeats every 6 cycles:

| Cycle | Engine | Sequencer | Refill port |
|---|---|---|---|
| 10971 | delete taken | top-up wait | |
| 10972 | compare | top-up commit | |
| 10973 | select, request registered | idle | |
| 10974 | write, request taken | idle | |
| 10975 | | idle | serves |
| 10976 | answer written | idle | |
| 10977 | delete taken | top-up wait | |

In the sweep, 291 deletes follow the one before 6 cycles apart and 11
follow a copy 27 or 28 cycles apart. Before, 289 followed 7 cycles apart and
13 followed a copy 28 cycles apart.

The first form of the change let `ask_next` drive the valid bits, the held
count of `op_ready` and the payload registers' enables. It failed timing
out of context at 106.88 and 107.03 MHz on seeds 1 and 2 with 962 LUT4,
because the path from the matched word's LUT RAM read through the remove
check now ran on into `ready_next`. Two changes fixed it. The held count
that gates `op_ready` leaves the refill out, as it did before, since the
refill holds `op_ready` on its own (`held_head`, `held_skid`). The payload
registers load on any select cycle with a match on a full side
(`refill_maybe`), which does not wait for the word check, because a
refill's payload is fixed and the register it lands in then holds nothing
valid. Only the channel's valid bits wait for `ask_next`. With the first
change alone, payload enables from `ask_next` placed at 101.15 and 105.15
MHz with 933 LUT4.

The page cache testbench models the engine's channel timing, so its model
now offers a refill request in the write cycle too. The `pair` target, which
runs the same sweeps through the real engine, gives 6.00 cycles a removal,
as the model does.

## 3. Rates

The loop and the rates at each commit are listed below. Whole-path figures
are `make book` at 4152a73 (3709c62 for `rate_sweep_long_256`) and the
same cases on the traced copy of the 92ad29f RTL, with the page store at 4 cycles. Unit figures are the page
cache testbench in `make units` at 4152a73, and at ed69953 for the 92ad29f
column, because the cache and its testbench were those of 92ad29f there.
They are at a page-store latency of 12 cycles unless noted.

| Item | 92ad29f | ed69953 | Bound |
|---|---|---|---|
| refill loop of a dense sweep | 7 cycles | 6 cycles | |
| one dirty book, section 9.1 arithmetic | 7 x 201.3 / 180.3 = 7.81 | 6 x 201.3 / 180.3 = 6.70 | 7.5 |
| whole path, `rate_sweep_long` | 7.81 (fails) | 6.68 | 7.5 |
| whole path, `rate_sweep_long_256` | 7.58 (fails) | 6.61 | 7.5 |
| whole path, `rate_sweep_dense` | 6.82 | 5.88 | 7.5 |
| whole path, `rate_sweep_page` | 6.82 | 5.88 | 7.5 |
| whole path, `rate_sweep_sparse` | 6.82 | 6.85 | 7.5 |
| unit, sweeps dense, 48, 128 and 256 ticks apart | 7.00 to 7.02 | 6.00 to 6.10 | 7.5 |
| unit, sweep 512 ticks apart | 7.08 | 7.04 | 7.5 |
| unit, dense sweep at latency 18 | 7.00 | 6.50 | 7.5 |

    rate rate_sweep_long: delete feed_seq 441 to 740, 7.81 cycles a message (bound 7.5), page store latency 4
    rate rate_sweep_long: delete feed_seq 441 to 740, 6.68 cycles a message (bound 7.5), page store latency 4

`rate_sweep_long_256` was written for this change and committed with the
rate cases. It sweeps 60 timed deletes of levels 256 ticks apart, whose
top-ups take a group step every other level, across about two copies, and
it failed on the 92ad29f RTL as shown. The sweep of levels 512 ticks apart
does not gain, because each of its
top-ups empties a group and takes 7 cycles (specification section 10.4.6).
Once the queue's lead is used up the engine waits on the cache, and in the
whole-path case two deletes wait 12 cycles where the refill meets a landing
queue head whose words are still out. The modify and execute rate cases
give the same figures at both commits.

The engine's own testbench, with the refill answered a fixed delay after
the handshake, reads as follows at ed69953. At 92ad29f the request was
taken 4 cycles after the operation, every fixed-delay figure was one cycle
longer, and with copies in flight the block was 19.62 cycles (36 at most).

    REFILL delay 1: 19 refills, blocked 2.00 cycles beyond the op (max 2), op to request 3.00, manager 1.00, answer to next op 1.00
    REFILL delay 12, copies in flight: 29 refills, blocked 18.93 cycles beyond the op (max 36), op to request 3.86, manager 12.00, answer to next op 6.07

## 4. Out of context

The engine was run with `make ooc UNIT=book_engine FREQ=111.1 SEED=n` under
`taskset` on one core a seed, the two seeds side by side. Cells count LUT4 +
2 x CCU2C + 6 x TRELLIS_DPR16X4, as in `runs/engine-copy`. The forms not
kept, and seed 1 at 92ad29f, were synthesized by `flow/synth.tcl` and placed
by the target's nextpnr command with `--threads 1` in the build folder.
Seed 1 at 92ad29f reproduces the figure of 45b8800, whose engine RTL is the
same, and seed 2 is that of 45b8800.

| Version | LUT4 | CCU2C | DPR16X4 | EBR | FF | Cells | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 92ad29f | 925 | 212 | 24 | 1 | 1,250 | 1,493 | 128.83 MHz | 126.84 MHz (45b8800) |
| first form, not kept | 962 | 212 | 24 | 1 | 1,250 | 1,530 | 106.88 MHz (fails) | 107.03 MHz (fails) |
| payload from `ask_next`, not kept | 933 | 212 | 24 | 1 | 1,250 | 1,501 | 101.15 MHz (fails) | 105.15 MHz (fails) |
| ed69953 | 929 | 212 | 24 | 1 | 1,250 | 1,497 | 120.25 MHz | 119.19 MHz |

    Info: Max frequency for clock 'clk': 120.25 MHz (PASS at 111.10 MHz)   (seed 1)
    Info: Max frequency for clock 'clk': 119.19 MHz (PASS at 111.10 MHz)   (seed 2)

The worst path on both seeds is the new one. It starts at `level_pointer`,
reads the matched word from a side's LUT RAM, checks that the remove takes
the whole quantity and ends at the enable of `skid_valid` (1.44 ns of logic
and 6.49 ns of routing on seed 1). Placement of seed 1 at ed69953, drawn
by `tools/placement_png.py` in the ooc target:

![placement](placement.png)

The page cache is not changed. Its paired form, `make ooc UNIT=page_cache
FREQ=111.1 SEED=n` under `taskset` on one core, places at 114.86 and 114.43
MHz on seeds 1 and 2 with 3,161 LUT4, 310 CCU2C, 77 DPR16X4, 13 EBR and
1,868 FF, the figures of 7936db8 in `runs/cache-sparse-refill`.

Release one was synthesized with `make synth-r1` at ed69953 and with the
same script on the RTL of 92ad29f. Ten engines add 61 LUT4 and one FF.
Counting a carry cell as two LUTs, release one comes to 53,388 LUTs against
the buyer's 54,000. The 53,276 of the README's status at 13997a9 had grown
to 53,327 by 92ad29f with the page cache changes.

| Commit | LUT4 | CCU2C | DPR16X4 | EBR | FF | LUTs |
|---|---|---|---|---|---|---|
| 92ad29f | 41,907 | 5,710 | 736 | 138 | 43,086 | 53,327 |
| ed69953 | 41,968 | 5,710 | 736 | 138 | 43,087 | 53,388 |

## 5. Tests

The RTL is the same at ed69953, 4152a73 and 3709c62. The runs are listed
below, at 4152a73 unless noted.

| Command | Result |
|---|---|
| `make lint` (ed69953) | passes |
| `make -C tb/unit/engine test` | 1,136,240 passed, 0 failed, 3.000 cycles an operation |
| `make -C tb/unit/engine negative` | both planted faults caught (8,281 and 12,216 failures against 0) |
| `make book` | 25,216 passed, 0 failed, 121 s, `rate_sweep_long` included (24,596 at b4e12bd without it); 25,482 at 3709c62 with `rate_sweep_long_256` |
| `make book-misses` | 619 passed, 0 failed with `rate_sweep_long` still listed at ed69953; with the list empty, "misses: no rate case is a known miss, none run" |
| `make tb` | 14,501 passed, 0 failed |
| `make r1-smoke` | 339,707 passed, 0 failed, 201 s |
| `make units` at ed69953 | arbiter 224, handle manager 2,650, spill manager 71,199, page cache 814,012, 833,792, 829,506 and 793,063 passed, 0 failed (the testbench's engine model still at 7 cycles) |
| `make units` at 4152a73 | the same counts for the arbiter and managers, page cache 807,517, 827,243, 825,150 and 793,566 passed, 0 failed |
| `make -C tb/unit/cache pair` | 2,984 passed, 0 failed, 6.00 cycles a removal dense and 16 ticks apart |
| `make -C tb/unit/publisher sim` | 5,946 (ten engines) and 6,076 (eleven) passed, 0 failed, worst wait 24,122 ns against 24,160 and 26,542 ns against 26,576 |

The new case was seen failing on the 92ad29f RTL (265 passed, 1 failed). The engine
testbench's check that no operation is taken while a refill of its side is
in flight, and the planted `refill_count` fault, both still fire.

## 6. Not checked

- No case times a sweep of levels 512 ticks apart across many publisher
  copies. The window holds at most 64 such levels a side, so such a sweep
  spans about two frames, as `rate_sweep_sparse` does.
- The page cache Murphi model was not rerun. It already lets a refill
  request arrive in any cycle.
- The design review table was not extended. The engine's ports and their
  rules are unchanged except that a refill request now leaves a cycle
  sooner.
- Release one was synthesized only, not packed, placed or routed, and the
  release-one long runs (`make r1-long`), `make faults` and `make test`
  were not run. No planted fault of `tests/faults.tsv` is in the engine.
- The engine was placed out of context on seeds 1 and 2 only.
