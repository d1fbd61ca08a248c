Design review
=============

The plan was reviewed against the requirements before the RTL was written, and
again after a second reading. Each row is a fault shown with a worked case, the fix
made to the plan, and the test or run that must show the fix. Status is one of
open (the named test is not written, or only in part), unit (it passes in a unit
test and has no top-level test), passing or failing. A row is passing when its
named test belongs to the top-level smoke set, the model set or the full sets
top_findings, top_resets and top_faults and passed there at commit 29b9b45,
where all of them passed (124 tests, none failed). Rows 9, 12 and 13 name
scenarios of the full sets top_findings2 and top_upsets, whose results are
given in the top-level testbench README. Every top-level
scenario runs under the synchronizer model of the specification's clock
crossings section.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A longest frame moves the ingress commit pointer from word 100 to 295 in
       one cycle. The two gray codes differ in five bits, so the core can decode
       411 or 27 and copy stale words.
     - high
     - Commits cross as a gray frame count stepping by one. Word addresses come
       from the start ring and header lengths.
     - Crossing scenario with drifting clocks, longest and shortest frames
       mixed (crossing). It and every other scenario run under the synchronizer
       model with random late bits in each copy (SYNC_MIX).
     - passing
   * - 2
     - Ports 0 to 6 mirror at line rate and port 7 carries a quarantined flow.
       The monitor queue fills and six in seven quarantined frames are dropped
       while capture idles.
     - high
     - Mirrored and truncated frames are admitted only below cell and
       monitor-queue thresholds that keep a reserve for quarantine.
     - Top-level test, monitor oversubscribed 7:1, a quarantined flow on another
       port; every quarantined frame on capture (oversubscribed).
     - passing
   * - 3
     - A late descriptor dropped at the merge leaks its cells and reservations,
       and after about 2,560 leaks every frame is a congestion drop.
     - high
     - A late descriptor goes to the monitor reader marked discard, which frees
       its cells and returns its reservations.
     - Late discard with a short release delay; free count back at its reset
       value when traffic stops (late_discard).
     - passing
   * - 4
     - The next kept frame arrives 20 s after the last release. Its stamp reads
       as older modulo 2^32 and it, and every kept frame for 17 s, is dropped as
       late.
     - high
     - The last released stamp is pulled up to no less than the timebase minus
       2^30 every cycle.
     - Stamp wrap with quiet gaps of 0.3, 0.6 and 0.9 of the stamp range, using
       TIMEBASE_LOAD (stamp_wrap).
     - passing
   * - 5
     - A tx_clk reset alone restarts the timebase, so heads wait up to 17 s and
       the gray count jumps in many bits at once.
     - high
     - Only the power-up reset restarts the timebase. Triplication repairs an
       upset in it.
     - tx_clk reset alone in mid-traffic; order and latency hold (reset_tx).
     - passing
   * - 6
     - A core_clk reset clears the ingress FIFO pointers mid-frame, so the core
       reads a data word as a header. rx_clk and sram_clk resets have matching
       faults.
     - high
     - A domain reset never resets crossing pointers. The writer rewinds to its
       last commit, the reader skips to the last commit seen, outstanding
       lookups get the error verdict.
     - Reset of each domain alone in mid-traffic, and a transfer in the first
       cycle after each reset ends (reset_rx0 to reset_rx7, reset_core,
       reset_tx, reset_sram).
     - passing
   * - 7
     - A runt stream at line rate on one port needs 88 % of the SRAM with
       lookups, and eight such ports need 254 %.
     - high
     - Frames that fail a check are discarded in the MAC and never commit or
       look up.
     - Runts at line rate on one and on all eight ports with good frames on the
       others (runts_one_port, runts_all_ports).
     - passing
   * - 8
     - Two-entry buckets under one hash leave 10.4 % of 131,072 flows without a
       slot.
     - medium
     - One (72,64) entry of two words with a fingerprint, two candidate buckets,
       cuckoo placement by the host.
     - Host insertion test of 256K random flows reporting the install failure
       count (flowhash_cuckoo); entry move during traffic (entry_move).
     - passing
   * - 9
     - An uncorrectable ingress header misframes the port, and an uncorrectable
       word in a truncated frame leaves with a valid FCS.
     - medium
     - An uncorrectable header drops its frame, and the next start comes from
       the start ring. An uncorrectable flag travels with the frame and the
       egress inverts the FCS it sends.
     - Double-bit injection during traffic into the H0 word of a frame on two
       ports (ecc_header), into buffer data of a cut and of a whole truncated
       frame (ecc_buffer) and into a monitor and a capture egress FIFO word
       (ecc_egress), with the header drop, ECC and inverted FCS counts.
     - passing
   * - 10
     - Timebase copies reach a port with 0.5 ns skew, so voters behind the
       synchronizers disagree about one cycle in 16.
     - medium
     - Voters directly behind a synchronizer are not counted.
     - Fault injection with voter counts equal to the flips
       (faults_every_register); copies skewed by the synchronizer model show no
       count in 3 ms without traffic (idle).
     - passing
   * - 11
     - A 1,024 x 72 egress FIFO takes 2.26 us for a longest frame, and latency
       with two frames ahead reaches 57.5 us.
     - low
     - The egress FIFO is written 144 bits wide. A frame is uncongested with at
       most one frame ahead of it at release.
     - Full-length rate run reporting the latency of uncongested frames against
       50 us (latency, rate set).
     - passing
   * - 12
     - The release delay left 0.5 us for crossings and header reads, and one PLL
       cannot make 85 MHz.
     - low
     - The specification derives the delay from its terms. Two PLLs, the second
       making 85 MHz as 125 x 17 / 25.
     - Sixteen rounds of eight longest frames with their SFDs within one
       rx_clk period, at the default delay. No frame was late and every frame
       left in order (admission_worst). Every stage of every frame stayed
       within its allowance, and a descriptor reached a choice of the merge at
       most 18,722.0 ns after its SFD, against 18,968 ns (admission_allowance).
     - passing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 13
     - One upset in the release delay register clears bit 11 and leaves 1.6 us,
       so long frames are discarded as late until the host rewrites it. One
       flipped reset synchronizer flop resets all three copies of a domain.
     - high
     - Configuration registers and every reset synchronizer are triplicated.
       Each copy has its own reset synchronizer, so one upset resets only one
       copy. Logic held once takes the majority of the three reset copies,
       and so do the copy 0 signals and handshakes that steer it.
     - Netlist check covers configuration registers. faults_every_register
       flips the configuration registers. Every reset synchronizer flop of every
       domain and bit 10 of each power-up counter is flipped during traffic
       (reset_upset_rx, reset_upset_erx, reset_upset_tx, reset_upset_sram,
       reset_upset_core, reset_upset_power). Every flip resets its own copy
       only, and the outputs and counters match the model.
     - passing
   * - 14
     - After an sram_clk or core_clk reset the lookup side answers a request the
       core already gave the error verdict, and every later frame takes its
       predecessor's answer.
     - high
     - Each request carries a tag from a counter that only the power-up reset
       clears. The core discards an answer whose tag is not the head of its
       outstanding list.
     - sram_clk and core_clk resets with lookups outstanding; no stale answer
       taken (reset_sram, reset_core).
     - passing
   * - 15
     - Two flipped bits in a header's length lose the start of the next frame,
       and the port reads payload as headers for good.
     - high
     - The writer stores each frame's start address in a triplicated ring
       indexed by the frame count. The reader takes every start from the ring.
     - Double-bit flip in a stored header; only that frame lost. Ingress unit
       test.
     - unit
   * - 16
     - A core-only reset clears the last released stamp to 0. With the timebase
       above 0xC0000000 every fresh frame reads as late for up to 8.6 s.
     - high
     - When the last released stamp is more than 2^30 behind the core's
       timebase, or ahead of it, it is loaded with the timebase minus 2^30. A
       reset takes this path.
     - Core reset with the timebase in each quarter of its range; traffic
       resumes at once. Merge unit test.
     - unit
   * - 17
     - A 50-bit fingerprint against four candidates at 47.6 M comparisons/s
       gives a false match about every 274 days, not every 700 years.
     - medium
     - The entry holds a 4-bit action code (invalid, drop, mirror, quarantine or
       one of 12 truncation lengths) and a 60-bit fingerprint.
     - Arithmetic in the specification; host insertion test (flowhash_cuckoo).
     - passing
   * - 18
     - An asynchronous domain reset clears the length and step enable just
       before an edge while the read address adds a length, so the copies
       capture different mixes.
     - high
     - Single-domain resets assert synchronously on the domain's own clock
       through the reset synchronizer, and every register uses a synchronous
       reset. Only the power-up reset asserts at once.
     - Reset of each domain alone in mid-traffic (the reset scenarios of row 6).
       The pointer is checked through the frames that follow it, which must
       leave whole and in order, not read directly.
     - passing

