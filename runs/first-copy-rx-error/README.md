# First copy after E moves, and receive errors inside a frame

Two defects were reproduced with legal input at 94ca8a2. A later copy of a
record could pass when `E` had just moved onto the other feed's held and
committed copy, so the published frame showed the later arrival time. And a
frame with RX_ER still released its records, because the receive MAC wrote
every data word and reported the error only in the frame's status word.
Both are mended at their cause, in `rtl/feed_arbiter.v` and in
`rtl/mac_rx.v` with the parser and port around it.

## Arbiter: a record at E waits behind the other queue's held entries

A record at `E` was released as it arrived (`arr_pass`) without a look at
the queues. After `E` jumped onto a number that the other queue held
committed (gap timeout, hold limit, full queue) or stepped onto it by an
arrival that filled a gap, that copy still needed its head loaded and its
classes registered before the merge could pass it. A copy from the later
feed arriving in those cycles overtook it.

Each queue now keeps a flag that it holds an unreleased entry. While the
other queue's flag is up, a record at `E` is entered unreleased and
committed by its own CRC, and the merge ranks it against the other copy by
arrival time and drops the loser as a duplicate in the same decision
(specification section 4.2, rules 1 and 3). With no unreleased entry on the
other side, which is the normal state of both queues, the record still
passes on arrival. The append is registered before it sets the flag, and
the flag covers that cycle, so the sequence compares stay off its logic.

| Check | Before, 94ca8a2 | After, 5d0dc47 |
|---|---|---|
| `first_copy_timeout_sweep`, 61 trials, book path | 429 passed, 3 failed | 432 passed |
| arbiter unit, `sim` with `+skip_misses` | 557 passed, 10 failed | 567 passed |
| arbiter unit, `small` (two-entry queues) | 180 passed, 4 failed | 184 passed |
| arbiter Murphi model, first-copy assertion | old rule caught | 3,042,752 states, 85 s, pass |

The three failing trials of the timeout sweep are the lags 7,044, 7,052
and 7,060 ns, where the frame showed feed A's arrival time. The unit cases
move `E` by each cause and send the later copy from a few cycles before the
move to 14 after. The fill sweep (`first_copy_fill_sweep`) and the two
no-extra-latency unit cases pass on both RTLs. A feed cannot send two
records closer than about 11 book cycles, so the fill sweep cannot reach
the window, and the latency cases guard against a mend that would defer
every record (the planted fault `defer_every_record` fails them).

The parsers and the arbiter were placed and routed out of context at 111.1
MHz with `make -C tb/unit/arbiter timing`, seeds 2 and 3 by the same
nextpnr command with `--seed`.

| Seed | 5e1c8f4 | 4aced58, flag set from the append | 55b0832, append registered |
|---|---|---|---|
| 1 | 114.92 MHz | 110.36 MHz | 119.15 MHz |
| 2 | 114.71 MHz | 116.31 MHz | 121.48 MHz |
| 3 | not run | 110.04 MHz | 122.59 MHz |

At 4aced58 the flag's set term joined the 64-bit sequence compare to the
write pointer's enable:

    Info: Max frequency for clock 'clk': 110.04 MHz (FAIL at 111.10 MHz)
    logic 3.96  $nextpnr_CCU2C_31$CCU2_COMB0.F          (arr_seq < expected)
    logic 7.89  arbiter.queue[1].waiting_flag_..._CE_LUT4_Z_D_LUT4_Z.F
    setup 9.09  arbiter.queue[1].write_ptr_TRELLIS_FF_Q_1.CE

## Receive MAC: an error marker ahead of the error byte's word

`mac_rx` wrote every data word of a frame with RX_ER into the receive FIFO
and set bit 1 of the status word only at the frame's end, so the parser
released every record whose CRC checked, those after the error byte and
those of a frame whose preamble carried RX_ER.

The first mend (44d9266) wrote no data word from the error byte's word
onward. `make tb` then failed: a looped frame ran its transmit FIFO dry
before the abort came, so loopback showed frames cut short and counted a
transmit underrun (`TX_UNDERRUNS reads 2, expected 1`). Ending the frame
at the error instead would have lost its FCS result and moved the frame
from RX_ERRORS to RX_FCS_ERRORS.

