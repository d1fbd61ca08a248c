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

.. list-table::
   :header-rows: 1
   :widths: 22 7 27 11 13 10 10

   * - Unit
     - Count
     - Clocks
     - LUTs, estimate
     - Logic cells, measured
     - EBRs, estimate
     - EBRs, measured
   * - Ingress port
     - 8
     - rx_clk[n], core_clk
     - 3,000
     - 3,196
     - 4
     - 5
   * - Flow lookup
     - 1
     - sram_clk, core_clk
     - 5,500
     - 7,536
     - 8
     - 4
   * - Shared buffer
     - 1
     - core_clk
     - 6,000
     - 15,792
     - 94
     - 94
   * - Ordered merge
     - 1
     - core_clk
     - 4,000
     - 5,574
     - 4
     - 4
   * - Egress port
     - 2
     - core_clk, tx_clk, erx_clk[n]
     - 2,000
     - 4,292
     - 4
     - 4
   * - Scrub and voter errors
     - 1
     - core_clk
     - 2,000
     - in the units
     - 0
     - 0
   * - Register bus
     - 1
     - core_clk
     - 3,000
     - 3,987
     - 6
     - 3
   * - Timebase
     - 1
     - tx_clk
     - 1,200
     - 2,336
     - 0
     - 0
   * - Total
     -
     -
     - 49,700
     - about 70,100
     - 152
     - 153

The estimates are the requirements'. The measured figures are out-of-context
runs of 2026-12-21 (2026-12-22 for the flow lookup, 2026-12-23 for the shared
buffer), which synthesized, placed and routed each unit alone. Those of the
ordered merge, the egress port, the register bus and the timebase are recorded
in ``runs/2026-12-21-units.md``.
Those of the ingress port and the shared buffer come from runs after their area
passes, and those of the flow lookup from runs after its sram_clk pass. Logic
cells are counted as nextpnr-ecp5 reports them (LUT4 cells, two per carry cell,
and the LUTs of distributed RAM). The shared buffer's figure is taken after
packing. The same runs gave the flip-flop counts and maximum
frequencies below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - Unit
     - FFs
     - Clock
     - Maximum frequency out of context, MHz
   * - Ingress port
     - 2,800
     - rx_clk, core_clk
     - 149.5 to 153.9 and 127.5 to 128.8, four runs
   * - Flow lookup
     - 5,291
     - sram_clk, core_clk
     - 184.8 to 199.8 and 133.2 to 137.1, three seeds
   * - Shared buffer
     - 5,793
     - core_clk
     - 106.3 and 104.4 with the static placer, seeds 1 and 2
   * - Ordered merge
     - 2,027
     - core_clk
     - 117.0
   * - Egress port
     - 2,179
     - tx_clk, core_clk
     - 133.6 and 143.9
   * - Register bus
     - 3,926
     - core_clk
     - 139.0
   * - Timebase
     - 725
     - tx_clk
     - 171.3

The unit runs aim a third above the required frequency, at 166 MHz for the
125 MHz clocks, 200 MHz for sram_clk and 113 MHz for core_clk. Every unit
reaches its required frequency out of context. The ingress rx_clk, the flow
lookup's sram_clk, the shared buffer and the egress tx_clk fall short of the
aim.

Scrubbing and error collection have no unit of their own. Each ECC RAM
(``ecc_ram``, ``ecc_ram_2c``) carries its own scrub, because the scrub works in
that RAM's idle read cycles and through its write port (its read port in the
shared buffer), and each unit gathers
its own error pulses for the register bus. Their logic is counted in the units
above. By the measured figures the image needs about 70,100 logic cells, 84 % of
the device, against the requirements' estimate of 49,700 LUTs. Synthesis of the
whole image folds the synchronous clears of reset nets that drive fewer than 32
flip-flops into logic, because nextpnr gives the eight flip-flops of a logic
tile one LSR net; the image then packed to 74,465 logic cells (89 %). With the
unit boundary stages, the key record sweep, the sweep of the voted distributed
RAMs and the area passes it packs to 71,473 (85.5 %) at af761c8. Every
module's share is in ``make area`` and in the area records of ``runs/``
(``runs/2026-12-23-area.md``, ``runs/2026-12-26-area-third.md``,
``runs/2026-12-26-area-fourth.md``); the table
above keeps the out-of-context figures of the earlier runs.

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
the timebase. Data registers (frame bytes, descriptors in flight) are not
triplicated. They carry their check bits, and the next decoder corrects them.

A few registers depart from this rule. Registers that only pipeline a value
that each copy works out afresh from its own voted state every cycle or two
(``ingress_stage``, and the edge and strobe flops of the register bus) are held
once per copy without a voter, so an upset lasts at most two cycles in one
copy. The ordered merge makes its decisions, wide stamp compares and pointer
increments once from the voted state, and each copy loads the result or holds
its own voted value, because those compare chains are the merge's timing limit
at 85 MHz.

Some values that only ride along with a frame are held as data with their check
bits. No plain register holds a field of such a value without its check bits,
so a flip in any of them reaches the next decoder as a single error and is
corrected there. The ingress port takes a frame's stamp as a codeword at the SFD
and holds it with its share of the H0 check bits, as the ingress port section
describes. The shared buffer keeps each port's stamp, stored length and kinds as
a SECDED descriptor template in distributed RAM rather than in triplicated
registers, which saves about 3,000 LUTs. The ticket waits as its codeword ahead
of the ticket decoder, and its corrected fields are used in the decoder's cycle.
The stored length and kinds then wait one cycle in the triplicated stage
register of the admission pipeline, beside the port and the drop flag, and the
stamp as a (39,32) codeword of its own. The template is encoded from the voted
stage register, and the stamp's codeword is added to it, because the check bits
are linear.

The ordered merge holds each head's stamp as two (22,16) codewords
(``head_code``) rather than in a triplicated register. Every compare reads the
stamps through ``merge_stamp_decoder``, which gives the flips of
``secded_dec`` from mapped LUTs four levels deep, so the range and order
compares stay within one core cycle. In C1 the chosen head's corrected stamp is
copied into the triplicated register ``chosen_r``, and the release and late
tests in C2 and the update of ``last_released`` in C3 read that copy. The
chosen head is not reloaded before C4, so the copy equals the head's stamp in
those cycles, and the merge unit testbench asserts it. A flipped bit stays in
a head codeword until the head is loaded again. It is corrected at every
compare and counted once in the merge's ECC_CORRECTED, in the C3 that releases
or discards the head's frame, from the decoders' flags taken in C2. The count is
tied to the release rather than to the copy in C1, because a head is chosen in
every decision while it is the oldest in range, many times while it waits for
RELEASE_DELAY. When a head that holds a frame has an uncorrectable stamp
codeword in C2, the decision releases nothing and, in C3, the merge counts one
word in ECC_UNCORRECTABLE and raises ``queue_error``, so the buffer is flushed
and rebuilt as for an uncorrectable merge queue word. Any head is checked, not
only the chosen one, because the order bits of every head may rest on the wrong
stamp, and a head ordered by it can leave no head the oldest and stop the
merge. The head is not popped, because the rebuild clears it. The flush reaches
the merge five cycles after ``queue_error``, in time to hold off the next C3, so
the error is counted once.

The top-level fault injection flips each of these registers while it holds a
live value, and the template RAM after a write. The template scrub counts a damaged
template as well, through the same decoder.

==========================================  ==================================  ==================================
Register                                    Holds                               Single error corrected and counted
==========================================  ==================================  ==================================
``stamp_early`` (ingress_rx)                stamp codeword, from the SFD until  H0 read, port's ECC_CORRECTED
                                            its copy two cycles later
``stamp``, ``stamp_check`` (ingress_rx)     stamp until H0 is written           H0 read, port's ECC_CORRECTED
``store_code`` (ingress_rx)                 FIFO write word, header or data     FIFO read, port's ECC_CORRECTED
``ticket_raw`` (buffer_copy)                ticket ahead of its decoder         ticket decoder, shared buffer's
``stamp_pending`` (buffer_copy)             stamp behind the ticket decoder     descriptor decoder, shared buffer's
``template_pending``, ``templates``         descriptor template                 descriptor decoder, shared buffer's
``late_pending`` (buffer_copy)              first cell and error bit            descriptor decoder, shared buffer's
``descriptor_raw`` (buffer_copy)            assembled descriptor                descriptor decoder, shared buffer's
``descriptor_data`` (buffer_copy)           corrected descriptor                merge queue read, the merge's
``link_pending`` (buffer_copy)              new link word                       link RAM read, shared buffer's
``beat_data`` (buffer_copy)                 beat on its way to the data RAM     data RAM read, shared buffer's
``release_entry`` (shared_buffer)           output queue entry                  output queue read, shared buffer's
``head_code`` (ordered_merge)               head stamps, from a word's landing  its frame's release, the merge's
                                            until its head is loaded again
==========================================  ==================================  ==================================

A word that reaches a RAM is counted there as any RAM word, at each read and
once more by the scrub that writes it back. A double error drops the frame at its
header or at its ticket, sends it with an inverted FCS if it is in frame data, or
flushes the buffer, as the table of uncorrectable words under Memories and
scrubbing gives.

Of each port's copy context, the copy engine keeps only the state, beat count
and flags in triplicated registers. Each port's current cell and first cell sit in an 8 x 24
distributed RAM per copy (``buffer_cells``). The three RAMs are read through a
vote, and the entry of the port that the beat scan passes is rewritten with the
voted value, so every entry is rewritten once in eight cycles. The start rings
of the ingress ports hold three copies in distributed RAM as well, each read by
its own copy of the logic or through a vote. Both are swept, and a copy that
disagrees is rewritten and counted in VOTER_ERRORS, as Memories and scrubbing
describes.

Statistics counts, flow keys, the key record, hash and CRC state and data shift
registers are held once. Flow keys in registers carry no check bits. The key
record holds each key byte as a (13,8) codeword, as the memory table states. The
flag that marks a frame with an uncorrectable key byte, the key record's event
pulses and the state of its sweep and write-back are triplicated, because a flip
in the flag would drop a good frame and a flip in a write-back address would
place a valid codeword in the wrong word. The rx_clk divider that feeds the
clock monitor is a single register, because the monitor only counts its edges.
The area passes took the ingress port from 6,655 to 3,196 logic cells, the
shared buffer from 19,999 to 15,792 and the register bus from 16,706 to 3,987. The register bus holds FLAGS, TABLE_INDEX,
TABLE_DATA_LOW, TABLE_DATA_HIGH, the TIMEBASE_LOAD value and the MDIO command
fields in plain registers, because each is data of one host operation, like a
descriptor in flight.

A signal between two units is a single wire taken from copy 0 of the driving
unit's voted state. Each copy of the receiving unit's next-state logic reads the
same wire. Configuration values and the timebase are passed with all three
copies, so that each copy of the consumer reads its own. The merge and the
lookup client take copy 0 of the configuration, because they use it only in
their shared decision logic and in ticket data.

Voters are mapped to LUT4 cells with the keep attribute when ``ECP5_PRIMS`` is
defined (synthesis). Simulation uses the behavioural majority function.

``tmr_reg`` reports ``mismatch`` when the parities of its three copies differ.
Any single upset changes one parity, so it is always reported, while copies that
differ in an even number of bits are not. The parity compare takes about a third
fewer LUTs than a bitwise one. A unit ORs the mismatches of its registers into one voter error pulse
per cycle. Voters
directly behind a synchronizer (``tmr_sync``) have no mismatch output.

Each copy takes its domain's reset through its own synchronizer in
``reset_sync`` and its own ``reset_copy`` flop, so an upset there resets one
copy, which the other two repair.
The power-up reset counters are triplicated the same way. Every copy register
and voter cell carries the keep attribute, so synthesis neither merges the
copies nor folds a voter into logic. On a register the attribute is set on the
flop as well as on its wire, because a kept wire alone still lets synthesis
merge the flops of two instances that load the same value, such as the reset
copies of two units or a unit's own copy of another unit's flag.
A netlist check after synthesis confirms three copies and three voters for
every ``tmr_reg``, the full check bits of every ``ecc_ram`` and ``ecc_ram_2c``,
a key record of 13 bits per word in every ingress port, and three copies of
every start ring and cell RAM. Each of those copies must reach the memory step
of synthesis and map to its own TRELLIS_DPR16X4 cells, as many as its depth,
width and read ports need. Each copy of a unit's control state is
constrained to one of three column stripes in the unit's area. A placement check
on the routed design confirms that every copy lies in its stripe and that no
slice holds cells of two copies. The netlist check, the stripe constraints and
the placement check find copies by the register and voter names of
``tmr_reg`` and by the instance names of the RAM copies (``copy[c].ram`` in a
start ring, ``cells[c].ram`` in the copy engine).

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
(22,16)    16    5     22
(18,12)    12    5     18
(13,8)     8     4     13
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
words, and an IHL below 5 gives no ports. IPv6 extension headers are not
followed, so the next header field is used as the protocol and ports are taken
only when it is 6, 17 or 132.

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

