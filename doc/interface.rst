=======================================
Order-Book Card Interface
=======================================

1. Pins
=======

The top level is ``ob_top``. Every port has its pin, bank and I/O standard in
the generated constraint file (section 2 of the pin and clock plan). The ports
are listed below by interface. Widths are in bits.

.. table:: Top-level ports

   ======================  =====  ===  ==========  ====  ==========================
   Port                    Width  Dir  Standard    Bank  Function
   ======================  =====  ===  ==========  ====  ==========================
   clk_ref                 1      in   LVCMOS33    1     25 MHz reference, PLL input
   rst_n                   1      in   LVCMOS33    1     board reset, low active
   pps                     1      in   LVCMOS33    1     pulse per second, rising
   irq_n                   1      out  LVCMOS33    1     interrupt, low active
   led                     4      out  LVCMOS33    1     status LEDs, high on
   qspi_sck                1      in   LVCMOS33    1     QSPI clock, PCLK pin
   qspi_cs_n               1      in   LVCMOS33    1     QSPI chip select
   qspi_io                 4      io   LVCMOS33    1     QSPI data
   rgmii_a_rxc             1      in   LVCMOS25    3     port A receive clock, PCLK
   rgmii_a_rx_ctl          1      in   LVCMOS25    3     port A RX_DV / RX_ER
   rgmii_a_rxd             4      in   LVCMOS25    3     port A receive data
   rgmii_a_txc             1      out  LVCMOS25    3     port A transmit clock
   rgmii_a_tx_ctl          1      out  LVCMOS25    3     port A TX_EN / TX_ER
   rgmii_a_txd             4      out  LVCMOS25    3     port A transmit data
   rgmii_b_*               12     --   LVCMOS25    3     port B, as port A
   rgmii_c_*               12     --   LVCMOS25    2     port C, as port A
   mdc                     1      out  LVCMOS25    2     MDIO clock, 2.45 MHz
   mdio                    1      io   LVCMOS25    2     MDIO data, pulled up
   phy_rst_n               3      out  LVCMOS25    2     PHY resets A, B, C
   phy_int_n               3      in   LVCMOS25    2     PHY interrupts A, B, C
   sram_o_clk              1      out  LVCMOS18    6, 7  order-table SRAM clock
   sram_o_fb_out           1      out  LVCMOS18    6, 7  clock copy to feedback trace
   sram_o_fb_in            1      in   LVCMOS18    6, 7  returned clock, PCLK pin
   sram_o_a                20     out  LVCMOS18    6, 7  address
   sram_o_dq               72     io   LVCMOS18    6, 7  data and check bits
   sram_o_ce_n             1      out  LVCMOS18    6, 7  chip enable
   sram_o_we_n             1      out  LVCMOS18    6, 7  write enable
   sram_o_adv_ld_n         1      out  LVCMOS18    6, 7  advance / load
   sram_p_clk              1      out  LVCMOS18    7     page-store SRAM clock
   sram_p_fb_out           1      out  LVCMOS18    7     clock copy to feedback trace
   sram_p_fb_in            1      in   LVCMOS18    7     returned clock, PCLK pin
   sram_p_a                21     out  LVCMOS18    0, 7  address, A20 in bank 7
   sram_p_dq               36     io   LVCMOS18    0     data and parity
   sram_p_ce_n             1      out  LVCMOS18    7     chip enable
   sram_p_we_n             1      out  LVCMOS18    7     write enable
   sram_p_adv_ld_n         1      out  LVCMOS18    7     advance / load
   ======================  =====  ===  ==========  ====  ==========================

Both SRAMs are pipelined synchronous parts without bus latency. A read issued
at clock edge *n* returns data at edge *n + 2*, and the data of a write issued
at edge *n* is driven at edge *n + 2*, so reads and writes follow each other
with no idle cycle. The controllers still leave one deselect cycle wherever
the data bus turns, between a write and a following read and between a read
and a following write, because the card's output drivers switch from an I/O
register on the sram clock and would otherwise overlap the SRAM's turn-on by
up to 2.9 ns or its turn-off by up to 0.8 ns (I/O timing budget, SRAM
section). The byte-write,
output-enable, clock-enable, sleep and mode pins are strapped on the board.

