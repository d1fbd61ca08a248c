Tap aggregator interface
========================

Top-level ports
---------------

The pin of each port is given in ``constr/tap.lpf`` and checked against the
device database by ``scripts/pincheck.py``. Banks 0 and 1 run at 3.3 V and banks
2, 3, 6 and 7 at 2.5 V.

==================  =====  =====  ===========  ==========================================
Port                Dir    Bank   Standard     Use
==================  =====  =====  ===========  ==========================================
ref_clk             in     7      LVCMOS25     125 MHz board reference, PLL 0 input on
                                               ULC_GPLL0T_IN, power-up reset counters
ref_10m             in     7      LVCMOS25     facility 10 MHz, presence monitor only
synth_lock          in     6      LVCMOS25     reference synthesizer lock
tap_rxc[7:0]        in     (a)    LVCMOS25     tap RGMII receive clocks, on PCLKT7_0 to
                                               PCLKT3_1
tap_rxd[31:0]       in     (a)    LVCMOS25     tap RGMII receive data, port n at [4n+3:4n]
tap_rx_ctl[7:0]     in     (a)    LVCMOS25     tap RGMII receive control
mon_txc             out    2      LVCMOS25     monitor RGMII transmit clock
mon_txd[3:0]        out    2      LVCMOS25     monitor RGMII transmit data
mon_tx_ctl          out    2      LVCMOS25     monitor RGMII transmit control
mon_rxc             in     2      LVCMOS25     monitor PHY receive clock, on GR_PCLK2_0
mon_rxd[3:0]        in     2      LVCMOS25     monitor PHY receive data
mon_rx_ctl          in     2      LVCMOS25     monitor PHY receive control
cap_*               both   3      LVCMOS25     capture port, as the monitor port, receive
                                               clock on GR_PCLK3_0
sram_clk            out    1      LVCMOS33     ZBT SRAM clock
sram_ce_n           out    1      LVCMOS33     chip enable
sram_we_n           out    1      LVCMOS33     write enable
sram_adv_ld_n       out    1      LVCMOS33     advance or load, held low
sram_a[19:0]        out    1      LVCMOS33     word address
sram_dq[35:0]       inout  0, 1   LVCMOS33     data, [26:0] in bank 0 and [35:27] in bank 1
spi_sck             in     7      LVCMOS25     SPI clock from the management controller
spi_cs_n            in     7      LVCMOS25     SPI chip select
spi_mosi            in     7      LVCMOS25     SPI data in
spi_miso            out    7      LVCMOS25     SPI data out, driven while spi_cs_n is low
mdc                 out    7      LVCMOS25     MDIO clock
mdio                inout  7      LVCMOS25     MDIO data
phy_reset_n[1:0]    out    6      LVCMOS25     PHY resets, left and right, both low during
                                               the power-up reset
led[3:0]            out    6      LVCMOS25     [0] both PLLs locked, [1] flow table ready,
                                               [2] a link up, [3] a tap receive clock
                                               missing
==================  =====  =====  ===========  ==========================================

(a) Taps 0 and 1 are in bank 7, taps 2 and 3 in bank 6, taps 4 and 5 in bank 2
and taps 6 and 7 in bank 3, each port's RXC, RXD and RX_CTL together.

The PHYs add the RGMII clock delays internally in both directions (RGMII-ID).
RXD and RX_CTL are sampled on both edges of RXC without an added delay, and the
transmit clock leaves an ODDRX1F edge-aligned with TXD and TX_CTL.

The SRAM is a 1M x 36 pipelined ZBT part. A read returns data two cycles after
the address, and a write takes its data two cycles after the address. ADV/LD#
is held low (every cycle loads a new address), and the chip enable is low during
every access.

SPI protocol
------------

SPI is mode 0, most significant bit first, at up to 10 MHz. A transaction starts
with spi_cs_n falling and ends with it rising.

==========  ====================================================================
Byte        Content
==========  ====================================================================
0           command: 0x02 write, 0x03 read
1, 2        register address, big-endian
3..         write: data words of 4 bytes, big-endian
3           read: one turnaround byte, ignored
4..         read: data words of 4 bytes, big-endian, on spi_miso
==========  ====================================================================

A transaction with any other command byte is ignored until spi_cs_n rises.
Further words in the same transaction go to or come from consecutive addresses,
and the address wraps from 0xFFFF to 0x0000.
A read of a register is sampled at the rising SCK edge that ends the byte or word
before it.
A write takes effect when the last bit of its word is received. A transaction
cut short leaves a partly received word unwritten.

