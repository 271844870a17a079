=======================================
Order-Book Card Top-Level Testbench
=======================================

1. Design
=========

The testbench ``ob_top_tb`` places the hand-off image ``ob_top`` on a model of
the board and checks it at its pins, against the Order-Book Card Interface and
the Order-Book Card Specification (sections 6.4, 7.2 and 7.5) only. The RTL is
compiled with the ECP5 primitive models of ``sim/ecp5_prims.v``. Every model
keeps its own count of passed and failed checks, and the run ends with one
line of the form ``N passed, M failed``. A run with a failure, or one stopped
by the watchdog, exits with a non-zero status. Release one, the image with
the book path, has a testbench of its own on the same models (section 7).

The models are listed below.

.. table:: Testbench models

   ==================  ===================  ===============================================
   Model               File                 Function
   ==================  ===================  ===============================================
   board               tb/ob_top_tb.sv      25 MHz reference, ``rst_n``, PPS, PHY
                                            interrupt pins, pull-up on MDIO, reset
                                            monitor, unknown-value monitor, watchdog
   tests               tb/ob_top_tests.svh  register helpers, traffic, test sequences
   RGMII PHY (3)       tb/rgmii_phy.sv      receive clock and frames, transmit decoder,
                                            frame scoreboard, counter bounds
   MDIO management     tb/mdio_phy.sv       clause-22 register files of the three PHYs
   SRAM (2)            tb/sram_model.sv     pipelined no-bus-latency SRAM with board
                                            traces, reference memory, fault injection
   QSPI master         tb/qspi_master.sv    board controller, mode 0, four lines
   reference codes     tb/tb_common.svh     CRC-32, SECDED of section 6.4, byte parity,
                                            frame contents
   ==================  ===================  ===============================================

Frames are named by a 32-bit seed and a length, and every model rebuilds
their bytes from these, so no byte array passes between modules. The larger
helpers of the tests run in one server process each, because the Verilator
build copies a task body into every caller.

2. Models
=========

2.1 RGMII PHY
-------------

The receive clock runs at 125 MHz with its own drift (+100 ppm on A and C,
-100 ppm on B in the short run, the signs swapped in the long run). Its edges
lie on an ideal grid that restarts only when the clock is stopped, so the
drift is exact and the edges are free of jitter within the 10 fs resolution.
The PHYs send edge-aligned data with their receive delay off, as the I/O
timing budget fixes. The cell models have no clock-tree delay, so the
testbench places each data transition ahead of the clock edge by the lead
that the device clock tree would give, as listed below.

.. table:: Receive data lead over the clock edge

   =========  =======  ===================================================
   Case       Lead     Origin
   =========  =======  ===================================================
   nominal    2.25 ns  middle of the assumed clock-tree delay (1.5 to 3.0)
   early      0.9 ns   1.5 ns tree delay, PHY skew 0.6 ns late
   late       3.6 ns   3.0 ns tree delay, PHY skew 0.6 ns early
   =========  =======  ===================================================

Frames are sent with a 7-byte preamble, the SFD and the FCS, back to back at
a 12-byte gap unless a test asks for more. A bad frame carries an FCS with one
bit inverted, and an RX_ER frame has RX_ER asserted with RX_DV during one data
byte or one preamble byte. A PHY whose reset pin is low stops its clock. A frame on the wire when its
receive domain is reset, its clock stops or its PHY is reset is lost, and the
model removes it from the counter bounds. A frame that starts in a book reset
or within 100 ns of its end may be lost, because the receive FIFO resets with
the book domain.

The transmit decoder samples ``txd`` and ``tx_ctl`` on both edges of ``txc``
and checks every frame as listed below.

.. table:: Transmit checks

   ==========================  ===================================================
   Check                       Rule
   ==========================  ===================================================
   clock                       period 8 ns within 10 ps
   setup and hold at the PHY   1.0 ns each on both edges (delays off)
   preamble                    exactly seven 0x55 then 0xD5
   FCS                         correct, or its complement for an aborted frame,
                               or correct bytes followed by complemented ones
                               for a frame on the wire when the book reset
                               rose, and any other value fails unless the tx
                               domain was reset during the frame
   length                      at least 60 bytes before the FCS, padding zero
   gap                         at least 12 idle bytes, or 8 after a looped
                               frame, except after a tx reset
   TX_ER                       never asserted
   reset                       TX_EN low while the tx domain is in reset
   contents                    byte for byte equal to the expected frame
   ==========================  ===================================================

Expected frames come from loopback (each frame received while loopback is on)
and from host frames. A good frame is expected back unchanged and padded to 60
bytes, a frame with a bad FCS is expected aborted with identical data, and a
frame with RX_ER must not come back with a good FCS. Frames leave in order,
except where a test marks them free, for a host frame among looped frames.

Each PHY keeps a lower and an upper bound for each of the eight counters of
its port. Good frames, bad FCS frames and RX_ER frames are counted when sent,
and TX_FRAMES, TX_BYTES and TX_UNDERRUNS from the frames seen on the wire. A
frame whose fate a reset leaves open widens only the upper bound. A counter
read must lie within its bounds, which are then set to the value read.

2.2 SRAM
--------

Each SRAM model samples address and control at the rising edge of the clock at
its own pins, takes write data at the second edge after the write and drives
read data from tCO after the edge that follows the read until tDOH after the
next one, so that it is valid at the second edge after the read. The board
delays and part figures are listed below. The part figures are those assumed
by the Order-Book Card I/O Timing (figure A6).

.. table:: SRAM board and part figures

   ===========================  ========  ================================
   Figure                       Value     Use
   ===========================  ========  ================================
   clock trace                  0.50      forwarded clock to the SRAM
   address and control trace    0.45      FPGA to SRAM
   data trace                   0.45      each way
   feedback trace               0.95      clock trace plus data trace
   tCO max, tDOH min            3.5, 1.5  read data valid window
   tCLZ min, tCHZ max           1.0, 3.5  SRAM drivers on and off
   tS, tH                       1.5, 0.5  address, control and write data
   ===========================  ========  ================================

Outside the valid window a driven bus carries a word that is all zero except
bits 0 and 8, which decodes as a double error (order table) or a parity error
(page store), so a capture at the wrong time is seen. The model checks every
edge as listed below.

.. table:: SRAM checks

   ======================  =======================================================
   Check                   Rule
   ======================  =======================================================
   clock                   period 6 ns within 20 ps, high time 40 to 60 %
   feedback                ``fb_out`` rises within 50 ps of the SRAM clock
   control                 never unknown, setup and hold met at every edge
   address                 known and within setup and hold on every access
   write data              fully driven, setup and hold met
   contention              the FPGA never drives the data pins while the SRAM does
   reset                   no access while the sram domain is in reset
   ======================  =======================================================

Every access is logged. After each host command the tests require exactly the
accesses that the command asks for: one write of the data with its check bits,
one read, or for a memory test the writes from TEST_FIRST to TEST_LAST with
the pattern of the interface, followed by the reads in the same order. A
write-back of a corrected word is accepted after a read with a single error.
Any other access fails.

Faults are injected in three ways: bits of a stored word are inverted behind
the controller, data lines are held stuck at a level in both directions, and
WCHECK_FLIP inverts check bits on the way in. The expected result of a read,
of RDATA, of the error flags and counters and of IRQ_STATUS, comes from the
testbench's own decode of the word that the model returned.

2.3 SECDED Reference
--------------------