A false match needs another flow's entry to agree in all 60 fingerprint bits,
with probability 2^-60 = 8.7 x 10^-19 per comparison. At line rate with 64-byte
frames on eight ports there are 11.9 M lookups/s of four comparisons each, 47.6 M
comparisons/s. False matches then occur at 47.6 x 10^6 x 8.7 x 10^-19 =
4.1 x 10^-11 per second, once in 2.4 x 10^10 s or about 770 years. At half load
about half of the candidates are empty, which halves the rate.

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

Ordering
--------

Release rule
~~~~~~~~~~~~

Stamps are 32-bit counts of the 125 MHz timebase (8 ns) and are compared modulo
2^32. A port's stamps never decrease, so each merge queue is in stamp order.
Each port's oldest descriptor waits in a head register. The merge keeps a range
flag for every head, set when its age ``now - stamp`` is below 2^31, that is,
when its stamp is not ahead of ``now``, the core's copy of the timebase. It also
keeps, for every pair of heads, which one is older, and of two equal stamps the
lower port counts as older. A word that lands in a head register is ordered
against the other heads as it lands, and the range flags are checked again in
every cycle in which no word lands.

The merge makes one decision every five core cycles, C0 to C4.

=====  ========================================================================
Cycle  Action
=====  ========================================================================
C0     Choose the oldest head among those in range at the previous check, and
       request the read of the chosen port's next merge queue word, if any.
C1     Take the chosen head's output queue entry.
C2     Register the verdict: due when the age is at least RELEASE_DELAY, late
       when the stamp is older than ``last_released``.
C3     Release a due head. Its entry is written to the monitor queue and, for a
       kept quarantined frame, to the capture queue, the head is popped and
       ``last_released`` is updated. A head that is not due stays, and the read
       issued in C0 is dropped.
C4     The chosen port's next word lands in its head register, in time for the
       next C0.
=====  ========================================================================

The written rule releases, at each decision, the head with the largest age among
those whose age is at least RELEASE_DELAY and below 2^31. The merge gives the
same order, because whenever any head is due, the oldest head in range is due
too. The range flags are those of the last check before C0, while the due test
takes ``now`` at C2, so a head whose stamp was just ahead of ``now`` at the
check can become due at C2 without having been a candidate. It then leaves one
decision later than the written rule gives, which can happen only with a release
delay below about 9 counts. Ties go to the lower port.

The rule needs nothing from the other ports, so a silent or stopped port never
holds the merge back.

Release delay
~~~~~~~~~~~~~

RELEASE_DELAY must cover the longest time from a frame's SFD until its head is
a candidate at a C0 of the merge. A frame that takes longer can be overtaken by
a later frame of another port and is then late. The worst case is a
longest frame (1,536 bytes) that commits in the same cycle as a longest frame on
each of the other seven ports. The preamble and the inter-frame gap lie outside
this interval, because the stamp is taken at the SFD and the port's previous
frame committed at least 12.4 us earlier. Each stage has the allowance below,
and the RTL must stay within it.

.. list-table::
   :header-rows: 1
   :widths: 60 22 18

   * - Stage
     - Allowance
     - ns
   * - Reception from the SFD to the last FCS byte, 1,536 bytes at 125 MHz - 100 ppm
     - 1,536 byte times
     - 12,289.2
   * - Input capture of the end of frame (the idle byte after the FCS, the two
       stages of IDDRX1F and the byte register, 4 cycles), frame checks (1), key
       hash over the 54 key bytes, header words and commit (61)
     - 66 rx_clk cycles
     - 528.1
   * - Commit count into core_clk
     - 3 core_clk cycles
     - 35.3
   * - Start ring and header read
     - 8 core_clk cycles
     - 94.1
   * - Lookup: header choice (3 core_clk cycles), take and the two request words
       (2), request crossing and fetch to the first lookup read (13 sram_clk
       cycles, with the synchronizer and pair phases), one host and one scrub
       word pair ahead (4), the deselected cycles of the bus turnarounds around
       those two writes (8), eight lookups of 8 words (64), SRAM pipeline to the
       answer write (11), answer crossing, completion and ticket refill behind
       the seven completions ahead (18 core_clk cycles)
     - 100 sram_clk and 23 core_clk cycles
     - 937.3
   * - Admission: ticket into the buffer (2 boundary stages), wait for the
       port's turn in the ticket scan (up to 16 cycles), five register stages to
       the decision, copy command
     - 23 core_clk cycles
     - 270.6
   * - Copy: first beat taken within 10 cycles of the command (the reader
       offers it ahead, so the port's beat slot is the wait, up to 9 cycles after
       the command), then 47 beats with one beat per port every 8 cycles, and one
       beat slot lost to the free list (8)
     - 394 core_clk cycles
     - 4,635.3
   * - Descriptor write, 3 cycles after the last beat, 2 boundary stages to the
       merge, and merge queue to a choice at C0 (10 cycles)
     - 15 core_clk cycles
     - 176.5
   * - Timebase uncertainty between domains
     - 2 counts
     - 16.0
   * - Total
     -
     - 18,982.4

The total is 2,372.8 counts of 8 ns. The default RELEASE_DELAY, the register's
reset value, is 2,373 (18.984 us), the next whole count above the total. The
receive clock is taken at its slowest, 125 MHz - 100 ppm, in both receive rows.
The copy stage dominates after reception. The cycle counts are those of the
RTL. The merge's 10 cycles from the descriptor's arrival to a choice are the
worst case of the merge unit testbench, whose limit is 14.

The eighth lookup waits for the seven ahead of it in the SRAM and again in the
completion. A completion takes 4 core cycles, or 5 when a ticket refill holds
the ticket RAM's read port in its first cycle, while the answers come 8 sram_clk
cycles (4.5 core cycles) apart, so the eighth completion can start up to 4
cycles after its answer has crossed. The testbench measured 13.6 to 16.6 core
cycles from an answer write to its ticket.

The copy engine gives each port one beat slot in every 8 cycles, so the 48 beats
of a longest frame take 376 core cycles from the first to the last when no slot
is lost. A beat that starts a cell is granted only while the free list holds at
least two prefetched cells. The prefetch queue takes at most four cells in five
cycles from the pointer RAM, so when eight frames start together more than four
ports can need a cell in consecutive cycles. A port that finds too few cells
loses its slot and takes the beat 8 cycles later, and its later cells then fall
in the other half of the rotation. The allowance holds one lost slot per frame.
That bound is measured and not proven. The admission_worst scenario of the
top-level testbench never lost more than one slot in a frame, in 512 frames on
four seeds.

The admission_allowance scenario holds every stage of the 128 frames of
admission_worst to its allowance, and the descriptor at a choice of the merge to
RELEASE_DELAY less the timebase uncertainty. Over seeds 5, 21, 22 and 31 the FCS
check to the commit took 66 rx_clk cycles, the lookup at most 835.3 ns, the
admission 23 core cycles and the copy at most 392, and a descriptor reached a
choice of the merge at most 18,722.0 ns after its SFD. Those runs have no host
write, scrub write-back or bus turnaround ahead of the lookups.

Every control signal between two core_clk units crosses two registers, one in
each unit's region, so the ticket, the header take, the copy command, a beat's
valid and take and the descriptor each take 2 cycles more than inside one unit.
A beat's words and its last and uncorrectable flags cross through two registers
beside its valid, so the buffer sees the reader's output pair as it was two
cycles before. These
stages take no enable and no clear, because the reader holds its output
register until it sees the take. The ingress reader
hides the crossings of the copy. It reads the first two beats of its oldest
waiting frame as soon as that frame's header is taken and offers the first one,
and the buffer grants a port only once its command has left, so the first beat
is taken at the port's first slot after the command, or a slot later when the
free list is short. The command cannot leave
before the lookup has answered, which takes far longer than the eight reads, and
for the longest frame the port's previous frame was copied well before (it
committed at least 12.4 us earlier), so the beat is always offered in time.

A header's valid and words are not staged. They leave the reader's registers
and reach the lookup client's choice directly. The header take's two stages
change no term of the table above, because the lookup's request words are
written in the client's own take cycle, and the reader's read-ahead, which
starts when the take arrives, still ends long before the lookup answers. The
take's stages have no clear. A take in the stages when a core_clk reset begins
reaches its port inside the reset, which lasts at least four core_clk edges
after the power-up reset is released and one SPI write when the host requests
it, and a reader offers no header for several cycles after its reset, so such a
take is lost with the lookup state that issued it.

RELEASE_DELAY is valid from 16 to 2^30 - 1 counts. At 2^30 and above every frame
reads as late against the clamp below, and at 2^31 and above no head is ever
due.

Late frames
~~~~~~~~~~~

The chosen head is late when ``stamp - last_released``, taken modulo 2^32, is
2^31 or more, that is, when its stamp is older than the last released stamp. The
test compares the two stamps and reads no timebase. A frame whose stamp equals
the last released stamp is not late. A late head leaves only once it is due,
like any other, and is then written to the monitor queue as kind 0 (discard). It
leaves on neither port. The monitor reader walks its cells and frees them, and
returns its monitor reservation and, for a quarantined frame, its capture
reservation. A late frame leaves ``last_released`` unchanged and is counted
by merge event 1 only.

Stamp clamp
~~~~~~~~~~~

In every core cycle that keeps no frame, ``last_released`` is set to ``now -
2^30`` when ``now - last_released`` exceeds 2^30 or ``last_released`` is ahead
of ``now``. A kept frame's stamp is written as it is, and the clamp acts on it
from the next cycle. A quiet spell longer than 2^30 counts (8.6 s) therefore
never lets the distance reach 2^31, where the modular comparison would turn
every fresh frame into a late one. The merge counts the clamp once when it takes
hold after a kept frame (merge event 2).

A core_clk reset loads ``last_released`` with ``now - 2^30`` by the same rule. A
fresh frame is released at an age of about RELEASE_DELAY, far below 2^30, so it
is not late, whichever quarter of its range the timebase is in. The table shows
one frame released at the default delay right after a reset, with ``now`` in
each quarter.

=========  ===========  =====================  ======================  =========  =====
Quarter    now          last_released          now - last_released     Age        Late
=========  ===========  =====================  ======================  =========  =====
0          0x0000_1000  0xC000_1000            0x4000_0000             2,373      no
1          0x4000_1000  0x0000_1000            0x4000_0000             2,373      no
2          0x8000_1000  0x4000_1000            0x4000_0000             2,373      no
3          0xC000_1000  0x8000_1000            0x4000_0000             2,373      no
=========  ===========  =====================  ======================  =========  =====

Admission
---------

Rule
~~~~

The copy engine decides each frame once, before any cell is taken. Let N be the
number of 64-byte cells that the stored length needs, ``avail`` the free cells
that no admitted frame has claimed, and ``mq`` the monitor queue entries in use
or reserved. The capture queue and each port's merge queue are counted the same
way.

==================  ==========================================================
Verdict             Admitted when
==================  ==========================================================
quarantine          N <= avail, mq < 2,048, capture queue < 2,048 and a free
                    entry in the port's merge queue (128 entries)
mirror, truncate    N + CELL_RESERVE <= avail, mq < 2,048 - QUEUE_RESERVE and a
                    free entry in the port's merge queue
drop, bad frame     never copied
==================  ==========================================================

A frame that is not admitted is a congestion drop of its port and takes nothing.
An admitted frame claims N cells, one monitor entry, one capture entry if it is
quarantined, and one merge queue entry. A decision sees every return made before
its cycle, and a return in the same cycle is seen by the next decision.

Reserves
~~~~~~~~

The reserves hold every quarantined frame that all eight ports can deliver at
line rate during one release delay with no cell or entry returned. That covers a
quarantined flow that starts on every port at once while mirrored traffic keeps
the buffer and the monitor queue at their thresholds, because none of those
frames can leave before one release delay has passed.

A port delivers the most cells in a window of D = 18,984 ns with frames of 1,153
to 1,166 bytes, which take 19 cells and 1,173 to 1,186 byte times (9,384 to
9,488 ns) each. That is floor(18,984 / 9,384) + 1 = 3 frames and 57 cells, and
eight ports give 456 cells. A search over every length from 64 to 1,536 bytes
finds no worse case (frames of 65 to 67 bytes come next with 56 cells, 28 frames
of two cells). A port delivers the most frames with 64-byte frames (672 ns),
floor(18,984 / 672) + 1 = 29, and eight ports give 232 monitor entries. The
defaults are CELL_RESERVE = 456 and QUEUE_RESERVE = 232.
The reserves scale with the release delay and must be rederived with it.

After such a burst, quarantined frames keep being admitted as long as they take
cells and monitor entries no faster than the monitor port returns them. Beyond
that the guarantee does not hold. A quarantined flow of 65-byte frames at line
rate (2.94 M cells/s) behind a monitor backlog of 64-byte mirrored frames, which
return 1.49 M cells/s, spends the 456 reserved cells in 456 / 1.45 M/s = 0.31 ms
and then loses about half of its frames as congestion drops.

Unit interfaces
---------------