Register map
------------

Registers are 32 bits wide, and unused bits and unused addresses read as zero.
Only the power-up reset clears the register bus. DOMAIN_RESET, the configuration
registers from 0x010 to 0x02B and the state of a table or MDIO command are
triplicated. FLAGS, TABLE_INDEX, TABLE_DATA_LOW, TABLE_DATA_HIGH, the
TIMEBASE_LOAD value and the MDIO command fields are plain registers, because
each holds data of one host operation, like a descriptor in flight.

=============  ===================  ======  ===========  ================================================
Address        Name                 Access  Reset        Meaning
=============  ===================  ======  ===========  ================================================
0x000          ID                   RO      0x54410100   [31:16] 0x5441, [15:8] version 1, [0] golden image
0x001          STATUS               RO                   [0] flow table cleared and ready, [1] both PLLs locked,
                                                         [2] synth_lock, [3] 10 MHz present,
                                                         [13:4] clock present: taps 0-7, monitor and capture receive,
                                                         [15:14] link up: monitor, capture, which
                                                         keep their last value while that receive
                                                         clock is missing, except that the power-up
                                                         reset clears them
0x002          FLAGS                RW1C    0            [0] buffer flushed, [1] uncorrectable error seen,
                                                         [2] voter disagreement seen, [3] lookup lost to an SRAM reset
0x003          DOMAIN_RESET         RW      0            holds a domain in reset while set: [7:0] rx_clk[n],
                                                         [9:8] erx_clk, [10] tx_clk, [11] sram_clk, [12] core_clk
0x004          TIMEBASE             RO                   the core's copy of the timebase
0x005          TIMEBASE_LOAD        WO                   loads the timebase with the written value (test),
                                                         reads as zero
0x010          RELEASE_DELAY        RW      2373         merge release delay in 8 ns counts, 16 to 2^30 - 1,
                                                         with the default derived in the specification. A
                                                         value outside is clamped.
0x011          CELL_RESERVE         RW      456          [11:0] cells kept free for quarantined frames
0x012          QUEUE_RESERVE        RW      232          [11:0] monitor queue entries kept for quarantined
                                                         frames. 2,048 or more admits no mirrored or
                                                         truncated frame.
0x013          DEFAULT_ACTION       RW      2            [3:0] action for a miss, 0 acts as 3
0x014          ERROR_ACTION         RW      3            [3:0] action for an uncorrectable entry or a lost
                                                         lookup, 0 acts as 3
0x020-0x02B    TRUNC_LENGTH0..11    RW      128          [10:0] truncation length of actions 4 to 15, 64 to
                                                         1,536. A value outside is clamped.
0x030          TABLE_INDEX          RW      0            [18:0] entry index {bucket, entry}
0x031          TABLE_DATA_LOW       RW      0            entry data [31:0], the entry read after a read
0x032          TABLE_DATA_HIGH      RW      0            entry data [63:32], action in [31:28], as LOW
0x033          TABLE_COMMAND        WO/RO   0            write 1: write entry, 2: read entry, other values
                                                         are ignored. read: [0] busy, a host command in
                                                         progress (the power-up clear alone leaves it
                                                         clear), [1] last read
                                                         uncorrectable or lost to an sram_clk reset
0x040          MDIO_COMMAND         RW      0            [4:0] PHY, [9:5] register, [10] read,
                                                         [31:16] write data. A write starts the cycle.
0x041          MDIO_STATUS          RO      0            [15:0] read data, [16] busy
0x100+16n+k    PORT_COUNTER         RO      0            tap port n, counter k (table below)
0x180+k        LOOKUP_COUNTER       RO      0            flow lookup event k, k from 0 to 8
0x190+k        BUFFER_COUNTER       RO      0            shared buffer event k, k from 0 to 12
0x1A0+k        MERGE_COUNTER        RO      0            merge event k, k from 0 to 2
0x1B0+8s+k     EGRESS_COUNTER       RO      0            egress s (0 monitor, 1 capture), event k, k from
                                                         0 to 3
0x200+2u       ECC_CORRECTED        RO      0            corrected words in unit u
0x201+2u       ECC_UNCORRECTABLE    RO      0            uncorrectable words in unit u
0x240+u        VOTER_ERRORS         RO      0            cycles with a voter parity disagreement in
                                                         unit u