The testbench code follows section 6.4 of the specification. Data bit *k*
sits at the *k*-th position of the 71-bit codeword that is not a power of two,
starting at position 3 (bit 0 at 3, bit 1 at 5, bit 63 at 71). Check bit *i*
is the parity of the data bits whose position has bit *i* set, and check bit 7
makes the parity of all 72 bits even. Check bit *i* is stored in bit 64 + *i*.
A syndrome above 71 with odd parity is a double error.

2.4 QSPI Master and MDIO
------------------------

The QSPI master runs at 50 MHz unless a test changes it, drives its nibbles 2
ns after the falling edge, samples the card's nibbles at the rising edge and
leaves ``qspi_io`` undriven from the first dummy clock. Chip select stays high
for 10 ns between transfers. A test can stop the clock at any nibble, and the
master records when the stop began and ended, or hold it before the edge that
completes the request until an event, which places that edge in the first
book cycle after a reset or a reset at a chosen byte of a frame. In the four-state run the
master also checks that the card leaves ``qspi_io`` undriven in the first two
dummy clocks and after chip select rises. Whenever the card changes
``qspi_io`` while SCK is high the change is counted, since the interface has
the card change its outputs after the falling edge.

The MDIO model answers clause-22 frames at PHY addresses 1, 2 and 3 (ports A,
B and C) with a 32-register file each, whose identifier registers read
0x0022 and 0x1620 plus the port. It drives read data 150 ns after the rising
edge of MDC (300 ns in the long run), checks the preamble of 32 ones, the
start and turnaround bits, an MDC period of 34 book cycles (408 ns) within
1 ns, and a 10 ns setup and hold of the card's MDIO at the rising edge.

3. Tests
========

The tests are listed below in the order in which they run. The short run
(``smoke``) runs each once with short frame lists. The long run repeats them
with longer lists and adds the tests marked long.

.. table:: Test list

   ========================  ===========================================================
   Test                      Purpose
   ========================  ===========================================================
   startup                   read in ``rst_n`` low returns 0xFFFFFFFF and sets
                             IRQ_STATUS bit 7, every domain reset, resets released,
                             clock periods of book, sram and tx, sram and book edges
                             aligned, reset values of the registers, no SRAM access
                             without a command
   registers                 SCRATCH patterns, read-only and write-only registers,
                             unlisted addresses, reserved bits, led_force on the pins,
                             widths of the SRAM and timestamp registers
   qspi                      writes with chip select raised at 5 ns after the last
                             edge (last SCK high time 4 ns) followed at once by a
                             read, back-to-back writes, three other commands
                             ignored, burst write and reads, 32-word read across the
                             port A block, 1 MHz clock, clock stopped for 2 us in the
                             address and dummy phases
   interrupts                each PHY interrupt pin: STATUS, IRQ_STATUS set on the
                             falling pin only, W1C and writing zero, IRQ_MASK and
                             ``irq_n``
   mdio                      write and read back, identifiers, absent PHY reads
                             0xFFFF, MDIO_CMD ignored while busy, ``mdio_busy``,
                             ``mdio_done``
   timestamp                 TIME from zero after a tx reset, PPS capture,
                             ``pps_seen`` kept through reads of PPS_TIME, load across
                             the carry into TIME_HI, add, RATE of +0.125 and -0.125
                             ns per cycle
   host access (2 banks)     writes and reads at the ends and inside the range, data
                             and check bits at the pins, single errors in data, check
                             and parity bits, double errors, WCHECK_FLIP with one, two
                             and seven check bits (syndrome 127), counters, RCHECK,
                             IRQ_STATUS and ``irq_n``, counters cleared by a write
   memory test               pass on both banks at both ends of the address range,
                             one stuck data line (single errors only on the order
                             table, fails on the page store), two stuck lines, a host
                             command refused while the test runs and ``rejected``
                             cleared by the next accepted command
   receive counters          on all three ports at once: good, bad FCS and RX_ER
                             frames, 30 and 59-byte frames, 1514 and 2000-byte frames
                             and a burst at line rate, all eight counters
   loopback                  the same lists with loopback on every port, byte for byte
   host frames               17, 61 and 1514-byte frames on each port (1514 only on C
                             in the short run), TX_SEND while pending ignored,
                             TX_STATUS, host frames among looped frames at line rate
   counter clear             COUNTER_CLEAR on each port zeroes all eight counters
   receive reset (A, B, C)   RESET bit 0, 1, 2 in mid-frame with traffic on every
                             port: only that domain resets, for 640 ns plus its
                             release, the frame on the wire is lost, a 20-byte frame
                             inside the reset is not taken, counters keep their
                             values, counter read during the reset, a frame starting
                             in the first receive cycle after the reset is received
   receive reset, tail       RESET bit 2 with the rest of the cut frame still arriving
                             after the reset, which must not be taken
   tx reset                  RESET bit 3 while port C sends: only tx resets, the frame
                             on the wire is cut, TX_EN low during the reset, a
                             TX_SEND during the reset is sent afterwards, TIME
                             restarts from zero
   book reset 0              RESET bit 4 while port C sends a host frame: book and
                             sram reset together, the frame ends with a complemented
                             FCS, a write during the reset is discarded, a read
                             returns 0xFFFFFFFF, both set IRQ_STATUS bit 7, no frame
                             starts during the reset, registers at their reset values
   book reset 1              as 0, with a register read that starts 2 ns after the
                             book reset ends and leaves IRQ_STATUS bit 7 clear
   book reset 2              as 0, with an SRAM read command that starts 2 ns after
                             the book reset ends
   book reset across a       a write burst (SCRATCH to IRQ_MASK) and a read burst
   burst                     (ID to STATUS) that start in the book reset, with the
                             clock stopped for 2 us across its end: nothing written,
                             every read word 0xFFFFFFFF, IRQ_STATUS bit 7 set, and a
                             transfer that starts 2 ns after a reset served with
                             bit 7 clear
   book reset across a       a looped 40-byte frame on port C cut by a reset aimed
   frame                     by holding the last clock of the RESET write, until
                             the preamble, data, padding, each FCS byte and the end
                             of the FCS have been reached (at most 60 attempts): the
                             first complemented byte 14 to 23 ns after the reset
                             block raised the reset (87 ns from the preamble), a
                             good frame ended by 15 ns after it, TX_FRAMES, TX_BYTES
                             and TX_UNDERRUNS zero after the reset and exact for the
                             next frame
   rst_n                     ``rst_n`` low in mid-traffic: every domain resets, read
                             returns 0xFFFFFFFF, a read 2 ns after the book reset ends
                             is served, TIME restarts
   receive clock stopped     port A clock stopped for 3.5 us in mid-frame: reset
                             after about 1 us, STATUS ``rx_clock``, the looped frame
                             ends with a complemented FCS, a frame in the first cycle
                             after the restart
   PHY reset                 CONTROL ``phy_reset`` of port B: pin low, receive domain
                             reset, PHY registers back to their defaults, a frame in
                             the first cycle after the release
   pps_seen                  STATUS bit 8 kept through single reads of PPS_TIME_LO
                             and HI and a burst ending at PPS_TIME_LO, kept by a
                             write of 0 to IRQ_STATUS, cleared by 0x20 and still
                             clear 1 us later, then a PPS edge moved across that
                             write in 3 ns steps (44 attempts), with ``pps_seen``
                             equal to IRQ_STATUS bit 5 after each and both outcomes
                             seen
   receive RX_ER in the      a 90-byte frame with a good FCS and RX_ER with RX_DV on
   preamble                  its fourth preamble byte on each port: RX_ERRORS up by
                             one, RX_FRAMES, RX_FCS_ERRORS and RX_BYTES unchanged
   long only                 receive clock stopped on B and C, PHY reset of A and C,
                             receive overrun of 2,400 frames at a 2-byte gap
                             (RX_DROPPED), receive and loopback with
                             the drift swapped and the data lead at 0.9 and 3.6 ns
   final                     every expected frame sent, no stray SRAM access or MDIO
                             frame, qspi_io changed only after falling edges; the
                             summary counts the gaps shortened after looped frames
   ========================  ===========================================================

