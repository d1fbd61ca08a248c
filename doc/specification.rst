Tap aggregator specification
============================

The image merges eight receive-only gigabit tap ports into a monitor port and a
capture port on an LFE5U-85F-8BG381C. Every frame is stamped at its start-of-frame
delimiter, parsed, hashed and looked up in a flow table of 256K buckets held in an
external 1M x 36 ZBT SRAM. The verdict drops, mirrors, truncates or quarantines the
frame. Kept frames are copied into a 160 KB buffer shared by both outputs, and the
ordered merge releases them in stamp order. Control state is triplicated with a
voter per copy, and every RAM word carries SECDED and is scrubbed.

Units
-----

=====================  =====  ==============================  ======  =====
Unit                   Count  Clocks                          LUTs    EBRs
=====================  =====  ==============================  ======  =====
Ingress port           8      rx_clk[n], core_clk             3,000   4
Flow lookup            1      sram_clk, core_clk              5,500   8
Shared buffer          1      core_clk                        6,000   94
Ordered merge          1      core_clk                        4,000   4
Egress port            2      core_clk, tx_clk, erx_clk[n]    2,000   4
Scrub and voter errors 1      core_clk                        2,000   0
Register bus           1      core_clk                        3,000   6
Timebase               1      tx_clk                          1,200   0
=====================  =====  ==============================  ======  =====

The LUT and EBR figures are estimates from the requirements. Measured figures
replace them in the run records as units are built.

Conventions
-----------

Triplicated state
~~~~~~~~~~~~~~~~~

Control state is held in ``tmr_reg``: three registers, each followed by its own
majority voter (``tmr_vote``), with three copies of the next-state logic. Copy
``c`` of a triplicated value of width ``W`` occupies bits ``[c*W +: W]`` of a
``3*W`` bus. Each copy reloads from its own voter every cycle, so one upset is
repaired at the next edge without a reset.

Control state is every register that holds a state machine, a FIFO or queue
pointer, a free-list pointer, a cell, byte or beat counter, a stamp, a length, a
cell pointer, a reader position, a configuration value, a reset synchronizer or
the timebase. Data registers (frame bytes, keys, descriptors in flight) are not
triplicated. They carry their check bits, and the next decoder corrects them.

A signal between two units is a single wire taken from copy 0 of the driving
unit's voted state. Each copy of the receiving unit's next-state logic reads the
same wire. Configuration values and the timebase are passed with all three
copies, so that each copy of the consumer reads its own.

Voters are mapped to LUT4 cells with the keep attribute when ``ECP5_PRIMS`` is
defined (synthesis). Simulation uses the behavioural majority function.

``tmr_reg`` reports ``mismatch`` when its copies differ. A unit ORs the
mismatches of its registers into one voter error pulse per cycle. Voters
directly behind a synchronizer (``tmr_sync``) have no mismatch output.

Error correction
~~~~~~~~~~~~~~~~

Every RAM word is one or more SECDED codewords. A codeword of ``K`` data bits has
``M`` Hamming bits and one overall parity bit, laid out as
``{parity, hamming[M-1:0], data[K-1:0]}``.

=========  ====  ====  ======
Code       K     M     Width
=========  ====  ====  ======
(72,64)    64    7     72
(36,29)    29    6     36
(18,12)    12    5     18
=========  ====  ====  ======

Data bit ``i`` sits at the ``i``-th Hamming position that is not a power of two
(3, 5, 6, 7, 9, ...). Hamming bit ``j`` is the XOR of the data bits whose
position has bit ``j`` set. The parity bit is the XOR of all data and Hamming
bits. A decoder corrects a single error anywhere in the codeword, including the
check bits, and flags a double error as uncorrectable. Words between two RAMs are
passed as corrected codewords, never decoded and re-encoded.

Frame formats
-------------

Ingress FIFO word
~~~~~~~~~~~~~~~~~