=============  ===================  ======  ===========  ================================================

Counters are 32 bits and wrap. They are cleared by the power-up reset only. The
events are those of the unit interfaces in the specification. LOOKUP_COUNTER 8
counts table sweeps still running at the next one-second tick.

===  =================================================
k    Tap port counter
===  =================================================
0    good frames committed
1    FCS errors
2    length errors (runts and giants)
3    frames with RX_ER
4    ingress FIFO overflow drops
5    uncorrectable header drops
6    frames released from the ingress FIFO
7    reserved
8    congestion drops
===  =================================================

A tap frame starts at an SFD that follows only preamble bytes (0x55), however
many, and ends when RX_DV falls. RX_ER counts only on the bytes from the
destination MAC through the FCS. RX_DV without an SFD, and RX_ER with RX_DV low
(false carrier), make no frame and are counted nowhere.

Unit numbers ``u``: 0-7 tap ports, 8 flow lookup, 9 shared buffer, 10 merge,
11 monitor egress, 12 capture egress, 13 register bus, 14 timebase.

Unit 8 counts the flow table besides its on-chip RAMs. Every entry that a
lookup, a host read or the table sweep reads with a single error adds one to
its ECC_CORRECTED, and every entry read with a double error one to its
ECC_UNCORRECTABLE. VOTER_ERRORS counts the cycles in which the copies of a
triplicated register differ in parity. A single upset always makes them differ,
while copies that differ in an even number of bits are not counted. A flip in one copy of an ingress start ring entry or of
the shared buffer's cell RAM is masked by a vote and adds one when the sweep
rewrites the copy, within 0.53 us in a start ring and 94 ns in the cell RAM. A
cell RAM flip in the core cycle between its entry's read and write is erased
and adds none. A flip in an
ingress port's key record is corrected when the byte enters a frame's key, and it
adds one to the port's ECC_CORRECTED without changing the verdict. Two flips in
one such byte drop the frame, which adds one to the port's ECC_UNCORRECTABLE and
one to its counter 5, as an uncorrectable header does. A flip in a key record
word that no key uses changes no verdict. It adds one to ECC_CORRECTED, or two
flips in the word add one to ECC_UNCORRECTABLE, when the sweep finds the word or
when a later frame's key byte replaces it, whichever comes first. Each damaged
word is counted once.

Egress ports
------------

Both egress ports send RGMII frames at 1 Gb/s. Each frame begins with seven
bytes of 0x55 and the SFD 0xD5. Frames are separated by at least 12 byte times
(96 ns) with TX_EN low and TXD zero. The transmitter starts a frame only when the
whole frame is in its egress FIFO, so a frame is never underrun. It sends whether
or not link_up is set.

=====================  ===================  ========================================  ====================
Frame                  Port                 Bytes sent                                FCS
=====================  ===================  ========================================  ====================
mirrored               monitor              the received frame, L bytes               as received
truncated, L <= T      monitor              the received frame                        as received
truncated, L > T       monitor              the first T - 4 bytes, T bytes in all     new
quarantined            monitor and capture  the received frame                        as received
late                   neither
=====================  ===================  ========================================  ====================

L runs from the first destination MAC byte through the FCS, and T is the
TRUNC_LENGTH of the entry's action. Quarantined frames are never truncated. A
frame cut to T bytes is counted by egress event 1.

A frame that met an uncorrectable data word anywhere on its path leaves with an
inverted FCS, in which every bit of the four FCS bytes is complemented. For a
whole frame these are the received FCS bytes, and for a cut frame the new FCS.
Every forwarded frame arrived with a good FCS, so the recorder sees each such
frame as bad, and a corrupted payload never leaves with a valid FCS. Egress event
2 counts these frames. An egress header that is uncorrectable, or whose length
disagrees with the beats stored for the frame, gives a frame of 32 bytes per
stored beat with its last four bytes inverted.

A tx_clk reset that arrives while a frame is on the wire sends one byte time
with TX_EN and TX_ER both set (TX_CTL high on the rising and low on the falling
edge of TXC). TX_EN then stays low for the rest of the reset and for at least 12
byte times after it. The PHY turns the error byte into an error symbol, so the
recorder sees a damaged frame. The cut frame is not resent and is not counted as
sent. TXC keeps running through the reset. A reset between frames changes
nothing on the pins except that the next frame starts at least 12 byte times
after the reset ends. A frame is on the wire from its first preamble byte, so a
reset in that byte time sends the error byte alone and the frame is cut.