The four-state run (``icarus``) runs startup, registers, order-table host
access, receive counters, loopback and book reset 1 under Icarus, and fails
on any unknown or undriven value of ``irq_n``, ``led``, ``txc``, ``tx_ctl``,
``mdc``, ``mdio``, ``phy_rst_n`` and the SRAM clock, feedback and control
pins from the end of the first reset on.

4. Running
==========

The targets of ``tb/Makefile`` are listed below. Every build and log is
placed under ``build/tb``. ``RTL_DIR`` and ``OUT`` run the same targets on a
scratch copy of the design.

.. table:: Make targets

   ==========  ================================================================
   Target      Run
   ==========  ================================================================
   smoke       short run under Verilator, watchdog at 60 ms simulated
   long        long run under Verilator, watchdog at 600 ms simulated
   icarus      four-state run under Icarus
   netlist     short run on the netlist of ``synth_ecp5``
   coverage    short run with Verilator line coverage and the RTL percentage
   ==========  ================================================================

A target passes only when the simulator exits with zero and the last summary
line reports no failure, so a run that stops early or prints no summary
fails. The netlist run takes from ``sim/ecp5_prims.v`` only the primitives
that the Yosys ECP5 library (``cells_sim.v``) lacks: EHXPLLL, IDDRX1F,
ODDRX1F and DELAYG. The library's own models of BB, IFS1P3BX, IFS1P3DX,
OFS1P3BX and OFS1P3DX are used in the netlist.

5. Assumptions
==============

Where the documents are silent the testbench expects what a user of the card
would, as listed below.

.. table:: Assumptions

   =============================================  ===================================
   Situation                                      Expected
   =============================================  ===================================
   frame with RX_ER while RX_DV is high, in data  RX_ERRORS only
   or preamble, and a good FCS
   frame shorter than 64 or longer than 1518      counted like any other frame
   bytes
   looped frame shorter than 60 bytes             padded like every transmitted
                                                  frame
   TX_FRAMES, TX_BYTES                            every frame on the wire, aborted
                                                  ones included, padding counted,
                                                  except frames cut by a book reset
   looped frame whose source is reset             complemented FCS and no
                                                  TX_UNDERRUNS
   looped frame whose source stops (stopped       complemented FCS and at most one
   clock, PHY reset)                              TX_UNDERRUNS, because the abort
                                                  word comes only with the receive
                                                  reset about 1 us later
   frame lost by a receive reset                  counted nowhere
   TX_SEND while the tx domain is in reset        the host frame is sent after it
   reserved bits of ADDR, TEST_FIRST, TEST_LAST,  read as zero above the bank's
   WCHECK_FLIP, WDATA_HI of the page store        address or code width
   PHY reset pin after a CONTROL write            follows within 1 us
   reset of a receive domain by a stopped clock   0.5 to 2 us after the last edge
   RESET pulse as seen on the domain reset        600 to 720 ns
   CS hold after the last SCK edge                5 ns, with the last high time 4 ns
   TIME sample of a read                          taken between the request edge and
                                                  the end of the dummy phase, within
                                                  16 ns
   PPS_TIME                                       the counter 8 ns before to 48 ns
                                                  after the PPS edge
   burst mode of the SRAMs                        linear, only used if ``adv_ld_n``
                                                  is high on an access
   =============================================  ===================================

6. Results
==========

The latest runs on the RTL are listed below with the commit each ran on.
Wall times are on one core of the build machine, with the Verilator builds on
three.

.. table:: Results

   ==========  ======  ======  =========  ==================  =====================
   Run         Passed  Failed  Simulated  Commit              Outcome
   ==========  ======  ======  =========  ==================  =====================
   smoke       14409   0       2.24 ms    cf2aa03             passes, 157 s wall
   icarus      1703    0       0.40 ms    861d63e             passes, no unknown
                                                              output
   netlist     14409   0       2.24 ms    861d63e             passes
   coverage    14409   0       2.24 ms    4129228             94.3 % of 1,429 RTL
                                                              lines
   long        91079   0       6.38 ms    861d63e             passes, 404 s wall
   ==========  ======  ======  =========  ==================  =====================

6.1 Earlier Failures
--------------------

The first runs failed on three points, each settled in the interface and
then passed. A register read or SRAM command whose request edge fell within
two QSPI clocks of the end of a book reset was discarded. The interface now
states that the QSPI side of the handshake leaves reset on the second QSPI
clock after the book domain, and the testbench starts its first transfer 2
ns after the reset ends. A looped frame cut on the receive side was not
counted in TX_UNDERRUNS, and the interface now states that a frame ended by
an abort word is not an underrun. The TIME sample may be up to 100 ns older
than its read.

The first long run stopped at 1.32 ms with a Verilator convergence error.
Each frame handed to the PHY model costs one pass of the active region, and
the long lists queue 210 frames (900 in the overrun test) in one time step
against Verilator's limit of 100 passes. The frame hand-over now waits 1 ps
after each frame, which also changes the random traffic. The new traffic
exposed five faults of the testbench, each fixed: a skipped looped frame was
deleted when an order-free host frame matched, the search for an order-free
entry stopped at the first in-order entry, the TX_BYTES floor was raised for
a frame whose FCS was still leaving at a book reset, a frame cut by a stopped
clock was allowed no underrun, and the overrun test neither cleared the
counters nor sent enough frames to overflow the FIFOs. A scratch copy of
``mac_port`` with a flipped data bit and TX_BYTES counted one high then gave
13,332 passed and 652 failed on the short run.

6.2 Netlist
-----------

The Yosys ECP5 library declares DP16KD as a blackbox with no behaviour, so
the netlist run first lost every received frame. The project's model in
``sim/ecp5_bram.v`` covers the widths, write modes and pin options the
netlist uses and stops the run on any other. The library also lacks EHXPLLL,
IDDRX1F, ODDRX1F and DELAYG, which are taken from ``sim/ecp5_prims.v``, and
the netlist keeps the tristate buffers of MDIO as generic ``$_TBUF_`` cells,
whose model comes from the generic Yosys library (``simcells.v``). Verilator
cannot compile the library's TRELLIS_IO as it stands, because the model
compares its T input with ``z``, so the run uses a copy of the library with
that comparison removed.

6.3 Fault Detection
-------------------

Each check group was seen to fail on a bad input, as listed below.

.. table:: Checks seen to fail

   =============================  ==============================================  ===========================
   Bad input                      First failing check                             Run
   =============================  ==============================================  ===========================
   RX_FRAMES decremented instead  receive: port 0 RX_FRAMES reads 4294967278,     13998 passed, 53 failed
   of incremented (scratch copy   expected 18 to 18
   of ``mac_port``)
   ``irq_n`` unknown while        control output unknown: irq_n x                 four-state run
   ``ecc_single`` is set
   (scratch copy of ``regfile``)
   forwarded SRAM clock in phase  control and address setup 50 ps, write data     an earlier RTL
   with the address               of the previous word at every write,
                                  memory-test order and pattern
   first book cycle after reset   read in the first cycle returns ffffffff        RTL as it stands
   inter-frame gap counted one    inter-frame gap of 11 bytes                     testbench fault, fixed
   short
   RTL before the burst refusal   book reset across a burst: IRQ_MASK after a     14810 passed, 49 failed
   and the frame cut (69570a0)    refused burst reads 0000003f; book reset
                                  across a frame: cut at byte 18, 30.0 ns after
                                  the reset, and frames ending good up to 118
                                  ns after it
   =============================  ==============================================  ===========================

