# Book engine, out of context

One `book_engine` (2 x 10 slots) was synthesized with `synth_ecp5` and placed
and routed alone with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 111.1`, a third above the 83.33 MHz
book clock. The rows below are successive versions of `rtl/book_engine.v`.

## Cause and fix

The first version compared the operation with the ten slots of its own side
through a 2:1 side mux and read the matched quantity through the same mux.
Routed, it reached 109.8 MHz, short of 111.1 MHz. The critical path ran from
`side_q` through the side mux, the one-hot quantity read, the 34-bit adder and
the nonzero check of a remove into `qty_bad_q`:

    routing 1.95 2.35 Net new_qty_q_..._LUT4_Z_D[0] (63,53) -> (50,38)
    ...
    2.53 ns logic, 6.57 ns routing
    ERROR: Max frequency for clock 'clk': 109.81 MHz (FAIL at 111.10 MHz)

The second version compares every slot of both sides in that slot's own sense
and gates the other side's flags, so no side mux sits in front of the
comparators or the read mux, and the quantity check moved to the write stage
on the registered sum. It routed at 132.7 MHz but grew to 7,025 LUT4.

A cut-down build without the publisher's read port showed that the 20:1,
80-bit copy mux alone cost about 1,200 LUT4. The third version drops it: the
copy rotates each side through its first slot, which reuses the shift-up path
and adds one source to the last slot only.

| Version | LUT4 (incl. carry) | FF | Routed Fmax, seed 1 | Seed 2 |
|---|---|---|---|---|
| side mux, 20:1 copy mux | 6,319 | 1,961 | 109.8 MHz (fail) | not run |
| 20-slot compare, check in write stage | 7,025 | 2,022 | 132.7 MHz | not run |
| rotation copy, `-nowidelut` | 6,039 | 2,029 | 141.2 MHz | 133.7 MHz |
| three-cycle rate, checks before the write, adder in the action | 6,984 | 2,218 | 96.6 MHz (fail) | 100.9 MHz (fail) |
| remove check precomputed per slot, update check gates the write | 6,984 | 2,218 | 128.2 MHz | 134.6 MHz |
| price and pointer shifted, quantity and count in a per-side LUT RAM | 3,743 | 1,202 | 119.0 MHz | 119.7 MHz |

The engine testbench, written from the specification, then found that the
engine took an operation every four cycles instead of three and applied
operations it flagged as errors. Taking the next operation in the write
cycle, with a skid register on the manager channel, restored the rate.
Deciding the quantity checks before the write put the adder back into the
action decision and cost 15 MHz:

    ERROR: Max frequency for clock 'clk': 96.63 MHz (FAIL at 111.10 MHz)

The last version compares every slot's quantity with the negated change in
the compare stage, so a remove is decided without the adder, and registers
the update's sum check to gate the quantity write. It passes on both seeds
with 15 % and 21 % margin over 111.1 MHz.

Ten engines of that size did not fit the device beside the rest of release
one (100,462 LUT4 for the whole image, 126 %). The last version keeps the
price-ordered register array but shifts only each slot's price, valid bit
and a 4-bit pointer; the quantity and count of each level sit in a 16-word
LUT RAM of its side, at the slot's pointer, and the ten pointers of a side
stay a permutation. That halves the engine. Its critical path now runs from
`copy_grant` through the RAM read-address mux, the LUT RAM and the
whole-quantity compare into `emptied_q` (8.4 ns on seed 1). Placement of
seed 1 of the last version (each colour a slot group, the largest the rest
of the engine):

![placement](placement.png)

## Shared compare and per-position next values

An operation touches one side, so the twenty comparators became ten that see
the slots of the operation's side through a side multiplexer, with one
magnitude compare and one equality serving both senses. Each of the ten
positions now forms its next price, valid bit and pointer once from that side
view, and a slot loads it under its own enable, which removed the per-slot
three-way choice. Refills and operations share one write bus into the level
memories, because a refill is answered only while no operation is in flight,
and a word read without a match is forced to zero so that the same sum gives
an inserted level's word. The first version of this change reached 111.06 MHz
on seed 1, limited by `emptied`, which reaches `op_ready` in the same cycle;
comparing each memory's word before the side is picked restored the margin.
A version that moved the copy's read pointer ahead was slower (108.70 and
104.83 MHz) and larger, and was dropped.

| Version | LUT4 | CCU2C | LUT RAM | FF | Logic cells | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| registered boundaries, f4517ab | 2,961 | 362 | 24 | 1,208 | 3,781 | 113.06 MHz | 120.67 MHz |
| shared compare, next values per position | 1,916 | 202 | 24 | 1,178 | 2,416 | 115.49 MHz | 115.22 MHz |

Logic cells count a LUT4 as one, a carry cell as two and a LUT RAM cell as
four. The worst path is unchanged: slot pointer, read address, LUT RAM,
`emptied` and `ready_local` (8.66 ns on seed 1). The LUT4 count moves by
about 4 % with edits that change nothing (1,916 to 1,990 for equivalent
texts). The engine testbench gives the same 1,138,960 checks at exactly
3.000 cycles an operation, and both planted faults are still caught.

## Open points

The engine is now 1,916 LUT4, 202 carry cells and 24 LUT RAM cells (2,416
logic cells) against the buyer's 3,200 and the plan's 4,200 per engine. The
6,984 LUT4 of an early version are explained below. The slot array alone needs two LUT4 per stored bit (three sources per
bit: the neighbour above, the neighbour below and the new level), which is
3,200 LUT4 for 1,600 bits, and the twenty comparators with their equality
and count flags add about 1,100. The skid register and the per-slot
remove compare added about 950.

The first three versions were checked only by a randomized smoke run that was
not committed. The last two versions pass the committed engine testbench
(1,135,677 checks, operation rate 3.000 cycles) and its two planted faults
are caught. The page cache of the plan is not part of this module.