Closure plan
------------

The floorplan and closure plan of the specification was read against the
requirements and the unit sizes measured in the first whole-image builds, along
the budgets. Its findings carry the prefix C. A row is passing when its named
check runs in CI or in the place-and-route record named, and open while no
routed seed of the current netlist or no named scenario exists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - Edges of 30 columns put the two egress ports (8,584 cells) in 704 tiles
       (152 % of their LUTs) and the buffer and merge (22,108 cells) in the
       centre band at 118 %. Everything between the edges is over capacity
       while the edges are two thirds full.
     - high
     - Region bounds come from the cell counts after the area pass, with edges
       of about 26 columns, and the floorplan script stops a run before
       placement when a region's demand exceeds its capacity.
     - Demand report of the floorplan script in every place-and-route record,
       and its stop seen once on an oversized demand (floorplan-stop in CI;
       the whole image stops too, eighth place-and-route record).
     - passing
   * - C2
     - The hold allowance was to come from the routed clock networks, but
       nextpnr leaves global clock routing out of its arrival times. The
       allowance would be zero, and an endpoint with 0.107 ns of slack at an
       assumed 0.3 ns would pass a path that fails at 0.5 ns.
     - high
     - The allowance is the data sheet's primary clock skew, plus the PLL output
       phase error between two outputs of one PLL. The hold check fails when no
       allowance is given.
     - Hold check on every reported seed with the cited allowance, and its
       failure with none (holdcheck-bad).
     - open
   * - C3
     - A write-back port on every FIFO makes each 512 x 144 egress FIFO true
       dual-port at 18 bits a port, 8 EBRs instead of 4, while rows 46 and 70
       keep 6 sites spare and row 82 has 7 near the egress.
     - medium
     - A dual-clock FIFO returns a corrected word through its write port in an
       idle write cycle, or gets a second port only where its EBR row has the
       sites. Egress FIFOs take rows 22 and 82 towards the right, and the
       register bus moves to row 22.
     - EBR demand per row in the floorplan report, and an egress FIFO scrub
       scenario in the fault set.
     - open
   * - C4
     - The monitor port's pins lie in bank 2, rows 14 to 41, but the egress
       region began at row 47. The transmit MAC's last register sat 61 to 92
       tiles from its ODDRX1F cells, 6.8 to 11.1 ns against 8 ns, with no room
       for another stage in the tap region.
     - medium
     - Each egress port's FIFO and write stage sit beside its bank (monitor
       upper right, capture lower right), and its transmit MAC next to its pins
       inside the tap region's budget.
     - tx_clk worst path on each seed in the place-and-route record, with the
       transmit MAC's span.
     - open