6.4 Port Unit Runs
------------------

The unit testbenches of the register port and the MAC carry the cases of the
port fixes at a finer grain than the pins allow. Each was run on the fixed RTL
(861d63e) and on the RTL before the fixes (69570a0), as listed below. The MAC
runs of the unfixed RTL add a FIFO depth parameter and a probe of the
transmit FIFO level, and change nothing else.

.. table:: Port unit runs

   ==========================  =======================================  =======================================
   Case                        Unfixed RTL                              Fixed RTL
   ==========================  =======================================  =======================================
   ``register_port_tb``, read  words 1 to 3 served after the release    every word 0xFFFFFFFF, IRQ_STATUS 0x80
   burst across the end of a
   book reset
   ``register_port_tb``,       words 2 and 3 written                    nothing written, IRQ_STATUS 0x80,
   write burst across it                                                ``irq_n`` follows IRQ_MASK bit 7
   ``register_port_tb``, read  worst request to acknowledge 95.1 ns,    91.1 ns, least slack 38.9 ns
   window                      least slack to the sampling edge 14.9
                               ns against 20 ns
   ``register_port_tb`` total  113 of 123 checks, 10 failed             123 checks pass
   ``tb_mac_port``, book       241 errors: the FCS left good when the   the cut at the byte and time of the
   reset at each of 76 bytes   reset met it, padding went on, data was  interface for every byte, nothing
   of a frame                  cut a byte late, cut frames counted      counted
   ``tb_mac_loop``, 6 ms at    3 frames cut (first at 2.48 ms),         1,441 frames whole, 15 gaps of 8 bytes,
   +100 ppm, 16-word FIFOs     RX_DROPPED 3, FIFO full at 18 words      FIFO at most 15 words
   ``tb_mac_loop``, 6 ms at    1,405 frames whole                       1,405 frames whole, no gap shortened
   -100 ppm
   ==========================  =======================================  =======================================

The unit MAC runs take 5.5 minutes with the loopback run, and each
testbench also fails its negative run with one corrupted expectation.

6.5 Not Checked
---------------

The following are not checked by the testbench: the LED functions other than
``led_force`` (the interface does not define them), the saturation of the
SRAM error counters at 0xFFFFFFFF, the collisions of a hardware event with a
W1C write or a COUNTER_CLEAR in the same book cycle, other than the PPS edge
swept across the clear of IRQ_STATUS bit 5 (the QSPI port cannot place a write
in a chosen book cycle), the order of a host frame and a looped
frame that become ready together, TIME read while the tx domain is in reset,
the FIFO window, PLL loss of lock, and setup and hold inside the device (the
cell models have no delays, so receive and read-data capture are checked for
function only). Contention on the SRAM data lines is seen in full only in the
four-state run. Under Verilator the bus resolves to the OR of its drivers, so
a clash shows only where the FPGA drives a one against a zero.

7. Release One Testbench
========================

7.1 Design
----------

The testbench ``r1_tb`` (``tb/r1``) places release one, ``ob_top`` with
``BOOK_PATH`` 1 and ten engines, on the board models of section 2 and runs
the feed cases of the Book Reference Model and Feed Cases (sections 2 and 3)
through its pins. A C++ bench, ``r1_bench.cpp``, is linked in through DPI. It
reads the case and its expected file, hands the events to the SystemVerilog
processes that drive the pins, and compares every published frame and every
settled book with the model. Each case runs in its own process from
power-up, and the run ends with the line ``N passed, M failed``, which adds
the bench's checks to those of the pin models. The settings that differ from
the hand-off testbench are listed below.

.. table:: Models of the release-one testbench

   ==============  ================================================================
   Model           Setting
   ==============  ================================================================
   PHY A           frames from the case, receive clock +100 ppm (``+ppm_a``)
   PHY B           frames from the case, receive clock -100 ppm (``+ppm_b``)
   PHY C           every transmitted frame is decoded and handed to the bench
   SRAM (2)        as in section 2.2, access log off, reads of never-written
                   order-table words counted
   QSPI master     50 MHz, the board controller of the case
   MDIO            PHY register files, no traffic
   PPS             one pulse 5 us after time zero (``+pps_us``)
   ==============  ================================================================

The shared model files have small additions for this testbench.
``rgmii_phy`` can send a frame given as bytes (``send_raw``), cut the frame
on the wire (``cut_wire``), report the receive clock edge that takes each
frame's first preamble nibble, and hand decoded frames over instead of
matching them (``capture``). ``sram_model`` can switch its access log off
and counts reads of words never written.

7.2 Run of a Case
-----------------

After 2 us with ``rst_n`` low the board releases the card. Once the book and
tx resets have ended, the host writes the configuration below in three
bursts, PUB_GROUP alone and last, because port C starts its frames as soon as
PUB_GROUP holds an address. The case's host lines at time 0 follow. Time 0 of
the case is the end of the order-table clear, as the model defines it.

.. table:: Configuration written after every book reset

   ==================  ========================================================
   Register            Value
   ==================  ========================================================
   BOOK_CONTROL        1
   GAP_TIMEOUT         ``GAP_TIMEOUT_NS`` / 12, 583 by default
   FEED_A/B_GROUP      the latest ``GROUP`` lines of the case, zero before one
   and PORT
   PUB_MAC_HI/LO       01-00-5E-02-03-04
   PUB_GROUP           239.2.3.4
   PUB_PORTS           40100, 40200
   CARD_IP             10.0.0.99
   CARD_MAC_HI/LO      02-00-00-00-00-63
   ==================  ========================================================

The clear after power-up writes two words a book cycle, 6.29 ms in all. The
bench lets the first words pass, moves the handle manager's clear counter to
the last 64 words and writes the word that the clear left at address 0 into
every skipped word of the model, so that the table ends as the full clear
leaves it. ``+full_clear`` keeps the whole clear, and ``basic_mixed`` passes
either way (section 7.9). A book reset inside a case always runs the full
clear, because the model counts it in case time (``CLEAR_NS``).

Two processes then follow the case clock. The feed process drives the pin
events at their case times, and the host process makes the register writes.
Each host line is placed so that the request edge of its last write falls on
the line's time. A write of *w* words takes 6 + 8 *w* QSPI clocks, so a
single write leads its line by 270 ns. The case lines act at the pins as
listed below.

.. table:: Case lines at the pins

   ==================  =============================================================
   Line                Action
   ==================  =============================================================
   ``FRAME``           the bytes, from the preamble on, starting at the next
                       receive data slot of the feed's PHY, RX_ER on the given
                       data or preamble byte
   ``LINK f 0``        the rest of the frame on the wire is not sent
   ``LINK f 1``        none, no frame starts while the link is down
   ``CLOCK f 0/1``     the PHY's receive clock stops or runs again
   ``RESET A/B``       RESET bit 0 or 1
   ``RESET BOOK``      RESET bit 4, then the configuration again once the book
                       reset has ended
   ``ECC h n``         one data bit (n = 1) or two (n = 2) of the stored word of
                       handle *h* inverted in the SRAM model
   ``GROUP``           FEED_x_GROUP and FEED_x_PORT in one burst
   ``SUB``, ``BASE``   SUBSCRIBE, LADDER_BASE
   ``BEGIN``           RECOVERY_CMD with the mask
   ``SNAPSEQ``         SNAPSHOT_SEQ of the engine that holds the instrument
   ``SNAP``            three words to SNAPSHOT in one burst
   ``END``             RECOVERY_N_LO and HI in one burst, then RECOVERY_CMD
   ``ACCEPT``          BOOK_CONTROL with bit 0 from the line and the other bits as
                       the board last wrote them, so capture settings are kept
   ==================  =============================================================