A word is one (72,64) codeword. Frame bytes are little-endian within the word:
byte ``k`` of the word is bits ``[8k+7:8k]``. A frame occupies three header words
followed by ``ceil(L/8)`` data words, where ``L`` is the frame length from the
first destination MAC byte through the FCS (64 to 1,536 bytes). The last data word
is padded with zero bytes.

======  =========  ===========================================
Word    Bits       Field
======  =========  ===========================================
H0      [31:0]     stamp, timebase count at the SFD
H0      [42:32]    length L in bytes
H0      [45:43]    ingress port
H0      [63:46]    zero
H1      [17:0]     bucket index 0
H1      [35:18]    bucket index 1
H1      [63:36]    fingerprint [27:0]
H2      [31:0]     fingerprint [59:28]
H2      [63:32]    zero
======  =========  ===========================================

Beat
~~~~

A beat is 32 bytes, four ingress FIFO codewords. Word ``w`` of the beat is bits
``[72w+71:72w]`` of the 288-bit beat and holds frame bytes ``8w`` to ``8w+7`` of
the beat. A cell is 64 bytes, two beats. Buffer beat address ``2*cell + b`` holds
beat ``b`` of the cell.

Flow key and hashes
~~~~~~~~~~~~~~~~~~~

The parser builds a 54-byte key record. Absent fields are zero.

=======  ======================================================================
Bytes    Field
=======  ======================================================================
0-5      destination MAC, as on the wire
6-11     source MAC
12-13    VLAN ID of the outer tag (TPID 0x8100 or 0x88A8), big-endian, 12 bits
14-15    EtherType after up to two VLAN tags, as on the wire
16       IP protocol (IPv4 protocol, or IPv6 next header)
17       zero
18-33    IP source address. IPv6 as on the wire. IPv4 in bytes 30-33.
34-49    IP destination address, laid out as the source
50-51    L4 source port, as on the wire
52-53    L4 destination port, as on the wire
=======  ======================================================================

Ports are taken only for protocols 6 (TCP), 17 (UDP) and 132 (SCTP), and for IPv4
only when the fragment offset is zero. IPv4 ports follow the header of ``IHL``
words. IPv6 extension headers are not followed, so the next header field is used
as the protocol and ports are taken only when it is 6, 17 or 132.

Three CRCs run over the 54 key bytes in order, each reflected with an initial
value of all ones and a final XOR of all ones:

===============  ============================  ====================================
Result           CRC                           Reflected polynomial
===============  ============================  ====================================
bucket index 0   CRC-32 (ISO-HDLC), bits 17:0  0xEDB88320
bucket index 1   CRC-32C (Castagnoli), 17:0    0x82F63B78
fingerprint      CRC-64/XZ, bits 59:0          0xC96C5795D7870F42
===============  ============================  ====================================

Over the ASCII string ``123456789`` the three CRCs give 0xCBF43926, 0xE3069283
and 0x995DC9BBDF1939FA. The host reference in ``sw/flowhash`` computes the same
values, and its test carries a worked key.

Flow entry
~~~~~~~~~~

An entry is one (72,64) codeword of two SRAM words. Its data word holds the
action in bits [63:60] and the fingerprint in bits [59:0]. SRAM word address
``{bucket[17:0], entry, half}`` holds codeword bits ``[36*half+35:36*half]``.

======  =====================================================
Action  Meaning
======  =====================================================
0       invalid, the slot is empty
1       drop
2       mirror
3       quarantine
4-15    truncate to the length in TRUNC_LENGTH[action-4]
======  =====================================================

A lookup reads both buckets, eight words. The first valid entry whose
fingerprint matches, in the order bucket 0 entry 0, bucket 0 entry 1, bucket 1
entry 0, bucket 1 entry 1, gives the verdict. When no entry matches, the verdict
is DEFAULT_ACTION. When any of the four codewords is uncorrectable, the verdict
is ERROR_ACTION and the lookup is counted as an error.

Ticket
~~~~~~

The flow lookup passes one ticket per frame to the shared buffer, in each port's
frame order, as a (72,64) codeword.

