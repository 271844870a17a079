# Handle manager, decoder and book registers, out of context

The handle manager, the decoder and the book register block were each
synthesized with `flow/synth.tcl` and placed and routed alone with `make ooc
UNIT=<module> FREQ=111.1` (nextpnr's default seed) and the same nextpnr
command with `--seed 2`, a third above the 83.33 MHz book clock. Before is
commit 7e8bfaf, after is f2df476.

## Cause and fix

All three units already met 111.1 MHz alone. The reason for the run was the
first full-size placement of release one with a stand-in spill manager, in
which the book clock reached 67.7 MHz and two of the failing paths entered
these units: 12.43 ns from the handle manager's `meta_we` into its
`meta_mem` LUT RAM, and 12.4 ns into and out of the book register block.
Both run from or to module ports, which the out-of-context run does not
time, so the units were also timed with a flop on every port (a build-folder
wrapper).

The handle manager's `meta_mem` write enable was formed in the same cycle
from the engines' `op_ready` and the order table's `req_ready`. Its enable,
index and data now pass through one register, and `op_valid` is a one-hot
register, so the engines' ready signals end on a flop. The engine status,
subscription and capture tables are decoded from the low address bits
without a subtractor, and the capture block RAMs clear their outputs unless
they hold the word being read, so the read data is an OR rather than an 8:1
mux behind the RAM. The sweep's lowest-mark search uses two 32-bit carry
chains instead of one 64-bit chain.

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | Fmax, default seed / seed 2 |
|---|---|---|---|---|---|---|
| handle_manager, before | 3,666 | 285 | 1,927 | 206 | 0 | 118.12 / 114.60 MHz |
| handle_manager, after | 3,612 | 273 | 2,118 | 206 | 0 | 122.50 / 124.61 MHz |
| book_regs, before | 2,175 | 145 | 2,044 | 0 | 11 | 154.68 / 133.98 MHz |
| book_regs, after | 2,245 | 107 | 2,047 | 0 | 11 | 162.52 / 177.81 MHz |
| msg_decoder, before | 380 | 16 | 505 | 5 | 0 | 177.21 / 191.17 MHz |
| msg_decoder, after | 352 | 3 | 505 | 5 | 0 | 185.94 / 173.04 MHz |

With a flop on every port, the book register block's read data out fell from
8.54 to 7.72 ns, its register address in from 8.98 to 7.87 ns and the
decoder's address in from 7.62 to 6.40 ns. The worst handle manager paths
after the change are 8.16 ns (`slot_busy` through the issue decision into
`sweep_issued`) and 8.03 ns (`generation` through the sweep answer check).

The handle manager unit testbench gave 1,215 passed, 0 failed with its 14
planted faults caught, the integration testbench 1,668 and 56 passed, and
the book-path testbench 12,158 passed, 0 failed on main with the registered
boundaries.

Placement of the handle manager, default seed (red the pipeline, the other
colours its LUT RAM tables and buffers):

![placement](placement.png)

## Area cut of the handle manager

To help release one fit, the handle manager was cut without changing its
pipeline, bypass table or stalls. The slot stamps (feed sequence, session and
arrival time of each slot, read only for the publisher view) moved from LUT
RAM into four block RAMs whose output register replaces the holding flops.
The 64 sweep marks became a list of marked offsets in two LUT RAM tables,
which works because sweep reads are issued and answered in offset order, so
the list is sorted and its head is the lowest mark. Operation B's quantity
change uses one subtractor, the operation output registers that always held
equal values were merged, the bypass table's four handle compares are shared
by its update and the next-head check, and the register read-back is an
AND-OR.

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | Fmax, default seed / seed 2 |
|---|---|---|---|---|---|---|
| handle_manager, f4517ab | 3,574 | 273 | 2,118 | 206 | 0 | 122.50 / 124.61 MHz |
| handle_manager, mark list | 2,899 | 233 | 1,828 | 178 | 4 | 129.72 / 121.55 MHz |

The counts are from `flow/synth.tcl` with ENGINES 10 and the Fmax from
`make ooc UNIT=handle_manager FREQ=111.1` on seeds 1 and 2. The unit
testbench gives 1,215 passed, 0 failed, and its 14 planted faults are caught;
the `sweep_frees_nothing` fault now clears a lane's mark instead of a bit of
the removed mark vector. An intermediate version reached only 110.24 MHz on
seed 2, so the margin of this unit varies by about 10 % between versions.

## Area cut of the publisher and the book registers

Synthesizing the two modules with parts removed showed where their cells
went. In the book register block, reading back LADDER_BASE and SNAPSHOT_SEQ
took about 800 LUT4 and the rest of the read multiplexer about 400. These
registers, BOOK_CONTROL and the feed group and port registers are now read
back from a block RAM copy, with a written-since-reset bit per entry so that
an entry reads zero until it is written again, and the SNAPSHOT_SEQ flops,
which only fed the read-back, are gone. In the publisher, selecting the
engine's levels took about 570 LUT4 and the header word multiplexer about
375. Each engine's level, instrument and status bus and each header word is
now registered with the flop's synchronous clear and then ORed, the IPv4
checksum is summed one word a cycle through one adder, the level buffer is a
block RAM and the host registers are read back from LUT RAM.

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | Fmax, default seed / seed 2 |
|---|---|---|---|---|---|---|
| publisher, f4517ab | 1,911 | 113 | 1,267 | 40 | 0 | 125.64 MHz (seed 1) |
| publisher, after | 1,105 | 75 | 2,494 | 8 | 3 | 136.95 / 129.89 MHz |
| book_regs, f4517ab | 2,194 | 107 | 2,047 | 0 | 11 | 158.43 MHz (seed 1) |
| book_regs, after | 1,421 | 113 | 1,763 | 0 | 12 | 165.62 / 168.75 MHz |

The publisher's level buffer carries Yosys's `no_rw_check`, because every
level of a copy is written before the first is read; no repository check
watches for a read and a write meeting there. The publisher unit testbench
(5,546 and 5,643 passed, 4 of 4 faults caught), the integration testbench,
the register testbench and the book-path testbench give the same counts as
before.

## Not checked

The deepest remaining input path of the handle manager runs from the order
table's read data through the sweep answer check into the 64 sweep marks, 8.2
to 8.7 ns with flopped ports. Registering it would change the sweep's block
timing of specification section 5.4, so it was left. The capture read-back
still starts at the block RAM output. One intermediate version reached 124.1
MHz on one seed and 105.4 MHz on the other, so two seeds are a thin margin.
None of these changes has yet been placed in the full device.
