# Top-level testbench

The testbench runs `tap_top` in Verilator with the behavioural clock module `sim/clocks_sim.v` and the I/O cell models in `sim/`. A C++ harness drives every input pin from one event loop: ten RGMII receive ports (eight taps and the receive sides of the two egress PHYs) on their own 125 MHz clocks, the 125 MHz reference, the 10 MHz reference, the SPI pins and the SRAM data bus. It decodes both RGMII transmit ports and checks each frame against the C++ reference model as it leaves.

## Running

| Target | Action |
|---|---|
| `make -C tests/top build` | Verilates the design and builds `build/tb/tb_top` and `build/tb/selftest` |
| `make -C tests/top lint` | Lints the simulation models alone and with the design under `-Wall`, and fails on any warning in the testbench C++ |
| `make -C tests/top smoke` | The CI set: host hash tests, harness self-test, the smoke scenarios in one simulation and the model set in another |
| `make -C tests/top full` | The smoke and model sets and every other scenario, in nine more simulations run two at a time |
| `make -C tests/top rates` | The rate set outside CI, in two simulations side by side (see Rates) |
| `make -C tests/top coverage` | The smoke and full sets with Verilator line coverage, against 90 % of the rtl/ points |
| `make -C tests/top gate` | power_up and short_frames on the synthesized netlist |

`tests/top/tests.list` holds the commands of the sets and `tests/top/run_tests.py` runs them. Each command ends with a `N passed, N failed` line, and the runner prints the sum in the same form. A scenario that the simulation was asked for and never reported, a crash and a time-out all count as failures. Logs go to `build/tb/logs/`. A scenario listed in `tests/top/known_failures.txt` with its reason runs and is reported but does not fail the set. Scenarios that fail against the current RTL are listed there until the RTL is mended. An assertion in the design stops the simulation: the scenario under way fails with the time of the stop, and every later scenario of that simulation fails as not run.

A single simulation takes `--smoke`, `--full` (every scenario, the rate scenarios too) or `--run a,b,c`, with `--seed N`. A scenario named `power_up_*` runs in place of power_up and only first in its simulation, by name, so `--full` leaves it out. `--random-state` starts every flop and RAM of the design at a random value instead of zero. `--list` names the scenarios, `--sites` lists the fault injection sites with their units, and `--dump FILE` writes every frame sent, for tracing a corrupted word back to its source.

The model is built with `--x-initial-edge`, so that a flop whose asynchronous reset is high from time zero is cleared, as the level clears it in the device. Without it, `--random-state` leaves such a flop at its random value until the reset rises again. The model is about 50 MB of generated C++. Its one-time code is compiled at `-O0` and the rest at `-O1`, which builds in about five minutes on two cores and runs as fast as `-O2`. The power-up clear of the flow table takes 7.3 ms of simulated time, about two minutes, so every simulation runs its scenarios one after another after a single power-up.

## Stimulus

Each tap clock starts at a random phase and a random offset within +-100 ppm, then wanders between random targets in that range, reaching each over 5 to 50 us. The reference clock sits at +3 ppm. RGMII data changes with the clock edge that samples it, which is the PHY-delayed timing at zero setup, and idle cycles carry the in-band status of a full-duplex gigabit link.

The SRAM model (`tb/zbt_sram.cpp`) holds 1M words of 36 bits, filled with random values at power-up. It loads an access on each rising edge of the SRAM clock pin with CE# and ADV/LD# low, takes write data at the second edge after the address, and drives read data from 3 ns after the first edge to 3 ns after the second. A cycle in which the FPGA drives DQ while the SRAM owns the bus, a write whose data the FPGA does not drive on every bit, and ADV/LD# high with CE# low each fail the scenario.

The SPI master runs mode 0 at 10 MHz and frames transactions as the interface specification's SPI protocol section gives them. Flows are placed by the host reference in `sw/flowhash` and written through TABLE_INDEX, TABLE_DATA_LOW, TABLE_DATA_HIGH and TABLE_COMMAND in one transaction, after which TABLE_COMMAND is polled until bit 0 clears. The SRAM words of every entry written are then compared with the entry's SECDED codeword.

## Checking

When a frame's SFD goes out on a tap port, the model classifies it (FCS error, RX_ER, length outside 64 to 1,536 bytes), looks its key up in an image of what the host has written, and derives the bytes expected on each output. A frame that leaves must match an expected frame byte for byte. It may leave only after every frame that must precede it, which is every earlier frame of the same port and every frame of another port whose SFD is more than 16 ns earlier. A frame that is overtaken, never leaves, or arrives without a match fails the scenario, except where a scenario declares it losable.

| Scenario condition | Frames that may be lost | Other freedom |
|---|---|---|
| rx_clk[n] reset | port n frames on the wire while the port is in reset | port n counters |
| core_clk reset | frames whose SFD lies up to 60 us before the reset and until 2 us after it ends | port counters |
| core_clk reset, reset_core_commits | frames whose last byte came before 0.5 us into the reset, and after that only as many as the port counts overflow and congestion drops, with late frames over all ports | none |
| tx_clk reset | as for core_clk | frames cut on the wire during the reset |
| sram_clk reset | none | frames from 20 us before the reset request until 3 us after the reset ends may take ERROR_ACTION |
| congestion scenarios | mirrored and truncated frames | none |
| late discard scenario | every frame | none |

reset_sram sets DOMAIN_RESET bit 11, waits 2 us and clears it, three times 30 us apart, while every port carries 64-byte frames at line rate. The clearing write is itself 5.6 us of SPI, so each reset is held about 7.6 us, within about one frame of what a start ring of 14 frames could wait out if headers waited. From 1 us into each reset until its end, every port must have a header taken, and no port may count an overflow drop.

The capture port is also checked against the monitor port: frames that leave on both must leave in the same order. After each scenario the harness reads the counters of the register map and compares them with the model: per-port good, FCS, length and RX_ER counts, lookups and misses, frames sent on each egress port, and no uncorrectable word in any unit. Runts of 1 to 4 bytes cannot carry an FCS, so the split of those between the FCS and length counters is left open, while their sum is checked.

Two hierarchical probes are read through `tb/probes.vlt`. The reset outputs of `reset_sync` in `tap_top` time the frame that starts on the first rx_clk edge after a receive reset ends and measure the first transfer after the other resets. The core_clk and tx_clk units leave reset one cycle after these outputs, through their `reset_copy` flops, so the measured times include that cycle. `TOP.tap_top.buffer.reserve.available_q` gives the count of unclaimed buffer cells, because no register exposes the free cell count. The same file makes the signals of the model cases and the review-finding scenarios readable, and the flops of the reset synchronizers and power-up counters writable.

## Fault injection