Once every event has been applied, the case is drained when port C has been
quiet for 30 us and at least 15 us have passed since the last event. The
host then reads ENGINE_STATUS of every engine and the eight book counters
from 0x0880 in two bursts. A case not drained 3 ms after its last event
fails.

7.3 Time Bases and Offsets
--------------------------

A feed frame starts 4 ns before the rising receive clock edge that takes its
first preamble nibble, so that data byte *i* is complete at the falling edge
8 (9 + *i*) ns after the start, the model's rule. The first byte of a frame
on port C is the rising ``txc`` edge at which TX_EN is first sampled high.
Timestamps are converted to simulation time from the end of the last tx
reset, since the counter starts from zero there and RATE stays zero. The
bench checks two offsets between these pin times and the times in each
frame, with the windows derived below from the receive and transmit delays
measured by ``mac_offset.sv`` (Book Path Testbench, section 4.1) and the
figures of the specification.

.. table:: Offset windows

   ==========================  ============  =========================================
   Offset                      Window        Derivation
   ==========================  ============  =========================================
   ``arrival_time`` after the  20 to 200 ns  The FCS delay line (32 ns) and RX_DELAY
   last byte of a copy of the                (98 to 106 ns), less the book domain's
   applied message                           trail of the counter (0 to 100 ns,
                                             specification section 10.2) and one tx
                                             cycle. A byte that opens its word adds
                                             up to 8 ns and the parser up to three
                                             book cycles.
   first byte on port C after  150 to 3,160  Eight header words (84 ns) and TX_DELAY
   ``publish_time``            ns            (74 ns), less one tx cycle. The Book
                                             Path Testbench allows at most 3 us from
                                             ``publish_time`` to the first word, and
                                             the same 158 ns follow it.
   ==========================  ============  =========================================

7.4 Checks
----------

Every published frame, every settled book and the end of every case are
checked as listed below. The frame and book rules are those of the Book Path
Testbench (section 3), with the times taken at the pins.

.. table:: Checks of the release-one testbench

   ==========================  ================================================
   Check                       Rule
   ==========================  ================================================
   port C frame                preamble and SFD, correct FCS, except a frame
                               cut by a book reset, which must end with the
                               complemented FCS
   frame headers               as the Book Path Testbench, destination IPv4
                               never 0.0.0.0, with the addresses written
                               within 1 us before the first byte
   frame book                  a model state of its engine, at or after the
                               state of its previous frame
   arrival and publish time    within the windows of section 7.3, the arrival
                               after a copy that may pass by the rule of the
                               Book Path Testbench, section 3, with copies
                               less than 416 ns apart allowed either way
   slot probe                  each settled book that differs from the last
                               one is the next model book or a later one
   status probe                each status the engine publishes comes at or
                               after the model line of the previous one
   last frame, slots at end    equal to the FINAL state
   ENGINE_STATUS               read after the drain, equal to FINAL
   FRAMES_PUBLISHED            equal to the frames seen on port C
   load cases                  RECORDS_A and B equal to the copies sent,
                               DUPLICATES to the copies less the sequence
                               numbers, no CRC error, GAPS_LOST zero
   order table                 no read of a word never written
   pin models                  every check of section 2 (SRAM pin timing and
                               bus, port C timing)
   design messages             no ``ERROR`` line printed by the RTL
   ==========================  ================================================

7.5 Measurements
----------------

The lag of a message is the time from the last byte at the feed pins of the
copy that the model applied to the first byte on port C of the first frame
whose state includes it. The latency of an isolated message is its lag when
nothing else is in flight. Cases named ``latency*`` check every message
against 1 us, and the load, sweep and burst cases check the worst lag
against 40 us. The offered rate of a feed is measured over its longest run
of frames sent back to back at the 12-byte gap.

7.6 Task Interface
------------------

Host scenarios run beside a case as further SystemVerilog processes. A
scenario is a task in an include file of its own, started with ``fork ...
join_none`` in the run block of ``r1_run.svh`` once ``r1_origin`` has been
called. The tasks and variables below are its interface. Every register
access must go through ``host_write`` or ``host_read``, which hold the QSPI
master for the whole transfer, because the case's host process uses it too.
A scenario whose writes change the books needs a case and expected file of
its own from the model.

.. table:: Tasks and variables of ``r1_tb``

   ======================================  ===============================================
   Name                                    Use
   ======================================  ===============================================
   ``wait_case(ns)``                       waits until the case clock reaches ``ns``
   ``origin_ps``                           simulation time of case time 0
   ``host_write(a, w, data, edge_time)``   writes ``data[0 .. w-1]`` from address ``a``,
                                           returns the request edge of the last word
   ``host_read(a, w, data)``               reads ``w`` words from address ``a``
   ``phy_a/b.raw_bytes``, ``send_raw``     a frame from the destination MAC to the FCS
                                           (length, FCS good, RX_ER data byte or -1,
                                           RX_ER preamble byte or -1 with 7 the SFD,
                                           gap in bytes, tag)
   ``phy_a/b.cut_wire()``                  cuts the frame on the wire
   ``phy_a/b.clock_run``                   stops or starts the receive clock
   ``sram_o.flip(a, mask)``                inverts bits of a stored order-table word
   ``sram_p.flip(a, mask)``                the same in the page store
   ``r1_check(ok, text, time)``            a pass or a failure counted by the bench
   ``feeds_done``, ``host_done``           set when the case's events are all applied
   ======================================  ===============================================

The plusargs of a run are listed below.

.. table:: Plusargs of ``Vr1_tb``

   ==========================  =====================================================
   Plusarg                     Effect
   ==========================  =====================================================
   ``+case=``                  the case file, with its expected file beside it
   ``+parity=t:a,..``          a page-store parity error at case time *t* ns on word
                               address *a* (hex), for each pair
   ``+full_clear``             the whole order-table clear after power-up
   ``+timeout_us=``            watchdog, 20,000 us by default
   ``+ppm_a=``, ``+ppm_b=``    receive clock drift of the feed PHYs
   ``+pps_us=``                time of the PPS pulse after time zero
   ``+no_fatal``               ends a failing run normally, for coverage data
   ``+time_shift_ns=``         a false timestamp origin, for the self-test
   ``+latency_limit_ns=``,     lower limits, for the self-test
   ``+lag_limit_ns=``
   ``+no_clear_fill``          skipped words of the clear left unwritten, for the
                               self-test
   ==========================  =====================================================

7.7 Runs
--------

The targets of ``tb/r1/Makefile`` are listed below. The top-level Makefile
calls them as ``r1-smoke``, ``r1-long`` (with ``drift``, ``selftest``
and ``planted``), ``r1-coverage`` (after the hand-off coverage run),
``r1-icarus`` and ``r1-netlist`` (after ``synth-r1``), and ``release`` runs
all five. Every target ends with the summed line ``N passed, M failed`` and
fails on any failure, on a missing summary line, on a non-zero exit, on a
time-out and on an ``ERROR`` line from the RTL.