Every module is synthesized flat under ``tap_top``. Clocks are named
``rx_clk``, ``core_clk``, ``tx_clk``, ``sram_clk`` and ``erx_clk``. Each domain
has two triplicated resets from ``reset_sync``: ``*_rst_por[2:0]`` asserted only
by the power-up reset, and ``*_rst[2:0]`` asserted by the power-up reset or by
that domain's own reset request. Crossing pointers and anything else that
survives a domain reset use ``*_rst_por``. All other state uses ``*_rst``.
Both resets are sampled synchronously by the logic, with one exception. A tap
port's rx_clk or an egress port's erx_clk can be stopped through a whole
power-up reset, so the state of those domains that core_clk reads is cleared by
``*_rst_por`` asynchronously. This is the commit count and tail of
``ingress_rx``, the event counts of ``ingress_events``, and the link flag, hold
flag and event counts of the egress receive side. ``*_rst_por`` asserts at once
and is released on the domain's own clock, so these flops leave reset with the
rest of their domain. Logic that is held once, and the copy 0 signals and
handshakes that steer it, take the majority of the three copies of the reset, so
an upset in one copy's synchronizer or ``reset_copy`` flop never reaches them.

In core_clk and tx_clk every unit takes its resets through its own
``reset_copy`` in ``tap_top``, one flop per copy placed beside the unit, so no
reset net spans the device. Every unit of those domains therefore enters a
domain reset and leaves every reset one cycle after the synchronizer, all of
them in the same cycle. These flops start at 1 on configuration, and the
domain's ``*_rst_por`` sets them asynchronously, so a unit whose clock stopped
during a power-up reset is in reset from the first edge when the clock returns.
``rst`` of ``reset_sync`` is the ``domain_reset`` flop itself, which holds
through the power-up chain, so the reset copies across the device are fed from a
flop with no gate in front of them.

sram_clk has one unit, the flow lookup, which holds both sram_clk resets in a
``reset_copy`` of its own beside the lookup engine. Its sram_clk logic takes its
resets like every other unit behind a ``reset_copy``.

Timebase distribution
~~~~~~~~~~~~~~~~~~~~~

``timebase`` runs in tx_clk and drives ``timebase_gray[95:0]``, three gray-coded
copies of the 32-bit count. The core_clk side instantiates ``timebase_sync``,
which synchronizes each copy with its own two flops, votes the three copies
into one register per copy, votes those again and converts the voted count to
binary once, so the vote and the conversion take a cycle each. The binary count
is loaded into three output registers every cycle, and ``count[95:0]`` gives
each copy of the consumer its own register. An upset in one output register
lasts one cycle and is outvoted in the consumer. ``now`` reaches the merge and
the register bus through two boundary stages per consumer, so the merge sees
the count three core_clk cycles after the synchronizer's second flop. That
delays every release by 35.3 ns and gives the admission stages as much more
room, so it appears in the latency and not in the release delay derivation. Each ingress port synchronizes the three copies in
rx_clk with two flops each, votes them once and converts the voted count to
binary for the stamp.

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

The stamp is the voted timebase at the SFD. The voted count is converted to
binary and encoded with its share of the H0 check bits in the same cycle, and the
codeword is loaded into ``stamp_early`` at the SFD. No register sits inside the
conversion, because each of its bits would feed several bits of the stamp or of
its check bits, and one upset there would give a valid codeword of a wrong stamp.
Two cycles after the SFD the codeword is copied into the register that holds it
until the H0 word is written. The copy waits for the H0 write of a frame that
ended in the cycle before the SFD. The check bits are added into the H0 codeword
after the encoder, because the check bits are linear, so the stamp is never
encoded again and a flip in either register reaches the FIFO as a single error,
which the FIFO decoder corrects.

The parser writes the key bytes into the key record (``key_mem`` in
``ingress_key``), a 128 x 13 block RAM of two 64-word banks that holds each key
byte as a (13,8) codeword. One bank fills while the key of the frame before is
read from the other, decoded and hashed. A single error in a key byte that
enters the hashes is corrected before the hashes see it, counted as a corrected
word of the port and written back. A double error in such a byte marks the
frame, and the H1 word of its header is then written to the FIFO with check bits
0, 3 and 6 inverted. The reader finds H1 uncorrectable and drops the frame as it
drops any frame with an uncorrectable header, so the frame is counted once in
the port's ECC_UNCORRECTABLE and once as ingress event 5, and it never reaches a
lookup. The three inverted bits give a syndrome of 73 with odd parity, which
names no bit of the (72,64) code, and any one more flip of the stored H1 gives
even parity with a syndrome other than zero. A poisoned H1 therefore stays
uncorrectable under one more upset, where two inverted bits could be returned
to a correctable word by a flip of either of them. Key bytes of absent fields
are forced to zero and not checked by the readout, because their words may hold
an older frame's bytes. The block RAM powers up with every word zero, which is a
valid codeword.

The key record is swept in the cycles in which the readout does not use the read
port, with one sweep read in flight and the sweep address stepping when its
result is taken. A corrected word, found by the sweep or by the readout, waits in
one write-back register and takes the write port in the next cycle without a
parser write. A parser write to the word cancels the sweep result if it comes
between the read and the decode, the read's own cycle included, and cancels the
waiting write-back if it comes later. The write port also reads the word that
each parser write replaces (read-before-write on the DP16KD), and that word is
decoded two cycles later. A damaged word that the parser replaces before the
readout or the sweep has taken it is counted at that write, because a later frame
can rewrite a word of its bank long before the sweep returns to it. The results
are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Found
     - Action
   * - Single error, readout or sweep
     - counted in ECC_CORRECTED, corrected word written back
   * - Double error, readout
     - frame marked for the H1 drop, which counts it, word rewritten as the
       poison word
   * - Double error, sweep, other words
     - counted in ECC_UNCORRECTABLE, word rewritten as the poison word
   * - Double error, sweep, bank of a frame in reception
     - left in place
   * - Poison word, sweep
     - left in place, not counted
   * - Single or double error, replaced by a parser write
     - counted in ECC_CORRECTED or ECC_UNCORRECTABLE, unless a write-back of
       the word is waiting, which means the word was counted when found
   * - Poison word, replaced by a parser write
     - not counted

The poison word is code 0 with check bits 0, 2 and 3 inverted (0x0D00), a
syndrome of 13 with odd parity that names no bit of the (13,8) code. A word found
uncorrectable is rewritten with it, so later sweeps know the word as counted and
pass over it until the parser rewrites it. One more flip of the poison word
leaves it uncorrectable and different from the poison word, so it is counted
once more as a new damaged word. A frame is in reception from its first byte
until three cycles after its last, and it is accepted within two cycles of its
last byte. A double error in its bank is left for the readout, which drops the
frame for it if the frame's key uses the byte, or, if not, for the sweep after
the banks change or for the parser write that replaces it first, so no damaged
byte is counted both as a word and as a header drop. Between frames the bank
waiting for the next frame holds only bytes that the next frame rewrites or
leaves unread, so the sweep counts its errors at once.

A word is counted only by the finder that takes the write-back register, and a
count at a parser write takes the event of its cycle. A sweep result that finds
either taken is read again. A readout correction that finds either taken still
corrects the byte in the key, but it is neither counted nor written back, and the
sweep or the parser write that replaces the word counts it. Every damaged word
is therefore counted once. The exception is a double error in a key byte that
finds the write-back register taken, which takes two damaged bytes in one key:
the frame is dropped and counted, the word stays damaged, and the sweep or the
parser write that replaces it counts it once more.

The readout never meets a parser write to its own word, and the sweep drops what
it read in that case, so the memory carries the ``no_rw_check`` attribute and
synthesis builds no collision bypass for it. The sweep address, the sweep's read
in flight, the write-back flag and address, the event pulses and the frame's
drop flag are ``tmr_reg`` instances of ``ingress_key`` and add to the port's
VOTER_ERRORS. The corrected word waiting for its write-back is held once, because
a flip there reaches the record as a single error. The read address reaches the
decoder through plain registers, so a flip there misplaces a write-back only
together with a correction in the same two cycles. The replaced word and its
flag are plain registers as well, because a flip there can only miscount one
word. Short
sums, steps and compares of the ingress port, the byte count's step among them,
are written as gates (``ingress_add``), which costs fewer logic cells than a
short carry chain. The FIFO write address and the free space stay on carry
chains, because in gates they cost more logic cells or lengthen the rx_clk paths
from the commit state and the byte count.

``events`` bits: 0 good frame committed, 1 FCS error, 2 length error (runt or
giant), 3 RX_ER, 4 FIFO overflow drop, 5 uncorrectable header drop, 6 frame
released, 7 reserved. The rx_clk events and the corrected and uncorrectable key
record words cross as 4-bit gray counts and are turned back into core_clk
pulses, one step per cycle. A key record event waits a cycle whenever the FIFO
reports an event of the same kind in the same cycle, so ``ecc_corrected`` and
``ecc_uncorrectable`` carry both. A frame that fails several
checks is counted once, under the first of RX_ER, length and FCS. An overflow
drop is a frame that passes all three but finds no room.

The writer keeps each frame's start address in a start ring of 16 entries,
three copies in distributed RAM, indexed by the frame count. Each copy has one
read port for the rx_clk side and three for the reader. The reader's port for
the end of the oldest frame reads only the low eight bits of the entry, because
a committed frame spans at most 195 words, so the low eight bits of its data
address first equal those of its end at the end itself. The rx_clk port reads
the sweep entry, the pending start, the limit and the pending start again in a
cycle of four rx_clk cycles, which a commit can restart at the sweep entry. The
limit is therefore read at least once in six cycles, and a late limit only
leaves less room, and the pending start is read within two cycles of the count
step. It writes a frame
only while fewer than 14 frames are committed and not yet released, and while a
longest frame (195 words) fits in the FIFO from the frame's start. The release
count is synchronized into rx_clk without a reset, like the timebase, so that no
clear sits between the synchronizer flops. Its flops hold the release count two
rx_clk cycles after the clock starts, well inside the power-up reset.

The header engine and the data engine walk the same committed frames. The header
engine may run ahead. Once ``header_valid`` is asserted it stays asserted, with
the header words unchanged, until the cycle in which the port sees
``header_take`` or a core_clk reset of the port. The take reaches the port
through two boundary stages, two cycles after the lookup client's take, and
``header_valid`` falls in the cycle after that. It returns to the lookup without
a stage. The lookup client relies on this. It tests ``header_valid`` when it
chooses a header and takes the header in the next cycle without testing it
again, so that the state of one port never reaches the take of another in one
cycle. ``copy_valid`` applies to the
oldest frame whose header was taken and whose data was not yet copied. A frame
is released, and its FIFO space returned, when its data command completes.
Words that a command asks for beyond the end of its frame are not read from the
FIFO and are returned as zero, the codeword of zero. The reader asserts
``read_zero`` of the FIFO a cycle before such a word arrives, and the FIFO
clears its output register behind the decoder.

Flow lookup
~~~~~~~~~~~

.. code-block:: verilog

   module flow_lookup #(
       parameter READ_LATENCY = 6,            // sram_clk cycles from command to read data
       parameter SWEEP_PERIOD = 150000000     // sram_clk cycles between sweep starts
   ) (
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
       output wire [8:0]    events,
       output wire          voter_error,
       output wire          ecc_corrected,
       output wire          ecc_uncorrectable
   );

``events`` bits: 0 lookup done, 1 miss, 2 lookup error, 3 lost lookup (sram_clk
reset), 4 stale answer discarded, 5 table corrected word written back, 6 table
uncorrectable word seen by the scrub, 7 table sweep completed, 8 table sweep
still running at the next one-second tick. Bit 0 counts every answered lookup,
misses (bit 1) and errors (bit 2) included, and a lost lookup (bit 3) is counted
in none of them. The register map counts all nine bits.

The unit keeps up to eight lookups outstanding in one list, whose answers come
back in order and carry a tag. A port can have at most four headers taken whose
tickets the shared buffer has not yet taken. A list entry holds only the port and
whether it is a host access. A port's lookups complete in list order, so the
ticket slot of an entry is its port's completion pointer when the entry reaches
the head. The request queue holds the eight requests as 16 words of distributed
RAM.

The client chooses a header in three cycles. It registers the ports that are
eligible, picks one of them in round-robin order from the port after the last
one chosen, and then tests that port's ``header_valid`` once more before the
take. A port is eligible when its ``header_valid`` is asserted, it has fewer
than four headers taken whose tickets the buffer has not yet taken, no take of
it is in progress, and its last take has come back. The take crosses two stages
to the reader, whose state register lowers ``header_valid`` a cycle later, so the
client first sees the take in ``header_valid`` 3 cycles after it
(``HEADER_ROUND_TRIP``). Until then a triplicated mask keeps the port out of the
choice. At this round trip the test at the pick alone already stops a second
take of one header, because a choice made from a stale ``header_valid`` reaches
its test after the valid has fallen, so the mask only keeps such choices from
costing a cycle. Without the mask a second take would need a round trip of 5
cycles or more, which two stages on ``header_valid`` would give.