The MAC now carries the RX_ER flag of each byte through its FCS delay line
and writes one marker word (kind 3) in the free write slot ahead of the
first data word that holds an RX_ER byte, or ahead of word 0 after RX_ER on
a preamble byte or the SFD (7269bf3). The parser stops cutting records at
the marker and takes no packet header after it. The loopback path drops
the marker, so looped frames and the counters are as before.

| Check | Before, 94ca8a2 | After, 8b9ab9a |
|---|---|---|
| `host_rx_error` at the pins, in `make r1-smoke` | 593 passed, 7 failed | 600 passed |
| `tb_mac_rx`, RX_ER positions and markers | 15 errors | pass |
| `tb_mac_port` | 3 errors | pass |
| `make tb`, hand-off image | 14,501 passed | 14,501 passed |

Before the mend, RECORDS_A rose by 2 in both rounds of `host_rx_error` and
feed A's arrival times were published for numbers 5, 6 and 8. After it,
RECORDS_A rises by 0 and then 1, and feed B's copies pass.

The port was placed out of context with `make -C tb/unit/mac timing`,
which had stopped in packing because nextpnr places a DELAYG only at a
pad. The delay cell now becomes a wire there (26061dd).

| Clock | Target | 7269bf3 |
|---|---|---|
| rgmii_rxc | 167.0 MHz | 185.0 MHz |
| clk_tx | 167.0 MHz | 175.0 MHz |
| clk_book | 111.0 MHz | 143.8 MHz |

## Hand-off image

The hand-off image was synthesized, placed and routed on seeds 1 to 4 at
7269bf3 with `make pnr-seedN timing-seedN BUILD=build/ho`, and again from
an empty build folder at 0d8e051, whose RTL is that of 55b0832. The
netlist of the hand-off image does not change between the two, because the
arbiter is not part of it, and both runs give the same figures below. Every
seed passes the timing check and `check_timing.py release` passes.

| Seed | clk_book d2456ef | clk_book 0d8e051 | clk_sram 0d8e051 | clk_tx 0d8e051 |
|---|---|---|---|---|
| 1 | 126.45 | 123.15 | 196.81 | 142.51 |
| 2 | 119.35 | 127.10 | 204.71 | 144.36 |
| 3 | 114.00 | 124.69 | 201.53 | 142.21 |
| 4 | 122.14 | 127.29 | 199.20 | 140.33 |

MHz, against 83.33, 166.67 and 125.00. The receive clocks reach 155.28 to
183.25 MHz against 125. The worst hold slack is 0.317 ns (seed 4, a receive
FIFO RAM address in clk_book) and the widest single-bit crossing 3.945 ns
against 5.80 (seed 4, clk_sram to clk_book); the widest Gray-coded
crossing is 4.652 ns against 8.00 (seed 3, clk_book to clk_tx). The image
packs to 10,296 LUT4 and 10,753 logic cells (12 %), 192 more than at
d2456ef, and seed 1 gives a bitstream of 1,962,495 bytes.

    release timing: PASS
    clk_sram       clk_book       sync    5.80   3.945   1.855  irq_n_TRELLIS_FF_Q_DI_... (seed 4)

## Release one

Release one was synthesized at 0d8e051, whose RTL is that of 55b0832, with
`make synth BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"`: 41,943
LUT4, 5,710 carry cells, 736 LUT RAM cells, 43,153 flip-flops and 138 EBR,
53,363 LUTs, and 59,824 logic cells (71 %) after packing. Seeds 1 to 4 were
placed and routed side by side, each on one thread, with `make pnr-seedN
timing-seedN BUILD=build/r1 SYNTH_PARAMS="BOOK_PATH 1 ENGINES 10"
PNR_THREADS=1 PNR_OPTIONS=--timing-allow-fail`, beside the four hand-off
routes and a CI run.