.. table:: Targets of the release-one testbench

   ============  ==============================================================
   Target        Run
   ============  ==============================================================
   smoke         thirteen feed cases, among them both load cases,
                 ``deep_five_caches`` and ``first_copy_arrival``, and seven host
                 cases (section 7.8)
   long          every case of ``tests/cases/feed``, ``tests/cases/book`` and
                 ``tests/cases/r1`` and the ``load_*`` cases of
                 ``tests/cases/rate``, the eleven-engine case on an image with
                 eleven engines
   drift         the ten-engine cases with feed A 100 ppm slow and B 100 ppm
                 fast
   coverage      the long case list on a model with line coverage, merged
                 with the hand-off testbench's data, 90 % required over
                 ``rtl/``
   icarus        the configuration and the first 20 us of ``basic_mixed``
                 under Icarus, no unknown control output after the resets
   netlist       the feed cases of the smoke list on the netlist of ``make
                 synth-r1``, without the slot probe, because the slots are in
                 LUT RAM there
   selftest      broken inputs, each of which must end its run with a failure
   planted       a copy of the RTL that removes a level at one order, which
                 the slot probe must catch
   host-cases    the cases of section 7.8 written again and compared with the
                 committed files
   host-planted  each host scenario on a copy of the RTL with one planted
                 fault, which it must catch
   ============  ==============================================================

7.8 Host Scenarios
------------------

A case whose name starts with ``host_`` also runs the host scenario of that
name (``r1_host_tests.svh``) as a further process beside its feed and host
lines. The scenario acts as the board controller through ``host_write`` and
``host_read`` and counts its checks in the bench's tally, while the bench
compares every published frame and settled book with the model as in
section 7.4. The cases are in ``tests/cases/r1`` and are written by
``tb/r1/r1_host_cases.py``, which drives the gateway, frame encoder and
model of ``tools/gen_cases``. ``make -C tb/r1 host-cases`` writes them again
and fails if a committed file differs.

The scenarios are listed below.

.. table:: Host scenarios

   ===============  =============================================================
   Case             Host actions and checks
   ===============  =============================================================
   host_config      ID and SCRATCH, every register of the configuration read
                    back in bursts, GAP_TIMEOUT clamped at 620, an MDIO write
                    and read of register 4 on each PHY with ``mdio_done``, the
                    book and receive counters read against the frames fed,
                    cleared and read again after more traffic, an IGMPv2
                    report for each feed group sent on ports A and B and
                    compared byte for byte at the PHY pins, TX_FRAMES and
                    TX_BYTES of both ports
   host_capture     capture of instrument 101 switched on at 30 us and moved to
                    102 at 75 us in mid-traffic, the ring read at 100 us while
                    traffic runs and again after capture is off, every entry
                    compared with the copy fed on its feed, arrival time
                    included, and every copy that had to be captured found
   host_pps         the timestamp locked to a PPS 100 ppm fast and then 100 ppm
                    slow, then a phase step of 1 ms and a rate change of +1 %
                    seen at the PPS edges and in every published time
   host_resets      receive resets of A and B in mid-frame from the case, of
                    C from the host, each with a frame that starts at the first
                    receive clock edge after it, a tx reset while port C sends
                    and a write cut by chip select, each reset alone, counters
                    of all ports against the PHY models' bounds
   host_lock_loss   loss of lock with the PLL's clocks stopped for 3 us in
                    mid-traffic, frames on both feeds during the stop, register
                    reads during the stop and 2 ns after the book reset ends,
                    counters restarted
   host_book_reset  RESET bit 4 from the case while port C publishes, a read
                    2 ns after the book reset ends and a write after it,
                    SCRATCH at its reset value, only the book reset seen
   host_recovery    recovery of two instruments from one snapshot loaded in one
                    burst per instrument, one handle reused before and one
                    after its snapshot add, RECOVERY_STATUS, a second begin
                    refused, snapshot adds for a live engine dropped and counted
   host_groups      each feed moved to a new group and port in mid-traffic
                    while frames with wrong quantities still reach its old
                    address, two subscriptions changed, records counted only
                    from frames to the feed's current address
   host_accept      acceptance off while sequence 9 passes on both feeds and on
                    again before 10 and 11, then off while session 2 sends
                    messages 1 to 4 and on again before 5 and 6, with SESSION,
                    EXPECTED, GAPS_LOST and ENGINE_STATUS read before, while
                    off and after each resume and compared with values worked
                    out from the acceptance rules rather than from the model
   host_rx_error    two adds at ``E`` on A with RX_ER on the fourth preamble
                    byte, then two more with RX_ER on the first byte of the
                    second add, each sent whole on B 3 us later, with
                    RECORDS_A to GAPS_LOST and the receive counters of ports
                    A and B read before and after each pair: RECORDS_A up by
                    0 and then 1, RECORDS_B by 2 each time, DUPLICATES by 0
                    and then 1, RX_ERRORS of port A by 1 each time, and B's
                    arrival time published for every copy that A lost
   ===============  =============================================================

7.8.1 Timestamp Discipline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The PPS period is shortened from one second to 100 us of the reference, so
that an error of 100 ppm moves each edge by 10 ns. The host reads PPS_TIME at
each edge and clears ``pps_seen``. It measures four intervals, sets RATE to
cancel the measured error, and adds a phase step that puts PPS_TIME on a
multiple of 100 us. The next three edges must then lie within 24 ns of it
(8 ns capture resolution, the synchronizer and the residual rate), and RATE
must lie within 30 ppm of the reference error. Every RATE write and phase
step is passed to the bench with its request edge (``r1_time_step``), and the
bench converts a timestamp to pin time on the line in force when it was
taken, so the windows of section 7.3 apply to every frame throughout.

7.8.2 Capture Entries
~~~~~~~~~~~~~~~~~~~~~

The scenario checks the entry layout of interface section 2.3, eight words
an entry, as listed below, and reads the ring by address from 0 to
CAPTURE_HEAD.

.. table:: Capture entry as checked

   ====  ==============================================================
   Word  Content
   ====  ==============================================================
   0     type in bits 31:30 (0 add to 3 delete), side 29, feed 28,
         handle 23:0
   1, 2  arrival time, high and low word
   3, 4  feed sequence number, high and low word
   5     instrument sequence number
   6     price
   7     quantity in bits 23:0
   ====  ==============================================================

Each copy released on either feed is one entry. A copy whose last byte lies
within 600 ns of a BOOK_CONTROL request edge may or may not be captured, and
its arrival time must lie in the window of section 7.3. An entry holds
neither the instrument nor the message's ``order_ref`` (specification section
2.3), so neither is checked.

7.8.3 Resets
~~~~~~~~~~~~

Every reset is checked alone. The scenario records which domain resets rose
and requires exactly the one it caused. The frame after a receive reset is
queued 1 ps after the domain's reset falls, so that its first preamble nibble
is taken at the next receive clock edge (``+first_frame_delay_ns=`` queues it
later, for measurement). It goes to no feed address. On A it carries a bad
FCS and on B an RX_ER byte, so that RX_FCS_ERRORS and RX_ERRORS show whether
it was taken. The PLL model neither loses lock nor
stops, so its outputs are forced low for the loss of lock. The SRAM models'
clock checks and the PHY models' transmit timing checks are paused over the
stop, and the reset block's outputs are checked, since the registered copies
of the book and sram resets wait for their clocks.

The bench counts a port C frame that a tx reset cut as sent, because
FRAMES_PUBLISHED counts it, and restarts the IPv4 identification and frame
count after it. A timestamp taken before the tx reset is converted on the
previous time base, and one taken while the tx domain is in reset is not
held to the offset windows. FRAMES_PUBLISHED and the slot probes restart at
a book reset. Snapshot adds of one instrument at one case time go out in one
burst of up to 63 words.

