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
cap_*               ...    LVCMOS25     capture port, as the monitor port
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
A read of a register is sampled when the first bit of its word is shifted out.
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
0x010          RELEASE_DELAY        RW      2250         merge release delay in 8 ns counts
0x011          CELL_RESERVE         RW      384          cells kept free for quarantined frames
0x012          QUEUE_RESERVE        RW      256          monitor queue entries kept for quarantined frames
0x013          DEFAULT_ACTION       RW      2            action for a miss
0x014          ERROR_ACTION         RW      3            action for an uncorrectable entry or a lost lookup
0x020-0x02B    TRUNC_LENGTH0..11    RW      128          truncation length of actions 4 to 15, 64 to 1,536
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
