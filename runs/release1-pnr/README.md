# Release one at full size, first placement

Release one (the hand-off image plus the book path with ten engines) was
synthesized from commit 6b904f8 with `make synth SYNTH_PARAMS="BOOK_PATH 1
ENGINES 10"` and placed with nextpnr-ecp5, once with the static placer (seed
1) and once with the heap placer (seed 2), both with the capture-flop
floorplan. Neither routed. The run decides that release one cannot close
until the spill and refill manager is redesigned and the image shrinks.

## Cause

The image packs to 96 % of the device's LUT4 and 98 % of its logic cells:

    Total LUT4s:     80363/83640    96%
    TRELLIS_COMB:    82328/83640    98%
    TRELLIS_FF:      34821/83640    41%
    DP16KD:             46/208      22%

Synthesis gives 63,445 LUT4, 6,155 carry cells and 768 LUT RAM cells,
against the buyer's 54,000 LUTs and the plan's 64,000. The spill and refill
manager is the largest unit (21,327 placed cells), ahead of the handle
manager (11,966) and each engine (about 5,100). After placement the timing
estimate already missed both internal PLL clocks:

    Max frequency for clock '$glbnet$clk_sram': 54.77 MHz (FAIL at 166.67 MHz)
    Max frequency for clock '$glbnet$clk_book': 21.94 MHz (FAIL at 83.33 MHz)

The book clock figure matches the spill manager's own out-of-context Fmax
(27.6 to 28.7 MHz), which spends one decision cycle on the summary read, page
search, lock compare and retry. The sram clock suffers from the full device:
the controllers' paths that meet 175 to 204 MHz in the hand-off image are
spread out among the book path's cells.

The heap run's router had 184,525 of 339,384 arcs left after 3,264 s and was
stopped by its 90-minute limit; the static run was stopped while routing.

| Run | LUT4 | Engine LUT4 | clk_book | clk_sram | Outcome |
|---|---|---|---|---|---|
| integration build, 3,743-LUT engine not yet in | 100,462 | 6,071 | -- | -- | no placement at 126 % |
| four engines only, same build | -- | 6,071 | 27.1 MHz | 101.3 MHz | routed, timing failed |
| ten engines, pointer engine, 6b904f8 | 80,363 after packing | 3,743 | 21.9 MHz (placed) | 54.8 MHz (placed) | not routed |

Placement of the heap run (red the spill manager, green the handle manager,
the other colours the engines and the rest of the book path, grey the
hand-off units):

![placement](placement.png)

## What the fix needs

The spill manager must be pipelined into four or five stages with same-side
forwarding and its per-side state moved into EBR, which should also take it
from about 18,000 LUT4 towards the plan's 2,000. The handle manager (4,018
LUT4) and the book register block (2,471) are also over their figures. Only
then can the book path be placed with room to route at 83.33 MHz.

## Second round: rebuilt manager and registered boundaries

The spill manager was rebuilt (specification section 10.4) and the rest of
the book path was first placed and routed with a stand-in in its place, a
few lines that accept every channel and answer every refill empty, so that
the other units could be timed at full size. The stand-in is not committed,
so those two runs cannot be rebuilt from the repository. Every run below is
seed 1 with the capture-flop floorplan.