The board must loop each ``sram_x_fb_out`` back to its ``sram_x_fb_in``.
``fb_out`` is held low while the sram domain is in reset and starts on the
second sram edge after the reset ends, and the read-data ring counts the
returned edges from there. The sram side reads the ring RETURN_LAG (four)
slots behind, which leaves about 15 ns for the loop from an sram edge
through ``fb_out``, the trace and ``fb_in`` to the ring, the card's own
cells included. A free-running clock on ``fb_in``, or a loop that gains or
loses an edge, makes every read return the word of another slot, with no
error reported, until the next book reset.

2. Register Port
================

2.1 QSPI Protocol
-----------------

The board controller is the master. It uses clock mode 0 at up to 50 MHz,
with four data lines from the first clock, and both sides sample ``qspi_io``
on the rising edge of ``qspi_sck``. The card launches each read nibble on the
rising edge one clock ahead of the edge at which the master samples it, from
a register in the I/O cell. The first data nibble therefore leaves on the
rising edge of the last dummy clock. The read data is valid at the master for
a full clock less the card's delays (I/O timing budget, section 6). A
transfer is one chip-select cycle.

.. table:: QSPI transfer

   =========  ======  ==============================================
   Phase      Clocks  Content
   =========  ======  ==============================================
   command    2       0x38 write, 0xEB read, other values ignore the
                      rest of the transfer
   address    4       16-bit register word address, high nibble first
   dummy      10      read only, lines driven by the card from the
                      rising edge of the second clock, not driven by
                      either side before it
   data       8 each  32-bit words, high nibble first
   =========  ======  ==============================================

A transfer can carry any number of words. The address of each further word is
one more than the last, except in the FIFO window (addresses 0x0400 to
0x04FF), where every word of a transfer goes to the address of the first. A
write takes effect when its last nibble has been sampled, and chip select may
rise at the minimum hold time after that edge. A read word is requested from
the book domain at the last address clock for the first word, and for each
further word at the clock that launches the first nibble of the word before
it. Its acknowledge must reach the register port within 8.5 QSPI clocks of
the request for the first word and 6.5 clocks for each further word (130 ns
at 50 MHz), because the acknowledge passes a falling-edge and a rising-edge
flop before the edge that launches the word. Chip select high clears only
the bit counter and command state, and the next transfer can start at once.

A read fetches two words beyond the last word the master clocks out, because
each word is requested as the one before it starts to shift out. No register
therefore changes state when it is read, and the capture ring is read by
address. The one exception is the timestamp sample that a read of TIME_LO
takes for TIME_HI (section 2.2), which a burst ending at 0x02FE or 0x02FF
also takes when it fetches TIME_LO ahead.

Every access crosses to the book domain through one request and acknowledge
handshake. The QSPI side of the handshake enters reset with the book domain
and leaves it on the second QSPI clock after the book domain does, because the
QSPI clock does not run between transfers. A transfer is refused from the
first clock after its command phase at which the QSPI side is in reset, and
from there to its end its writes are discarded and its reads return
0xFFFFFFFF, even once the book reset has ended. A transfer whose first clock
comes after the end of a book reset is therefore served whole, a burst across
the end of a book reset is refused whole, and a burst across its start keeps
only the words before it. Every refusal sets IRQ_STATUS bit 7, which the next
served access carries to the book domain and which that access already reads.
A request that the book domain has not taken when its reset starts, at most
one word sampled in the last 100 ns, is lost with the registers it would have
changed and raises no refusal.

Inside the book domain a register access in the first cycle after the reset
ends is served normally. A write to RESET bit 4 ends the transfer, and the
host waits 1 µs before the next one.

2.2 Register Map
----------------

Every register is 32 bits wide. Reserved bits read as zero and ignore writes.
Addresses not listed read as zero. The access types are RO (read only), RW,
W1C (write one to clear) and WO (write only, reads zero).

.. table:: Global registers

   =======  ==============  ======  =========================================
   Address  Name            Access  Content
   =======  ==============  ======  =========================================
   0x0000   ID              RO      0x4F420001
   0x0001   SCRATCH         RW      any value, reset 0
   0x0002   CONTROL         RW      see below, reset 0
   0x0003   STATUS          RO      see below
   0x0004   IRQ_STATUS      W1C     see below, reset 0
   0x0005   IRQ_MASK        RW      same bits as IRQ_STATUS, reset 0
   0x0006   RESET           WO      see below
   0x0010   MDIO_CMD        WO      starts an MDIO frame
   0x0011   MDIO_DATA       RO      bit 16 valid, bits 15:0 last read data
   =======  ==============  ======  =========================================