An answer word that reads back uncorrectable is applied to the head of the list
whatever its tag, because the tag cannot be read and dropping the word would
leave the head waiting for an answer that never comes. The head gets
ERROR_ACTION and counts as a lookup error (event 2), and the word is counted in
ECC_UNCORRECTABLE. If the word is a stale answer from before a core_clk reset and
a lookup taken after the reset is at the head, that lookup gets ERROR_ACTION, its
own answer no longer matches the head tag and is discarded as stale (event 4),
and the lookups behind it complete normally.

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
       input  wire          merge_error,     // uncorrectable merge queue word, rebuild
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

The copy engine takes a port's ticket and beat, and the context fields of the
granted port, through 8:1 multiplexers selected by 3-bit port numbers
(``buffer_mux8``). When ``ECP5_PRIMS`` is defined they are
built from LUT4, PFUMX and L6MUX21 cells, because synthesis runs without wide
LUTs and would spend five LUTs per bit on them.

The data RAM, the link RAM, the free list and both output queues are built
with ``READ_PORT_WRITE_BACK`` set on ``ecc_ram``. Their scrub writes a corrected
word back through the read port, in a cycle without a user read, and not in a
cycle in which the user writes the same word. Their block RAMs therefore need
no write multiplexer, and no bypass for a word that is read in the cycle it is
written. Such a read may return either value, and the buffer never makes one: a
cell is read only after its frame has been released, a free-list word only
after the count includes it, and an output queue entry only after the write
pointer has passed it. A scrub read that meets a user write to its word is
discarded, as in every ``ecc_ram``.

The 80 data blocks span the width of the device, so the data RAM also sets
``WRITE_REGISTER``. Its write enable and address pass through a triplicated
register and the beat through a plain one, and a beat reaches the RAM one cycle
after it leaves the copy engine. No port of the buffer sees the extra cycle.

Each reader holds up to four beats for its egress port in a 4 x 324 block RAM
of nine 512 x 36 blocks. A word is a beat codeword with its output queue entry
codeword, and both go to the egress unchanged. The RAM is read at the next head
in every cycle, so the beat and the entry leave the buffer from the block's
registered read port. A beat is written at the end of the cycle in which its
data RAM read returns and is offered from the second cycle after that. A slot
read in the cycle in which it is written returns an unknown word. That happens only when the written beat
becomes the head, and a triplicated flag holds back its offer until the next
read, so the RAM is built without a bypass (``no_rw_check``). The simulation
stops if a slot is offered after such a read. A slot is free for the next read
request seven cycles after the request that took it, when the egress takes the
beat as soon as it is offered. A reader requests at most every second cycle, in
its own read slots, so four slots cover eight cycles and it still reads at that
rate, which is also the fastest at which the egress writer takes beats. The
first, last and error flags of the four slots stay in triplicated registers.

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
       output wire          queue_error,     // uncorrectable head read (dropped) or head stamp
       output wire          release_valid,
       output wire [35:0]   release_code,
       output wire          release_capture,
       output wire          release_unreserve_capture,
       output wire [3:0]    events,          // 0 kept frames released, 1 late discard, 2 clamp applied, 3 reserved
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
       input  wire [2:0]    erx_rst_por,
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

The writer takes a beat into a holding register and writes it to the egress
FIFO as two 144-bit words in the next two cycles, the low word straight from
the holding register and the high word from a second register that is loaded
while the low word is written. The next beat is taken while the low word is
written, so the FIFO takes a word every core cycle. At the commit the header word is encoded
from the output queue entry codeword and the frame's error flag. Frame beats
keep their check bits from the buffer into the FIFO, and the FIFO's decoders
correct them as the transmit MAC reads them.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Part
     - Triplicated
     - Held once
   * - Writer
     - write port state, next write slot, beat count, frame flags, commit and
       release counts, frame start and boundary, beat counts of the last four
       committed frames
     - beat, high word, output queue entry
   * - Transmit MAC
     - read offset, frame start, release count, commit count, transmit
       state and its count, bytes left, pad bytes, last word offset, header
       stage, frame flags, beat count of the head frame
     - header fields and the frame parameters derived from them, frame bytes
       with one parity bit per byte, new FCS
   * - Receive side
     - link, frame start edge, reset stretch, clock divider
     -
   * - Event crossings
     - source and target counts
     -

The frame parameters are worked out once from the decoded header and loaded
into all three copies of the frame state before the frame starts. The frame
start of the transmit MAC is 9 bits wide, the FIFO's address width, because
frames are found by the release count and the beat counts, never by comparing
addresses. Its read position is a 7-bit word offset from the frame start, and
the read address is their sum, formed once from the first copy. The writer keeps 10-bit frame start and
boundary values for its occupancy check.

Frame events (sent, cut, inverted, received) cross into core_clk as toggles.
The voter disagreements of the tx_clk and erx_clk domains cross as a toggle on
the first cycle of each disagreement, so a disagreement that lasts several
cycles, such as a copy held in reset by an upset in its reset synchronizer,
counts once in VOTER_ERRORS. Disagreements in core_clk count once per cycle.
Corrected and uncorrectable word events can come in consecutive cycles and
cross as 4-bit gray counts. Such a count steps by at most one in a tx_clk
cycle, so that its gray code never changes in two bits at once. A second event
in the same cycle is owed and is counted in a later cycle. The owed count is
triplicated, 2 bits wide, and holds at 3, where a further step would lose an
event. Two corrected events meet in one cycle only when a header word has a
corrected RAM word and a corrected entry codeword, which are flagged together
five cycles after the header read. The first data word, read one cycle after
the header, adds at most one event in the next cycle, and the following read
comes at least 16 cycles later, so at most one event is ever owed. An
uncorrectable entry is counted only when its RAM word was correctable, so the
uncorrectable count never owes an event.

Short sums of the writer and the transmit MAC's byte and word counters are
written as gates, so that synthesis maps them to LUTs rather than carry chains.
The writer's occupancy and boundary step, 10-bit sums of two registers, are
smaller on carry chains.
The transmit MAC's frame start steps on a carry chain, because the release
decision ahead of it leaves no time for a ripple through LUTs at tx_clk.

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

Each copy's next count comes from its own carry chain, in which the load select
sits in the LUT half of every carry cell, so the load needs no multiplexer. Each
clock monitor holds its interval length in a 7-bit LFSR (x^7 + x^6 + 1) rather
than a binary count. The 127 states cover the longest interval (105 cycles for
the 10 MHz monitor), the bounds become equality tests, and a triplicated flag
records that the interval has passed its lower bound. The monitors' limits are
unchanged.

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
       input  wire [8:0]    lookup_events,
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

Memories and scrubbing
----------------------

Every RAM word is one or more SECDED codewords, except in the start rings and
the copy engine's cell RAMs, which are triplicated instead and swept as given
below. The scrub of each
on-chip RAM reads one word in every cycle in which the read port is idle,
corrects it, and writes it back only if nothing wrote that word between the read
and the write-back. The scrub of a RAM that crosses clocks visits only words that
the writer cannot write: in an ingress FIFO the frames whose header has been read
and that are not yet released, in the lookup answer queue the answers not yet
read, in the lookup request queue the requests not yet fetched. The scrub period
below is the depth divided by the idle read cycles per second at full load
(65-byte frames for beat counts, 64-byte frames for frame counts). At lower load
the period is shorter.

The scrub of a single-clock RAM (``ecc_ram``) and of the descriptor templates
writes an uncorrectable codeword back marked, under the same rule as a corrected
one, and counts it once. A marked codeword holds the data as read, every check
bit inverted from the value that its data gives, and odd overall parity. Its
syndrome is all ones, which names no bit of the (72,64), (36,29) or (18,12) code,
so it decodes as uncorrectable, and the decoder passes its check bits through
unchanged, which is how a later pass knows it and neither counts nor rewrites it.
One more flip leaves the codeword uncorrectable and no longer marked, so it is
counted once more and marked again. A user read of an uncorrectable codeword
returns it marked, with the data bits as read. A damaged word is therefore
counted once by the scrub, with three exceptions:

* a user read is reported and counted at every read, so a word that a user
  reads is counted at each read and once by the scrub;
* one more flip of a marked codeword counts it once more;
* a reset between the scrub read and the write-back drops the write-back, so the
  next pass counts the word again.

The scrub reads only in cycles without a user read, so one read is never
counted twice. The scrub of a dual-clock RAM visits only words in use, which
are released and rewritten, and counts a damaged word on each pass until then.

The dual-clock RAM (``ecc_ram_2c``) of the ingress FIFOs and the lookup answer
queue writes a corrected word back through its read port, in a cycle without a
user read, three read cycles after the scrub read. A move of the window's low
end in between cancels the write-back, because the writer may reuse a released
word. That rule holds only while the writer needs more than one read cycle to
rewrite a released word. A release that reaches the writer through a two-flop
synchronizer and then the RAM's own input register gives at least two write_clk
periods, 16 ns against a read cycle of 11.8 ns in an ingress FIFO and 13.3 ns
against 11.8 ns in the answer queue, provided the window's low end moves no
later than the release that the writer sees.

A dual-clock RAM whose EBR row has no spare sites keeps its simple dual-port
blocks and writes the corrected word back through its write port instead
(``WRITE_BACK`` 2). The read side finds the word in an idle read cycle and holds
the corrected word and its address. A first request toggle crosses to the write
side, which then watches that address for writes and answers. A second toggle
carries the decision, and the write side writes the word in its next cycle if
that cycle is idle and nothing wrote the word while it watched. Before the watch
began, the word could only have been rewritten after a release, so any move of
the window's low end between the scrub read and the first answer cancels the
write-back. This holds however quickly the writer learns of a release. The
toggles and the answer cross through two-flop synchronizers per copy. The held
word, address and phase cross without synchronizers, because they are stable
while the write side uses them. The write side has no reset of its own and
follows the read side's reset through a synchronizer, and its voter
disagreements cross as a toggle.

A user read that meets the write-back returns an undefined word, so a write-back
is confirmed only for a word at least ``GUARD`` words ahead of the user's last
read, and the user must read in address order, moving back only after a reset.
The write-back lands at most four write_clk periods after the confirming toggle
(three, and one more when the first synchronizer flop resolves late). With one
user read per cycle, ``GUARD`` must therefore exceed four write_clk periods in
read cycles plus one, 4 x 11.8 / 8 + 1 = 6.9 words for an egress FIFO, so the
default of 8 holds. A simulation stops on a user read of a word whose write-back
may be in flight. The egress FIFOs need a window of committed words from the
transmitter before they can use this scheme, so they are still not scrubbed.
The handshake is the module ``scrub_handshake``, which the lookup request queue
uses as well.

The lookup request queue (16 words of distributed RAM, two per request) is
written in core_clk and read in sram_clk through the engine's shared decoder,
which takes a request word every other cycle. Its scrub runs in the engine. It
reads one word at a time, in a request cycle that the fetch leaves free (the
fetch's kind and data steps, and every request cycle while a fetched request
waits for its choice), and only from requests that are queued and not yet
fetched, so it never delays a fetch. The writer writes only at its own write
pointer, outside those requests, until the fetch releases one. The word is decoded five cycles after its read and
counted in the lookup unit's ECC counters, as a fetched word is. A corrected word
is held in one register and handed to ``scrub_handshake``, whose write side
writes it through the core_clk write port in a cycle without a request write.
A fetch that releases the word's slot, from the scrub read until the first
answer, cancels the write-back. A release of another slot does not, because the
writer can only reuse a released slot. The scrub stays on the word until the
handshake ends and then reads it again, which finds it clean after a write-back
and retries one that the write side had to drop. A fetch read that meets the write-back
sees the word with or without its flipped bit, and both decode to the same
request. An uncorrectable request word is counted on each pass and left for the
fetch, which gives the ERROR_ACTION verdict.

The descriptor templates (eight words of distributed RAM, one per port) are
written at admission and read when a frame's copy is done. Their scrub reads one
word in a cycle without a template read, when no template write is due in that
cycle or the two after it, decodes it in the template decoder in the next cycle
without the late fields, and writes it back in the cycle after that, when the
write port is known to be free and the word unchanged. The scrub state is
triplicated. A damaged template is counted in the shared buffer's ECC counters.
It starts no rebuild. A frame that still uses the template starts one when its
descriptor is read.

A block RAM returns an undefined word when one port reads the word that the
other port writes at the same edge. Every user of ``ecc_ram_2c`` must therefore
never read a word in the cycle it is written, which FIFO pointers and a window of
committed words guarantee and which the statistics RAM keeps by writing four
words behind its read. A simulation stops on such a read. An instance whose
scrub can never run (the egress FIFOs, whose window is empty) is built without
the scrub sequencer (``SCRUB`` 0), which saves 268 logic cells and 72 flip-flops
per egress port. The statistics RAM is built without it too, because its read
enable never rests and its own update rewrites every word.

The sweep of a voted RAM reads the three copies of one entry, compares them
bitwise and rewrites each copy that differs from both others with the voted
value, in a cycle in which the writer does not write. A copy that agrees with
another is never written by the sweep. Each rewrite adds one to the unit's
VOTER_ERRORS. A rewrite never lands on an entry that the writer wrote after the
sweep read it, so live data is never overwritten with an older vote.