7.8.4 Results
~~~~~~~~~~~~~

The results below were taken with the RTL of 419b1b3. The five smoke cases
ran in ``make r1-smoke``, with two build jobs and two cases side by side,
which took 240.6 s with a 73 s build and gave 286,232 passed, 0 failed over
its 16 cases. The other three ran alone, one after another, with
``Vr1_tb +case=tests/cases/r1/<case>.case``. The machine was shared (load
about 15), so the wall times are a guide only.

.. table:: Host scenario results

   ===============  ======  ======  =========  =====  ==========================
   Case             Passed  Failed  Simulated  Wall   Outcome
   ===============  ======  ======  =========  =====  ==========================
   host_config      1620    0       260 us     33 s   passes
   host_capture     2223    0       300 us     35 s   passes, 73 entries
   host_pps         5679    0       1,845 us   197 s  passes
   host_resets      3567    0       224 us     27 s   passes
   host_lock_loss   49920   0       126 us     16 s   passes
   host_book_reset  49749   0       124 us     15 s   passes
   host_recovery    34597   0       187 us     24 s   passes
   host_groups      1932    0       199 us     24 s   passes
   ===============  ======  ======  =========  =====  ==========================

The PPS scenario locked to within 0.03 ppm both ways (RATE -3,435,630 and
3,437,005), its last edges fell 2 and 5 ns from the second, and the two
intervals after the step spanned 1,201,943 ns, 2.8 ns from the written step
and rates. Every arrival time checked lay 83 to 101 ns after its message's
last byte, and every publish time 210 to 950 ns before the frame's first
byte.

``host_resets`` failed on ports A and B before cf2aa03, with 3,565 passed
and 2 failed. The frame queued after a receive reset follows the frame that
the reset cut with no idle byte between them, so RX_DV stays high across the
end of the reset. The receiver left reset in its skip state and waited for
RX_DV to fall, so it dropped the new frame with the cut one (RX_FCS_ERRORS
and RX_ERRORS read 0, expected 1). It also left reset while the input cells
and their output register still held three samples taken in reset. The
receiver now leaves reset three receive edges after ``rst_rx``, on the first
sample taken after the reset, and follows the rule of interface section 5.
Port C has the same receiver. Its scenario frame follows an idle wire and
was received before and after the change.

The rule is also checked in the MAC unit testbench (``make -C tb/unit/mac
sim``). There ``tb_mac_port`` drives a frame up to the last edge of a
receive reset and follows it at the next edge either with a whole preamble
or with three preamble bytes and an SFD. The outcomes on three versions of
the RTL are listed below.

.. table:: Frames across the end of a receive reset in ``tb_mac_port``

   ============================  =======================  ======================
   RTL                           Whole preamble           Three preamble bytes
   ============================  =======================  ======================
   before the fix (f44202c)      frame dropped,           skipped
                                 RX_FRAMES 0
   fix (cf2aa03)                 frame received           skipped
   SFD taken after any preamble  frame received           96-byte frame taken,
   (copy of cf2aa03)                                      RX_FCS_ERRORS 1
   ============================  =======================  ======================

At 0ff381a ``make -C tb/unit/mac all`` passes its lint, all five MAC unit
testbenches and their negative runs in 651 s.

Each scenario was seen to fail on a copy of the RTL with one planted fault
(``make -C tb/r1 host-planted``), as listed below.

.. table:: Planted faults

   ===============  ======================================  ===================================
   Case             Fault                                   First failing check
   ===============  ======================================  ===================================
   host_config      GAP_TIMEOUT clamped at 700              GAP_TIMEOUT after writing 1000
                                                            reads 700
   host_capture     side and feed bits swapped in an entry  capture entry 1 matched to the
                                                            other feed's copy
   host_pps         RATE never reaches the counter          third edge after the lock 32 ns
                                                            from the second
   host_resets      RESET bit 2 also resets rx B            rx C reset with rx B reset too
   host_lock_loss   register port reset only by the copy    ID reads 0 while the clocks are
                                                            stopped
   host_book_reset  SCRATCH reset to 1                      SCRATCH after the book reset
   host_recovery    begin accepted while busy               RECOVERY_STATUS 00040003 after a
                                                            begin while busy
   host_groups      FEED_A_GROUP write ignored              book status in the bench, then
                                                            RECORDS_A/B 0 of 116
   ===============  ======================================  ===================================

The configuration registers of the book path read back from a copy of the
value written, not from the register that acts on it, so a read-back check
alone would not have caught the last fault. A scenario prints its own
failures once the bench has printed its first twelve.

7.8.5 Not Covered
~~~~~~~~~~~~~~~~~

The host scenarios do not cover a wrap of the capture ring, a generation
wrap (eight begins at least a sweep apart), a QSPI burst across the end of a
book reset (run by the register port unit testbench only), a PPS period of one second, RATE or the time
base after a book reset (RATE restarts at zero), eleven engines, or the
netlist image. A scenario's own transfers can delay the case's host lines, because
the QSPI master is shared, so each scenario keeps its accesses clear of the
case's host lines. The capture word layout, the register SNAPSHOT_DROPS
(0x0888) and the count of a frame cut by a tx reset in FRAMES_PUBLISHED
are checked against interface section 2.3.


7.9 Results
-----------

The runs of the release-one testbench are listed below. Most passes are
the SRAM model's checks of every access at its pins, and the bench's own
checks of frames, books and counters come to a few hundred per case. Wall
times include the Verilator builds and were taken on the shared build
machine at a load of 15 to 45.

.. table:: Release-one runs

   ============  =========  ======  =========  =======  ===================================
   Run           Passed     Failed  Wall time  Commit   Outcome
   ============  =========  ======  =========  =======  ===================================
   smoke         306,677    0       399 s      0a2d71e  passes, in the CI run
   long          6,050,138  0       71 min     4b0b70d  every case passes, the ``*_e11``
                                    with the            cases on the eleven-engine image
                                    four runs
                                    below
   drift         6,027,022  0                  4b0b70d  the same
   selftest      13         0                  4b0b70d  every broken input caught
   planted       1          0                  4b0b70d  caught with 233 failed checks
   host-planted  8          0                  4b0b70d  every scenario caught its fault
   coverage      6,027,049  0       25 min     5fe59cc  93.6 % alone, 96.6 % merged
   netlist       163,779    0       40 min     5fe59cc  the feed cases of the smoke list
   full clear    5,245,674  0       10.0 min   15d66a9  ``basic_mixed`` with ``+full_clear``
                                                        passes, the same as shortened
   icarus        709        0       63 s       4b0b70d  passes, 17 good frames on port C
   ============  =========  ======  =========  =======  ===================================

The long, drift, coverage and Icarus runs were made after the area work of
the engine, page cache, handle manager and book path units. The carry-chain
compare of the engine and the second round of the page cache (d014cb2) were
run through the smoke, book-path, unit and Icarus runs only.

At 6e133ae the long run failed the two eleven-engine cases added for review
findings 24 and D3, which the case lists then put on the ten-engine image.
They now run on the eleven-engine image (4a67a6d), and, because each loses a copy
by design, the counter checks of a clean load skip them and only their lag
is judged (2b72c13). Run alone there they pass with worst lags of 35.97 us
(``load_fcs_wait_e11``) and 33.83 us (``load_hold_skew_e11``), and
``engines11`` with 27.20 us.