| Run | Synthesis | Packed logic cells | clk_book | clk_sram | Outcome |
|---|---|---|---|---|---|
| stand-in manager, 52d0ecc, static placer, router1 | 45,095 LUT4, 5,745 carry cells, 42 EBR | 61,486 (73 %) | 67.68 MHz routed | 119.95 MHz routed | routed in about 20 minutes; every other clock met |
| stand-in manager, 7a596b5 (registered boundaries), static placer, router1 | about 45,500 LUT4 | 62,052 (74 %) | 56.95 MHz placed | 113.66 MHz placed | router stalled at about 200,000 of 253,813 arcs for 30 minutes, stopped |
| same, router2 | | | | | overuse fell to about 6,000 wires by iteration 6 and stayed there to iteration 16, stopped |
| same, unit regions, static placer | | | | | strict legalisation did not finish in 15 minutes, stopped |
| same, unit regions, heap placer | | | | | no legal place for a carry cell, failed |
| same, heap placer, router2, no regions | | 62,052 (74 %) | 58.84 MHz routed | 91.13 MHz routed | routed; every other clock met, clk_tx 129.13 MHz |
| rebuilt manager (b833c82a) on 8093066, router1 | 62,465 LUT4, 6,342 carry cells, 627 LUT RAM, 140 EBR | 80,908 (96 %) | -- | -- | router stalled, stopped |
| same, router2 | | | | | overuse about 40,000 wires at iteration 10, stopped |
| manager cut to 10,057 LUT4 (673b7393, not committed) on f59cb1d, heap placer, router2 | 59,129 LUT4, 6,176 carry cells, 689 LUT RAM, 140 EBR | 77,580 (92 %) | 27.23 MHz placed | 69.55 MHz placed | overuse about 50,000 wires at iterations 5 and 6, stopped |
| committed manager (8,761 LUT4), 57527c3, heap placer, router2 | 57,755 LUT4, 6,318 carry cells, 676 LUT RAM, 143 EBR | 76,436 (91 %) | 41.35 MHz placed | 71.72 MHz placed | overuse 44,705 to 46,653 wires at iterations 5 to 8, stopped; clk_tx 128.11 MHz placed |

On the first stand-in run the book clock failed on a path inside engine 3:
the copy grant flop fed `rotating` (grant and not done), which the placer
put 52 columns away near the publisher because the grant also left the
engine, and the path went on through the level RAM read address, the LUT
RAM and the `sum_bad` carry chain (14.77 ns, 12.40 ns of it routing). The
sram clock failed from the order-table controller's `second` flop through
the handle manager's request logic, which Yosys had merged with the request
sampling, into the request queue's clock enables (8.34 ns against 6.0). The
other paths over 12 ns ran between the publisher and the engines and into
the handle manager's LUT RAM. Those boundaries now leave a flop on each side
(84b0d64, 983025e, f2df476), and the engine, publisher, handle manager,
decoder and book registers meet 111.1 MHz alone (`runs/book-units-ooc`).

With the boundaries registered the placement estimate of the stand-in run
improved from 51.79 to 56.95 MHz on the book clock and from 90.16 to 113.66
MHz on the sram clock, but neither router finished. The router2 congestion
map at iteration 5 put the overuse in the left middle of the device (columns
17 to 24, rows 30 to 46, beside the order-table banks), on nets of the
engines (5,382), the arbiter (4,785), the book registers (2,753), the handle
manager (2,431) and the parsers' record buses (1,646). The arbiter and the
parsers belong beside the PHYs on the right, but the placer pulls them
towards the handle manager. Region constraints per unit, as the plan's
floorplan asks, could not be legalised by either placer.

The heap placer spreads the design more (405,000 against 343,000 units of
wire after placement) and with router2 the stand-in run routed. Its worst
paths are now reset nets crossing the device. On the sram clock `rst_sram`
leaves the reset block at the top right, is ORed with `rst_book` into the
order-table controller's `rst_any` at column 26, and that net reaches the
controller's flops at the bottom left (10.97 ns, 10.11 ns of it routing). On
the book clock the same `rst_any` logic, which Yosys shared with a register
slice of the book path, reaches the slice's state at the top right (16.99
ns, 15.70 ns routing). Each unit needs its own registered copy of its
domain's reset near its flops.

The rebuilt manager was 13,182 LUT4 alone against the buyer's 2,000, so
release one packed to 96 % of the logic cells. Cut to 8,761 LUT4 it still
leaves release one at 91 %, where router2 settles near 45,000 overused
wires instead of the stand-in run's 6,000 at the same iteration, so the
image does not route. At 74 % (the stand-in run) the same flow routed.