.. table:: CONTROL bits

   ======  =============  ==================================================
   Bits    Name           Meaning
   ======  =============  ==================================================
   2:0     loopback       per port C, B, A (bit 0 A): receive frames are
                          transmitted again on the same port
   6:4     phy_reset      per port: 1 drives that PHY's reset pin low
   11:8    led_force      per LED: 1 lights it whatever its own function
   ======  =============  ==================================================

.. table:: STATUS bits

   ======  ==============  =================================================
   Bits    Name            Meaning
   ======  ==============  =================================================
   0       pll_lock        PLL locked
   3:1     rx_clock        per port (bit 1 A): receive clock running
   4       mdio_busy       MDIO frame in progress
   7:5     phy_int         per port: PHY interrupt pin low
   8       pps_seen        a PPS edge was captured, cleared with IRQ_STATUS bit 5
   ======  ==============  =================================================

.. table:: IRQ_STATUS bits

   ======  ==============  =================================================
   Bits    Name            Set when
   ======  ==============  =================================================
   0       ecc_single      order table corrected a single-bit error
   1       ecc_double      order table detected a double-bit error
   2       parity          page store detected a parity error
   3       test_done       a memory test of either bank finished
   4       mdio_done       an MDIO frame finished
   5       pps             a PPS edge was captured
   6       phy_int         a PHY interrupt pin went low
   7       refused         a QSPI transfer or its rest was refused because
                           the book domain was in reset (section 2.1)
   ======  ==============  =================================================

``irq_n`` is low while any bit of ``IRQ_STATUS & IRQ_MASK`` is set. A hardware
event and a host write of one to the same bit in the same book cycle leave the
bit set.

Writing one to a bit of RESET pulses one reset for 16 reference clock cycles:
bit 0, 1 and 2 the receive domain of port A, B and C, bit 3 the tx domain and
bit 4 the book and sram domains together (section 5). The write itself
completes before its reset starts.

MDIO_CMD holds the op code in bits 31:30 (01 write, 10 read), the PHY address
in bits 25:21, the register address in bits 20:16 and the write data in bits
15:0. A write to MDIO_CMD while ``mdio_busy`` is set is ignored. MDC runs at
the book clock divided by 34 (2.45 MHz) and MDIO is driven after the falling
edge of MDC and sampled at the rising edge.

.. table:: Port registers, port *p* at 0x0100 + 0x20 *p* (A 0, B 1, C 2)

   =======  ==============  ======  =========================================
   Offset   Name            Access  Content
   =======  ==============  ======  =========================================
   0x00     RX_FRAMES       RO      frames received with a good FCS
                                    and no RX_ER
   0x01     RX_FCS_ERRORS   RO      frames with a bad FCS
   0x02     RX_ERRORS       RO      frames with RX_ER while RX_DV is high
   0x03     RX_BYTES        RO      bytes of the frames of RX_FRAMES,
                                    FCS excluded
   0x04     RX_DROPPED      RO      frames cut or lost for lack of FIFO room
   0x05     TX_FRAMES       RO      frames sent, except those cut by a
                                    book reset (section 3)
   0x06     TX_BYTES        RO      bytes of those frames, FCS excluded,
                                    padding to 60 bytes included
   0x07     TX_UNDERRUNS    RO      frames ended because the transmit
                                    FIFO ran empty mid-frame, not those
                                    ended by an abort word or cut by a
                                    book reset
   0x08     TX_BUFFER       WO      next 32 bits of the host frame, first
                                    byte in bits 31:24
   0x09     TX_SEND         WO      bits 10:0 length in bytes, sends the
                                    host frame
   0x0A     TX_STATUS       RO      bit 0 host frame pending
   0x1F     COUNTER_CLEAR   WO      any write zeroes the port's counters
   =======  ==============  ======  =========================================

Counters are 32 bits, count in the book domain and wrap. A counter event in
the book cycle that applies COUNTER_CLEAR is counted after the clear, so the
counter reads one. The host frame buffer holds one frame of up to 1,514 bytes
without FCS, written from offset 0 by TX_BUFFER writes after the last
TX_SEND. A TX_SEND while a host frame is pending is ignored. The transmitter
appends the FCS. A host frame and a loopback frame are sent whole, one after
the other, in the order in which they became ready, and the host frame goes
first when both become ready in the same cycle.