Egress event 0 counts frames whose last byte has left. Frames received from the
monitor and capture PHYs are counted (egress event 3) whatever their FCS and
length, and discarded. link_up
follows RXD[0] of the in-band status sent between frames, taken when both
nibbles agree.

Output order and latency
------------------------

Each output carries frames in stamp order, and the frames of one tap port leave
in the order in which they arrived. Frames with equal stamps on different ports
leave lowest port first. Frames on different ports whose SFDs are less than 16 ns
apart may leave in either order, because each domain's copy of the timebase can
lag by up to two counts. The capture port carries the monitor port's sequence
restricted to quarantined frames.

A frame is uncongested when, at its release RELEASE_DELAY after its SFD, at most
one frame is ahead of it on its output, counting frames in the output queue, in
the egress FIFO and on the wire. An uncongested frame has sent its last byte
within 50 us of its SFD on the tap port. A tap port whose clock stops is flagged
in STATUS within 1 us and never holds back the frames of the other ports.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A data write and a scrub write-back to the same word of an on-chip RAM
     - The data write wins. A write-back is dropped when its word was written
       after the scrub read it, and it waits while the write port is busy.
   * - The writer of a dual-clock FIFO or of the lookup request queue and that
       RAM's scrub
     - The scrub visits only committed words (in the request queue, requests not
       yet fetched), which the writer does not write.
   * - A request fetch and the request queue scrub's write-back of the same word
     - A fetch that releases the word before the write-back is confirmed cancels
       it. A fetch read that meets the write-back decodes to the same request.
   * - The table sweep and a host write to the same entry
     - The host write wins. A sweep write-back pending for that entry is dropped.
       Only the low eight index bits are compared, so a host write to another
       entry with the same low bits drops it too, and the next sweep corrects
       that word.
   * - A lookup and a host write or cuckoo move of the same entry
     - The lookup reads each entry as one pair of words, and its four entries in
       one uninterrupted operation, so it sees every entry wholly old or wholly
       new, never one word of each. A frame whose SFD follows the end of the
       host write (TABLE_COMMAND busy clear) sees the new entry. For a frame
       already in flight the order is free.
   * - A cuckoo move between two buckets
     - The host writes the entry into its new slot before it clears the old one.
       A lookup between the two writes finds both copies with the same action.
   * - The monitor and capture readers passing one cell of a quarantined frame
     - The two readers use the buffer's read port in alternate cycles, so they
       never pass a cell in the same cycle. Either may pass first, and the cell
       is freed exactly once, by the second reader to pass it.
   * - A register read and a counter update in the same cycle
     - The read returns the count before or after that update, never a mix of
       bits of the two, and no event is lost. Counters read in one transaction
       are each sampled at their own word.
   * - A FLAGS write that clears a flag and an event that sets it
     - The flag stays set.
   * - A write to TABLE_INDEX, TABLE_DATA_LOW, TABLE_DATA_HIGH or TABLE_COMMAND
       while TABLE_COMMAND is busy
     - The write is ignored.
   * - A write to MDIO_COMMAND while MDIO_STATUS is busy
     - The write is ignored.
   * - Two frames with equal stamps on different ports
     - The lower port leaves first.
   * - Frames on different ports whose SFDs are less than 16 ns apart
     - The order is free.
   * - A configuration write and the traffic that uses it
     - The new value applies from the first decision after the write. A
       RELEASE_DELAY below the specification's default can make frames late,
       which are discarded and counted, never sent out of order.
   * - A TIMEBASE_LOAD write and traffic
     - The count jumps, and for two cycles each domain may read a mix of the old
       and new values. Frames stamped across the load may be held or discarded
       as late. The register is for tests with traffic stopped.
   * - DOMAIN_RESET and a clock monitor holding the same receive domain
     - The domain stays in reset while either holds it.
   * - A frame's lookup and an sram_clk reset
     - A frame whose lookup is outstanding when the reset starts, or whose header
       is taken before the core has seen the reset end, takes ERROR_ACTION and
       is counted in LOOKUP_COUNTER 3 and FLAGS[3]. No header waits for the end
       of the reset, so the reset alone causes no ingress FIFO overflow drop.