In a start ring the sweep reads one entry in every fourth rx_clk cycle through
the rx_clk read port of each copy (phase 0), and a rewrite takes the write port
in the next cycle (phase 1). When the writer writes in either of those cycles,
the rewrite is not made and the sweep reads the same entry again in the next
cycle. The writer writes once per committed frame, and two commits are at least
six cycles apart, so the read again and its rewrite meet no write. Each such
write delays the rest of the pass by one or two cycles. The sweep entry and
phase and the rewrite flags are ``tmr_reg`` instances on the power-up reset of
rx_clk. The voted value that waits for its rewrite is held once, because a flip
there can only reach a copy that already disagrees. A pass over the 16 entries
takes 64 rx_clk cycles (0.51 us) on an idle port. At line rate a commit comes
at most once in 66 cycles (the least spacing seen in the unit benches, against
84 for a 64-byte frame with its preamble and gap), so a pass meets at most one
write and takes at most 66 cycles (0.53 us), and a flipped entry is rewritten
within one pass unless the writer rewrites it first. The sweep runs through an
rx_clk domain reset and is held only by the power-up reset, in which the writer
writes every cycle.

In the copy engine the beat scan reads one port's entry from every copy in
each core_clk cycle, and the entry is written a cycle later, with the voted
value or with the port's next cell. That write is the only one to the entry
between two reads, so no rewrite needs to be dropped. The compare is registered
and counted a cycle after the read. A pass over the 8 entries takes 8 core_clk
cycles (94 ns) at any load. A flip that lands in the cycle between an entry's
read and its write is erased without being counted. The scan is the copy
engine's triplicated beat scan, and the write waiting for its cycle is one
plain register per copy, like the other per-copy pipeline registers.

The distributed RAMs start from zero words, which configuration loads, so the
copies agree from power-up.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 7 12 23

   * - Memory
     - Words x bits
     - Code
     - EBRs
     - Read share
     - Scrub period
   * - Ingress FIFO, per port
     - 1,024 x 72
     - (72,64)
     - 4
     - 20.8 %
     - 15.2 us
   * - Buffer data
     - 5,120 x 288
     - 4 x (72,64)
     - 80
     - 10.4 %
     - 67.2 us
   * - Link RAM
     - 2,560 x 18
     - (18,12)
     - 3
     - 6.9 %
     - 32.4 us
   * - Free list
     - 2,560 x 18
     - (18,12)
     - 3
     - 27.7 %
     - 41.6 us
   * - Output queue, each of two
     - 2,048 x 36
     - (36,29)
     - 4
     - 1.8 %
     - 24.5 us
   * - Merge queues, 8 x 128
     - 1,024 x 72
     - (72,64)
     - 4
     - 14.0 %
     - 14.0 us
   * - Egress FIFO, per port (tx_clk read)
     - 512 x 144
     - 2 x (72,64)
     - 4
     - 6.3 %
     - none
   * - Reader beats, each of two
     - 4 x 324
     - (36,29) and 4 x (72,64)
     - 9
     - every cycle
     - none
   * - Lookup tickets
     - 32 x 72
     - (72,64)
     - 2
     - 28.0 %
     - 0.5 us
   * - Lookup answers
     - 64 x 36
     - (36,29)
     - 2
     - 14.0 %
     - 0.9 us
   * - Lookup requests, distributed RAM
     - 16 x 72
     - (72,64)
     - 0
     - 31.7 %
     - 1.3 us
   * - Descriptor templates, distributed RAM
     - 8 x 72
     - (72,64)
     - 0
     - 14.0 %
     - 0.43 us
   * - Start ring, per port, distributed RAM
     - 16 x 10, three copies
     - triplicated
     - 0
     - 75 %
     - 0.51 us, 0.53 us at line rate
   * - Copy engine cells, distributed RAM
     - 8 x 24, three copies
     - triplicated
     - 0
     - every cycle
     - 0.09 us
   * - Key record, per port (rx_clk)
     - 128 x 13
     - (13,8)
     - 1
     - 67.9 %
     - 3.1 us idle, 9.6 us
   * - Statistics
     - 48 x 104
     - (104,96)
     - 3
     - every cycle
     - 0.56 us
   * - Flow table, external SRAM
     - 1M x 36
     - (72,64) per entry
     -
     - 64.3 %
     - 1 s sweep

The statistics RAM holds three 32-bit counts per word. One word is read,
corrected, added to and rewritten every core cycle, so every word is rewritten,
and scrubbed, every 48 cycles.

The request queue's read share is that of the fetch, two words per lookup in the
75 M request cycles per second. A scrub read takes six cycles to its flags, and
the scrub waits two more cycles after each move of its pointer or of the fetch
before it trusts its registered window test, so it gets one of the two free
request cycles of a fetch at most. The lookup unit bench measures one scrub read
per fetch at 11.9 M lookups/s (paced_rate) and one in two fetches when fetches
follow each other back to back (maximum_rate). At full load that is 11.9 M
words/s, so a full queue of 16 words is passed in 1.3 us. A request waits for at
most seven fetches ahead of it, so the fetch often reads a word before the scrub
comes back to it and corrects it then.

The template read share is that of the frames done, one per kept frame, 14.0 % of
the core cycles with 64-byte frames on eight ports. Every ticket keeps the
template scrub from reading in three cycles (its stage 1, stage 2 and size
cycles), 42 % of the cycles at that load, so at least 44 % of the cycles are free
for it. One read takes two of them, the read and the decode, so the scrub reads at
least 18.7 M words/s and passes the eight templates in 0.43 us, and in 16 cycles
(0.19 us) when the buffer is idle. The buffer unit bench measures a pass every 27
cycles (0.32 us) in its line_rate test.

The egress FIFOs are not scrubbed. An egress FIFO word is checked and corrected
only by the read that sends it, within about 65 us of its write, because a scrub
write-back port would double the FIFO's blocks. The start rings and the copy
engine's cell RAMs are swept instead, as the triplication section describes.
The readers' beat RAMs are not scrubbed either. A word waits in one only until
the egress port takes its beat, and the egress FIFO's decoders check and correct
it after that. The requirements ask for background scrubbing of every FIFO, so
the unscrubbed egress FIFOs and reader beat RAMs are listed among the known
issues.

The key record's read share is that of the readout, 57 of the 84 rx_clk cycles
of a 64-byte frame at line rate. The sweep reads one word in three idle cycles,
so it passes the 128 words in 384 cycles (3.1 us) when the port is idle and in
about 14 frames (9.6 us) at line rate with 64-byte frames, where it gets 27 idle
cycles per frame.

The EBR counts follow from the 512 x 36, 1,024 x 18 and 2,048 x 9 block shapes
and come to 171 blocks. A RAM whose scrub writes back from the read side (the
ingress FIFOs, the lookup answer queue and the RAMs of the shared buffer) needs
the true dual-port mode, at most 18 bits wide per port, so the 36-bit answer
queue takes two blocks. The buffer's RAMs already use the 1,024 x 18 shape.

The lookup unit starts a sweep of all 524,288 flow entries every 150,000,000
sram_clk cycles (1.000 s). The first sweep starts when the power-up clear ends.
A sweep reads each entry in SRAM slots that no request
is waiting for and writes a corrected entry back unless the host wrote it in
between. A slot counts as free only when no lookup is near, so at full lookup
load the sweep gets about 5.9 % of the cycles, not all of the 35.7 % that are
idle, and the 1,048,576 words take about 118 ms (rate scenario line_rate_64). A
sweep that has not ended at the next tick runs on, and the next one starts when
it ends. Lookup event 7 counts completed sweeps.

An uncorrectable word is handled where it is read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where
     - Action
   * - Ingress header
     - frame dropped and counted, the reader takes the next frame's start from
       the start ring
   * - Key byte in the key record, readout
     - H1 written uncorrectable, so the frame is dropped and counted as for an
       ingress header
   * - Key record word in a sweep
     - counted once and rewritten as the poison word
   * - Word of a single-clock RAM or descriptor template in a scrub
     - counted once and rewritten marked
   * - Lookup request word in a scrub
     - counted on each pass and left for the fetch
   * - Key record word replaced by a parser write before a read took it
     - counted once at the write
   * - Frame data in the ingress FIFO, the buffer or the egress FIFO
     - frame sent with an inverted FCS
   * - Flow entry in a lookup
     - ERROR_ACTION verdict, lookup error counted
   * - Flow entry in a sweep
     - counted (lookup event 6) and left in place
   * - Lookup request or answer
     - ERROR_ACTION verdict
   * - Lookup ticket
     - frame dropped
   * - Link RAM, free list and its prefetch queue, output queue, descriptor
       template, merge queue or merge head stamp
     - buffer flushed and rebuilt, counted (buffer event 9) and flagged
       (FLAGS[0])

A buffer rebuild lasts 16 core cycles, long enough for every RAM read and merge
step in flight to finish. It empties the output queues, clears the reservations,
the merge queues and their head registers, stops both readers, aborts the frames
being copied and empties the free list. The registers of the reservations, the
output queue pointers, the free list and the readers' pass counts and link reads
are cleared through their synchronous resets, which the rebuild holds for its 16
cycles. The free list then hands out cells 0 to 2,559 from a counter before it
takes any pointer from its RAM, so a rebuild needs no RAM writes and admission
resumes as soon as it ends. Every frame held in the buffer is lost. The merge
sees the flush 2 cycles after the buffer, and a release or pop that it makes
before then reaches the buffer's release and pop registers 3 cycles later, so
the rebuild must last at least 4 cycles for the buffer to drop them.

A damaged merge queue word is dropped by the merge and counted there, and the
drop (queue_error) starts the rebuild, because dropping the word alone would leak
the cells of its frame. An uncorrectable head stamp raises queue_error without a
drop, as Triplicated state describes. A damaged word that the scrub finds in an unused slot
(a merge queue or lookup ticket slot that no frame holds, or the template of a
port without a frame in copy) is counted once and starts no rebuild.

Error counters
--------------

Each unit ``u`` has three error counters in the register map: ECC_CORRECTED,
ECC_UNCORRECTABLE and VOTER_ERRORS. Each counts the core_clk cycles in which the
unit reported at least one event, so two RAMs of one unit that correct a word in
the same cycle add one. A corrected word is counted on every read, by a user or
by the scrub, until the scrub writes it back. An uncorrectable word is counted
on every user read and by the scrub as described under Memories and scrubbing.
In the egress FIFO, which is not
scrubbed, a word is checked only when the transmitter reads it. In an ingress
port's key record a damaged word is counted once, by the readout or the sweep
that writes it back or by the parser write that replaces it, and an
uncorrectable key byte as its frame's header drop, with the one exception given
under Ingress port. A flipped copy
of a triplicated register disagrees for one cycle and adds one to VOTER_ERRORS.
Voters directly behind a synchronizer are not counted, because skew between the
copies makes them disagree for a cycle in normal operation. A flip in one copy
of a start ring or cell RAM entry adds one when the sweep rewrites it, and a
cell RAM flip between its entry's read and write adds none. A flipped start
ring entry that its copy's logic reads before the rewrite can also make that
copy's registers disagree, and those disagreements add as well.

Events from rx_clk, sram_clk, tx_clk and erx_clk reach the counters in core_clk
through 4-bit gray counts or toggles, a few cycles late. A burst is spread over
the following cycles and never merged, except the timebase voter pulse, an
ingress port's rx_clk voter disagreement (start ring rewrites included) and an
egress port's tx_clk and erx_clk voter disagreements, which cross as toggles.
Two such pulses closer than three core cycles count once, and an egress
disagreement that lasts several cycles counts once. Flow table entries count in the lookup
unit. Every entry that a lookup, a host read or the sweep reads with a single
error adds to its ECC_CORRECTED, and one with a double error to its
ECC_UNCORRECTABLE, so an entry with a flipped bit is counted at each lookup
until the sweep writes it back. Lookup events 5 and 6 count separately the
corrected entries that the sweep wrote back and the uncorrectable entries that
it found. The timebase has no RAM, so its ECC counters stay at zero.

Clocks
------

============  =========  =================================  ===========================
Clock         Frequency  Source                             Contents
============  =========  =================================  ===========================
rx_clk[0..7]  125 MHz    tap PHY RXC on PCLKT pins          capture, MAC, stamp, parse
erx_clk[0,1]  125 MHz    egress PHY RXC                     link status
tx_clk        125 MHz    PLL 0, 750 MHz VCO / 6             timebase, transmit MACs
sram_clk      150 MHz    PLL 0, 750 MHz VCO / 5             ZBT controller, lookup
core_clk      85 MHz     PLL 1 from tx_clk, 125 x 17 / 25   core
============  =========  =================================  ===========================

The board's 125 MHz reference enters PLL 0 on its dedicated input
(ULC_GPLL0T_IN). 85 MHz is not an integer division of 750 MHz, so PLL 1 makes it
from tx_clk. Both VCOs lie inside the device's 400 to 800 MHz range.