.. table:: SRAM registers, order table at 0x0200, page store at 0x0220

   =======  ==============  ======  =========================================
   Offset   Name            Access  Content
   =======  ==============  ======  =========================================
   0x00     ADDR            RW      word address
   0x01     WDATA_LO        RW      data bits 31:0
   0x02     WDATA_HI        RW      data bits 63:32, order table only
   0x03     CMD             WO      1 write, 2 read, 3 start memory test
   0x04     RDATA_LO        RO      data bits 31:0 of the last read,
                                    corrected
   0x05     RDATA_HI        RO      data bits 63:32, order table only
   0x06     SRAM_STATUS     RO      see below
   0x07     SINGLE_ERRORS   RO      corrected errors (order table)
   0x08     DOUBLE_ERRORS   RO      double errors (order table) or parity
                                    errors (page store)
   0x09     TEST_FIRST      RW      first address of the memory test
   0x0A     TEST_LAST       RW      last address of the memory test
   0x0B     TEST_SEED       RW      pattern seed
   0x0C     TEST_FAIL_ADDR  RO      first failing address
   0x0D     TEST_FAILS      RO      failing words of the last test
   0x0E     RCHECK          RO      check bits (7:0) or parity bits (3:0) of
                                    the last read, as stored
   0x0F     WCHECK_FLIP     RW      XOR mask applied to the check or parity
                                    bits of host writes (CMD 1), not of
                                    the memory test's writes, reset 0
   =======  ==============  ======  =========================================

.. table:: SRAM_STATUS bits

   ======  ==============  =================================================
   Bits    Name            Meaning
   ======  ==============  =================================================
   0       busy            a host access or memory test is in progress
   1       single          the last read had a corrected error
   2       double          the last read had a double or parity error
   3       test_done       the last memory test finished
   4       test_fail       the last memory test found at least one fail
   5       rejected        a CMD arrived while busy and was ignored, sticky,
                           cleared by the next accepted CMD
   ======  ==============  =================================================

The memory test writes every word from TEST_FIRST to TEST_LAST with the
pattern below and then reads them back in the same order. A word that reads
back different after correction, or with a double or parity error, is a fail.
A corrected single error is counted in SINGLE_ERRORS and is not a fail.

.. table:: Memory test pattern at address *a* with seed *s*

   ===========  ========================================================
   Bank         Data
   ===========  ========================================================
   order table  bits 63:32 ``s ^ a``, bits 31:0 ``~(s ^ (a << 12))``
   page store   bits 31:0 ``s ^ a ^ (a << 11)``
   ===========  ========================================================

Check and parity bits are generated by the controller. The error counters
saturate at 0xFFFFFFFF and are cleared by a write of any value. A hardware
count and a host clear in the same cycle leave the counter at one.

.. table:: Timestamp registers

   =======  ==============  ======  =========================================
   Address  Name            Access  Content
   =======  ==============  ======  =========================================
   0x0300   TIME_LO         RO      counter bits 31:0, sampled at most
                                    100 ns before this read
   0x0301   TIME_HI         RO      counter bits 63:32 of the same sample
   0x0302   PPS_TIME_LO     RO      counter at the last PPS edge, bits 31:0
   0x0303   PPS_TIME_HI     RO      bits 63:32
   0x0304   TIME_SET_LO     RW      value to load, bits 31:0
   0x0305   TIME_SET_HI     RW      value to load, bits 63:32
   0x0306   TIME_CMD        WO      1 loads TIME_SET, 2 adds TIME_SET
   0x0307   RATE            RW      signed rate trim, 2^-32 ns per tx cycle
   =======  ==============  ======  =========================================

The counter advances 8 ns per tx cycle plus the trim accumulated in a 32-bit
fraction. A read of TIME_HI returns the high half of the sample taken by the
last read of TIME_LO.

2.3 Book Path Registers
-----------------------

The book path registers below belong to release one. Engine *e* runs from 0
to ``ENGINES - 1``.

