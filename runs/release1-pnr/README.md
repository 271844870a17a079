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

## Not checked

No routed timing, hold or crossing figures exist for release one with a
spill manager, and no bitstream was packed. Hold and the crossings were not
checked on the routed stand-in run. Release two (eleven engines) was not
attempted.