Placement of the routed stand-in run at 52d0ecc (red the handle manager, the
engines in the other strong colours, brown the publisher, maroon the arbiter,
mint the book registers, grey the rest):

![placement with the stand-in manager](placement-stand-in.png)

## Third round: smaller units, local resets and a full route

The units were cut so that release one would fit with room to route: the
book engine shares its compare and next-value network between its sides
(3,781 to 2,416 logic cells each, d25cd67). The handle manager lost 867
logic cells (daa9fae), the publisher and the book registers 1,771 together
(c28d7ae) and the spill manager about 1,000 (d9e9b99). Every book and sram
unit now resets from a registered copy of its domain reset placed beside it
(c34e865). Each run below is seed 1 of the committed flow with
`PNR_OPTIONS=--timing-allow-fail` where the report and placement were
needed, so a run that misses the book clock still writes them; the release
run never uses that option.

| Run | Synthesis | Packed logic cells | clk_book | clk_sram | Outcome |
|---|---|---|---|---|---|
| d25cd67, heap placer, router2 | 47,054 LUT4, 4,735 carry cells, 676 LUT RAM, 143 EBR | 62,181 (74 %) | 45.03 MHz placed | 100.25 MHz placed | overuse fell to 13,568 wires by iteration 14 and rose to 22,779 by iteration 20, stopped |
| d25cd67, static placer, router1 | same | 62,181 (74 %) | 54.61 MHz routed | 186.08 MHz routed | routed in 2,170 s; every other clock met |
| 845b07f, static placer, router1 | 43,558 LUT4, 4,627 carry cells, 618 LUT RAM, 153 EBR | 58,113 (69 %) | 60.71 MHz routed | 176.40 MHz routed | routed in 1,331 s; every other clock met |
| 5237fa9 (answer select registered), static placer, router1 | 43,572 LUT4, 4,630 carry cells, 618 LUT RAM, 153 EBR | 58,137 (69 %) | 61.92 MHz routed | 173.07 MHz routed | routed in 2,155 s; worst path the manager's intake (16.15 ns) |
| fba8ac0 (SRAM answers registered), static placer, router1 | 43,500 LUT4, 4,620 carry cells, 618 LUT RAM, 153 EBR | 58,029 (69 %) | 60.96 MHz routed | 176.87 MHz routed | routed in 2,245 s; every other clock met, hold met, one SRAM pad route 0.06 ns over its bound |
| c9ef70b (manager timing work), static placer, router1 | 44,799 LUT4, 4,607 carry cells, 651 LUT RAM, 120 EBR | 59,496 (71 %) | 78.36 MHz routed | 159.24 MHz routed | routed in 2,665 s; clk_sram and two sram crossings now miss by up to 0.11 ns |

At 74 % the heap placer's spread left the same hot spots as before (columns
21 to 29, rows 40 to 54, beside the order-table banks, and columns 39 to 43),
and router2 did not converge, while the static placer's tighter placement
(467,000 against 557,000 units of wire) routed with router1. Release one
therefore uses the hand-off image's placer and router.

The worst book-clock path of the d25cd67 run ran from engine 6's clear
through the spill manager's answer logic into engine 9's refill enable and
slot prices (18.31 ns, 15.76 ns of it routing): the manager's refill outputs
were formed from its write stage and the engine's clear in the same cycle.
The answer's engine select is now a register loaded with the write stage,
and the engine and the book path drop an answer or error that meets a clear
(5237fa9). On the 845b07f run the worst path moved to the manager's intake,
from engine 8's clear and the engines' `mgr_valid` through the round-robin
grant and the ring's write enable into `mgr_ready` (16.47 ns, 12.31 ns
routing):

    routing  2.07  2.46 Net book.path.engine_clear[8] (57,32) -> (56,65)
    ...
    routing  1.07 13.11 Net book.path.spill.intake_take (42,62) -> (33,56)
    routing  1.75 15.04 Net book.path.spill.ring_side.0.0_WRE (33,56) -> (53,66)
    setup    0.29 16.47 Source book.path.engine[5].book.mgr_ready_TRELLIS_FF_Q.LSR

