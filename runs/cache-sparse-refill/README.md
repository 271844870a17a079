# Sparse sweep through the page cache

On the whole book path the sweep of levels 512 ticks apart
(`rate_sweep_sparse`) took 7.62 cycles a delete at 5e1c8f4, against 7.5 and
against 6.78 for the dense and one-a-page sweeps. The page cache unit
testbench's sweep of such levels (`sweep_spacing_512`) took 7.96 cycles a
level. At 7936db8 they take 6.69 and 7.08. The paired cache keeps 111.1 MHz
out of context on seeds 1 to 4 and is 7 LUT4 smaller.

The page cache source of 5e1c8f4 is that of d1ab856, so the "before" figures
of `runs/cache-queue` apply to it and were reproduced here.

## 1. Trace

Engine 1 of the ten-engine book testbench was traced cycle by cycle with a
monitor in a copy of `tb/book/tb_book_top.sv` in the build folder (not
committed), which printed the engine's operation and refill handshakes, the
cache's sequencer step and the refill port's channel and busy flags. The
trace below is one delete in the steady part of each case, the cycle count
being the monitor's own.

The sparse sweep at 5e1c8f4 repeats every 8 cycles:

| Cycle | Engine | Sequencer | Refill port |
|---|---|---|---|
| 3040 | refill request taken | top-up wait | |
| 3041 | | top-up commit, writes the queue | request held |
| 3042 | | summary wait (group step) | serves |
| 3043 | refill answer | search page | |
| 3044 | delete taken | head address | |
| 3045 | | head wait | |
| 3046 | | head load | |
| 3047 | | idle, pick | |
| 3048 | refill request taken | top-up wait | |
| 3049 | | top-up commit | request held |

The dense sweep at 5e1c8f4 repeats every 7 cycles. The top-up (cycles 3982
and 3983) has ended before the request arrives, so the port serves it at
once:

| Cycle | Engine | Sequencer | Refill port |
|---|---|---|---|
| 3982 | delete taken | top-up wait | |
| 3983 | | top-up commit | |
| 3984 to 3985 | | idle | |
| 3986 | refill request taken | idle | |
| 3987 | | idle | serves |
| 3988 | refill answer | idle, pick | |
| 3989 | delete taken | top-up wait | |

The earlier reading, that a refill from a far page is answered later than one
from a near page, is not what happens. The refill port answers from the
queue head in the same two cycles in both cases. The sequencer is the limit.
Levels 512 ticks apart are one a group, so every top-up empties its group and
runs the group step of specification section 10.4.3 (pick, wait, commit,
summary wait, page, head address, head wait, head load), 8 cycles against the
engine's 7-cycle refill loop. The queue drains to its landing entries, and
from then on each refill request reaches the channel in the cycle of the next
top-up's commit, in which the port may not read the queue, and waits one
cycle. Every delete then costs 8 cycles, and the whole-path figure of 7.62 is
that steady rate mixed with the queue's four levels of lead at the start.

## 2. Fix

The idle cycle of the pick after a head load is removed when nothing else
can use it. In the head's wait cycle the cache registers whether a
completion, demote or request waits, whether another side is ready for a
search or top-up, and whether the side's queue is full or its store holds a
level better than the window. If none of these holds, the head load goes
straight to a top-up wait of the same side. The head load already reads the
mask and summary words at the new head's page, which are those the wait cycle
needs, and only the tick bits of `rank_q` are loaded from the head found. A
load that finds no level leaves the head invalid, and the top-up then drops
itself in its commit cycle, as any top-up does. A top-up with the group step
now takes 7 cycles, and one with the page step 5.

At 7936db8 the same delete repeats every 7 cycles:

| Cycle | Engine | Sequencer | Refill port |
|---|---|---|---|
| 3004 | refill request taken | head load | |
| 3005 | | top-up wait (chained) | serves |
| 3006 | refill answer | top-up commit | |
| 3007 | delete taken | summary wait | |
| 3008 to 3010 | | search page, head address, head wait | |
| 3011 | refill request taken | head load | |

Registering the choice in the wait cycle keeps it off the pick and the step
decisions. A first version decided in the load cycle from the pick's own
ready terms and the mask word's lowest-bit encoder. It gave the same rates,
6.64 cycles a delete on the whole path, but placed at 111.59 MHz on seed 1.

Specification sections 10.4.6 and 10.4.7 were changed to match.

## 3. Rates

The rates before and after are listed below. Whole-path figures are from
`make book` at 7936db8 and `make book-misses` at 5e1c8f4, with the page
store at 4 cycles. Unit figures are from `make -C tb/unit/cache sim` (the
5e1c8f4 cache built from `git show`) and `make units` at 7936db8, at a
page-store latency of 12 cycles.