.. table:: Book path registers

   ==================  =================  ======  ==================================
   Address             Name               Access  Content
   ==================  =================  ======  ==================================
   0x0400              SNAPSHOT           WO      snapshot add, three words each
                                                  (FIFO window)
   0x0401              CAPTURE_HEAD       RO      next word the capture ring writes
   0x1000 + w          CAPTURE            RO      word *w* of the capture ring,
                                                  w below 2,048
   0x0800              BOOK_CONTROL       RW      bit 0 accept feed records, bit 1
                                                  capture enable, bits 31:16
                                                  capture instrument, reset 0.
                                                  While bit 0 is clear, feed
                                                  data is dropped and SESSION
                                                  and EXPECTED are kept, so the
                                                  numbers dropped are lost as
                                                  a gap once it is set again
                                                  (specification section 4.2)
   0x0801              GAP_TIMEOUT        RW      book cycles, reset 583, values
                                                  above 620 read and act as 620
   0x0802, 0x0803      FEED_A_GROUP/PORT  RW      feed A IPv4 group, UDP port
   0x0804, 0x0805      FEED_B_GROUP/PORT  RW      feed B IPv4 group, UDP port
   0x0806, 0x0807      PUB_MAC_HI/LO      RW      published destination MAC, bits
                                                  47:32 in HI 15:0
   0x0808              PUB_GROUP          RW      published destination IPv4,
                                                  reset 0.0.0.0, no book frame
                                                  is sent while it holds 0.0.0.0
   0x0809              PUB_PORTS          RW      source port 31:16, destination
                                                  port 15:0
   0x080A              CARD_IP            RW      card IPv4 source address
   0x080B, 0x080C      CARD_MAC_HI/LO     RW      card source MAC
   0x0810              RECOVERY_CMD       WO      bits 31:30 01 begin with bits
                                                  10:0 the live engines to add,
                                                  10 end
   0x0811, 0x0812      RECOVERY_N_LO/HI   RW      snapshot feed sequence ``N``
   0x0813              RECOVERY_STATUS    RO      bit 0 recovery_busy, bit 1
                                                  sweep running, bits 26:16 set
   0x0814              SESSION            RO      current session
   0x0815, 0x0816      EXPECTED_LO/HI     RO      next expected feed sequence
   0x0820 + e          SUBSCRIBE          RW      bit 31 enable, bits 15:0
                                                  instrument, reset 0
   0x0840 + 2e + s     LADDER_BASE        RW      lowest tick of side *s* window
   0x0860 + e          ENGINE_STATUS      RO      bits 1:0 status, bit 2 gap noted
   0x08A0 + e          SNAPSHOT_SEQ       RW      instrument sequence number of
                                                  engine e at ``N``
   0x0880              RECORDS_A          RO      records released by feed A
   0x0881              RECORDS_B          RO      records released by feed B
   0x0882              CRC_ERRORS_A       RO      header or message CRC failures A
   0x0883              CRC_ERRORS_B       RO      header or message CRC failures B
   0x0884              DUPLICATES         RO      records dropped below expected
   0x0885              GAPS_FILLED        RO      gaps closed by the other feed,
                                                  each counted once when ``E``
                                                  reaches the lowest number held
                                                  when the arbiter saw the gap.
                                                  Each hole that ``E`` stops at
                                                  is a gap of its own. A gap
                                                  filled within a few cycles,
                                                  before it is seen, is not
                                                  counted
   0x0886              GAPS_LOST          RO      gaps declared lost, each once,
                                                  also after a partial fill. A gap
                                                  withdrawn by a bad FCS counts in
                                                  neither, unless ``E`` reaches
                                                  that number while the gap buffer
                                                  still holds an entry, when it
                                                  counts as filled
   0x0887              FRAMES_PUBLISHED   RO      frames the publisher wrote whole
                                                  into port C's transmit stream
   0x0888              SNAPSHOT_DROPS     RO      snapshot adds dropped
   ==================  =================  ======  ==================================

FEED_A_GROUP to CARD_MAC_LO, LADDER_BASE, SNAPSHOT_SEQ, FRAMES_PUBLISHED and
SNAPSHOT_DROPS read 0 after a reset of the book domain, until they are written
or counted again.

FRAMES_PUBLISHED counts a frame in the cycle in which the publisher writes
its last word into the transmit stream of port C. A frame that a reset of the
tx domain then cuts or discards is counted there and not in TX_FRAMES.

The arbiter takes no feed data until the order-table clear that follows a
book reset has ended (specification section 5.4). SESSION and EXPECTED
therefore read 0 until the first packet header after the clear, and
DUPLICATES, GAPS_FILLED and GAPS_LOST count nothing during the clear, while
RECORDS_A/B and CRC_ERRORS_A/B keep counting.