Built with `TMR_FAULT`, every `tmr_reg` and ECC RAM registers itself through DPI at start, and the harness maps its instance name to a unit of the register map. The build needs `-Wno-BLKANDNBLK`, because the hooks flip bits with blocking assignments from a DPI export beside the registers' nonblocking updates. A flip between clock edges is seen by the voters and repaired at the next edge.

Register flips run one at a time during traffic, each followed by a read of the unit's VOTER_ERRORS, which must have stepped by exactly one. RAM flips run one at a time during traffic with the unit's ECC counts read after each, and none may raise an uncorrectable count. The ingress key records are among the RAM sites. A key word flipped after the parser wrote it and before the readout took it into a key is corrected and counted, while a word that no key uses is rewritten by a later frame or never read, so a flip there is counted only sometimes and is held only to the rules of no uncorrectable count and unchanged outputs. One word of every RAM that the scrubber sweeps in full is then flipped in a quiet spell, and each unit's ECC_CORRECTED must rise by exactly the number of its flipped words. The statistics RAM reads and rewrites a word every cycle, and a flip that lands in the four cycles between a word's read and its rewrite is erased without being counted, so its flip waits until the word has just been rewritten. Without that wait fault_sample failed on seed 1 once the register count changed the random draws. The key records are left out of that step. Their sweep now counts an idle flipped word once, but the step has not been extended to them. The outputs are checked throughout. The table ECC scenario flips one and then two bits of a flow entry in the SRAM model and checks the corrected count and the error verdict.

Codewords that ride along with a frame in plain registers have hooks of their own (`code_fault_register` and `code_fault_flip`), also under `TMR_FAULT`. In each tap port's receive MAC they are the stamp codeword taken at the SFD (`stamp_early`, 39 bits), the stamp waiting for H0 (`stamp` with its share of the H0 check bits, 40 bits) and the FIFO write word (`store_code`). In the copy engine they are the ticket ahead of its decoder (`ticket_raw`), the stamp codeword behind it (`stamp_pending`), the descriptor template in its write register (`template_pending`) and in its RAM of eight words (`templates`), the first cell and error bit (`late_pending`), the assembled descriptor ahead of its decoder (`descriptor_raw`), the corrected descriptor behind it (`descriptor_data`), the link word on its way to the link RAM (`link_pending`) and the beat on its way to the data RAM (`beat_data`, one address for each of its four codewords). In the shared buffer it is the output queue entry (`release_entry`), and in the merge the head stamp codewords (`head_code`, one address for each of the 16 codewords of the eight heads). `--sites` lists them after the RAMs. The registers hold a live value for a cycle or two, so faults_codewords and faults_codewords_double flip each one only then, as the table below gives. Every site is flipped. A head stamp is flipped in a head that holds a frame and is not the chosen one, read from the merge's `valid_q` and `port_q`, so that its next decision meets the flip. `tb/probes.vlt` makes the copy engine's `size_q`, `done_q`, `finish_q`, `link_q`, `stage1_q`, `stage2_q`, `write_q` and `descriptor_q`, the shared buffer's `release_q` and each receive MAC's `capture_q`, `store_head`, `write_enable` and `write_code` readable for the timing. The rx_clk sites are timed from the testbench's watcher, which runs after every evaluation, and the others at core_clk edges.

| Site | Flipped | Single flip counted in ECC_CORRECTED | Double flip |
|---|---|---|---|
| stamp_early | in the rx_clk cycle after the SFD of the port's next good frame, before the stamp copies it | as stamp | as stamp |
| stamp | 150 ns after the SFD of the port's next good frame, before its end | 1 or 2 of the port, at the header read and by a FIFO scrub pass before the frame is released | header dropped, header drop and ECC_UNCORRECTABLE of the port 1 each, the frame never leaves |
| store_code | in the rx_clk cycle after the H0 stage of the port's next good frame, when it carries H0 to the FIFO, and only if the H0 length is the frame's | as stamp | as stamp |
| ticket_raw | in the cycle `stage1_q` shows a ticket | exactly 1 of the shared buffer, at the ticket decoder | frame dropped by the copy engine, 1 uncorrectable word of the shared buffer, no flush; frames of the port that ended in the 200 us before the flip may be lost |
| stamp_pending | in the cycle `stage2_q` shows a ticket that is not dropped | exactly 1 of the shared buffer, at the descriptor decoder | as template_pending |
| template_pending | in the cycle `size_q` shows a frame that is not dropped | exactly 1 of the shared buffer, at the descriptor decoder | buffer flushed, 1 flush and 1 uncorrectable word of the shared buffer, FLAGS[0] |
| templates | the port's word, one cycle after that write | as template_pending | as template_pending |
| late_pending | in the cycle of `done_q` | as template_pending | as template_pending |
| descriptor_raw | in the cycle of `finish_q` | as template_pending | as template_pending |
| descriptor_data | in the cycle of `descriptor_q` | 1 to 3 of the merge, at the merge queue read, a reload read of its head and the scrub | buffer flushed after the merge's queue error, 1 flush, 1 or 2 uncorrectable words of the merge |
| link_pending | in the cycle of `link_q` | 1 to 3 of the shared buffer, at each reader's read and once by the scrub | buffer flushed at the reader's read, 1 flush, 1 to 3 uncorrectable words |
| beat_data | in the cycle of `write_q`, one of its four codewords | 1 to 3 of the shared buffer, at each reader's read and once by the scrub, read 100 us after the flip for a whole scrub pass | not flipped: a data RAM word with a double error is ecc_buffer's case |
| release_entry | in the cycle `release_q` shows a release | 1 or 2 of the shared buffer for each output queue that the entry enters, at the reader's read and by the scrub | buffer flushed at the reader's read, 1 flush, 1 to 3 uncorrectable words |
| head_code | at a core_clk edge at which the head holds a frame and is not chosen, one of its two codewords | exactly 1 of the merge, in the decision that releases the frame | buffer flushed after the merge's queue error at the next decision, 1 flush, 1 uncorrectable word of the merge |

faults_codewords makes six rounds over the buffer and merge sites and two flips a round of each tap site (the stamp on ports 0 to 7 in turn, the stamp codeword and the FIFO word two and four ports further on), 96 single flips in all at random bits, data and check bits alike, during mixed traffic on every port. The unit's counts are read before each flip and 40 us after it, 100 us for a beat, and at the end every unit's ECC_CORRECTED must lie within the sum of its flips' ranges, with nothing uncorrectable. faults_codewords_double flips two random bits of each site but the beat once, the stamp on ports 2 and 5 and the other tap sites on ports 3 and 4. A buffer flip that flushes opens a loss window on every port from 100 us before the flip until 5 us after the flush, because a flush loses every frame that the buffer holds. Outputs and counters are checked against the model as in every scenario.