=====  =========  ========  =======  ===================  =======  ==========================
PLL    Input      CLKI_DIV  PFD      Feedback             VCO      Outputs
=====  =========  ========  =======  ===================  =======  ==========================
0      ref_clk    1         125 MHz  CLKOP, CLKFB_DIV 1   750 MHz  CLKOP / 6 = 125 MHz,
                                                                   CLKOS / 5 = 150 MHz
1      tx_clk     25        5 MHz    CLKOP, CLKFB_DIV 17  680 MHz  CLKOP / 8 = 85 MHz
=====  =========  ========  =======  ===================  =======  ==========================

Each VCO runs at the PFD frequency times CLKFB_DIV times the divider of the
feedback output, 125 x 1 x 6 = 750 MHz and 5 x 17 x 8 = 680 MHz. The design uses 2 of the 4 PLLs
and 14 of the 16 primary clock nets (eight rx_clk, two erx_clk, tx_clk, core_clk,
sram_clk and reset_clk). The reset_clk net is ref_clk through a DCCA of its own
and clocks only the power-up counters, so PLL 0 keeps its reference on the
dedicated input. The SPI clock is sampled in core_clk and the 10 MHz reference
in tx_clk, so neither is a clock domain. A new domain needs this count checked
first.

Eleven of the clocks have block RAM loads (core_clk, sram_clk, tx_clk and the
eight rx_clk). nextpnr routes a clock with any load other than a slice or I/O
logic clock pin only on global lines 0 to 7, and a block RAM clock counts as
such a load, so it leaves three of them unrouted. The block RAM's clock
multiplexer takes every line, so the layout flow routes them itself.
``pnr/clock_order.py`` orders the global buffers so that nextpnr gives lines 0
to 7 to the eight largest of these clocks (core_clk, tx_clk, sram_clk and five
rx_clk) and lines 8 to 10 to the erx_clk and reset_clk nets, and
``pnr/clock_overflow.py`` routes the other three rx_clk onto lines 13 to 15
before the router starts. ``pnr/clock_check.py`` fails a routed design in which
a clock is on no line, on two lines, on another line than planned or on general
routing wires.

The clocks come from one module, replaced in simulation by a behavioural model
with the same ports.

.. code-block:: verilog

   module clocks (
       input  wire ref_clk,        // 125 MHz board reference
       output wire tx_clk,         // 125 MHz
       output wire sram_clk,       // 150 MHz
       output wire core_clk,       // 85 MHz
       output wire reset_clk,      // ref_clk on a primary clock net
       output wire locked          // both PLLs locked
   );

A clock monitor in tx_clk watches each receive clock through its clock divided
by 16. It expects 12 transitions in 92 to 100 tx_clk cycles (96 nominal). A
clock that stops is flagged within about 0.8 us. A returning clock is accepted
after its first transition and the 12 after it, about 0.8 us after it starts. A
clock 3 % off passes and one 8 % off is flagged. The 10 MHz monitor expects 8
rising edges in 95 to 105 tx_clk cycles. A flagged receive clock holds its
domain in reset. The divided clock keeps running during a domain reset and is
cleared by the power-up reset only, so a domain held in reset by its monitor
still shows its clock and leaves reset when the clock returns.

Hold check
~~~~~~~~~~

nextpnr reports no hold figure for the ECP5, and its arrival times leave out the
global clock routing, so the routed design cannot give the clock skew.
``scripts/hold_check.py`` therefore compares the least arrival at every clocked
endpoint of the detailed timing report with the endpoint's hold time in the
Trellis speed 8 database plus the allowance below. The check fails when no
allowance is given. Paths between two clocks from different PLLs or pins are
clock crossings and are covered by the crossing rules, not by this check.

=====================================================  ===============================  =====
Allowance                                              Endpoints                        ns
=====================================================  ===============================  =====
Primary clock skew within a device, speed grade 8 (a)  every checked endpoint           0.30
PLL output phase error (a)                             launched by tx_clk and captured  +0.50
                                                       by sram_clk, or the reverse
=====================================================  ===============================  =====

The primary clock skew is the figure of the ECP5 and ECP5-5G Family Data Sheet,
External Switching Characteristics, for speed grade 8, and the phase error that
of its sysCLOCK PLL Timing table. Neither figure has been taken from the data
sheet yet, so both values above are assumed. They are HOLD_SKEW and
HOLD_PHASE_ERROR in the Makefile and must be replaced by the data sheet's
figures.

Only tx_clk and sram_clk are outputs of one PLL (PLL 0). core_clk is the output
of PLL 1, which is fed from tx_clk, so paths between core_clk and tx_clk are
crossings. The report names one launch clock per net. An endpoint of a net with
several launch clocks is checked against its capture clock, and it gets the
phase error as well when that clock is tx_clk or sram_clk, because its launch
may be the other output of PLL 0.

On the routed seeds 23 and 26 of the sixth attempt the check passes with the
allowance above.

=========================================  ===================  ===================
Endpoints                                  Seed 23              Seed 26
=========================================  ===================  ===================
Checked, same clock                        92,965               92,965
Same clock, least arrival and worst slack  0.639 ns, 0.107 ns   0.639 ns, 0.107 ns
tx_clk to sram_clk, worst slack            4.801 ns (18)        4.331 ns (18)
Several launch clocks on tx_clk            0.443 ns (450)       0.507 ns (450)
Crossings, not checked                     1,747                1,747
=========================================  ===================  ===================

The 18 tx_clk to sram_clk endpoints are the set inputs of the sram_clk reset
copies, driven by the power-up counters, which ran on tx_clk in that netlist.
Many same-clock endpoints are M inputs reached in 0.639 ns against a hold time of
0.232 ns, so the check passes for a primary clock skew up to 0.407 ns and fails
above it (744 endpoints at 0.41 ns on seed 23).

Clock crossings
---------------

Every multi-bit crossing is either a gray count that steps by one or data that a
count or toggle qualifies. A gray count sampled across the boundary is wrong by
at most one step (Development of Multichannel Digital Pulse Processing Platform
for Recording Time of Arrival, section 2.2), provided that a destination edge
never sees two steps in part. The routed skew between the bits of a count must
therefore stay below the shorter of the two clock periods. Data that a count
exposes is written no later than the source edge that steps the count, and it is
read at least two destination cycles after the count is first sampled. Its
routed delay may therefore exceed the count's by less than two destination
periods, and each bound below stays within that. Triplicated signals cross per
copy and are voted after the synchronizer. The routed design must meet these
bounds on every reported seed.

In simulation the first flop of every ``tmr_sync`` and of the ingress port's
timebase and event-count synchronizers goes through ``sync_late``. Under
``SYNC_MIX``, which the top-level testbench defines, it takes a bit that changed
since the last edge one cycle late at random, in each copy on its own and never
twice in a row, and every top-level scenario runs under it. The model also
produces values that a real synchronizer cannot, because it may delay any bit
that changed and not only one that changed inside the sampling window. The
core's copy of the timebase can then step back one count, so the design is
checked against a superset of the mixes that it can meet. The lookup event
counts, the reset synchronizers, the timebase voter toggle and the status
levels sampled in ``tap_top`` are not modelled. Without ``SYNC_MIX``
``sync_late`` is a constant zero, and the ingress event counts and the
ingress timebase synchronizer are built without it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 24 18

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - rx_clk[n]
     - core_clk
     - ingress FIFO words, start ring entries
     - written at the latest with the commit count step, read only after the
       count shows them; a sweep rewrite changes only a start ring copy that
       disagrees with the other two, which the reader's vote masks
     - 16.0 ns beyond the count
   * - rx_clk[n]
     - core_clk
     - commit frame count, receive error events
     - gray counts, two flops per copy
     - bit skew 8.0 ns
   * - core_clk
     - rx_clk[n]
     - release frame count
     - gray count, two flops per copy
     - bit skew 8.0 ns
   * - tx_clk
     - rx_clk[n], core_clk
     - timebase, three copies of 32 bits
     - gray count, two flops per copy, voted after
     - bit skew 8.0 ns within a copy
   * - core_clk
     - sram_clk
     - lookup requests and host access
     - distributed RAM read after the gray write pointer
     - bit skew 6.67 ns, words 11.76 ns beyond the pointer
   * - sram_clk
     - core_clk
     - answers, request read pointer, table events, reset status
     - dual-clock RAM and gray pointers, 4-bit gray event counts
     - bit skew 6.67 ns
   * - sram_clk
     - core_clk
     - host read result and its error bit
     - held while the answer write pointer crosses
     - 23.52 ns beyond the pointer
   * - core_clk
     - sram_clk
     - answer read pointer
     - gray count
     - bit skew 6.67 ns
   * - sram_clk
     - core_clk
     - request queue write-back: request toggles and sram_clk reset, three copies,
       decision, corrected word and its address
     - toggles and reset through two flops per copy, the rest held while the
       toggles cross
     - held values 11.76 ns beyond the toggle
   * - core_clk
     - sram_clk
     - request queue write-back: answer toggles, write side voter disagreement
     - toggles through two flops per copy
     - single bits
   * - core_clk
     - tx_clk
     - egress FIFO words, beat counts of the last four frames
     - read only after the commit count shows them
     - 11.76 ns beyond the count
   * - core_clk
     - tx_clk
     - egress commit frame count
     - gray count
     - bit skew 8.0 ns
   * - tx_clk
     - core_clk
     - egress release count, transmit events, error counts
     - gray counts and toggles
     - bit skew 8.0 ns
   * - erx_clk[n]
     - core_clk
     - link status, received frames, voter disagreement
     - level or toggle, two flops
     - single bits
   * - rx_clk[n], erx_clk[n]
     - tx_clk
     - clock presence, clock / 16
     - toggle, two flops, transitions counted over a window
     - delay below 64 ns
   * - tx_clk
     - core_clk
     - clock_ok, 10 MHz present, timebase voter pulse
     - levels through two flops, pulse as a toggle
     - single bits
   * - core_clk
     - tx_clk
     - timebase load value and toggle
     - value held while the toggle crosses
     - value 8.0 ns beyond the toggle
   * - core_clk, tx_clk
     - every domain
     - domain reset requests, three copies, ORed with the clock monitors'
       flags for the receive domains
     - two flops per copy in ``reset_sync``
     - single bits
   * - reset_clk
     - every domain
     - power-up reset
     - asserted at once, released by three flops of the destination clock
     - none
   * - pins
     - core_clk, tx_clk
     - SPI, MDIO input, synth_lock, PLL lock, 10 MHz reference
     - two flops
     - none

Resets
------

The power-up reset is held while either PLL is unlocked and for 1,024 reset_clk
cycles (8.2 us) after both lock. Its counters run on the board reference rather
than a PLL output, so its release is a crossing into every domain and not a
tx_clk path. It asserts at once in every domain and is released in each domain
by three flops of that domain's clock. It clears all state, including the
crossing pointers, the register bus with its configuration and counters, and the
timebase, which restarts at zero. It holds phy_reset_n low.
The lookup unit then writes an invalid entry into all 1,048,576 SRAM words, which
takes 1,048,576 / 150 MHz = 7.0 ms, and sets STATUS[0]. Lookups wait for the
clear, so frames that commit meanwhile wait in the ingress FIFOs, which may
overflow (counted).

A domain reset request is a DOMAIN_RESET bit in core_clk that crosses to the
domain through ``reset_sync``, which asserts that domain's reset on its own
clock edge. Only the power-up reset asserts asynchronously. A domain reset never
clears crossing pointers, tag counters or the timebase, because the logic on the
other side keeps running. The table gives what a reset of one domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - Cleared
     - Kept, and what the rest of the design sees
   * - rx_clk[n]
     - Receive MAC, parser and key unit. The frame in reception is discarded and
       counted nowhere, and the writer rewinds to its last commit. After the reset the MAC ignores the
       rest of a frame in progress and starts at the next preamble.
     - Commit count, start ring and committed frames are kept, and the core
       copies them as usual. The merge does not wait for the port.
   * - erx_clk[n]
     - Link capture and frame detection. link_up reads 0 until the next in-band
       status. A frame in progress when the reset ends may or may not be counted.
     - The received-frame count is kept. Transmission is not affected.
   * - core_clk
     - Buffer, merge, readers, lookup client, ingress read side and egress write
       side. Every buffered frame is discarded, and so is every frame that the
       core had seen committed when the reset began and had not yet copied. The
       free list, queues and reservations return to their reset values, and
       ``last_released`` is loaded with ``now - 2^30``.
     - The register bus (configuration, counters, flags, DOMAIN_RESET), the
       crossing pointers, the core's timebase copy and the frames already in the
       egress FIFOs are kept. The ingress FIFOs keep filling and may overflow
       (counted), and the frames committed during the reset are looked up and
       copied after it. Answers to lookups issued before the reset are discarded
       by their tags, except one that reads back uncorrectable while a lookup is
       outstanding, which completes the head of the list as described under Flow
       lookup.
   * - tx_clk
     - Transmit MACs. A frame on the wire is cut as the interface specification
       states, and it is released and never resent.
     - The timebase, the clock monitors, the egress read pointers and the frames
       waiting in the egress FIFOs are kept. The output queues back up meanwhile
       and admission applies its thresholds.
   * - sram_clk
     - Lookup engine and ZBT controller. A word pair already started is
       completed, so no entry is left half written. A reset during the power-up
       clear pauses it, and the clear resumes where it stopped.
     - Table contents, sweep position and timer, and queue pointers are kept.
       Every outstanding lookup gets ERROR_ACTION and is counted as lost (lookup
       event 3, FLAGS[3]), and so does every header taken until the core has
       seen the reset end. A lost table read sets TABLE_COMMAND bit 1. A lost
       table write is not flagged, so the host reads entries back after an
       sram_clk reset.