The project's timing check of that run also found 380 endpoints of the
sram-to-book crossing past their 5.8 ns bound, worst 9.83 ns from the order
table's answer register into the handle manager's sweep marks: the answers
left the controllers on the mid-cycle sram edge and went straight into book
logic. The book path now registers every SRAM answer before any logic
(fba8ac0). Hold was met on every clock pair of that run (worst 0.317 ns,
book into book).

On the fba8ac0 run every clock but the book clock is met and hold is met on
every clock pair (worst 0.359 ns). Every crossing of
`constraints/crossings.tsv` is within its bound (sram into book 5.53 ns and
book into sram 5.61 ns against 5.8 ns) except one: the route from the pad of
order-table data bit 19 to its capture flop takes 1.660 ns against the 1.60
ns that the read budget allows (doc/io_timing.rst), where the hand-off image
stayed at or below 1.57 ns. The capture flops are placed beside their pins by
the floorplan script, but the congested left edge pushed that one route
round a detour. The book clock reaches 60.96 MHz against 83.33 MHz. Its
worst path is the same intake, now ending in the ring's write data (16.41
ns, 12.62 ns of it routing):

    clk-to-q  0.40  0.40 Source book.path.engine[8].book.clear_TRELLIS_FF_Q.Q
    routing   2.34  2.74 Net book.path.engine_clear[8] (48,24) -> (55,62)
    ...
    routing   1.27 16.34 Net book.path.spill.intake_count[2] (52,69) -> (38,69)
    setup     0.00 16.41 Source book.path.spill.ring_data.0.4$DPRAM_COMB3.WD

The limit at fba8ac0 was the spill and refill manager. Alone it reached
68.11 MHz out of context, and its intake took one request a cycle from ten
engines spread over the lower half of the device: it gathered their valid
flags and the handle manager's clear, arbitrated with a carry-chain round
robin, selected the channel and wrote the ring in the same cycle, so most of
the path was routing between the engines and the manager.

The manager's timing work at c9ef70b replaced that arbiter by a LUT tree,
prepared the pick's candidates a cycle ahead and encoded the head search's
block RAM copies as they are written, with the same behaviour at its ports
(76.11 and 81.26 MHz out of context). On the c9ef70b run the book clock rose
from 60.96 to 78.36 MHz. Its worst path now stays inside the manager, from a
page-summary block RAM output (4.26 ns clock to output) through the read
stage into the decide stage's mask register (12.76 ns, 5.81 ns of it logic).
The sram clock now misses instead, at 159.24 MHz: the order-table request
slice's enable, 186 flops loaded through the controller's queue enables, was
placed across 25 rows (6.28 ns, 5.34 ns of it routing), and two book-to-sram
and sram-to-book crossings exceed the 5.8 ns bound by up to 0.11 ns. Hold is
met (worst 0.317 ns), and no SRAM pad route exceeds its bound on this run.

Three attempts at the book clock are recorded here (the area cut with local
resets, the registered answer select and the registered SRAM answers) and a
fourth, the manager's timing work, brought it to 78.36 MHz. The clock stays
listed as missed with that best figure. Closing it needs the manager's read
and decide stages shortened or split further, and the sram clock needs the
request slice placed beside its controller or its enable duplicated.

Placement of the fba8ac0 run (red the spill manager, green the handle
manager, blue the publisher, the engines in the other strong colours along
the bottom, mint the arbiter, olive the book registers, grey the rest):

![placement of the routed fba8ac0 run](placement-routed.png)

## Not checked

No run of release one meets the book clock, so no seed was repeated, the
release rule was not applied and no bitstream was packed. The placement
estimate and the routed figures of one seed are all that exist for each
version.