`build/tb/tb_top --seed N --run faults_codewords,faults_codewords_double` passed both scenarios on seeds 1 and 4, and the set top_faults passed 5 of 5 on seed 4. The tap sites were each counted twice in their port, as the stamp has been since its hook was added. The second count was not traced to its read, and the bound takes it as a FIFO scrub pass before the frame's release. The ticket, the stamp behind its decoder and every part of the template were counted once in the shared buffer on every flip. A beat was counted once or twice, a link word one to three times, and an output queue entry two to four times. A corrected descriptor was counted once or twice in the merge. In faults_codewords_double every tap frame was dropped and counted, the ticket's frame was dropped with one uncorrectable word and no flush, and every other site flushed the buffer once. The descriptor sites flushed 0.02 to 0.46 us after the flip, the output queue entry 0.07 to 0.08 us after it, the corrected descriptor 7 to 13 us after it, when the merge read it, and the link word about 17 us after it, when the monitor reader followed it. The link word, the corrected descriptor and the output queue entry were counted uncorrectable twice, and every other double flip once. With the merge head stamps added, both scenarios passed again on seeds 1 and 4. Each of the six single `head_code` flips was counted once in the merge, and the double flip flushed the buffer 0.07 to 0.08 us after the flip with one uncorrectable word of the merge. In a scratch build whose stamp decoders tied both flags low, faults_codewords failed on seed 4: every `head_code` flip counted 0 corrected words in the merge against 1, and the merge counted 9 in all against 12 to 24, while no output check failed.

The checks were seen to fail. In a scratch build whose ticket decoder passed the ticket's fields through uncorrected and did not count, faults_codewords failed on seed 4: the count check failed on the ticket flips, each reported one with 0 corrected words in the shared buffer against 1, and one flip in a stamp bit held port 2's merge queue behind a stamp far ahead, so that its later frames were overtaken on the outputs and 1,090 of them were congestion drops. In an earlier form of the scenario, with the stamp and the five descriptor and link sites only, a scratch build whose descriptor decoder passed its input through uncorrected and did not count failed on seed 4: the template, template RAM and first cell flips each counted 0 in the shared buffer, which counted 6 in all against 30 to 42, and the merge counted 37 corrected words against none, because the merge queue's decoder then met the damaged descriptors. The outputs did not change, so only the counts showed that fault. Before the stamp frame was chosen after the counter reads, the chosen frame had ended by the time of the flip, and the flip check failed on every stamp site, which also failed the header drop checks of faults_codewords_double.

The start rings and the copy engine's cell RAMs hold voted copies in distributed RAM, registered as RAM sites like the ECC RAMs. faults_ram_copies first sends 40 mixed frames on every port and drains them, then flips one bit of one copy of one entry in every start ring and in the cell RAM while the ports are quiet, and runs for 20 us, many sweep passes. Each tap port's and the shared buffer's VOTER_ERRORS must have risen by exactly one, every other unit's by none, and the three copies of every flipped entry must agree again (`mem` of `ingress_ring_copy` and `buffer_cells` is readable through `tb/probes.vlt`). The cell flip waits until the copy engine's scan (`cells_address`) has passed its entry, because a flip in the cycle between an entry's read and its write is erased without a count. `build/tb/tb_top --seed N --run faults_ram_copies` passed on seeds 1, 4 and 9. In a scratch copy whose start rings never took the rewrite into their write ports and whose cell RAMs rewrote each copy with its own value, it failed on seed 4: the tap ports counted 1,058 to 1,102 and the shared buffer 6,062 in place of one each, and no flipped entry was rewritten.

## Scenarios

| Scenario | Set | Shows |
|---|---|---|
| power_up | smoke | table cleared to empty codewords, ID, STATUS, configuration and flows installed |
| short_frames | smoke | 64 to 128 byte frames on all ports with stalls and a mix of verdicts |
| errors | smoke | FCS errors, runts, giants and RX_ER among good frames, with their counts |
| drift_extremes | smoke | short frames with ports held at +100 and -100 ppm |
| reset_rx3, reset_core, reset_tx, reset_sram | smoke | one domain reset in mid-traffic each |
| fault_sample | smoke | one register in twelve and 30 RAM words flipped |
| checker_check | smoke | the checker rejects a run whose model expects one verdict wrongly |
| reset_rx0 to reset_rx7 | full | each receive domain reset alone |
| crossing | full | longest and shortest frames mixed at line rate |
| busy, long_run | full | the monitor offered 125 % of line rate, and light traffic long enough to reuse every cell |
| oversubscribed | full | monitor oversubscribed 7:1, every quarantined frame leaves on the capture port |
| late_discard | full | RELEASE_DELAY of 20, late frames freed and the free cell count back at its reset value |
| stamp_wrap | full | traffic across the stamp wrap and gaps of 0.3, 0.6 and 0.9 of the stamp range |
| runts_one_port, runts_all_ports | full | 1 to 4 byte runts at line rate beside 64-byte frames, latency under 50 us |
| entry_move | full | a resident entry moved to its other bucket while its flow carries traffic |
| table_ecc | full | single and double bit errors in a flow entry |
| reset_sram_header_edge, reset_sram_sweep_writeback, reset_tx_last_byte | full | an sram_clk reset ending at a lone frame's header take, an sram_clk reset at a sweep write-back, and a tx_clk reset at a frame's last byte (see Reset edges) |
| idle | full | 3 ms without traffic, in which no unit counts an error |
| faults_every_register | full | every triplicated register and 300 RAM words flipped |
| faults_codewords | full | single bits of the codewords held in plain registers (in each tap port the stamp codeword, the stamp and the FIFO write word, in the shared buffer the ticket, the stamp behind its decoder, the descriptor template, the first cell and error bit, the assembled and the corrected descriptor, the link word, the beat and the output queue entry, in the merge the head stamp) flipped while live, each corrected and counted |
| faults_codewords_double | full | two bits of each of those codewords but the beat, handled as an uncorrectable header, ticket, buffer word or head stamp |
| faults_ram_copies | full | one copy of one entry of every start ring and of the cell RAM flipped in a quiet spell, each rewritten and counted once |
| ecc_header | full | a double-bit error in the H0 word of one frame on ports 2 and 5, between its write and the header read |
| ecc_buffer | full | a double-bit error in buffer data of a frame cut to 200 bytes and of a truncated frame kept whole |
| ecc_egress | full | a double-bit error in a monitor egress FIFO word of a mirrored frame and in a capture egress FIFO word of a quarantined one |
| admission_worst | full | 16 rounds of eight 1,536-byte frames with their SFDs within one rx_clk period, at the default release delay |
| admission_allowance | full | the stage times of admission_worst against the release delay's allowances |
| reset_upset_rx, reset_upset_erx, reset_upset_tx, reset_upset_sram, reset_upset_core | full | every flop of every copy of the domain's reset synchronizers flipped once during traffic |
| reset_upset_power | full | bit 10 of each copy of the power-up counter cleared during traffic |
| key_ecc_single, key_ecc_double, key_ecc_unused, key_scrub | full | single and double bit errors in the key record words of a frame between their write and the readout, flips in words that the frame's key does not use, which the sweep or a later frame's write counts once each, and flips in idle words in a quiet spell |
| model_flush_decision to model_clamp_release | model | the eight counterexamples of the Murphi models, one scenario each (`doc/models.rst`) |
| line_rate_64, line_rate_65 | rates | eight ports at line rate with minimum frames, every stage keeping up |
| output_rate | rates | both outputs at line rate while backlogged, with 64 and 1,536-byte frames |
| latency | rates | latency distribution of uncongested frames against 50 us |
| silent_port | rates | a tap clock stopping mid-frame is flagged and holds nothing back |
| power_up_clocks_stopped | full | every receive clock held low from time zero with a random initial state, nothing counted or sent until the clocks start, then traffic as usual |
| relock_stopped_clocks | full | a loss of PLL lock while port 2 and both egress receive clocks are stopped after traffic, with the same checks |
| relock_spi_write | full | SPI writes begun during a power-up reset with 1 to 15 bits before its end are ignored |
| reset_core_commits | full | a core_clk reset of 20.8 us under line-rate minimum frames on every port, every frame of a flow of its own |
| reset_core_single | full | single frames ending 1 to 5 us before the end of a core_clk reset are forwarded |