No port accepts a transfer while the logic behind it is in reset. The tap and
egress receive sides ignore their pins while their domain is in reset. During a
core_clk reset the ingress ports, the lookup unit and the egress ports take
nothing from the core side. During an sram_clk reset the lookup unit takes no
host access and passes no request to the engine, and the SRAM sees no new
command. During a tx_clk reset the transmitter keeps TX_EN low after the cut.
The SPI target is reset by the power-up reset only and leaves spi_miso undriven
while it lasts. A transfer offered in the first cycle after a reset ends is
accepted normally.

The lookup unit's core_clk side stays out of reset during an sram_clk reset. It
keeps taking headers and gives each one ERROR_ACTION itself, without a request,
because headers left waiting would overflow the ingress start rings. A ring
admits 14 frames, 9.4 us of 64-byte frames at line rate, and two to four of them
normally wait for their lookup and copy. A reset that the host sets and clears
through DOMAIN_RESET lasts at least one SPI write of 7 bytes (5.6 us) plus the
gap between the two writes, and the oldest waiting frame is released about
0.9 us after the core sees the reset end, so a gap of 1 to 2 us would already
fill a ring.

Budgets
-------

Rates
~~~~~

Line rate with 64-byte frames is one frame per 84 byte times (672 ns), 1.488 M
frames/s per port and 11.9 M frames/s on eight ports. 65-byte frames need the
most beats, three beats per 680 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 40 24 14

   * - Budget
     - Demand
     - Capacity
     - Load
   * - Buffer writes
     - 65-byte frames on eight ports, 8 x 3 / 680 ns = 35.3 M beats/s
     - 85 M beats/s
     - 41.5 %
   * - Buffer reads
     - both outputs, 2 x 3 / 680 ns = 8.8 M beats/s
     - 85 M beats/s, second port
     - 10.4 %
   * - Buffer, both on one port
     - 44.1 M beats/s
     - 85 M beats/s
     - 51.9 %, bar 70 %
   * - Core clock sizing
     - 8 Gb/s of writes and 2 Gb/s of reads, 39.1 M beats/s, 55.8 M at 70 %
     - 85 M beats/s
     - 65.6 %
   * - Copy, per port
     - 3 beats / 680 ns = 4.41 M beats/s
     - one beat every 8 cycles, 10.6 M
     - 41.5 %
   * - Copy frames, per port
     - 64-byte frames, 1.488 M/s
     - one frame of up to three beats per 48 core cycles, 1.77 M/s
     - 84.0 %
   * - Ingress FIFO read, per port
     - 3 header and 9 data words per 680 ns
     - one word per cycle
     - 20.8 %
   * - SRAM
     - 11.9 M lookups x 8 words = 95.2 M, sweep 1.05 M, host 0.13 M words and
       0.26 M turnaround cycles, 96.7 M cycles/s
     - 150 M cycles/s
     - 64.5 %, bar 70 %
   * - Headers taken by the lookup unit
     - 11.9 M/s
     - one per 3 core cycles, 28.3 M/s
     - 42.0 %
   * - Lookup completions
     - 11.9 M/s
     - one per 4 core cycles, 21.25 M/s
     - 56.0 %
   * - Merge decisions
     - 11.9 M/s
     - one per 5 core cycles, 17.0 M/s
     - 70.0 %, bar 70 %

A port's copy context takes a ticket only at its turn of the ticket scan, once
in 16 cycles, and a frame of up to three beats holds it for three turns. A port
therefore copies at most one short frame per 48 core cycles (564.7 ns), which
the 672 ns of a 64-byte frame leave at 84 % load.

A table write over SPI is one transaction of 19 bytes (command, address and four
words), 15.2 us at 10 MHz, so the host writes at most 65.8 k entries/s. Each
write costs two SRAM words and four deselected cycles, because it sits between
reads and the lookup engine leaves one idle pair slot at each change of bus
direction (see ZBT SRAM under Interface timing). The sweep reads 524,288 entries
of two words each second. A sweep write-back costs the same as a host write but
follows only an entry with a corrected bit, so its cycles are left out. The
power-up clear writes without a break and turns the bus once, before any
lookup.

Latency
~~~~~~~

The interface specification defines an uncongested frame and its 50 us bound,
measured from the frame's SFD on the tap port to its last byte on the output.
The worst uncongested case is a longest frame behind a longest frame that was
released one decision earlier.

=========================================================  ==========
Part                                                       ns
=========================================================  ==========
Release delay, 2,373 counts                                18,984.0
Timebase lag, merge and release crossing, 13 core cycles   152.9
Frame ahead into the egress FIFO, 103 core cycles          1,211.8
Egress commit crossing and transmit start, 8 tx cycles     64.0
Frame ahead with preamble and gap, 1,556 bytes             12,448.0
Own preamble and frame, 1,544 bytes                        12,352.0
Total                                                      45,212.7
=========================================================  ==========

The total is 45.2 us against the 50 us bound, a margin of 4.8 us. The release
crosses 2 boundary stages from the merge into the buffer's output queues. The
103 cycles include one for the read of the buffer reader's beat RAM. The
frame's own copy into the egress FIFO overlaps the transmission ahead. The later
802.1Q tag adds 4 bytes to both frames, 64 ns in all.

Depths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Store
     - Size
     - Need
     - Derivation
   * - Ingress FIFO, per port
     - 1,024 words
     - 390 words
     - a longest frame in reception and one awaiting its copy, 2 x (3 + 192)
       words
   * - Start ring, per port
     - 16 frames
     - 9 frames
     - the writer keeps two entries in hand, and 14 committed frames are 9.4 us
       of 64-byte frames, against at most 5.7 us from a commit to the end of its
       copy
   * - Merge queue, per port
     - 128 entries
     - 29 entries
     - 64-byte frames arriving in one release delay, floor(18,984 / 672) + 1
   * - Egress FIFO, per port
     - 512 words
     - 198 words
     - a 1,540-byte frame in transmission and one being written, 2 x (1 + 98)
       words of 144 bits. The writer starts a frame only while at most 413 words
       are in use and at most three frames wait, so a longest frame always fits.
   * - Buffer
     - 2,560 cells
     -
     - 2,560 64-byte frames or 106 longest frames
   * - Output queue, each
     - 2,048 entries
     -
     - 1.38 ms of 64-byte frames on one output
   * - Lookups outstanding
     - 8
     - 8
     - one per port when all eight ports commit together

Resources
~~~~~~~~~

The estimated LUT figure is the sum of the requirements' unit estimates, and the
packed logic cell figure is nextpnr's count for the whole image of commit
9bba8a6. The EBR figure is the sum of the memory table and equals the
measured one.

==========================  =======  =======  =======
Resource                    Used     Device   Share
==========================  =======  =======  =======
LUTs, estimate              49,700   83,640   59 %
Logic cells, packed         74,465   83,640   89 %
EBRs                        171      208      82 %
PLLs                        2        4        50 %
Primary clocks              14       16       88 %
I/O pins                    147      205      72 %
==========================  =======  =======  =======

Pins and banks
--------------

The pins and I/O standards are in ``constr/tap.lpf``. The SRAM takes all 60 pins
of banks 0 and 1 at 3.3 V, so its byte writes, output enable, clock enable,
sleep, burst mode and extra chip enables are strapped on the board. The other
banks run at 2.5 V.

=====  ===========  =====  ====  =========  ============================================
Bank   Side         VCCIO  Used  Available  Ports
=====  ===========  =====  ====  =========  ============================================
0      top          3.3 V  27    27         sram_dq[26:0]
1      top          3.3 V  33    33         sram_dq[35:27], sram_a, sram_clk, sram_ce_n,
                                            sram_we_n, sram_adv_ld_n
2      right upper  2.5 V  24    34         taps 4 and 5, monitor port
3      right lower  2.5 V  24    33         taps 6 and 7, capture port
6      left lower   2.5 V  19    33         taps 2 and 3, phy_reset_n, synth_lock, led
7      left upper   2.5 V  20    32         taps 0 and 1, ref_clk, ref_10m, SPI, mdc,
                                            mdio
8      bottom       3.3 V  0     13         configuration flash
=====  ===========  =====  ====  =========  ============================================

The tap receive clocks use PCLKT pins (PCLKT7_0 to PCLKT3_1), ref_clk uses
ULC_GPLL0T_IN, and the monitor and capture receive clocks use GR_PCLK2_0 and
GR_PCLK3_0.

Interface timing
----------------

The place-and-route tool times the paths between the fabric and the I/O
registers (IDDRX1F, ODDRX1F and the output and tristate registers) inside each
clock domain, but nothing on the pad side of them. Each external interface
therefore has a budget here. A figure marked (a) is assumed and must be checked
against the named document, the chosen part or the board layout. Unmarked device
figures come from the speed-8 timing database that nextpnr uses, and the others
follow from the clocks. All times are in ns.

The budgets rest on these board and configuration assumptions:

* Every PHY runs in RGMII-ID mode and adds its own receive and transmit clock
  delays. The board adds none.
* The RGMII traces of one port match to 0.05 ns (a).
* Every SRAM trace, clock included, is 0.45 to 0.55 ns long (a).
* The SRAM pins keep the default drive strength and slew rate, for which the
  database gives its pad delays (a).

=============================================  ==================  ======================
Device figure                                  Value               Source
=============================================  ==================  ======================
ODDRX1F, clock to output                       0.739 to 0.743      database
Tristate register, clock to output             0.763               database
IDDRX1F, setup and hold                        0.305 and 0.197     database
LVCMOS33 output, enable, input pad             1.819 to 2.193,     database
                                               2.113 to 2.542,
                                               0.921 to 0.970
LVCMOS25 output and input pad                  1.736 to 1.766,     database
                                               0.826 to 0.876
Skew between two primary clock loads           0.30 (a)            ECP5 and ECP5-5G Family
                                                                   Data Sheet, External
                                                                   Switching
                                                                   Characteristics
PLL output duty cycle                          45 to 55 % (a)      same, sysCLOCK PLL
                                                                   Timing
PLL output jitter, over three cycles           +-0.10 (a)          same
=============================================  ==================  ======================

What the tool checks
~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11.1 takes only FREQUENCY PORT and FREQUENCY NET from the LPF as
timing constraints. Each command below was added to ``constr/tap.lpf`` in turn
and the synthesized netlist packed with ``--pack-only``. The ignored ones were
also tried on a small routed design, whose timing report did not change.

=============================================  ==============================================
LPF command                                    nextpnr-ecp5 0.11.1
=============================================  ==============================================
FREQUENCY PORT, FREQUENCY NET                  constrains the clock, and a name that is not in
                                               the netlist gives a warning and is dropped
BLOCK ASYNCPATHS, BLOCK RESETPATHS             accepted, no effect
BLOCK PATH                                     warning, ignored
INPUT_SETUP, CLOCK_TO_OUT, MAXDELAY, PERIOD,   accepted without a word and ignored
MULTICYCLE
=============================================  ==============================================

The LPF therefore holds one FREQUENCY line for the board reference and one for
each receive clock, and no I/O timing command, because such a line would read
as checked and is not. The PLL outputs get their frequencies from the PLL
settings. nextpnr does not check any of the following, and the budgets below
stand in for them:

* the pad delays, the board, and the setup, hold and output times of the
  parts on the other side
* paths between a register and a pin, which the report lists under
  ``<async>`` with their routed delay but measures against nothing
* the global clock insertion delay, the skew between clock loads, duty cycle
  and jitter
* the DELAYG delay, whose tap count the packer writes from DEL_MODE
* hold, for which the project's own check reads the routed report

RGMII receive
~~~~~~~~~~~~~

RXD and RX_CTL pass through a DELAYG in mode SCLK_CENTERED, for which the packer
writes 39 taps, and then reach an IDDRX1F clocked by RXC from a PCLK pin over a
primary clock net. The delay cancels the clock's insertion delay from its pin,
so the window that the PHY's internal delay centres at the pins stays centred at
the cell. This is the GDDRX1_RX.SCLK.Centered interface of ECP5 and ECP5-5G
High-Speed I/O Interface, whose data sheet figures are given for clocks up to
250 MHz.

======================================================  =======  =======
Item                                                    Setup    Hold
======================================================  =======  =======
Data valid around RXC at the FPGA pins, RGMII-ID,       1.00     1.00
board included (RGMII v2.0, Timing Specifics,
TsetupR and TholdR)
GDDRX1_RX.SCLK.Centered, clock on a PCLK pin (a)        0.52     0.52
(ECP5 and ECP5-5G Family Data Sheet, External
Switching Characteristics)
Margin                                                  0.48     0.48
======================================================  =======  =======

