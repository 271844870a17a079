# Parsers and arbiter, out of context

Both feed parsers and the A/B arbiter, joined by the testbench wrapper
`feed_receive`, were synthesized with `flow/synth.tcl` and placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 111.1`, a third above the 83.33 MHz
book clock (`make -C tb/unit/arbiter timing` for seed 1, the same command
with `--seed 2` to `--seed 4` for the others).

## Cause and fix

Since the header adoption was added the unit missed the aim on two of four
seeds. On seed 1 the worst path ran from the arrival register through the
64-bit `arr_seq < expected` carry chain, the pass decision and the append
enable into a write-address pin of the gap-buffer block RAM:

    Sink queue[1].ram.0.5.ADA3
    3.56 ns logic, 5.62 ns routing
    Max frequency for clock 'clk': 109.02 MHz (FAIL at 111.10 MHz)

The sequence compares decided whether the record was written at all. The
arbiter now writes every event of a feed into the free slot at the write
pointer and lets the compares move only the pointer, because that slot lies
outside the live entries unless the queue is full. With that path gone, seed
2 fell to 106.4 MHz on a 16-bit session subtract into the session register's
enable, so the session compares became plain equalities and sign tests, and
the session register loads only on adoption or a session switch. A bounded
proof in the build folder showed that adoption, step, loss and switch never
fall in one cycle, so the priority order of the `expected` register does not
matter.

| Seed | Before, 6c9887d | After, 7a8151c |
|---|---|---|
| 1 | 109.02 MHz (fail) | 125.72 MHz |
| 2 | 112.94 MHz | 120.38 MHz |
| 3 | 111.53 MHz | 119.42 MHz |
| 4 | 106.76 MHz (fail) | 121.88 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 (Yosys) | 2,305 | 2,366 |
| CCU2C | 564 | 564 |
| TRELLIS_FF | 2,613 | 2,613 |
| DP16KD | 16 | 16 |

The worst path after the change (seed 3, 8.37 ns) runs from `arr_below`
through a carry chain into a register clock enable.

The arbiter unit testbench gave 116 passed, 0 failed before and after, with
its three planted faults caught, and the book-path testbench 12,161 passed,
0 failed with byte-identical logs.

Placement of seed 1 (red the wrapper and the shared record registers, green
the arbiter, blue and orange the parsers):

![placement](placement.png)

## Not checked

The equivalence of the old and new arbiter was checked only for 13 cycles
from reset on narrowed inputs (4-bit sequence, 2-bit session), and the
pointer invariants only for 20 cycles. The unit was not placed in the full
device with these changes.