The measurement cases give the figures below at the pins. Each feed
carried its load in twelve back-to-back frames of 91 messages at 7.396
million messages a second. In both load cases RECORDS_A and RECORDS_B equal
the copies sent, DUPLICATES equals one feed's copies, no CRC error was
counted and GAPS_LOST reads zero, so every message was applied.

.. table:: Latency and lag at the pins (6e133ae)

   ==================  ======================  ============  =======
   Case                Messages                Figure        Limit
   ==================  ======================  ============  =======
   latency_isolated    48 adds                 646 to 661    1 us
                                               ns
   latency_isolated    24 modifies             649 to 683    1 us
                                               ns
   latency_isolated    12 executes             648 to 660    1 us
                                               ns
   latency_isolated    12 deletes              647 to 660    1 us
                                               ns
   load_ten            1,292, ten instruments  24.77 us      40 us
   load_one            1,112, one instrument   10.84 us      40 us
   ==================  ======================  ============  =======

The book path testbench gave 622 to 654 ns for the same isolated messages
and 25.18 us for ``load_ten`` at fba8ac0, with the MAC delays of section 4.1
of the Book Path Testbench added. Over every case of the long run,
``arrival_time`` followed the message's last byte by 83.0 to 100.7 ns, and
the first byte on port C followed ``publish_time`` by 214 to 386 ns, except
frames published right after a book reset, up to 982 ns after it. With the
drift swapped the latency is 646 to 684 ns and the lag 24.78 and 10.84 us.

Line coverage of ``rtl/`` from the long case list is listed below, alone
and merged with the hand-off testbench's smoke run (14,409 passed).

.. table:: Line coverage (4a67a6d)

   ====================  ==============  ===============================================
   Data                  Total           Lowest files
   ====================  ==============  ===============================================
   release one alone     93.5 %, 3,779   secded 21.1 %, sram_test 55.9 %,
                         of 4,042 lines  sram_core 83.7 %, mac_port 83.8 %,
                                         mac_tx 88.8 %, mac_rx 92.6 %
   merged with hand-off  96.6 %, 3,904   secded 21.1 %, timestamp 93.2 %,
                         of 4,042 lines  mac_rx 93.7 %, mac_tx 95.6 %
   ====================  ==============  ===============================================

Why ``secded`` stays at 21.1 % in both runs was not traced.

7.10 Failures
-------------

``book_reset`` and ``engines11``, the two failures of the long run at
023af26, pass from 6ca4b32 on, and ``clear_deep_reads``, which fails at the
pins at f44202c, passes at f780542. The single-case runs are listed below.
Each ran ``Vr1_tb +case=tests/cases/feed/NAME.case`` built by ``make -C
tb/r1``, the eleven-engine image for ``engines11``, and the first two gave
the same figures at 6ca4b32 and at f780542.

.. table:: Single-case runs at the pins

   ================  ==================  =======  ==================  =======
   Case              Before              Commit   After               Commit
   ================  ==================  =======  ==================  =======
   book_reset        5,282,658 passed,   f44202c  5,282,682 passed,   f780542
                     24 failed                    0 failed
   engines11         3,421 passed,       f44202c  3,422 passed,       f780542
                     1 failed                     0 failed
   clear_deep_reads  125,421 passed,     f44202c  129,928 passed,     f780542
                     4 failed                     0 failed
   ================  ==================  =======  ==================  =======

In ``book_reset`` the frames that arrive from 29.0 to 35.7 us fall inside the
order-table clear that follows the reset at 26.3 us. The design dropped them
only in the handle manager, after its arbiter had adopted session 1, so
every stale book published session 1 when the clear ended, where the model
still showed session 0. The arbiter is now held flushed for the clear
(specification section 5.4).

In ``engines11`` published frame 6 at 2.062 us showed engine 6 live with
session 0. A status event sets the status and clears the book of every
engine at once but writes their session and sequence numbers one engine a
cycle, and the copy was granted in between. No copy now starts while an
event rewrites the view (specification section 10.5), and the handle manager
testbench case ``tc_handle_copy_around_session_change`` fails five times on a
copy of the RTL without that hold.

In ``clear_deep_reads`` engine 5 turned stale during its replay at 347.1 us.
A deselect cycle in the page-store controller had moved a read pair of the
engine's page cache across the lanes, so the spill manager took the count
word as the quantity and the cache refused the level. The book path now puts
the spill manager's words back on the lanes of their requests
(specification section 7.4). A temporary check of the lane of every spill
word saw the one swapped pair 96 ns before the fault.

The long, drift, coverage, netlist and four-state runs were repeated at
6e133ae and later commits, with the results of section 7.9.

``r1-icarus`` stopped in ``iverilog`` with 25 elaboration errors at
419b1b3, all in ``page_cache.v``, which used ``do_merge`` and ``table_close``
before their declarations. The declarations now come first (32045db), and
the run passes with 709 checks, 17 good frames on port C and no unknown
control output after the resets, in 63 s with the build (430ff0d). With
``+watch_from_start`` the same model reports unknown control outputs before
the resets and fails with 5 failed checks, as it must (seen on a copy with
the declarations moved, at 419b1b3).

7.11 Fault Detection
--------------------

Each check of the bench was seen to fail on a bad input, as listed below
(``make -C tb/r1 selftest planted``, 15d66a9).

.. table:: Release-one checks seen to fail

   ================================  =============================================
   Bad input                         First failing check
   ================================  =============================================
   case without its expected file    cannot open ``no_expect.expect``
   unknown case line                 case line 3 not parsed
   expected line cut short           expected line 5 not parsed
   eleven-engine case, ten engines   case needs 11 engines
   model slot one lot higher         engine 0 slots after a message differ
   final status changed              ENGINE_STATUS of engine 0 reads 2, model 3
   engine 0 never live in the model  engine 0 status changed to 0
   watchdog at 60 us                 watchdog: run still going after 60 us
   timestamp origin 300 ns late      arrival_time of feed_seq 10 is the last
                                     byte of no copy (seen alone at 79c5027)
   CRC-error case named as a load    CRC errors 20/20 on a clean load
   load named as a latency case      latency of add at feed_seq 1 is 10,811 ns
   lag limit of 5 us                 lag under load 10.811 us
   skipped clear words unwritten     4 order-table reads of words never written
   level removed at one order        slots after a message differ, 233 failed
   (RTL copy)
   ================================  =============================================

The FCS check of port C frames and the drain time-out were not made to fail.

Planted fault F08 of ``tests/faults.tsv``, which grants every waiting cache
of the spill and refill manager at once, fails ``deep_five_caches`` with 5
failed checks, the first ``engine 0 status changed to 2`` at 189.7 µs, and
no other case of the smoke run (305,052 passed, 5 failed, 6611b98, with
``tools/plant_faults.py run --id F08`` on a copy of the table whose row
names ``r1-smoke``). It is the only case in which two page caches ask in
one cycle (``doc/model_and_cases.rst`` section 6.2).

7.12 Not Checked
----------------

The status probe only orders the statuses an engine takes, so a status
that the model shows but the design skips is not seen. The netlist run has
no slot probe. Only ``host_resets`` uses ``RESET A`` and ``RESET B``. The model has no page-store
errors, so no case expects the outcome of ``+parity``. Six parity errors
injected at 120 us into ladder words of engine 1 in ``deep_book`` turned the
engine stale when they were read at 184.1 us, which the status probe and the
frames reported as 5 failures (0d7f73d). Injected at 60 us the same words
were written again before any read. Verilator cuts very long plusargs, so a
run takes a few such pairs, and a cut list stops the run as not parsed. Outside the host
scenarios of section 7.8 the published times assume RATE zero. The memory
test, loopback and host frames are left to the hand-off testbench.
