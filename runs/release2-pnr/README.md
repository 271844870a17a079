# Release two at full size, first route

Release two is release one with an eleventh engine on the same pins and
clocks. It was synthesized from fba8ac0 with `make synth
SYNTH_PARAMS="BOOK_PATH 1 ENGINES 11"` and placed and routed once on seed 1
with the committed flow (static placer, router1, capture-flop floorplan) and
`PNR_OPTIONS=--timing-allow-fail`, so that the report and placement were
written although the book clock misses. The run shows that the eleventh
engine fits and routes; it misses the book clock for the same reason as
release one.

## Result

Synthesis gives 45,864 LUT4, 4,843 carry cells, 642 LUT RAM cells and 161
EBR, against the buyer's 57,200 LUTs and the plan's 68,200. After packing:

    Total LUT4s:     59402/83640    71%
    DP16KD:            161/  208    77%
    TRELLIS_FF:      36500/83640    43%
    TRELLIS_COMB:    61053/83640    72%

Router1 needed 5,647 s, against 2,245 s for release one at the same commit,
and spent its last 53 minutes on the final 24,000 arcs. The clocks after routing
are listed below.

| Clock | Target (MHz) | Routed (MHz) | Result |
|---|---|---|---|
| clk_book | 83.33 | 63.37 | fail |
| clk_sram | 166.67 | 175.50 | pass |
| clk_tx | 125.00 | 126.86 | pass |
| rgmii_a_rxc, rgmii_b_rxc, rgmii_c_rxc | 125.00 | 159.39, 155.13, 163.00 | pass |
| every other clock | | | pass |

Hold is met on every clock pair (worst 0.317 ns, tx into tx). Every
crossing of `constraints/crossings.tsv` is within its bound except the route
from the pad of order-table data bit 13 to its capture flop, 1.822 ns
against the read budget's 1.60 ns, the same congestion at the left edge that
pushed bit 19 over on release one.

The worst book-clock path runs inside the spill manager, from the overflow
list's state through the pick into a tick-mask block RAM address (15.78 ns,
12.69 ns of it routing); the last net crosses from (50,30) to (75,70):

    clk-to-q  0.40  0.40 Source book.path.spill.overflow.state_TRELLIS_FF_Q_3.Q
    ...
    routing   1.78 12.08 Net book.path.spill.pick_rank_LUT4_Z_6_D[2] (35,53) -> (50,30)
    routing   3.34 15.61 Net book.path.spill.mask_read_address[5] (50,30) -> (75,70)
    setup     0.17 15.78 Source book.path.spill.mask_pick.0.1.ADB7

The manager's 40 tick-mask block RAMs are spread over the middle of the
device, so one address net reaches across it. Its timing work at c9ef70b,
which is not in this run, shortened that path out of context (from 66.89 to
76.11 MHz on seed 1); the book clock still needs the manager's pick and
intake registered or split, as `runs/release1-pnr` explains.

| Item | Release one (fba8ac0) | Release two (fba8ac0) |
|---|---|---|
| Logic cells after packing | 58,029 (69 %) | 61,053 (72 %) |
| EBR | 153 | 161 |
| Router1 time | 2,245 s | 5,647 s |
| clk_book | 60.96 MHz | 63.37 MHz |
| clk_sram | 176.87 MHz | 175.50 MHz |
| clk_tx | 140.86 MHz | 126.86 MHz |

Placement (red the spill manager, green the handle manager, blue the
publisher, navy the arbiter, olive the book registers, the eleven engines in
the other strong colours across the lower half, grey the rest):

![placement](placement.png)

## Not checked

Only seed 1 was routed, the release rule was not applied and no bitstream
was packed. The eleven-engine book path passes its feed case `engines11` in
the book-path testbench, but no top-level run covers release two.