=========  =====================================================
Bits       Field
=========  =====================================================
[31:0]     stamp
[42:32]    length L
[44:43]    kind: 0 drop, 1 mirror, 2 truncate, 3 quarantine
[55:45]    truncation length T in bytes, including the new FCS
[56]       lookup error (uncorrectable entry or lost lookup)
[57]       miss, the default verdict was used
[63:58]    zero
=========  =====================================================

A truncate ticket whose frame is not longer than T is stored and sent whole.
Otherwise the first ``T-4`` bytes are stored, and the egress appends a new FCS,
so the frame leaves with exactly T bytes. TRUNC_LENGTH registers hold 64 to
1,536.

Descriptor
~~~~~~~~~~

The copy engine writes a descriptor into the port's merge queue after the
frame's last beat. It is a (72,64) codeword.

=========  =====================================================
Bits       Field
=========  =====================================================
[31:0]     stamp
[43:32]    first cell
[54:44]    stored length S in bytes
[56:55]    egress kind: 1 whole, 2 cut (new FCS), 3 quarantine
[58:57]    verdict: 1 mirror, 2 truncate, 3 quarantine
[59]       uncorrectable data seen while copying
[62:60]    ingress port
[63]       zero
=========  =====================================================

Output queue entry
~~~~~~~~~~~~~~~~~~

The merge writes an output queue entry, a (36,29) codeword, into the monitor
queue and, for a quarantined frame that is not late, into the capture queue in
the same cycle. The same codeword is passed to the egress with a frame's first
beat.

=========  =====================================================
Bits       Field
=========  =====================================================
[11:0]     first cell
[22:12]    stored length S
[24:23]    egress kind: 0 discard (late), 1 whole, 2 cut, 3 quarantine
[25]       uncorrectable data seen while copying
[28:26]    ingress port
=========  =====================================================

Link and free list words
~~~~~~~~~~~~~~~~~~~~~~~~

Both are (18,12) codewords holding a cell number in bits [11:0].

Unit interfaces
---------------

Every module is synthesized flat under ``tap_top``. Clocks are named
``rx_clk``, ``core_clk``, ``tx_clk``, ``sram_clk`` and ``erx_clk``. Each domain
has two triplicated synchronous resets from ``reset_sync``: ``*_rst_por[2:0]``
asserted only by the power-up reset, and ``*_rst[2:0]`` asserted by the power-up
reset or by that domain's own reset request. Crossing pointers and anything else
that survives a domain reset use ``*_rst_por``. All other state uses ``*_rst``.
Both resets are sampled synchronously by the logic.

Timebase distribution
~~~~~~~~~~~~~~~~~~~~~

``timebase`` runs in tx_clk and drives ``timebase_gray[95:0]``, three gray-coded
copies of the 32-bit count. Each consumer instantiates ``timebase_sync``, which
synchronizes each copy with its own two flops, votes, and converts to binary. Its
output ``count[95:0]`` gives each copy of the consumer its own binary value.

.. code-block:: verilog

   module timebase_sync (
       input  wire        clk,
       input  wire [2:0]  rst_por,
       input  wire [95:0] timebase_gray,
       output wire [95:0] count
   );

Ingress port
~~~~~~~~~~~~

.. code-block:: verilog

   module ingress_port #(parameter [2:0] PORT = 0) (
       // rx_clk side
       input  wire          rx_clk,          // RGMII RXC, through the clock network
       input  wire [2:0]    rx_rst_por,
       input  wire [2:0]    rx_rst,
       input  wire [3:0]    rgmii_rxd,       // pins, captured by IDDRX1F inside
       input  wire          rgmii_rx_ctl,
       input  wire [95:0]   timebase_gray,
       output wire          rx_toggle,       // rx_clk / 16, for the clock monitor
       // core_clk side
       input  wire          core_clk,
       input  wire [2:0]    core_rst_por,
       input  wire [2:0]    core_rst,
       // headers, read ahead of data
       output wire          header_valid,
       output wire [215:0]  header_code,     // H0, H1, H2 corrected codewords
       input  wire          header_take,
       // data, one command per frame in frame order
       input  wire          copy_valid,
       input  wire [5:0]    copy_beats,      // 0 skips the frame
       output wire          copy_ready,
       output wire          beat_valid,
       output wire [287:0]  beat_code,
       output wire          beat_last,
       output wire          beat_uncorrectable,
       input  wire          beat_ready,
       input  wire          flush,           // buffer rebuild: abort the frame being copied
       // core_clk event pulses
       output wire [7:0]    events,
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