| Seed | clk_book 9620b7c | clk_book 0d8e051 | clk_sram 9620b7c | clk_sram 0d8e051 | clk_tx 9620b7c | clk_tx 0d8e051 |
|---|---|---|---|---|---|---|
| 1 | 76.84 | limit | 181.06 | limit | 122.87 | limit |
| 2 | 75.65 | limit | 176.93 | limit | 116.47 | limit |
| 3 | 74.40 | limit | 177.68 | limit | 126.02 | limit |
| 4 | 75.30 | 77.74 | 173.37 | 188.71 | 130.48 | 138.81 |

MHz, against 83.33, 166.67 and 125.00; "limit" marks a seed stopped by
the stage's 10,800 s limit before routing ended. On seed 4 every clock but
clk_book is met: the receive clocks reach 154.89, 162.36 and 163.91 MHz, the worst
hold slack is 0.359 ns, no crossing exceeds its bound, and the widest
single-bit crossing is 4.070 ns against 5.80 (clk_sram to clk_book). The
same seed gave the same figures on an earlier run of the same netlist,
whose results were not kept. Its routing took 6,213 s after 416 s of
placement. The 108 SRAM read-data pad routes take 0.896 to 1.328 ns
against their bounds of 0.80 and 1.60 ns.

Seeds 1, 2 and 3 hit the stage's 10,800 s limit while routing, so they left
no report and their timing checks did not run; `check_timing.py release`
therefore fails (committed seed missing, no other seed meets timing). Their
last router lines, after 334 to 488 s of placement:

    seed 1: Info:     667000 |   222999     439232 |  477   523 |     43945|      52.14    9782.46|
    seed 2: Info:     748000 |   259547     483007 |  501   499 |     27843|      20.26    9807.56|
    seed 3: Info:     759000 |   265466     488126 |  521   479 |     30351|      50.65    9888.69|

The fifth column is the number of the 282,162 to 282,386 arcs still to
route, and the last the router's seconds. On the earlier run of this
netlist the same three seeds were still routing, with 35,000 to 47,000
arcs left after about 6,700 s, when that run was cut off.

The worst clk_book path of seed 4 starts at the book registers' copy RAM,
whose output (4.26 ns clock to output) crosses 75 columns to the register
read multiplexer and passes eight LUTs to the host read-data register:

    Info:   clk-to-q  4.26  4.26 Source book.path.registers.copy_ram.0.0.DOB10
    Info:    routing  3.24  7.51 Net book.path.registers.copy_word[28] (13,22) -> (88,20)
    ...
    Info:    routing  0.12 12.86 Net registers.locked_..._LUT4_D_Z[28] (78,6) -> (78,6)
    Info:                          Sink registers.host_rdata_TRELLIS_FF_Q_28.DI
    Info: 5.70 ns logic, 7.16 ns routing

Neither mend is on this path, and release one still does not close (the
README's known issue 1). The run uses the floorplan and pad-route scripts
of `flow/`, as every run of the flow does; no script or patch of an
earlier fix to a placed design is left out of it.

## Not done or not checked

- `make r1-icarus` does not build at 94ca8a2 or after: `rtl/book_path.v`
  uses `answer_data` before declaring it, which Icarus rejects.
- The book-path testbench accepts a published arrival time up to 396 ns
  later than the first copy's, a margin left from the 384 ns hold stamps.
- The arbiter's pace while the other feed still delivers stays at 4.51
  cycles a record (`make arbiter-misses`).
- `make r1-long` ran at 974c3e7: every ten-engine case passes (6,153,579
  checks passed in all), and each of the three eleven-engine cases fails
  two checks, an aborted 38-byte port C frame at 18.022 µs and the wrong
  identification on published frame 5. The same cases fail at 2018d0e,
  before both mends, and a bisection ends at 71edf1f, a testbench change;
  the cause has not been traced.
- `make r1-netlist` at 0d8e051 passes: 153,379 checks in the 12 feed cases
  of the smoke list, on the netlist of release one. `make r1-coverage` at
  0d8e051 passes 6,130,512 checks with 96.7 % of the RTL's lines merged
  with the hand-off testbench (`mac_rx.v` 93.9 %).

Placement of release one, seed 4 at 0d8e051, from `tools/placement_png.py`:
the book path in red, the order-table controller green, the page-store
controller cyan, ports A, B and C purple, orange and blue, the registers
yellow-green.

![placement](placement.png)