| Stream | 5e1c8f4 | 7936db8 | Bound |
|---|---|---|---|
| whole path, `rate_sweep_sparse` | 7.62 | 6.69 | 7.5 |
| whole path, `rate_sweep_dense` | 6.78 | 6.78 | 7.5 |
| whole path, `rate_sweep_page` | 6.78 | 6.78 | 7.5 |
| unit, sweep 512 ticks apart, both forms | 7.96 (1.42 times) | 7.08 (1.59 times) | 7.5 |
| unit, sweep 256 ticks apart | 7.03 | 7.02 | 7.5 |
| unit, sweeps dense, 16, 48 and 128 ticks apart | 7.00 to 7.01 | 7.00 to 7.01 | 7.5 |
| unit, deep-to-deep modifies, kept | 9.94 | 9.91 | 11.4 |
| unit, deep-to-deep modifies, create and empty | 10.09 | 10.10 | 11.4 |

The burst on one deep level (4.21), the queued modifies (8.00) and executes
(4.00) and every stream at latency 18 are within 0.02 cycles of before. In
the whole-path sparse sweep at 7936db8 one delete took 10 cycles, where the
refill met a landing head whose fill had just arrived and then a top-up's
commit. The others took 7, or 4 while the engine drained its channel.

## 4. Out of context

The paired cache was synthesized with `flow/synth.tcl` as in `make ooc
UNIT=page_cache FREQ=111.1` and placed and routed with the target's
nextpnr command on one thread (`--threads 1` in place of 3), two seeds side
by side. The 5e1c8f4 figures reproduce those of `runs/cache-queue`.

| Seed | 5e1c8f4 | 7936db8 |
|---|---|---|
| 1 | 114.85 MHz | 114.86 MHz |
| 2 | 113.90 MHz | 114.43 MHz |
| 3 | 113.28 MHz | 117.91 MHz |
| 4 | 107.41 MHz (fails) | 114.63 MHz |

    Info: Max frequency for clock 'clk': 114.86 MHz (PASS at 111.10 MHz)
    Info: Max frequency for clock 'clk': 114.43 MHz (PASS at 111.10 MHz)

Cells are LUT4 + 2 x CCU2C + 6 x DPR16X4, as in `runs/cache-queue`.

| Commit | LUT4 | CCU2C | DPR16X4 | EBR | FF | Cells |
|---|---|---|---|---|---|---|
| 5e1c8f4 | 3,168 | 310 | 77 | 13 | 1,867 | 4,250 |
| 7936db8 | 3,161 | 310 | 77 | 13 | 1,868 | 4,243 |

The single form (`SYNTH_PARAMS="PAIRED 0"`, the cache of an odd last engine)
was run the same way on seeds 1 and 2. It reached 110.11 (fails) and 121.46
MHz with 2,464 LUT4 at 5e1c8f4, and 121.07 and 122.40 MHz with 2,437 LUT4 at
7936db8, both with 285 CCU2C.

The added logic is a few gates and one flop, and the LUT4 count moves by
tens with any small rewrite of the step logic. Two equivalent forms of the
same choice came to 3,188 and 3,196 LUT4.

## 5. Tests

| Command at 7936db8 | Result |
|---|---|
| `make units` | arbiter 201, handle manager 2,650, spill manager 71,199, page cache 814,012 (single form), 833,792 and 829,506 (each engine of a pair) and 793,063 (pair cases) passed, 0 failed, 92 s, `sweep_spacing_512` now included |
| `make cache-sparse` | 684, 753 and 753 passed, 0 failed, and the pair cases 4, 7.08 cycles a level in each form |
| `make book` | 24,836 passed, 0 failed, 156 s, `rate_sweep_sparse` now included |
| `make book-misses` | passes with "misses: no rate case is a known miss, none run" |
| `make lint` | passes |
| `make r1-smoke` | 339,866 passed, 0 failed, 225 s |
| `tools/plant_faults.py run --id F12 --id F13` | both caught by `units` (their lines moved from 1348 and 1734 to 1365 and 1754 in `tests/faults.tsv`) |

`make -C tb/book misses` was run on bad lists. A missing case file fails
with "missing". A case without its FINAL lines fails in the harness. A stub
harness that prints "0 passed, 0 failed" for `rate_sweep_sparse` fails with
"rate_sweep_sparse: no check passed", which the summary check alone would
have passed. With `RATE_MISSED` set to `rate_sweep_sparse.case` the target
runs it and passes (193 passed).

## 6. Not checked

- The page cache Murphi model was not changed or rerun. Its window holds one
  group, so it has neither the group step nor the chained top-up.
- The single form was placed out of context on seeds 1 and 2 only.
- Release one was not synthesized, so its LUT count with five of these
  caches was not measured.
- No case sweeps two sides of one pair at once through sparse levels, where
  the chained top-up yields to the other side.