``events`` bits: 0 good frame committed, 1 FCS error, 2 length error (runt or
giant), 3 RX_ER, 4 FIFO overflow drop, 5 uncorrectable header drop, 6 frame
released, 7 reserved. The rx_clk events cross as 4-bit gray counts and are
turned back into core_clk pulses.

The header engine and the data engine walk the same committed frames. The
header engine may run ahead. ``copy_valid`` applies to the oldest frame whose
header was taken and whose data was not yet copied. A frame is released, and its
FIFO space returned, when its data command completes.

Flow lookup
~~~~~~~~~~~

.. code-block:: verilog

   module flow_lookup (
       input  wire          core_clk,
       input  wire [2:0]    core_rst_por,
       input  wire [2:0]    core_rst,
       input  wire          sram_clk,
       input  wire [2:0]    sram_rst_por,
       input  wire [2:0]    sram_rst,
       // headers from the ingress ports
       input  wire [7:0]    header_valid,
       input  wire [1727:0] header_code,     // port n at [216n +: 216]
       output wire [7:0]    header_take,
       // tickets to the shared buffer, per port in frame order
       output wire [7:0]    ticket_valid,
       output wire [575:0]  ticket_code,     // port n at [72n +: 72]
       input  wire [7:0]    ticket_take,
       // configuration, three copies each
       input  wire [11:0]   cfg_default_action,   // 3 x 4
       input  wire [11:0]   cfg_error_action,     // 3 x 4
       input  wire [395:0]  cfg_trunc_length,     // 3 x 12 x 11
       // host table access, core_clk
       input  wire          host_valid,
       input  wire          host_write,
       input  wire [18:0]   host_index,      // {bucket, entry}
       input  wire [63:0]   host_data,
       output wire          host_ready,
       output wire          host_done,
       output wire [63:0]   host_read_data,
       output wire          host_read_error,
       output wire          table_ready,     // power-up clear finished
       // SRAM pins
       output wire          sram_clk_pin,
       output wire          sram_ce_n,
       output wire          sram_we_n,
       output wire          sram_adv_ld_n,
       output wire [19:0]   sram_a,
       inout  wire [35:0]   sram_dq,
       // core_clk event pulses
       output wire [7:0]    events,
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

``events`` bits: 0 lookup done, 1 miss, 2 lookup error, 3 lost lookup (sram_clk
reset), 4 stale answer discarded, 5 table corrected word written back, 6 table
uncorrectable word seen by the scrub, 7 table sweep completed.

Shared buffer
~~~~~~~~~~~~~

.. code-block:: verilog

   module shared_buffer (
       input  wire          core_clk,
       input  wire [2:0]    core_rst,
       // tickets
       input  wire [7:0]    ticket_valid,
       input  wire [575:0]  ticket_code,
       output wire [7:0]    ticket_take,
       // ingress data, per port
       output wire [7:0]    copy_valid,
       output wire [47:0]   copy_beats,      // port n at [6n +: 6]
       input  wire [7:0]    copy_ready,
       input  wire [7:0]    beat_valid,
       input  wire [2303:0] beat_code,       // port n at [288n +: 288]
       input  wire [7:0]    beat_last,
       input  wire [7:0]    beat_uncorrectable,
       output wire [7:0]    beat_ready,
       output wire          flush,
       // descriptors to the merge
       output wire          descriptor_valid,
       output wire [2:0]    descriptor_port,
       output wire [71:0]   descriptor_code,
       input  wire [7:0]    merge_pop,       // a head left port n's merge queue
       // releases from the merge
       input  wire          release_valid,
       input  wire [35:0]   release_code,    // output queue entry
       input  wire          release_capture, // also into the capture queue
       input  wire          release_unreserve_capture, // late quarantine frame
       // configuration
       input  wire [35:0]   cfg_cell_reserve,    // 3 x 12
       input  wire [35:0]   cfg_queue_reserve,   // 3 x 12
       // egress beat streams, 0 monitor, 1 capture
       output wire [1:0]    egress_valid,
       output wire [575:0]  egress_beat,     // stream s at [288s +: 288]
       output wire [71:0]   egress_info,     // output queue entry codeword, stream s at [36s +: 36]
       output wire [1:0]    egress_first,
       output wire [1:0]    egress_last,
       output wire [1:0]    egress_error,    // uncorrectable word in this beat
       input  wire [1:0]    egress_ready,
       // core_clk event pulses
       output wire [15:0]   events,
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

``events`` bits: 0-7 congestion drop on port n, 8 frame admitted, 9 buffer
flushed, 10 discard frame freed, 11 frame sent to monitor, 12 frame sent to
capture, 13-15 reserved. The discard kind is never sent, only walked and freed.

Ordered merge
~~~~~~~~~~~~~

.. code-block:: verilog

   module ordered_merge (
       input  wire          core_clk,
       input  wire [2:0]    core_rst,
       input  wire [95:0]   now,             // timebase, three copies
       input  wire [95:0]   cfg_release_delay,
       input  wire          flush,
       input  wire          descriptor_valid,
       input  wire [2:0]    descriptor_port,
       input  wire [71:0]   descriptor_code,
       output wire [7:0]    merge_pop,
       output wire          release_valid,
       output wire [35:0]   release_code,
       output wire          release_capture,
       output wire          release_unreserve_capture,
       output wire [3:0]    events,          // 0 released, 1 late discard, 2 clamp applied, 3 reserved
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

Egress port
~~~~~~~~~~~

.. code-block:: verilog

   module egress_port (
       input  wire          core_clk,
       input  wire [2:0]    core_rst_por,
       input  wire [2:0]    core_rst,
       input  wire          beat_valid,
       input  wire [287:0]  beat_code,
       input  wire [35:0]   beat_info,
       input  wire          beat_first,
       input  wire          beat_last,
       input  wire          beat_error,
       output wire          beat_ready,
       input  wire          tx_clk,
       input  wire [2:0]    tx_rst_por,
       input  wire [2:0]    tx_rst,
       output wire          rgmii_txc,       // pins, ODDRX1F inside
       output wire [3:0]    rgmii_txd,
       output wire          rgmii_tx_ctl,
       input  wire          erx_clk,
       input  wire [2:0]    erx_rst,
       input  wire [3:0]    rgmii_rxd,
       input  wire          rgmii_rx_ctl,
       output wire          erx_toggle,
       output wire          link_up,         // core_clk, from in-band status
       output wire [7:0]    events,          // core_clk pulses
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

``events`` bits: 0 frame sent, 1 frame cut with new FCS, 2 FCS inverted for
uncorrectable data, 3 frame received on the egress receive side, 4-7 reserved.

Timebase
~~~~~~~~

.. code-block:: verilog

   module timebase (
       input  wire          tx_clk,
       input  wire [2:0]    tx_rst_por,
       output wire [95:0]   timebase_gray,
       input  wire          load_toggle,     // core_clk toggle, value stable while it crosses
       input  wire [31:0]   load_value,
       input  wire [9:0]    clock_toggle,    // rx_toggle[7:0], erx_toggle[1:0]
       output wire [9:0]    clock_ok,        // tx_clk
       input  wire          ref_10m,
       output wire          ref_10m_present, // tx_clk
       output wire          voter_error      // tx_clk
   );

Only the power-up reset restarts the timebase. A tx_clk domain reset leaves the
count running, and triplication repairs an upset in it.

Register bus
~~~~~~~~~~~~

The register bus holds the configuration, the statistics counters and the flow
table access registers. It is described with the register map in the interface
specification. Its SPI target samples SCK, CS_N and MOSI in core_clk. Only the
power-up reset clears it, so a core_clk domain reset leaves the configuration,
the counters and DOMAIN_RESET as they were.

.. code-block:: verilog

   module register_bus #(parameter GOLDEN = 0) (
       input  wire          core_clk,
       input  wire [2:0]    core_rst_por,
       input  wire          spi_sck,
       input  wire          spi_cs_n,
       input  wire          spi_mosi,
       output wire          spi_miso,
       output wire          spi_miso_oe,
       output wire          mdc,
       output wire          mdio_out,
       output wire          mdio_oe,
       input  wire          mdio_in,
       // configuration, three copies each
       output wire [95:0]   cfg_release_delay,
       output wire [35:0]   cfg_cell_reserve,
       output wire [35:0]   cfg_queue_reserve,
       output wire [11:0]   cfg_default_action,
       output wire [11:0]   cfg_error_action,
       output wire [395:0]  cfg_trunc_length,
       output wire [38:0]   reset_request,   // 3 copies x 13 domains, copy c at [13c +: 13]
       // timebase
       input  wire [95:0]   now,
       output wire          timebase_load_toggle,
       output wire [31:0]   timebase_load_value,
       // table access
       output wire          host_valid,
       output wire          host_write,
       output wire [18:0]   host_index,
       output wire [63:0]   host_data,
       input  wire          host_ready,
       input  wire          host_done,
       input  wire [63:0]   host_read_data,
       input  wire          host_read_error,
       // status, already in core_clk
       input  wire          table_ready,
       input  wire          plls_locked,
       input  wire          synth_lock,
       input  wire          ref_10m_present,
       input  wire [9:0]    clock_ok,
       input  wire [1:0]    link_up,
       // event pulses
       input  wire [63:0]   ingress_events,  // port n at [8n +: 8]
       input  wire [7:0]    congestion_drop, // per port
       input  wire [7:0]    lookup_events,
       input  wire [15:0]   buffer_events,
       input  wire [3:0]    merge_events,
       input  wire [15:0]   egress_events,   // egress s at [8s +: 8]
       input  wire [14:0]   unit_ecc_corrected,
       input  wire [14:0]   unit_ecc_uncorrectable,
       input  wire [14:0]   unit_voter_error,
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

Reset request bits follow DOMAIN_RESET: 0-7 rx_clk[n], 8-9 erx_clk, 10 tx_clk,
11 sram_clk, 12 core_clk. The top level ORs a missing receive clock into that
domain's request.

Clock and reset plan
--------------------

============  =========  =================================  ===========================
Clock         Frequency  Source                             Contents
============  =========  =================================  ===========================
rx_clk[0..7]  125 MHz    tap PHY RXC on PCLKT pins          capture, MAC, stamp, parse
erx_clk[0,1]  125 MHz    egress PHY RXC                     link status
tx_clk        125 MHz    PLL 0, 750 MHz VCO / 6             timebase, transmit MACs
sram_clk      150 MHz    PLL 0, 750 MHz VCO / 5             ZBT controller, lookup
core_clk      85 MHz     PLL 1 from tx_clk, 125 x 17 / 25   core
============  =========  =================================  ===========================

The clocks come from one module, replaced in simulation by a behavioural model
with the same ports.

.. code-block:: verilog

   module clocks (
       input  wire ref_clk,        // 125 MHz board reference
       output wire tx_clk,         // 125 MHz
       output wire sram_clk,       // 150 MHz
       output wire core_clk,       // 85 MHz
       output wire locked          // both PLLs locked
   );

The power-up reset is held until both PLLs report lock and then for a further
count in tx_clk. A domain reset request is a register bit in core_clk that
crosses to the domain through ``reset_sync``, which asserts that domain's reset on
its own clock edge. Only the power-up reset asserts asynchronously.