Without the delay the cell needs the data held for the whole insertion delay,
about 2.7 ns after RXC at the pins (a), and the hold margin would be -1.7 ns.

The monitor and capture receive clocks come from GR_PCLK pins through general
routing to their primary nets. That adds a clock delay which the 39 taps do not
cancel and which nextpnr neither reports nor bounds, so their hold margin is
0.48 ns less that delay and is not known to be positive. Only link status and
the count of frames received there depend on it. A bounded budget needs these
clocks on PCLK pins.

RGMII transmit
~~~~~~~~~~~~~~

TXC leaves an ODDRX1F with D0 high and D1 low, TXD and TX_CTL leave ODDRX1F
cells, and all are clocked by tx_clk. TXC is therefore edge-aligned with the
data, and the PHY adds the transmit clock delay. RGMII v2.0 (Timing Specifics,
TskewT) allows the data to change within 0.5 ns of either TXC edge at the
transmitter.

=====================================================  ===========
Item                                                   ns
=====================================================  ===========
Skew between the I/O cells of one port (a)             0.30
ODDRX1F clock to output, spread                        0.004
LVCMOS25 output pad, spread                            0.030
TXC to TXD trace mismatch (a)                          0.05
Data change against TXC                                +-0.384
Margin against +-0.5                                   0.116
=====================================================  ===========

TXC takes its duty cycle from tx_clk, an even division of the VCO. RGMII v2.0
requires 45 to 55 %, which rests on the PLL figure (a) alone.

ZBT SRAM
~~~~~~~~

The SRAM runs at 150 MHz (6.667 ns). Command, address and write data leave
ODDRX1F cells (D0 = D1) on the rising edge of sram_clk. The SRAM clock leaves an
ODDRX1F with D0 low and D1 the clock enable, so it rises on the falling edge of
sram_clk, half a period after the command that it captures. Each data pin's
output enable is a register in its I/O cell, set two cycles after a write
command leaves, so the bus turns on and off 2.88 to 3.31 ns after the edge
whatever the routing. Read data is taken by the IDDRX1F rising-edge output on
the third rising edge after the address leaves, with no input delay.

The SRAM figures are those of a pipelined NtRAM of the ZBT class at 167 MHz
(Samsung K7N803645B data sheet, AC Timing Characteristics, speed bin -16).

=========================================================  ========
SRAM figure                                                ns
=========================================================  ========
Setup of address, controls and data (tAS, tWS, tDS)        1.5
Hold of the same (a)                                       0.5
Clock to data (tCD)                                        3.5
Data hold after the clock (tOH)                            1.5
Clock to low-Z and to high-Z (tLZC, tHZC)                  1.5, 3.0
Clock high and low (tCH, tCL)                              2.2
=========================================================  ========

Times are counted from the sram_clk edge on which a command leaves. The
command reaches the SRAM pins 3.008 to 3.486 ns later (0.739 + 1.819 + 0.45 to
0.743 + 2.193 + 0.55), and the SRAM clock edge that captures it arrives at 6.008
to 7.153 ns, which is the same path after the falling edge at 3.333 +- 0.333 ns.
The read data of that command leaves the SRAM after the next clock edge and
reaches the IDDRX1F input by 7.153 + 6.667 + 3.5 + 0.55 + 0.970 = 18.840 ns, and
stays until 6.008 + 13.333 + 1.5 + 0.45 + 0.921 = 22.212 ns. The capture edge
is at 20.000 ns. The skew term (0.30 ns) enters once in every margin, and the
jitter term in the read margins, which span three cycles.

==============================  =======================================  =======
Path                            Arithmetic                               Margin
==============================  =======================================  =======
Command and address, setup      6.008 - 0.30 - 3.486 - 1.5               0.722
Command and address, hold       6.667 + 3.008 - 0.30 - 7.153 - 0.5       1.722
Write data, setup               6.008 - 0.30 - (0.763 + 2.542 + 0.55)    0.353
                                - 1.5
Write data, hold                6.667 + 3.008 - 0.30 - 7.153 - 0.5       1.722
Read data, setup                20.000 - 0.30 - 0.10 - 18.840 - 0.305    0.455
Read data, hold                 22.212 - 20.000 - 0.30 - 0.10 - 0.197    1.615
Clock high and low              3.333 - 0.333 - 2.2                      0.800
==============================  =======================================  =======

The write data setup is set by the output enable, which turns the bus on later
than the data leaves its ODDRX1F. sram_clk divides the VCO by 5, and an odd
divider without duty-cycle correction gives 40/60. The two thinnest margins then
fall to 0.020 ns (write data setup) and 0.122 ns (read data setup), and all stay
positive. A read capture clock from a further PLL output, about 0.6 ns later
than sram_clk, would centre the read window at about 1.0 ns each side. It would
cost a primary clock net and a crossing, and is not used.
With the clock leaving edge-aligned instead, the command changes together with
the SRAM edge (hold -1.28 ns) and the read data reaches the IDDRX1F after the
third edge (setup -2.54 ns).

At a change of direction the drivers must not overlap. Back to back, the SRAM
drives read data until 13.333 + 7.153 + 3.0 = 23.486 ns while the FPGA turns on
for the following write from 20.000 + 2.876 = 22.876 ns, and for a read that
follows a write the SRAM turns on from 13.333 + 6.008 + 1.5 = 20.841 ns while the
FPGA drives until 20.000 + 3.305 = 23.305 ns.

==========================  ============  ==================  ===================
Change of direction         Back to back  One idle cycle      Two idle cycles,
                                          between             as issued
==========================  ============  ==================  ===================
Read, then write            -0.91         5.76                12.42
Write, then read            -2.76         3.90                10.57
==========================  ============  ==================  ===================

The controller must therefore leave at least one deselected cycle between a
read and a write in either order. Every command is one half of a word pair,
whose low word goes out in an even cycle, and the lookup engine keeps each pair
in that phase. An op whose direction differs from that of the pair issuing in
the current slot is therefore left out of the choice that follows, and it is
chosen one pair slot later, so the SRAM stays deselected for two cycles. Lookups
and host reads are reads, host writes and sweep write-backs are writes. A waiting
request keeps its place, so the scrub cannot take the idle slot. The power-up
clear needs no such test, since no op is chosen while it runs or in the slot of
its last pair. The SRAM budget under Rates counts these cycles. The lookup unit
test (bus_turnaround) fails on any change of direction without a deselected
cycle and on a run with no change of direction. It sees 223 changes, none with
fewer than two deselected cycles between the two accesses.

The SRAM models of the testbenches drive read data 6.0 ns after the clock pin
rises and stop 6.0 ns after the next rise. By the figures above, the read data
of one clock pin edge is valid at the IDDRX1F from 8.84 ns after that edge until
5.55 ns after the next, so the models put the data on the same capture edge.
The model of the lookup unit test also checks 1.5 ns of setup and 0.5 ns of hold
at the SRAM pins on every clock edge, which fails with an edge-aligned clock.

SPI
~~~

SCK runs at up to 10 MHz in mode 0, and each phase lasts at least 50 ns. SCK,
CS_N and MOSI are each sampled in core_clk (11.765 ns) through two flops, so a
phase spans at least four samples and every edge is seen. A rising SCK edge is
taken at the first or, after a metastable sample, the second core_clk edge after
it, at most 23.5 ns late, and MOSI is taken on the same edge. The controller
changes MOSI on the falling edge, so MOSI is stable from at least 50 ns before
the rising edge to 50 ns after it.

spi_miso changes 2 to 4 core_clk cycles (23.5 to 47.1 ns) after the rising
edge that ends a bit, and 3 to 5 cycles (35.3 to 58.8 ns) for the first bit of
a read word, which is loaded a cycle later. The path from its register to the
pin is not timed and is allowed 10 ns with the board (a). The controller
samples it on the next rising edge, 100 ns after the one that moved it, and is
assumed to need 10 ns of setup and 5 ns of hold (a).

==========================================  =======================  =======
Path                                        Arithmetic               Margin
==========================================  =======================  =======
MOSI, setup at the core_clk sample          50 - 0                   50.0
MOSI, hold at the core_clk sample           50 - 23.5                26.5
spi_miso, setup at the controller           100 - 58.8 - 10 - 10     21.2
spi_miso, hold at the controller            23.5 - 5                 18.5
==========================================  =======================  =======

MDIO
~~~~

MDC is a bit period of 64 core_clk cycles (752.9 ns, 1.33 MHz), high for the
second half. MDIO and MDC leave registers in core_clk through untimed fabric
paths, which are allowed a skew of 5 ns between them (a). MDIO changes with the
falling edge of MDC, 32 cycles (376.5 ns) before and after the rising edge on
which the PHY samples it. In a read the line is sampled through two flops on the
core_clk edge two cycles before MDC rises, and the PHY drove it 0 to 300 ns
after the rising edge one bit period earlier. The limits are those of
IEEE 802.3, clause 22 (MDC period and pulse widths, and MDIO timing relative to
MDC), with 10 ns allowed for the pads and the board of a read (a).

==========================================  =========================  =======
Path                                        Arithmetic                 Margin
==========================================  =========================  =======
MDC period                                  752.9 - 400                352.9
MDC high and low                            376.5 - 160                216.5
MDIO to the PHY, setup and hold             376.5 - 5 - 10             361.5
MDIO from the PHY, setup                    62 x 11.765 - 300 - 10     419.4
MDIO from the PHY, hold                     2 x 11.765 - 0             23.5
==========================================  =========================  =======

A frame ends with one bit of MDIO released, so a PHY that holds its last read
bit for 300 ns has let go before the next preamble starts.

Configuration flash
-------------------

The primary and golden bitstreams come from the same design, the golden one
synthesized with GOLDEN_IMAGE defined, which sets the GOLDEN parameter of
tap_top. They differ only in bit 0 of the ID register, which tells
them apart. Both go into one image for a 128 Mbit SPI flash (a), in two slots of
2 MiB.

==========  ====================================================================
Address     Contents
==========  ====================================================================
0x000000    256 bytes of 0xFF, then the primary bitstream, BOOTADDR 0x200000
0x200000    256 bytes of 0xFF, then the golden bitstream, BOOTADDR 0x000000
0xFFFF00    jump to 0x200000
==========  ====================================================================

Every other byte is erased (0xFF). At power-up the device loads the bitstream at
address 0, and when that one fails its check it follows the jump at the top of
the flash to the golden bitstream. BOOTADDR is the flash address that a
bitstream names for the next configuration, in steps of 64 KiB, and both
bitstreams have multi-boot set in control register 0. A refresh (PROGRAMN or the
REFRESH command) while the primary runs is therefore meant to load the golden
bitstream, and one while the golden runs the primary, which is the chain that
ecpmulti writes for two images.
The jump record is the bitstream preamble, a write of zero to control register 0
and the JUMP command (0x7E) with the SPI read opcode (03h) and the 24-bit
address, followed by 0xFF up to 256 bytes.

The bitstreams are packed compressed (``ecppack --compress``), because an
uncompressed LFE5U-85F bitstream with the contents of its 153 block RAMs is
2,282,379 bytes, 185,483 bytes more than a slot holds after its pad.
``pnr/bitstream.sh`` packs them, ``scripts/flash_image.py`` lays out the flash
from them, and ``scripts/flash_check.py`` reads the image back. The check
decodes both bitstreams, checks the CRC of every configuration frame and block
RAM write, reads BOOTADDR from the configuration frames, and fails on an image
of the wrong size, a missing or misplaced bitstream, a wrong BOOTADDR, any data
outside the bitstreams and the jump record, and a jump to any address but
0x200000.

The installed ecpmulti (Project Trellis 1.4-12) cannot write this layout. Given
a golden bitstream and a single input it aborts (std::out_of_range). With the
golden bitstream also given as a second input at 0x400000, it chains the golden
bitstream to that copy (BOOTADDR 0x400000) and stops the image 198 bytes short
of the flash size. It also rewrites every bitstream uncompressed, so a
full-size primary runs into the golden slot, and ecpmulti then stops with
"Addresses must be ordered". No second golden copy is kept.

The routed configurations of seeds 23 and 26 of the sixth attempt, standing in
for the primary and the golden build, give the figures below. The check passed
this image, and ``ecpunpack`` of the packed primary gives the same configuration
as its uncompressed bitstream apart from BOOTADDR.

=======  ========  ==========  ==========  =========
Image    Slot      Bitstream   Spare       BOOTADDR
=======  ========  ==========  ==========  =========
primary  0x000000  1,810,344   286,552     0x200000
golden   0x200000  1,811,889   285,007     0x000000
=======  ========  ==========  ==========  =========

``make flashcheck-bad`` runs in CI on stand-in bitstreams of a counter
(``tests/cases/flash_standin.v``, 280,418 bytes packed). The check passes their
image and fails a golden bitstream at 0x300000, an erased golden slot and a jump
to 0x400000. The golden build has not been routed to the end, and the fallback
and the compressed bitstreams have not been loaded into a device.
