# Register stage in front of each engine

Release one's longest clk_book path at faad6cc started at the handle
manager's `engine_clear[7]` register, crossed the die in 4.85 ns to the page
cache `book.path.cache[3].pair.deep` and passed ten levels of its channel
logic (`runs/release1-route`). At 2177456 every engine and its half of a
page cache take the manager's operations, `clear` and `touch` from a
register stage of their own (`rtl/op_slice.v`), so that wire now ends on a
flip-flop. Release one was not placed or routed with the change.

## 1. Design

The stage holds one operation and loads from the manager's broadcast while
it is empty or while the engine takes the held one, so the engine keeps its
rate. `clear` and `touch` pass one register each, so the engine and its page
cache see the clear in the same cycle and an operation offered with a clear
still meets the emptied book. The manager counts an operation as taken when
the stage loads it, which moves three of its timing assumptions, and each is
kept as the specification's section 10.3 states:

- The manager writes a message's status and sequence numbers for the
  publisher when the stage takes the last operation. While the stage holds
  an operation it raises the engine's `copy_hold` and masks its `copy_req`
  (unless a copy is already granted), so no frame shows numbers ahead of its
  book. Without the mask an engine with a pending copy at a message boundary
  and a held operation would wait for each other.
- A copy request not yet granted closes the stage to the next message, as
  the engine itself does, so the copy is not starved.
- The wait before a status event restarts while any stage holds an
  operation, through one register in the manager, so an event starts seven
  cycles after the engine's last take instead of six (specification section
  5.5, rule 26). Fault reports raised while either copy of a clear is high
  are dropped in the book path (rule 27).

Two simulation checks in the stage report a clear that meets a held
operation and a copy that starts while one is held. Each was seen failing
on a bench that drives the stage alone (section 4).

## 2. Size

Release one was synthesized with `make synth-r1` at both commits. The
table gives the cell counts of `build/r1ci/synth/utilization.txt`.

| Cells | 5e1c8f4 | 2177456 | Change |
|---|---|---|---|
| LUT4 | 41,791 | 41,814 | +23 |
| CCU2C | 5,710 | 5,707 | -3 |
| LUT RAM (TRELLIS_DPR16X4) | 736 | 736 | 0 |
| TRELLIS_FF | 42,350 | 43,014 | +664 |
| DP16KD | 138 | 138 | 0 |
| LUTs, a carry cell as two | 53,211 | 53,228 | +17 |

The buyer's figure is about 54,000 LUTs. Packing was not run.

## 3. Rates and checks

`make book` passes with 24,406 checks at 2177456 against 24,643 at 5e1c8f4.
Every case publishes the same number of frames at both commits (3,379 in
all). The 237 checks that are gone are slot states that the probe no longer
sees, because an operation now waits in the stage when the engine finishes
the one before, and the engine is then never idle between them (`load_one`
93, `fcs_errors` 19, `feed_skew` 16). Isolated messages take 12 ns longer to
publish (0.634 to 0.642 µs against 0.622 to 0.630 µs in `latency_isolated`),
which is the stage's cycle.

`make r1-smoke` gives 339,731 passed, 0 failed, against 339,866 at 5e1c8f4,
with the same 1,041 frames and 129 slot states unseen by the probe (none at
5e1c8f4). `make tb` gives 14,501 passed, 0 failed, and `make units` the same
counts as at faad6cc. Neither was run at 5e1c8f4.

The book path's rate cases measure the spacing of the order-table writes of
a run's first and last message. The table compares the two commits.

| Case | 5e1c8f4 | 2177456 | Bound |
|---|---|---|---|
| rate_execute_ladder | 4.30 | 4.24 | 7.5 |
| rate_execute_queue | 4.16 | 4.16 | 7.5 |
| rate_modify_queue | 8.00 | 8.00 | 11.4 |
| rate_modify_ladder | 9.00 | 8.97 | 11.4 |
| rate_sweep_dense | 6.78 | 6.82 | 7.5 |
| rate_sweep_page | 6.78 | 6.82 | 7.5 |
| rate_sweep_sparse (`make book-misses`) | 7.62 | 7.72 | 7.5, fails at both |

The sweeps read worse, but in the sparse sweep the engine serves the
deletes as before. A display in copies of the RTL gave the cycle of every accepted operation,
copy start and refill of engine 1 in `rate_sweep_sparse`. All 179 events at
2177456 come one cycle after those at 5e1c8f4, except three copy starts and
six accepts, which come in the same cycle or up to two cycles sooner. The
order-table writes, however, come up to 7 cycles sooner during the refill-bound part of the
sweep, because the manager commits a delete when the stage takes it, one
delete ahead of the engine. At the end of the run the engine no longer waits
for refills, so that lead shrinks to 3 cycles. The run's last write is
therefore about 4 cycles later relative to its first, which is 0.10 cycles
a delete over 39 deletes. The dense sweeps were not traced. The figures
remain as measured.

## 4. Checks failing on a bad input

The two simulation checks were driven with Icarus on `op_slice` alone, from
a bench in the build folder that loads one operation with the engine not
ready. The bench is not committed. The table lists what each run printed.

| Stimulus | Output |
|---|---|
| operation held, nothing else | no ERROR line |
| operation held, then `in_clear` | `ERROR: op_slice operation waiting when its engine is cleared` |
| operation held, then `copy_grant` rises | `ERROR: op_slice copy started while an operation waits` |

Copies of the RTL with one guard removed were also run through the book
model, and no case reached either check. The model without the held flag in
the manager's event wait passed the 46 short ten-engine cases (20,866
passed, 0 failed), and so did the model without the stage's `copy_hold`
term. With both the `copy_hold` term and the `copy_req` mask removed, the
load and rate cases passed (5,748 checks) with no ERROR line, because
closing the stage on a copy request leaves only a one-cycle window in which
a copy can meet a held operation. The feed cases on that model printed
`ERROR: op_slice copy started while an operation waits` once, in
`clear_deep_reads`, and its frame checks still passed (15,118 passed, 0
failed), so only the stage's check saw it. No committed case reaches a
clear that meets a held operation.

## 5. Not checked

Release one was not packed, placed or routed with the stage, so the effect
on clk_book is not known. `copy_hold` and `copy_req` still reach the engine
through one gate of the stage without a register, the publisher's
`tx_valid` to port C still leaves logic, and the stage has no placement
constraint. The handle manager's unit testbench ties the held flags low,
so it runs the manager as before and does not exercise the new wait. The
long runs (`make r1-long`, `r1-coverage`, `r1-icarus`, `r1-netlist`) and
the planted-fault run (`make faults`) were not run.
