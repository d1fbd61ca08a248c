# berehynia-npb

A radiation-tolerant tap aggregation image for the ECP5 LFE5U-85F-8BG381C (speed
grade 8). Eight receive-only RGMII tap ports stamp and parse every frame and look
its flow up in a 256K-bucket table held in an external ZBT SRAM. Kept frames are
merged in timestamp order through a 160 KB shared buffer onto a monitor port and a
capture port. Control state is triplicated with a voter per copy, every RAM word
carries SECDED and is scrubbed, and the floorplan keeps the three copies apart.

## Test command

```
make ci
```

`make ci` lints the RTL, runs the unit tests and the self-checking top-level
testbench, synthesizes the whole design with `synth_ecp5`, checks the netlist for
voters and RAM check bits, checks the pins against the device database and the
user guide's pin table against the LPF, runs the floorplan's demand check, the data RAM lane binding, the
hold check, the setup report and the flash image check on bad inputs, and packs the design for the
device with `nextpnr-ecp5 --pack-only`. Each check is also run once on a bad
input and must reject it. `.ci/run` installs any missing tool and calls this
command.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make full` | synthesis, place and route on four seeds, hold check, setup report and placement check, gate-level smoke test, coverage, four-state reset run, rates, bitstreams |
| `make gate` | the smoke scenarios power_up and short_frames on the synthesized netlist |
| `make coverage` | the smoke and full sets with Verilator line coverage, against 90 % |
| `make fourstate` | the whole image in Icarus through the power-up reset, no unknown control output |
| `make rates` | full-length rate scenarios: line rate on eight ports, backlogged outputs, latency, a silent tap port |
| `make pnr` | placement on the committed seed 23 and seeds 26, 25 and 31 (`SEEDS`), then routing of the placed design (`pnr/run.sh`: the data RAM's blocks bound by lane in rows 46 and 70 by `pnr/data_lanes.py` unless `DATA_LANES=0`, the lone flip-flops of small reset sets bound in a checkerboard of tiles by `pnr/anchor.py` unless `ANCHOR=0`, static placer and router1 with timing drive unless `PLACER`, `ROUTER` or `ROUTE_TIMING=0` say otherwise, the unit regions and copy stripes of `pnr/floorplan.py` with `FLOORPLAN=1`, the overlapping unit boxes of `pnr/bounds.py` with `BOUNDS=1`) |
| `scripts/congestion_map.py` | where router2's congestion heatmaps of one iteration lie, by unit, wire type and net |
| `make setup-slack RUN=...` | setup slack of every endpoint of one routed run, failing endpoints grouped by unit (`scripts/setup_slack.py`) |
| `make area` | logic cells, flip-flops and EBRs of every module, from a synthesis without flattening |
| `make floorplan-unit` | the register bus placed alone in its region with its stripes, and the placement check on it and on a placement without them |
| `make holdcheck REPORT=...` | the hold check of one routed report with the allowance of the Makefile |
| `make model` | the Murphi models of the ordering and cell-ownership rules |

Build products go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one folder per unit, `rtl/common` for the triplication and ECC primitives |
| `constr/` | the LPF, written by `scripts/pinplan.py` |
| `syn/`, `pnr/` | synthesis and place-and-route scripts |
| `sim/` | simulation models of the device primitives and clocks |
| `tb/`, `tests/` | the top-level testbench and reference model, unit tests, test cases |
| `sw/flowhash/` | host reference of the flow hashes and cuckoo placement |
| `model/` | Murphi models |
| `doc/` | specification, interface, design review, models, user guide |
| `runs/` | records of runs that decided something |

## Status

The figures below come from commit 628aaf6 unless a run record or a line
names another. `.ci/run` passed on it from a clean clone with an empty HOME in
11 min 16 s: lint, 8 unit suites, synthesis (74,557 logic cells after packing, 89.1 %
of the device, 52,542 flip-flops, 153 EBRs, 14 global buffers), the netlist
check (537 triplicated registers, 3,754 voted bits, 19 ECC RAMs, 8 key records
of 13 bits) and its rejection of a netlist without keep attributes and of one
with 8-bit key records, the pin check, the user guide's pin table, the
floorplan's stop on an oversized demand, the hold check's rejection of a run
without an allowance, of a short path and of a path between two PLL outputs,
the setup report's rejection of a wrong fmax, a cut report and a wrong LPF, the
flash image check's rejection of three bad images, the pack, the planted faults
and the top-level smoke and model sets.

Every unit is built at full size and passes its unit tests. The top-level
testbench runs the whole image in Verilator with drifting clocks, the ZBT SRAM
model, the SPI host and a synchronizer model that resolves changing bits late at
random, and checks both outputs against the reference model frame by frame.
On 628aaf6, `make -C tests/top full` passed 158 checks and failed none: 69
scenario runs in eight simulations (the two codeword fault scenarios among
them), the harness self-test and the host hash tests, and the unit suites
passed. The known-failure list is empty. On the RTL of 5fe66d7 the rate set passed
7 of 7 (uncongested latency at most 45.38 us, SRAM 64.45 % with the budget's
other terms), the four-state reset run passed and line coverage of the smoke and
full sets was 96.50 % of rtl/. The gate-level smoke passes on the netlist of
da99cd5.

The area passes and unit boundaries are recorded in `runs/2026-12-23-area.md`:
the packed image went from 74,465 logic cells (89.0 %) at 9ed4755 to 71,004
(84.9 %) at af3c098, and the protection and boundary work since then brought
it back to 73,773 (88.2 %) at ab1caf2. The placement fix of the tenth record
adds 609 more, and the release delay clamp and the count crossing's owed
events about 175, for 74,557 (89.1 %) at d7c8e1a.
The aim of about 75 % is not reached.

Timing is not met. The best routed result is seed 23 of af3c098
(`runs/2026-12-23-pnr-eighth.md`): core_clk 66.48 MHz against 85, sram_clk
174.89 against 150, tx_clk 113.93 against 125, seven of eight tap clocks and
both egress receive clocks above 125 MHz, hold passed with the assumed
allowance. The fixes that followed from its failing endpoints are in
`runs/2026-12-23-pnr-ninth.md`. The netlist with all of them (ab1caf2) did not
leave the placer's legalisation on eight seeds. The tenth record
(`runs/2026-12-23-pnr-tenth.md`) found the cause, flip-flops without logic
before them on reset nets that no paired flip-flop shares, and with its fix and
`pnr/anchor.py` seeds 23 and 25 and the golden image of 5fe66d7 placed in 15 to
17 minutes (placer estimates core_clk 59, sram_clk 160, tx_clk 101 and 120
MHz). Their routing had not finished when this landed, so the ninth record's
fixes still have no routed figures. The copies are not kept apart, because
the unit regions are over-full and the unit boxes still stall legalisation.

| Requirement | State | Evidence |
|---|---|---|
| Eight tap ports, lookup, shared buffer, ordered merge, two egress ports, register bus, timebase at full size | built, unit tests pass | `make unit` |
| Self-checking top-level testbench: short frames, stalls, errors, resets, drifting clocks | met, 158 of 158 on 628aaf6, no known failure | `make -C tests/top full` |
| Model counterexamples as executable tests | met, 8 scenarios pass | set `model`, `doc/models.rst` |
| Triplicated control state with a voter per copy, kept through synthesis | met for every `tmr_reg`; the start rings and the copy engine's cell RAMs are voted copies the netlist check does not count | `make netcheck`, `make netcheck-bad`; known issues, item 6 |
| SECDED on every RAM word | met; the key record holds (13,8) codewords, and the netlist check requires 13 bits in every port | `make netcheck`, `make netcheck-bad`, set top_keyecc |
| Scrubbing of every RAM | not met for the egress FIFOs, the lookup request queue, the descriptor templates, the start rings and the cell RAMs | known issues, item 7 |
| Pins, banks and I/O standards | met | `make pincheck`, rejects `tests/cases/bad_pins.lpf` |
| Interface timing budgets | written for every interface; every margin positive by design except the monitor and capture receive clocks on GR_PCLK pins; several figures assumed | specification, Interface timing; known issues, item 14 |
| Packs for LFE5U-85F-8BG381C | met, 89.1 % of the logic cells | `make pack` |
| Every clock meets timing on the committed seed and one other, hold too | not met; sram_clk met on one routed seed only | known issues, items 1 and 2 |
| Copies kept apart in placement | not met for the whole image; the register bus alone, placed in its region with its stripes, has no shared slice | `make floorplan-unit`; known issues, item 3 |
| Murphi models of ordering and cell ownership | met, no error, on the RTL's rules with the rebuild | `make model`, `runs/model-2026-12-23.md`; known issues, item 17 |
| Planted faults caught by the checks | 6 rows, 4 run and caught, 2 equivalent | `tests/planted.tsv`, `make planted` |
| Review findings 9, 12 and 13 at top level | met | sets top_findings2, top_upsets; known issues, item 11 |
| Closure plan findings C1 to C4 | C1 shown (the demand check stops the run); C2 to C4 open | `doc/design_review.rst` |
| Four-state reset run of the whole image | met | `make fourstate` |
| Gate-level smoke, 90 % line coverage | met: smoke passes on the netlists of ab1caf2 (power_up and short_frames on seed 1, errors, drift_extremes and crossing on seed 2) and da99cd5 (power_up and short_frames); line coverage 96.50 % of rtl/ on 5fe66d7 | `make gate`, `runs/2026-12-23-gate-smoke.md`; known issues, item 15 |
| Rates | met, 7 of 7 on 5fe66d7 (uncongested latency at most 45.38 us, SRAM 64.45 % with the budget's other terms) | `make rates`, `tests/top/README.md` |
| Flash image of the primary and golden images | laid out and checked on two routed images of the sixth record; the golden image of 5fe66d7 placed, not routed; not loaded into a device | `make flashcheck-bad`, specification, Configuration flash; known issues, item 16 |

Unit sizes out of context are in `runs/2026-12-21-units.md`, and every module's
share of the image in `make area`.

## Known issues

1. Timing is not met. The best routed result is the eighth record's seed 23
   (RTL of af3c098, 84.9 % full): core_clk 66.48 MHz against 85, tx_clk 113.93
   against 125 and tap port 4's rx_clk 119.30 against 125, while sram_clk
   (174.89), the other seven tap clocks and both egress receive clocks meet
   their targets (`runs/2026-12-23-pnr-eighth.md`). Its other three seeds did
   not finish routing. `scripts/setup_slack.py` lists 1,487 failing core_clk
   endpoints on it: the ingress readers' beat assembly (1,176), the merge's
   paths from the core timebase (206), the timebase copy itself (43) and the
   buffer's copy engine (45). The fixes for each (a voted stage before the
   timebase conversion, `now` and the beats staged across their boundaries,
   the dual-clock RAM's error flags a cycle later) are in the ninth record
   (`runs/2026-12-23-pnr-ninth.md`). Their netlist only placed after the
   tenth record's fix (`runs/2026-12-23-pnr-tenth.md`), and its routing on
   seeds 23 and 25 of 5fe66d7 had 95,913 and 87,779 of about 320,000 arcs
   left after 3 h 15 min of router1, clearing only 2,500 to 9,000 an hour by
   then, when this landed, so the fixes are not yet
   shown to work. Router2 on the same two placements stopped improving at
   about 44,000 overused wires after six iterations and rose again. The
   attempts on core_clk so far, each recorded with cause and fix: reset
   copies kept apart (seventh record, 57.31 MHz), area passes and boundary
   stages (eighth, 66.48 MHz), and the endpoint-by-endpoint fixes of the
   ninth with the placement fix of the tenth (placer estimates 58.95 and
   59.50 MHz, against the eighth's 46.56). At 89 % router1 took more than
   three hours without converging on the anchored placements, so routing, not
   placement, is now what keeps this netlist from routed figures.
2. The hold check's allowance is the primary clock skew of the ECP5 and
   ECP5-5G Family Data Sheet plus the PLL output phase error, but neither
   figure was found in a stored source, so 0.30 ns and 0.50 ns are assumed. On
   the eighth record's routed seed 23 it passed 95,781 endpoints (worst slack
   0.042 ns at the I/O registers, 0.107 ns in the fabric); 1,741 crossing
   endpoints are not checked. nextpnr leaves global clock routing out of its
   arrival times.
3. Copies are not kept apart in the placed image. The floorplan stops before
   placement because the tap regions are 90 to 98 % full, the merge 92 %, the
   register bus 89 %, the buffer 88 % and the lookup 87 % against the 75 %
   bar, and carry chains span more columns than their copy's stripe. With the
   bar raised to 92 % on the netlist of 9ed4755, two seeds stayed in the static
   placer's strict legalisation for 90 minutes until they were stopped. Overlapping unit
   boxes only 15 to 51 % full (`pnr/bounds.py`) kept the static placer in
   strict legalisation for over an hour as well, and the heap placer gave up
   on them at once (ninth record). With the anchors of the tenth record the
   boxes still stayed in legalisation for 37 minutes on seed 23, so nextpnr's
   region constraints at this fill, not the region sizes alone, stop the
   floorplan, for a reason not traced. Without regions the
   placement check, which covers every cell of every copy (52,287 cells,
   2,142 of them distributed RAM), finds 5,596 shared slices on the eighth
   record's routed seed 23. The register bus alone legalises in its region with one-column
   stripes (86.4 MHz estimated at 85) and has no shared slice.
4. The image packs to 74,557 logic cells, 89.1 % of the device, and 52,542
   flip-flops (d7c8e1a), against the requirements' 49,700 LUTs and the closure plan's
   75 %. The area passes took 3,461 cells out (`runs/2026-12-23-area.md`); the
   boundary stages then added 1,936 flip-flops and the staged beats and `now`
   about 5,100 more, the key record sweep and the count of overwritten key words
   about 2,700 cells, the memory of counted uncorrectable words 205, and the
   gates that replace the reader's and receiver's clears 609. The
   shared buffer (15,195 by `make area` against 6,000), the eight ingress
   ports (3,800 each against 3,000), the lookup (7,761 against 5,500) and the
   merge (5,663 against 4,000) are the largest gaps. Ideas measured but not
   taken: one receiving stage for the static configuration (588 flip-flops), a
   72-bit egress FIFO read port (about 180 LUTs a port), beats offered to the
   egress in two halves (144 LUTs and 288 flip-flops a port), a shared header
   bus to the lookup (160 to 650), the outstanding-lookup list held as data
   with check bits (about 250), and a chained mismatch tree in `tmr_reg`
   (about 0.25 LUT a voted bit).
5. Unit boundaries are incomplete. Headers to the lookup, the ticket codes,
   host access between the register bus and the lookup and the egress beats
   are not staged: their words are held stable by the sender while their valid
   crosses two stages, but nextpnr still times them as single-cycle paths. The
   flush leaves the buffer as copy 0 only. The edge stages are not fault
   injection sites.
6. The start rings and the copy engine's per-copy cell RAMs are voted copies in
   distributed RAM. Their flips are masked but not swept or counted in
   VOTER_ERRORS, and the netlist check does not count their copies; the
   floorplan and the placement check do see them.
7. The egress FIFOs are not scrubbed: `ecc_ram_2c` has a write-port write-back
   mode for dual-clock FIFOs, tested in its unit bench, but the transmitter
   gives the FIFO no window of committed words yet, and with a stand-in window
   the mode cost about 760 cells a port and took tx_clk to about 120 MHz out of
   context. The lookup request queue, the descriptor templates, the start
   rings and the cell RAMs are not scrubbed either.
8. Stamps and descriptor fields in plain registers are SECDED data, corrected
   where they are used, and no register in their path holds a field without its
   check bits. The ingress port encodes the stamp from the voted timebase in the
   cycle of the SFD, and the copy engine uses the ticket's corrected fields in
   its decoder's cycle and holds the stored length and kinds for one cycle in
   its triplicated stage register. faults_codewords and faults_codewords_double
   flip every such register: in each tap port the stamp codeword taken at the
   SFD, the stamp and the FIFO write word, in the copy engine the ticket, the
   stamp behind the ticket decoder, the descriptor template and its RAM, the
   first cell and error bit, the assembled and the corrected descriptor, the
   link word and the beat, and the output queue entry. The beat takes single
   flips only, because a beat with a double error is a data RAM word with a
   double error, which ecc_buffer injects. The boundary stages that carry
   codewords between units have no fault hook, and the codeword registers of
   the ingress reader, the lookup, the merge and the egress have not been
   reviewed for this. The copy engine's longest path out of context is now the
   ticket decoder into the truncation compare, 10.1 ns (99.0 MHz) against
   8.5 ns before, with no routed figure of the whole image.
9. The scrub of a single-clock ECC RAM remembers one uncorrectable word per
   RAM. A second damaged word in the same RAM is counted on every pass until a
   user writes one of the two, and a remembered word is counted once more after
   each corrected word that the scrub writes back in that RAM. The ecc_buffer
   scenario's expected count assumes at most one pass over each damaged word,
   which holds on the seeds run. In the key record, a double error in a key
   byte that finds the write-back slot busy drops its frame and is counted once
   more later; that needs two damaged bytes in one key.
10. The egress ECC count crossing now takes one event a cycle and owes the
    second of a double step, so its gray count changes in one bit at a time.
    The bound of one owed event is derived from the egress read timing in the
    specification; no port-level bench makes the double corrected event (a
    header word with a FIFO and an entry error at once), so it is tested only
    in the crossing's own bench.
11. Review finding 12: admission_allowance passes against the release delay
    derived from the RTL as built (RELEASE_DELAY 2,373 counts, 18.984 us). Its
    copy allowance holds one beat slot lost to the free list per frame, a bound
    measured in admission_worst (at most one in 512 frames on four seeds) and
    not proven, and its lookup allowance counts a host write, a scrub
    write-back and their bus turnarounds ahead of the lookups, which no
    scenario produces. Findings 15 and 16 have unit tests only.
12. Key record counts: a parser write now counts every damaged word it
    replaces, which fixed key_ecc_unused (a double flip set aside by the sweep
    during reception and then rewritten by a later frame was never counted);
    the scenario passes on seeds 1 to 10.
13. An sram_clk reset now gives every header taken during it ERROR_ACTION
    (by default quarantine), because a reset set and cleared over SPI lasts
    about 7.7 us and waiting headers overflowed a start ring
    (`runs/2026-12-23-reset-sram.md`). A long sram_clk reset therefore sends
    every frame to the capture port, which can congest it at line rate; no
    scenario covers that. reset_upset_erx failed on seed 5 with the RTL before and after the
    egress area pass (it passes on its set's seed); it looks like a race in the
    bench's reset-flip check and is not traced.
14. Interface timing (specification, Interface timing): the monitor and capture
    receive clocks enter on GR_PCLK pins, whose route delay nextpnr neither
    reports nor bounds, so their receive hold margin is not shown positive. The
    budget rests on assumed figures (marked (a)) for the ECP5 clock skew, PLL
    duty and jitter, the centred DDR input window, the SRAM input hold, the
    board traces and the PHYs in RGMII-ID mode. nextpnr checks none of the pad
    side and ignores INPUT_SETUP, CLOCK_TO_OUT and MAXDELAY, so the LPF carries
    no I/O timing lines.
15. Line coverage was 96.50 % of rtl/ on the RTL of 5fe66d7 (smoke and full
    sets). The gate-level smoke passes on the netlists of ab1caf2
    (`runs/2026-12-23-gate-smoke.md`) and da99cd5 (power_up and short_frames).
    Its earlier loss of one frame on port 2, with one data word read as zero,
    came from the block RAM model, which dropped a write when the other port's
    clock rose in the same picosecond. The netlist run uses the project's own
    models of the block RAM and PLL.
16. The golden image of 5fe66d7 placed in 1,023 s with the anchors, and its
    routing was stopped after about an hour to leave the cores to the primary
    image; it was last routed in the fifth record. No bitstream has been
    loaded into a device, and the fallback has not been
    run. The flash layout was checked with the compressed bitstreams of the
    sixth record's seeds 23 and 26 standing in for the primary and golden
    images.
17. The pipeline model follows the RTL's rebuild (the free list counter, 2,560
    cells free at once, the merge's flush 2 cycles later) at scaled sizes, and
    finds it safe. It leaves out the descriptor's 5 cycles to the merge, the
    reader's next-entry register, the copy engine's fixed beat slots and the
    free list's longer RAM latency, which `doc/models.rst` argues but no run
    shows. No top-level scenario checks that the rebuild outlasts the merge's
    lag and the way back of its last release (4 of the 16 cycles).
18. The top-level bench's synchronizer model lets any bit that changed since the
    last edge resolve late, so it also makes values a real synchronizer cannot
    (the core's timebase steps back one count in about 7 % of core cycles). The
    design is checked against this superset.
19. reset_copy takes no asynchronous power-up set: if a clock stops while the
    PLLs are unlocked, the units behind its reset copies run one cycle outside
    reset when it returns. The board reference reaches the power-up counters
    through a global buffer of its own; PLL 0's dedicated input route with it
    was seen in a small routed test, not in a routed whole image.
20. Planted fault rows 1 and 5 are equivalent: the egress FIFO is built without
    its scrub window, and the three transmit copies drive the same byte in a
    fault-free run.