The host must set both LADDER_BASE words of an engine to the instrument's
reference price less 16,384 ticks, so that each side's window spans 16,384
ticks on either side of the reference price and intraday drift leaves the top
of the book inside it. A base is taken at the engine's next clear (a new
session, a recovery begin or a subscription change) and at a book reset.
Levels outside the window are held in the page cache's overflow store, 64 per
side, and the 65th makes the book stale (specification section 10.4.5, rule
14).

A snapshot add is three words written to SNAPSHOT: engine in bits 31:28,
side in bit 24 and handle in bits 23:0, then the price, then the quantity in
bits 23:0. Snapshot adds are applied only while their engine is recovering and
are otherwise dropped and counted in SNAPSHOT_DROPS, as is an add written
while the snapshot FIFO is full. Counters of this table wrap and are cleared
by a write of any value, with the same outcome as COUNTER_CLEAR when an event
meets the clear.


With capture enabled, every record that either feed's parser releases for
the capture instrument is written into the capture ring as one entry of
eight words, so both copies of a message are kept, and so are records that
the arbiter later drops. The ring holds 256 entries and wraps without a
flag. CAPTURE_HEAD is the word address of the entry written next, so the
newest entry starts eight words below it. The words of an entry are listed
below. The instrument is not stored, because it is the one in BOOK_CONTROL
when the entry was written.

.. table:: Capture entry, word *w* at CAPTURE address 8 *n* + *w*

   ====  =======  ==============================================================
   Word  Bits     Content
   ====  =======  ==============================================================
   0     31:30    message type, 0 add, 1 modify, 2 execute, 3 delete
   0     29       side, 0 bid, 1 ask
   0     28       feed, 0 A, 1 B
   0     27:24    zero
   0     23:0     order handle
   1     31:0     release time, bits 63:32 (book-domain timestamp, ns)
   2     31:0     release time, bits 31:0
   3     31:0     feed sequence number, bits 63:32
   4     31:0     feed sequence number, bits 31:0
   5     31:0     instrument sequence number
   6     31:0     price, zero for execute and delete
   7     23:0     quantity, bits 31:24 zero
   ====  =======  ==============================================================

3. Receive and Transmit Frames
==============================

Each port's MAC strips the preamble, SFD and FCS of a received frame, checks
the FCS and writes the frame into its receive FIFO. A frame starts at the SFD
when only preamble bytes have come since RX_DV rose, so a preamble shorter
than seven bytes, or none, is accepted. RX_DV without such an SFD, and false
carrier, are ignored and counted nowhere. Frames are received and counted
whatever their length, shorter than 64 bytes or longer than 1,518 included.
RX_ER on any byte while RX_DV is high, from the first preamble byte to the
last FCS byte, marks the frame as errored, so it is counted in RX_ERRORS and
not in RX_FRAMES or RX_BYTES. A byte with RX_ER ahead of the SFD is taken as
a preamble byte whatever its value, except in the tail of a frame that was in
progress when a receive reset ended (section 5). When the FIFO is full the
rest of the frame is cut and counted in RX_DROPPED.

The transmitter sends frames from its transmit FIFO with a 7-byte preamble,
the SFD, the FCS it computes and a 12-byte minimum inter-frame gap, padding
frames shorter than 60 bytes with zeros. A frame whose source runs dry or
whose end carries an abort ends with the complement of its correct FCS, so
that no receiver accepts it.

With loopback set, each received frame is written into the port's transmit
FIFO as it arrives and sent as soon as 16 bytes of it are there. A frame whose
FCS is bad is aborted at its end. The looped frame is otherwise identical to
the received one. The gap after a looped frame, whatever frame follows it,
shrinks to 8 bytes, the least a gigabit receiver must accept, while the
transmit FIFO holds 16 words or more. Each shortened gap wins back 4 bytes,
against the 0.15 bytes by which a receive clock 100 ppm fast gains on a
1,518-byte frame, so loopback holds indefinitely at plus or minus 100 ppm for
frames of 64 bytes or more at gaps of 12 bytes or more. The gap after a host
or publisher frame stays at 12 bytes.

A frame is in progress from the tx clock edge that launches its first preamble
byte to the edge that launches its last FCS byte. A book reset cuts the frame
in progress at the first tx edge after the reset block raises it, which is up
to 24 ns before ``rst_book`` rises. From that edge on no data byte is sent and
every FCS byte that has not yet left is sent complemented. A frame cut in its
data or padding therefore ends at once with the complement of the FCS of the
bytes sent. One cut in its preamble sends the rest of the preamble and the
complemented FCS of no data. One cut while its FCS is leaving keeps the FCS
bytes already sent, so its FCS is wrong in every case. A cut frame is counted
in none of TX_FRAMES, TX_BYTES and TX_UNDERRUNS. Frames still in the transmit
FIFO are discarded, no frame starts while the book domain is in reset, and the
counters start from zero when it ends.

4. Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is listed
below.

.. table:: Collisions

   ==========================================  ================================
   Requests                                    Outcome
   ==========================================  ================================
   host write and hardware update of a W1C     the bit stays set
   bit in one cycle
   COUNTER_CLEAR and a counter event in one    the counter reads one
   cycle
   host CMD to an SRAM while a test or access  ignored, ``rejected`` set
   is running
   host frame and loopback frame ready in the  host frame first, each frame
   same cycle                                  sent whole
   TX_SEND while a host frame is pending       ignored
   MDIO_CMD while an MDIO frame runs           ignored
   two feeds deliver one sequence number in    feed A taken, feed B's copy
   the same cycle                              dropped as below expected
   host write of a subscription entry and a    the message is filtered with the
   message of that instrument in one cycle     value before the write
   snapshot add and a live message on the      rules of the specification's
   same handle                                 handle-reuse table
   refill and an insert on the same side       the side takes no operation
                                               until its refill is written
   host write of a publisher register and the  the frame takes the value before
   start of a book frame in one cycle          the write, and no frame starts
                                               if PUB_GROUP was 0.0.0.0 before
                                               it
   publisher copy and an engine update         the engine holds its next
                                               operation until the copy has
                                               read both sides (10 cycles),
                                               later operations do not reach
                                               the levels still to be sent,
                                               and the copy starts only
                                               between messages
   QSPI transfer and the start or end of a     refused from the first clock
   book reset                                  after the command phase that
                                               meets it, IRQ_STATUS bit 7 set
                                               (section 2.1)
   frame on the wire and a book reset          cut and counted nowhere
                                               (section 3)
   ==========================================  ================================

5. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released on
its own clock by a two-flop synchronizer. In the book and sram domains every
unit resets from its own registered copy of that reset, which follows it by
two book cycles (four sram cycles), so every flop of the two domains leaves
reset on the same book edge and enters it within one book cycle of the
others. The units that face clocks from outside the PLL (the MAC ports'
book side, the register port, the MDIO master and the timestamp's book
side) also take the reset directly, so they enter reset at once even while
a loss of lock has stopped the book clock, and leave it with the copies.
Both sides of every
dual-clock FIFO and handshake are reset whenever either domain is, so that no
pointer is compared with a stale one. What each reset does alone is listed
below.

.. table:: Reset of one domain

   ===========  ================================  ============================
   Domain       Asserted by                       Effect
   ===========  ================================  ============================
   rx_a, rx_b,  RESET bits 0 to 2, the port's     the MAC receive side and
   rx_c         PHY reset, its receive clock      both sides of the receive
                stopping for 1 µs                 FIFO restart, a frame in
                                                  progress is lost, counters
                                                  keep their values
   tx           RESET bit 3, PLL loss of lock     all three transmitters and
                                                  both sides of the transmit
                                                  FIFOs and the timestamp
                                                  restart, a frame in progress
                                                  is cut, the timestamp is 0
   book, sram   RESET bit 4, ``rst_n``,           registers to reset values,
                PLL loss of lock                  SRAM queues emptied, FIFOs
                                                  emptied, a frame in progress
                                                  on any port cut (section 3),
                                                  QSPI transfers refused
                                                  (section 2.1)
   qspi         chip select high                  bit counter and command
                                                  state only
   ===========  ================================  ============================

``rst_n`` low resets every domain. After any reset ends, the first access in
the first cycle of that domain is served.

For a receive port that access is the RX_CTL and RXD sample taken at the
first rising RXC edge after ``rst_rx`` falls, and a frame whose preamble
begins at that edge or later is received and counted. A frame whose RX_DV was
high at the last RXC edge of the reset was already in progress. It is lost,
and the port takes no frame until RX_DV falls, with one exception. If the
samples from the first edge after the reset are seven preamble bytes followed
by the SFD, they start a new frame even though RX_DV never fell. The tail of
a frame in progress is therefore taken for a frame only if it carries that
pattern at the end of the reset. The rule is the same on all three ports.
