Tap aggregator interface
========================

Top-level ports
---------------

The pin and bank of each port are given in ``constr/tap.lpf`` and checked against
the device database by ``scripts/pincheck.py``.

==================  =====  ===========  ==========================================
Port                Dir    Standard     Use
==================  =====  ===========  ==========================================
ref_clk             in     LVCMOS25     125 MHz board reference, PLL 0 input
ref_10m             in     LVCMOS25     facility 10 MHz, presence monitor only
synth_lock          in     LVCMOS25     reference synthesizer lock
tap_rxc[7:0]        in     LVCMOS25     tap RGMII receive clocks
tap_rxd[31:0]       in     LVCMOS25     tap RGMII receive data, port n at [4n+3:4n]
tap_rx_ctl[7:0]     in     LVCMOS25     tap RGMII receive control
mon_txc             out    LVCMOS25     monitor RGMII transmit clock
mon_txd[3:0]        out    LVCMOS25     monitor RGMII transmit data
mon_tx_ctl          out    LVCMOS25     monitor RGMII transmit control
mon_rxc             in     LVCMOS25     monitor PHY receive clock
mon_rxd[3:0]        in     LVCMOS25     monitor PHY receive data
mon_rx_ctl          in     LVCMOS25     monitor PHY receive control
cap_*               both   LVCMOS25     capture port, as the monitor port
sram_clk            out    LVCMOS33     ZBT SRAM clock
sram_ce_n           out    LVCMOS33     chip enable
sram_we_n           out    LVCMOS33     write enable
sram_adv_ld_n       out    LVCMOS33     advance or load, held low
sram_a[19:0]        out    LVCMOS33     word address
sram_dq[35:0]       inout  LVCMOS33     data
spi_sck             in     LVCMOS25     SPI clock from the management controller
spi_cs_n            in     LVCMOS25     SPI chip select
spi_mosi            in     LVCMOS25     SPI data in
spi_miso            out    LVCMOS25     SPI data out, driven while spi_cs_n is low
mdc                 out    LVCMOS25     MDIO clock
mdio                inout  LVCMOS25     MDIO data
phy_reset_n[1:0]    out    LVCMOS25     PHY resets, left and right
led[3:0]            out    LVCMOS25     status
==================  =====  ===========  ==========================================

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

Further words in the same transaction go to or come from consecutive addresses.
A read of a register is sampled at the rising SCK edge that ends the byte or word
before it.
A write takes effect when the last bit of its word is received. A transaction
cut short leaves a partly received word unwritten.

Register map
------------

Registers are 32 bits wide. Unused bits read as zero. Every configuration
register is triplicated, and so is every register bit that steers data.

=============  ===================  ======  ===========  ================================================
Address        Name                 Access  Reset        Meaning
=============  ===================  ======  ===========  ================================================
0x000          ID                   RO      0x54410100   [31:16] 0x5441, [15:8] version 1, [0] golden image
0x001          STATUS               RO                   [0] flow table cleared and ready, [1] both PLLs locked,
                                                         [2] synth_lock, [3] 10 MHz present,
                                                         [13:4] clock present: taps 0-7, monitor and capture receive,
                                                         [15:14] link up: monitor, capture
0x002          FLAGS                RW1C    0            [0] buffer flushed, [1] uncorrectable error seen,
                                                         [2] voter disagreement seen, [3] lookup lost to an SRAM reset
0x003          DOMAIN_RESET         RW      0            holds a domain in reset while set: [7:0] rx_clk[n],
                                                         [9:8] erx_clk, [10] tx_clk, [11] sram_clk, [12] core_clk
0x004          TIMEBASE             RO                   the core's copy of the timebase
0x005          TIMEBASE_LOAD        WO                   loads the timebase with the written value (test)
0x010          RELEASE_DELAY        RW      2315         merge release delay in 8 ns counts, 16 to 2^30 - 1
0x011          CELL_RESERVE         RW      448          cells kept free for quarantined frames
0x012          QUEUE_RESERVE        RW      224          monitor queue entries kept for quarantined frames
0x013          DEFAULT_ACTION       RW      2            action for a miss
0x014          ERROR_ACTION         RW      3            action for an uncorrectable entry or a lost lookup
0x020-0x02B    TRUNC_LENGTH0..11    RW      128          truncation length of actions 4 to 15, 64 to 1,536,
                                                         a value outside is clamped
0x030          TABLE_INDEX          RW      0            [18:0] entry index {bucket, entry}
0x031          TABLE_DATA_LOW       RW      0            entry data [31:0]
0x032          TABLE_DATA_HIGH      RW      0            entry data [63:32], action in [31:28]
0x033          TABLE_COMMAND        WO/RO   0            write 1: write entry, 2: read entry.
                                                         read: [0] busy, [1] last read uncorrectable
0x040          MDIO_COMMAND         RW      0            [4:0] PHY, [9:5] register, [10] read,
                                                         [31:16] write data. A write starts the cycle.
0x041          MDIO_STATUS          RO      0            [15:0] read data, [16] busy
0x100+16n+k    PORT_COUNTER         RO      0            tap port n, counter k (table below)
0x180+k        LOOKUP_COUNTER       RO      0            flow lookup event k
0x190+k        BUFFER_COUNTER       RO      0            shared buffer event k
0x1A0+k        MERGE_COUNTER        RO      0            merge event k
0x1B0+8s+k     EGRESS_COUNTER       RO      0            egress s (0 monitor, 1 capture), event k
0x200+2u       ECC_CORRECTED        RO      0            corrected words in unit u
0x201+2u       ECC_UNCORRECTABLE    RO      0            uncorrectable words in unit u
0x240+u        VOTER_ERRORS         RO      0            cycles with a voter disagreement in unit u
=============  ===================  ======  ===========  ================================================

Counters are 32 bits and wrap. They are cleared by the power-up reset only.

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

Unit numbers ``u``: 0-7 tap ports, 8 flow lookup, 9 shared buffer, 10 merge,
11 monitor egress, 12 capture egress, 13 register bus, 14 timebase.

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
after the reset ends.

Egress event 0 counts frames whose last byte has left. Frames received from the
monitor and capture PHYs are counted (egress event 3) and discarded. link_up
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
   * - The writer of a dual-clock FIFO and that FIFO's scrub
     - The scrub visits only committed words, which the writer does not write.
   * - The table sweep and a host write to the same entry
     - The host write wins. A sweep write-back pending for that entry is dropped.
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
     - Either may pass first. The cell is freed exactly once, by the second
       reader to pass it, or by the capture reader when both pass it in the same
       cycle.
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