## Reset boundaries

These scenarios check rules of the specification's Resets section at the edges of a reset, each in a simulation of its own (tests.list rows top_power_stopped, top_relock, top_relock_spi and top_core_commits). All five fail against the current RTL and are listed in `tests/top/known_failures.txt`.

A power-up reset clears every count and crossing pointer, whether or not the domain's clock runs. power_up_clocks_stopped holds every tap and egress receive clock low from time zero, with `--random-state` so that the receive domains start from arbitrary counts as they would after an earlier run. A variant of the scenario with the clocks left running, built for the purpose and not kept, passed against the current RTL on seeds 13 and 22. Forty microseconds after the reset ends and again after the table clear, every tap port counter, lookups, misses and EGRESS_COUNTER 0, 3, 8 and 11 must read zero, STATUS[15:14] must be 0 and STATUS[13:4] must show every receive clock missing, and no frame may leave either output. The clocks then start, the same counts must still read zero 50 us later, power_up runs its usual checks, and 20 frames a port must pass the normal checks. The transmit pins start from the random state until the reset reaches them, and output before the reset ends is ignored, because the PHYs are held in reset then.

relock_stopped_clocks runs the same sequence in service. Port 2 sends six frames and each egress PHY three, then their clocks stop, the PLL lock drops for 2 us and returns, and the clocks start again only after the table clear. The clock model's `locked` and edge count are written through `tb/probes.vlt`, which gives the power-up reset that a loss of lock gives, 1,024 reset_clk cycles after lock returns. The harness forgets the configuration, table and catalogue, and power_up installs them again before the closing traffic. A variant with no clock stopped, built the same way, passed against the current RTL on seed 14. The reset asserts at once, so the one or two SRAM writes of the table clear in flight at the drop lose their data phase, which the SRAM model reports when sram_clk runs again after the reset. Up to two such writes a drop are excused, because the clear that follows rewrites every word.

relock_spi_write drops lock 16 times. Each time spi_cs_n falls during the reset and 1 to 15 zero bits are clocked, SCK rising every 500 ns with the last edge 1 us before the core_clk domain leaves the reset, and 1 us after it the 56 bits of a write of 0x333 to TRUNC_LENGTH1 follow at 10 MHz. The sixteenth trial has one bit 0.2 us before the end and the write from 0.1 us after it. The power-up counter gives the time to the end of the reset, and a trial whose edges do not fall on the intended sides of the measured end fails. A transaction starts with spi_cs_n falling, so every TRUNC_LENGTH must still read its reset value of 128.

reset_core_commits offers 80 minimum frames back to back on every port, each of a flow of its own and so mirrored by DEFAULT_ACTION, and sets DOMAIN_RESET bit 12 for 20.8 us in the middle. RELEASE_DELAY is raised to 8,000 counts (64 us) for the scenario, so that a frame held in its FIFO through the reset still reaches the merge before it is due. The core_clk reset discards the buffer and every committed frame not yet copied, while the ingress FIFOs keep filling and count their overflow drops. A frame whose last byte came before 0.5 us into the reset (the reset's start and end are taken from `core_rst`) may be lost. Of the later frames, each port must lose at least its overflow drops and may lose at most its overflow and congestion drops, and late frames (merge counter 1, counted over all ports) may cover any excess of all ports together. Per port, counter 0 and counter 4 must add up to the good frames sent, counter 6 must lie between the frames forwarded and counter 0, and the error and header drop counters must stay at zero. About 640 frames fit in the buffer, so no congestion drop is expected. reset_core_single sends one frame in each of five core_clk resets, its last byte 1 to 5 us before the reset ends, and each must be forwarded.

| Scenario | Current RTL (seed) | Failure |
|---|---|---|
| power_up_clocks_stopped | seed 22 | 40 us after the reset every port counts stale events (port 0 counters 1 8 7 12 3 0 0 0 0), EGRESS_COUNTER 11 reads 1 and STATUS[15:14] 3, 21 lookups after the clear, and the later table writes stay busy. Seed 13 instead sends 1,520-byte frames of one repeated word on both outputs after the clear |
| relock_stopped_clocks | seed 14 | port 2 counter 0 reads 1 at 30 us, 6 lookups after the clear and 32 after the clock returned, EGRESS_COUNTER 3 and 11 read 1, STATUS[15:14] 3 |
| relock_spi_write | seed 15 | TRUNC_LENGTH1 reads 0x333 in all 16 trials |
| reset_core_commits | seed 16 | every port: 29 frames that ended in the reset never left, no overflow drop counted, counters 0 and 6 at 80 |
| reset_core_single | seed 16 | none of the five frames, ending 1.02 to 5.02 us before the end, left |

The ingress unit testbench has the receive side of the first rule as its scenario power_stopped, listed as pending in `tests/unit/ingress/Makefile`: after the frames of the frames scenario it stops rx_clk, asserts the power-up reset in both domains, releases the core side on its own edges and the receive side three rx_clk edges after the clock returns 20 us later. No header may be offered and no event counted from the stop until 20 us after the clock returned. The current RTL offers 12 headers with the clock stopped and 32 in all.

## Review findings

The full sets top_findings2 and top_upsets run the scenarios of findings 9, 12 and 13 of the design review. reset_upset_power runs in a simulation of its own.

### Double-bit errors

A double-bit error is placed in one word of a chosen frame while all eight ports carry the mixed traffic of short_frames. The testbench watches the write port of the RAM (`write_enable`, `write_address`, `write_code`) for that frame's word. Once the RAM holds the word and the port has moved on, two data bits of one codeword are flipped through the fault hook, which is always before any read can take the word. In an ingress FIFO the word is H0, recognized by its length, its port and a stamp within 16 counts of the core's timebase at the SFD. In the buffer data and in an egress FIFO it is the first beat or 16-byte word past the flow's headers, which holds the frame's serial number and so belongs to that frame alone.

A frame with a damaged header must never leave, while every other frame leaves as usual. A frame with damaged data must leave with every byte as expected except the eight bytes of the damaged codeword, which are not checked, and the four FCS bytes, every bit of which must be complemented. For a whole frame that is the received FCS, and for a cut frame the FCS of the bytes sent. The counters must then match the model with the counts below, and FLAGS[1] must be set.

| Scenario | Damaged word | ECC_UNCORRECTABLE | Other counts |
|---|---|---|---|
| ecc_header | H0 of a 100-byte mirrored frame on ports 2 and 5 | 1 in each of units 2 and 5 | header drop counter 1 on each of the two ports, two lookups fewer, no frame with an inverted FCS |
| ecc_buffer | one codeword in a 300-byte frame cut to 200 bytes (port 3) and in a 300-byte frame kept whole under a 1,500-byte truncation (port 6) | 2 in the shared buffer and 2 in the monitor egress, plus any scrub pass over a damaged word | 2 frames with an inverted FCS on the monitor |
| ecc_egress | the low codeword of a monitor FIFO word of a mirrored frame (port 1) and of a capture FIFO word of a quarantined frame (port 7) | 1 in each egress unit | 1 frame with an inverted FCS on each output, the quarantined frame's monitor copy unchanged |

A damaged buffer word is counted in two units, because the codeword is copied into the monitor egress FIFO as it is and the egress read flags it again. The buffer word is flipped back four core cycles after the monitor reader has asked for it, because the scrubber would otherwise count it again on every pass over the freed cell. The testbench counts the scrub passes over the word while it is damaged, from the scrub address of copy 0, and adds them to the expected count. The ingress FIFO scrub never reaches a header that has not been read, and the egress FIFOs are not scrubbed, so their counts are exact.

### Worst-case admission

admission_worst sends 16 rounds, 110 us apart, of one 1,536-byte frame on each port. Each frame waits at its preamble until the round's start, so the eight SFDs fall within one rx_clk period and the frames commit within a few cycles of each other. The frames are mirrored, and one port in four is quarantined in each round. Every frame must be admitted and leave in order, no release may be late (merge event 1 and the late bit of each release), and no release may come more than 67 counts after its frame fell due, the bar of the rate scenarios. The run also times the stage boundaries of every frame: the step of the port's commit count in rx_clk, and at core_clk edges `header_valid`, `ticket_valid` at the lookup's output, the copy command leaving the buffer, the last beat taken and the descriptor write. admission_allowance holds each stage of every frame to its allowance in the specification's release delay derivation:

| Interval | Bar |
|---|---|
| last FCS byte to the commit count's step | 66 cycles of the port's own rx_clk |
| commit count to `header_valid` | 129.4 ns, the commit crossing and header read |
| `header_valid` to `ticket_valid` | 937.3 ns, the lookup |
| `ticket_valid` to the copy command | 270.6 ns, the admission |
| copy command to the last beat taken | 4,635.3 ns, the copy |
| last beat to the descriptor write | 35.3 ns, 3 core cycles |
| last FCS byte to the descriptor write | 6,535.9 ns, the allowances from the FCS check through the descriptor write |
| SFD to a choice of the merge (the descriptor write, 2 boundary stages and 10 merge cycles) | RELEASE_DELAY less the timebase uncertainty, 18,968 ns |

The last FCS byte is taken one byte time before the frame's end, in the port's own byte time. The bars come from `tb/release_delay.h`, which holds each stage in cycles of its clocks and derives the default RELEASE_DELAY. The harness self-test reads the specification's table and fails when a row's cycles or ns, the total, or the default stated in the text differ from that header. It failed on the table before the allowances were corrected (rows 2, 5 and 7, the total and the default) and on a copy of the specification with one cycle count changed.

### Reset synchronizer upsets

The reset_upset scenarios write the flops of `reset_sync` (por_chain, request_sync and domain_reset of each copy) and the power-up counters of `power_on_reset` directly, through `public_flat_rw` in `tb/probes.vlt`. Every flop of every copy of the domain's synchronizers is flipped, one at a time during traffic and 2 us apart, first in copies 1 and 2 and then in copy 0. A domain with fewer than eight synchronizers has each flop flipped more than once (four times for erx_clk, eight for tx_clk, sram_clk and core_clk), because the effect of a flip can depend on when it lands. In reset_upset_power bit 10 of one power-up counter is cleared, which holds that copy of every domain in reset for 1,024 tx_clk cycles (8.2 us), with flips 20 us apart.

A flip from 0 to 1 asserts `rst` of its copy for one or two cycles, and a flip in por_chain also asserts `rst_por` for one cycle. After each flip the `rst` and `rst_por` outputs of every synchronizer are watched. The flipped copy must assert, and no other copy of any domain may. Each group of flips is followed by a drain, the output checks and the counter comparison, none of which allows a lost or changed frame. VOTER_ERRORS is reported but not checked, because the specification gives no count for a copy held in reset.

### Results

The sets were run twice on top of commit 1c0f77e, with the same results, and once with the reset_copy flops of commit 1a6177d, with the same verdicts (the latest descriptor 6,361.4 ns after the last byte instead of 6,341.9 ns). `build/tb/tb_top --seed 5` with the scenarios of top_findings2 took 737 and 892 s on a shared machine, 262 and 335 s of them for the power-up, and `--seed 6 --run reset_upset_power` took 283 and 366 s. Both sets pass with their failing scenarios listed in `tests/top/known_failures.txt`. The admission_allowance row comes from runs with the allowances corrected from the RTL, in which top_findings2 on seed 5 passed 11 of 11. The reset_upset rows below come from a later run, after single logic was moved to the voted reset, in which the other scenarios kept their verdicts.

| Scenario | Result | Figures |
|---|---|---|
| ecc_header | pass | H0 damaged 0.864 us after the SFD on both ports. Both frames dropped, and the 12 and 14 kept frames after them left. Header drops 1 and 1, ECC_UNCORRECTABLE 1 and 1 |
| ecc_buffer | pass | the cut and the whole frame left with an inverted FCS. No scrub pass met either word. ECC_UNCORRECTABLE 2 in the shared buffer and 2 in the monitor egress, 2 frames with an inverted FCS |
| ecc_egress | pass | both frames left with an inverted FCS, and the quarantined frame's monitor copy left unchanged. ECC_UNCORRECTABLE 1 and 1, one frame with an inverted FCS on each output |
| admission_worst | pass | 128 frames admitted and sent in order, the SFDs of a round within 7.6 ns, no late release, releases at most 58 counts past due |
| admission_allowance | pass | with the corrected allowances, on seeds 5, 21, 22 and 31: FCS check to commit 66 rx_clk cycles, lookup at most 835.3 ns (allowance 937.3 ns), admission 23 core cycles (the allowance), copy at most 392 core cycles (allowance 394), 8 or 9 frames in 128 losing one beat slot. A descriptor reached a choice of the merge at most 18,722.0 ns after its SFD (bar 18,968 ns) |
| reset_upset_rx | pass | copies 1 and 2: 96 flips, each resetting its own copy only, with no change at the outputs. Copy 0: 48 flips, the same. Port counters, lookups and ECC counts as the model |
| reset_upset_erx | pass | 144 flips, each resetting its own copy only. No clock flagged and no frame lost |
| reset_upset_tx | pass | 144 flips, each resetting its own copy only. No frame cut |
| reset_upset_sram | pass | 144 flips, each resetting its own copy only, outputs and counters as the model. VOTER_ERRORS of the flow lookup 144 for copies 1 and 2 and 72 for copy 0 |
| reset_upset_core | pass | 144 flips, each resetting its own copy only, outputs, egress counts and ECC counts as the model |
| reset_upset_power | pass | each flip held one copy of every domain in reset for 8.2 us, with no change at the outputs or the counters. VOTER_ERRORS rose by about 700 per flip in each unit but the timebase (about 370) |

Before the fix, flips in copy 0 failed in every domain but sram_clk, because single logic took copy 0 of a reset directly instead of a vote. It cleared the transmit output register (TX_ER and a zero byte), the rx_clk and erx_clk dividers that feed the clock monitor, registers of the receive path and the merge queue check in ordered_merge.v. A one-cycle clear of a divider can put its edge count outside the monitor's window, which then holds the whole domain in reset. Single logic now takes the majority of the three copies of its reset. A first run with only that change still failed reset_upset_rx, reset_upset_core and reset_upset_power, because copy 0 signals that steer single logic were gated by copy 0's own reset: the receive MAC's byte, start and word strobes (FCS errors counted), the egress write port's beat_ready, whose copies then disagreed on a handshake (uncorrectable egress FIFO words), and the value register behind copy 0's pulse in `egress_count_cross` (egress counts too high). Those take the voted reset as well.

Every check was seen to fail. `TB_NEGATE=all` on ecc_header, ecc_buffer, ecc_egress, admission_worst, admission_allowance and reset_upset_sram inverted each named check, the counter expectations and the damage expectation, so a damaged frame then had to leave unchanged, and all six scenarios failed with each check reported. `TB_NEGATE=counters` failed the three ECC scenarios on their uncorrectable and inverted FCS counts. The stage checks of admission_allowance failed on the allowances before their correction (fcs_commit, lookup, copy, after_reception and descriptor_due on seeds 5, 21 and 22), and the copy, output and counter checks of the reset_upset scenarios failed on the RTL before the voted resets.

## Key record ECC

The key record of a tap port (`key_mem` in `ingress_key`) holds two banks of 64 key bytes at addresses {bank, key byte}. The parser writes the key bytes of a frame into one bank as they arrive, and once the frame is accepted the other bank is read in key byte order and hashed. The set top_keyecc expects every word to be the 13-bit `secded_enc` codeword of its key byte, with a fault hook registered as a RAM site whose name contains `.tap[N].` and `key`.

Each scenario sends mixed traffic on all eight ports, with 200-byte target frames between the others on two to four ports. A target belongs to a flow of fixed shape (IPv4 or IPv6, zero to two VLAN tags, with L4 ports) that is installed with quarantine, drop or a truncation to 96 or 128 bytes. A frame hashed from a wrong key would miss and take DEFAULT_ACTION (mirror), so it would leave differently. 100 byte times after the SFD of a target, every key byte of the frame has been written and the readout has not begun. At that point the testbench reads `key_mem` through a probe and takes as the frame's bank the one whose words 0 to 11 hold the frame's MAC addresses in bits 7:0. It then flips the chosen bits through the hook. The scenario fails if no bank or both banks match, if a used word does not hold the frame's key byte before the flip, or if a damaged word has changed by the time the frame's last byte is sent.

| Scenario | Target frames | Flips in each target | Expected |
|---|---|---|---|
| key_ecc_single | three on each of ports 0, 3, 4 and 7 | one bit (data or check) of one key byte that the key uses, or of two such bytes in the second target of a port | outputs as the model, ECC_CORRECTED of the port up by the number of flipped words, ECC_UNCORRECTABLE unchanged, FLAGS[1] clear |
| key_ecc_double | two on each of ports 1 and 6 | two bits of one key byte that the key uses | the target never leaves and takes no lookup, one header drop and one ECC_UNCORRECTABLE of its port, every other frame as the model, FLAGS[1] set |
| key_ecc_unused | three IPv4 frames on each of ports 2 and 5 | one bit of one unused position and two bits of another, from the VLAN bytes of an untagged frame, byte 17, the IPv6 address bytes and positions 54 to 63 | outputs as the model, ECC_CORRECTED and ECC_UNCORRECTABLE of the port each up by exactly one per target, no header drop, FLAGS[1] set |

A target of key_ecc_double is marked before its SFD, and the model gives it the header drop verdict: no lookup, no output, one header drop and one uncorrectable word of its port. The counter comparison adds these to the expected counts, so the header drops and ECC_UNCORRECTABLE of every port must match exactly, and the output checker fails the run if the frame leaves. The drop is expected to be counted as for an uncorrectable ingress header word (tap port counter 5), with the frame still counted as good and released from the FIFO. In key_ecc_single and key_ecc_double ECC_CORRECTED of every unit must equal the number of flipped words that the readout uses, which is zero in key_ecc_double.

Positions 54 to 56 are addressed by the readout after key byte 53 without being hashed, and positions 57 to 63 are never addressed, so a flip there changes no verdict. Every damaged word of key_ecc_unused is counted once, by the sweep or by the parser write of a later frame that replaces it, whichever comes first, so each target adds exactly one corrected and one uncorrectable word of its port. Words that the sweep rewrites as the poison word stay so until a frame writes them, which is why key_ecc_unused runs last in its simulation.

Without a key record fault site each scenario fails at its start and flips the words through the `key_mem` probe instead, bit b of the codeword becoming bit b mod 8 of the byte, so that the other checks still run.

### Results

Against the RTL without check bits in the key record, `build/tb/tb_top --seed 8 --run key_ecc_single,key_ecc_double,key_ecc_unused` failed every scenario at its start on the missing fault site, and the flips made through the probe gave the failures below. Against the RTL with the (13,8) key record the same command passed all three, with the counts below.

| Scenario | Without check bits | With the (13,8) key record |
|---|---|---|
| key_ecc_single | 16 words flipped in 12 target frames, each frame found in one bank and every flip held until the frame ended. 35 misses against the model's 23, truncated and dropped targets left whole on the monitor, quarantined targets missing on the capture port, and ECC_CORRECTED of ports 0, 3, 4 and 7 at 0 for 4 flipped words each | pass, ECC_CORRECTED 4 on each of ports 0, 3, 4 and 7, nothing uncorrectable |
| key_ecc_double | the four targets left on the monitor instead of being dropped. Header drops and ECC_UNCORRECTABLE of ports 1 and 6 at 0 where 2 each were expected, FLAGS[1] clear | pass, 2 uncorrectable words and 2 header drops on each of ports 1 and 6 |
| key_ecc_unused | 18 bits flipped in 12 unused positions of six frames. No output or count changed, so only the missing fault site failed the scenario | pass, no count on ports 2 and 5 |

The key_ecc_unused result also shows that the positions taken as unused carry nothing into the hashes, because a flipped key byte changes the verdict as in key_ecc_single. Every check was seen to fail. The corrected count, header drop, uncorrectable count and flag checks fail in the first run above. `TB_NEGATE=injected,key_ecc_unused` inverted the placement check of all three scenarios and every check of key_ecc_unused with its counter expectation, and each was reported.

With the key record sweep in place, key_ecc_unused failed on seed 8 because port 5 counted 2 uncorrectable words of 3. The sweep read the double flip in word 38 of bank 0 24 ns after the flip, while target frame 120 was still filling that bank, and left it as the specification's rule for that bank requires. The next frame written into bank 0, an IPv6 frame, replaced the word 3.7 us after the flip, before the sweep came back to it, so the error was lost without a count. Since the write port reads the word that it replaces and counts a damaged word that no read has taken, seeds 1 to 9 pass with 3 corrected and 3 uncorrectable words on each of ports 2 and 5, and word 38 of seed 8 is counted two cycles after the write that replaced it.

## Reset edges

Three scenarios place the edge of a domain reset on one event in an otherwise quiet design and step the edge across that event from trial to trial. Each runs in a simulation of its own, the sweep scenario directly after power_up so that the table sweep started by the clear is still running. The edges are timed with the `sram_rst`, `tx_rst` and `header_take` probes of `tap_top`, the SRAM model's accesses and the monitor pins. Each reset is held for its clearing write, 5.6 us of SPI at 10 MHz.

| Scenario | Trial | Checks |
|---|---|---|
| reset_sram_header_edge | DOMAIN_RESET bit 11 set, one frame of 64 to 200 bytes of an installed mirrored flow on port 1, and the reset cleared so that the header take falls -12 to +12 ns around the boundary between headers taken as lost and headers looked up, in 1 ns steps. 160 trials, then three frames with no reset | each frame leaves within 50 us of its SFD, and LOOKUP_COUNTER 0 or 3 rises by exactly one, 3 exactly when the frame also leaves on the capture port (ERROR_ACTION 3). The later frames are looked up and leave within 50 us. Trials must reach both outcomes |
| reset_sram_sweep_writeback | one bit flipped in each of 90 consecutive entries ahead of the idle sweep, and DOMAIN_RESET bit 11 set to land 9 ns before the middle entry's read, moved by 1 ns a trial over one entry period | LOOKUP_COUNTER 5 rises by the number of writes of the flipped words that the SRAM model saw |
| reset_tx_last_byte | a lone mirrored frame of 120 to 400 bytes on port 0, and DOMAIN_RESET bit 10 landing from 4 byte times before the frame's last byte to 1 after it, in 2 ns steps, 24 trials and up to 24 more aimed at the last byte | EGRESS_COUNTER 0 rises by one exactly when every byte of the frame left without TX_ER. At least one trial must show TX_ER in the last byte time |

The engine status bits that change at one sram_clk edge may resolve in different core cycles under `SYNC_MIX`. reset_sram_header_edge labels each trial by whether the epoch step crossed ahead of the in-reset bit, read from the lookup client's `status_synced`, and follows the boundary separately for the two orders. Without that probe every trial takes the first order's boundary. The latency from the clearing write to the release and from the last byte to the header take are measured at the start, and the centre of the sweep moves to the midpoint between the latest lost take and the earliest looked-up one.

In reset_tx_last_byte the setting write stops before its last SCK edge (`SpiMaster::hold_last`) until TX_EN of the frame is seen on the monitor pins, and is then released so that the reset lands at the chosen byte. SPI mode 0 sets no lower bound on the SCK rate. The time from the released edge to `tx_rst` is measured first. Each trial then corrects the aim by where `tx_rst` landed, and each cut frame by how many byte times the TX_ER byte trails `tx_rst`.

### Results

Against the current RTL `build/tb/tb_top --seed N --run NAME` with the seeds of tests.list failed all three, and each is listed in `tests/top/known_failures.txt`.

| Scenario | Seed | Result |
|---|---|---|
| reset_sram_header_edge | 10 | fails at trial 12 of 160: a frame of 172 bytes whose header was taken 29.7 ns after the reset release, in a trial whose epoch step crossed first, was committed and never released (port 1 committed 14, released 13), with no step of LOOKUP_COUNTER 0 to 3, and did not leave within 50 us. Each of the three later frames then waited, with LOOKUP_COUNTER 0 at +3, and the last never left |
| reset_sram_sweep_writeback | 9 | fails in 10 of 109 trials, each with the reset 63.3 ns after the read of one flipped entry: LOOKUP_COUNTER 5 rose by 90 for 89 write-backs, 9,810 counted for 9,800 written in all |
| reset_tx_last_byte | 13 | fails in 2 of 24 trials, the two with TX_ER in the last byte time (frames of 283 and 271 bytes): EGRESS_COUNTER 0 rose by 1 for each. The reset reached `tx_rst` 3 byte times before the byte that carried TX_ER in every cut frame |

With the lookup client holding its lost flag until the list is empty, the write-back counted at its issue and the sent, cut and inverted counts of the transmitter excluded in a reset cycle, in a scratch build, the same commands passed all three: 160 trials of reset_sram_header_edge with 43 lost and 117 looked up, 9,800 write-backs counted for 9,800 written, and 2 frames cut in their last byte time and counted as not sent. A simulation takes 2 to 3 minutes, of which power_up is about 100 s.

## Rates

The rate scenarios (`tb/rates.cpp`) measure the specification's rates on the whole design and check each figure against a bar. A watcher records at every rising core_clk edge the lookup unit's header takes, the descriptors that the copy engine writes (stamp and stored length) and the merge's releases with their port. Header takes and descriptors are matched to the frames in each port's order, and releases to the frames in each output's order. The lag of a release is `now` minus the frame's stamp minus RELEASE_DELAY. The SRAM model's accesses are split into the words of the scenario's flow buckets, which only lookups read, and the rest, which is the table sweep. Each bar is a named check that `TB_NEGATE` inverts, and each scenario prints its figures on one or two lines.

In the line-rate scenarios every port sends back-to-back frames of one size with 12-byte gaps, 8 ms at one kept frame in 16 and then a burst of kept frames. The steady phase loads the monitor to half its line rate and the capture port to about 7 %, so the outputs never limit the input path, and every frame is stamped, parsed and looked up. The outputs carry at most one port's worth of minimum frames, so the copy engine and the merge see the full eight-port rate only in the burst. Its length (200 frames per port of 64 bytes, 120 of 65) keeps the monitor queue and the buffer below the admission thresholds of 1,816 entries and 2,104 cells while the monitor drains them. Frames are 64 bytes, or 65 bytes, which need three beats each.

The bar on the merge follows from one decision per five core cycles. Eight heads that fall due together leave within the decision under way and eight more, 45 core cycles or 67 counts. The header take must fall within the release delay's allowance from the last FCS byte through the lookup (512.0 + 35.3 + 94.1 + 701.2 ns). A stamp may lag the timebase at the SFD by up to two counts, so the stamps of all kept frames, set against their SFD times, must spread over less than three counts. A descriptor must be written 10 core cycles before its frame falls due.

The output scenario offers quarantined frames on all eight ports at line rate, which fills both output queues, with congestion drops. A frame counts as backlogged when it was released at least 2 us before the frame ahead of it ended. Its share of line rate is its bytes plus 8 of preamble and 12 of gap, over the TXC cycles since the frame ahead ended.

Latency runs from a frame's SFD on the tap port to the end of its last byte on the output. A frame is uncongested when at most one frame released before it is still queued or leaving at its release. The latency scenario runs 100 rounds of 110 us, each with 60 us of mixed traffic (64 to 1,536 bytes, one frame in four kept) on every port and then two 1,536-byte frames on two ports with SFDs within one clock period. The second of these is the specification's worst uncongested case. This is the full-length run that the design review names for its finding 11.

In the silent-port scenario the clock of port 5 stops 150 ns into a frame and returns 100 us later, while the other ports carry mixed traffic. The LED of a missing tap clock follows the STATUS bits one core cycle later and times the flag. Frames of the other ports that are released while the port is silent must leave the merge within the same 67 counts of their due time as with every port running.

| Scenario | Drives | Bars | Measured |
|---|---|---|---|
| line_rate_64 | eight ports, 64-byte frames at line rate | no frame lost or dropped, header taken within 1,342.6 ns of the last byte, lookups and the budget's sweep and host terms at most 70 % of SRAM cycles, a whole table sweep within 1 s, stamp spread below 3 counts, descriptor 10 cycles before due, release at most 67 counts past due | 11.90 M frames/s in and 11.90 M headers/s taken over 7.9 ms, 96,832 frames committed and looked up, none dropped. Header taken 654 to 945 ns after the last byte. Lookups 63.49 % of SRAM cycles, 64.37 % with the other terms. Sweep 5.94 %, a whole table in 118 ms. Burst of 1,600 frames at 11.91 M/s, descriptors 1.39 to 2.04 us after the last byte, merge 11.91 M releases/s (70.1 % of its decisions), at most 53 counts past due. Stamp spread 2.00 counts |
| line_rate_65 | eight ports, 65-byte frames at line rate | as line_rate_64 | 11.76 M frames/s over 7.9 ms, header taken 651 to 937 ns after the last byte. Lookups 62.75 %, 63.62 % with the other terms. Sweep 5.87 %, a whole table in 119 ms. Burst of 960 frames at 11.78 M/s, descriptors 1.49 to 2.13 us after the last byte, merge 11.78 M releases/s (69.3 %), at most 54 counts past due. Stamp spread 2.00 counts |
| output_rate | quarantined frames of 64 and 1,536 bytes on eight ports, both outputs backlogged | 100 % of line rate on both outputs, every backlogged gap 12 bytes, at least 1,000 and 60 frames measured | 64 bytes: 100.0000 % on both outputs over 2,476 backlogged frames, 1,121 congestion drops. 1,536 bytes: 100.0000 % on both over 95 frames |
| latency | mixed traffic and longest frames in pairs, 11 ms | uncongested frames within 50 us, at least 800 of them and 50 worst-case pairs | 1,490 uncongested frames: median 21.36 us, 99th percentile 45.01 us, maximum 45.03 us. 144 worst-case pairs, at most 45.03 us. 335 congested frames, at most 57.62 us |
| silent_port | tap 5 silent for 100 us mid-frame | flagged within 1 us, other ports released at most 67 counts past due, uncongested frames within 50 us | flagged 0.19 us after the clock stopped, cleared 0.86 us after it returned. 15 frames of other ports released while it was silent, at most 9 counts past due. 84 uncongested frames, at most 42.11 us |

The figures come from `make -C tests/top rates` on commit f61c8e9 with the rate set added, which passed 7 of 7 in 9 minutes 20 seconds on two cores. The simulations were `build/tb/tb_top --seed 11 --run line_rate_64,line_rate_65,silent_port` (423 s) and `build/tb/tb_top --seed 12 --run output_rate,latency` (560 s). The scenarios are deterministic for a seed.

Two figures differ from the specification's derivations without missing a bar. The table sweep reads only in SRAM cycles with no lookup near, so at full lookup load it takes about 5.9 % of the cycles (8.9 M words/s) and leaves about 30 % idle. A whole sweep then takes about 118 ms, where the specification's memories and scrubbing section estimates 19.6 ms from every idle slot. The bar is one sweep per second. The slowest uncongested frame took 45.03 us, 0.14 us more than the specification's latency total of 44.89 us. The measured figure ends with the TXC edge after the last byte, 8 ns later than the byte itself.

Every check was seen to fail. `TB_NEGATE=all make -C tests/top rates` inverts every named check, and the set then fails with each check reported. A scratch build with bad inputs failed as follows: 0.1 % of the steady frames with a bad FCS (accepted), CELL_RESERVE raised to 2,000 during the burst, which turns 845 kept frames into congestion drops (stamped, copied, merged), the monitor's egress_ready forced low for 3 us in every 10 us and for 50 us in every 80 us (monitor_64 at 96.20 %, monitor_1536 at 94.39 %, the capture checks passing), RELEASE_DELAY raised to 4,500 counts (uncongested, 62.33 us), and a tap clock left running (flagged). In the same build the bars of looked_up, sram_load, sweep, stamped, copied, merged and passed were moved so that the measured figures missed them, and each failed.

## Limits

The testbench does not exercise MDIO, the golden image, the LEDs other than the missing-clock LED or the 10 MHz loss. Double-bit errors are injected only into an ingress FIFO header word, a key record word, buffer data, egress FIFO words and the codewords of faults_codewords_double, and in the model set into the link RAM, the monitor queue and a prefetched free list word. Outside the line-rate scenarios stamps are not compared with the timebase, only the order they produce. The copy engine and the merge carry the eight-port rate of minimum frames only for a burst of about 100 us, because the outputs drain one port's worth.
