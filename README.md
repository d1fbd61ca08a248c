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
voters and RAM check bits, checks the pins against the device database, and packs
the design for the device with `nextpnr-ecp5 --pack-only`. Each check is also run
once on a bad input and must reject it. `.ci/run` installs any missing tool and
calls this command.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make full` | synthesis, place and route on four seeds, hold and placement checks, gate-level smoke test, coverage, four-state reset run, rates, bitstreams |
| `make gate` | the smoke scenarios power_up and short_frames on the synthesized netlist |
| `make coverage` | the smoke and full sets with Verilator line coverage, against 90 % |
| `make fourstate` | the whole image in Icarus through the power-up reset, no unknown control output |
| `make rates` | full-length rate scenarios: line rate on eight ports, backlogged outputs, latency, a silent tap port |
| `make pnr SEEDS="1 2 3 4"` | placement, then routing of the placed design (`pnr/run.sh`, router1 unless `ROUTER` names another) |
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
| `doc/` | specification, interface, design review, models |
| `runs/` | records of runs that decided something |

## Status

The figures below come from commit c17ef19 unless a run record says otherwise.
`make ci` passed on that commit from a clean clone with an empty HOME in 11 min
18 s: lint, 8 unit suites, synthesis (72,856 logic cells after packing, 87 % of
the device, 45,058 flip-flops, 153 EBRs), the netlist check (477 triplicated
registers, 3,661 voted bits, 19 ECC RAMs) and its rejection of a netlist without
keep attributes, the pin check and its rejection of a bad LPF, the hold check's
rejection of a report with a short path, the pack, the four planted faults, and
the top-level smoke and model sets (19 scenarios, none failed).

Every unit is built at full size and passes its unit tests. The top-level
testbench runs the whole image in Verilator with drifting clocks, the ZBT SRAM
model, the SPI host and a synchronizer model that resolves changing bits late at
random, and checks both outputs against the reference model frame by frame. At
29b9b45, whose RTL and bench are those of 37cfe01, every scenario of the smoke,
model and full sets passed: 124 tests, 0 failed, no known failures
(`runs/2026-12-21-top-bench.md` has the failure that was found and fixed on the
way). The rate set (`make rates`) passed 7 of 7 on c17ef19's RTL and bench:
eight ports at line rate with 64 and 65-byte frames, both outputs at line rate
while backlogged, the latency of uncongested frames (maximum 45.03 us, bar 50 us)
and a silent tap port (`tests/top/README.md`, Rates). No place and route of the
whole image has finished (`runs/2026-12-21-pnr-third.md`), so timing is open.

| Requirement | State | Evidence |
|---|---|---|
| Eight tap ports, lookup, shared buffer, ordered merge, two egress ports, register bus, timebase at full size | built, unit tests pass | `make unit` |
| Self-checking top-level testbench: short frames, stalls, errors, resets, drifting clocks | met, 124 passed, 0 failed | `make top-test`, `python3 tests/top/run_tests.py full` |
| Model counterexamples as executable tests | met, 8 scenarios pass | set `model`, `doc/models.rst` |
| Triplicated control state with a voter per copy, kept through synthesis | met for every `tmr_reg`; the start rings and the copy engine's cell RAMs are voted copies the check does not see | `make netcheck`, `make netcheck-bad`; known issues, item 6 |
| SECDED on every RAM word | not met for the ingress key record | known issues, item 5 |
| Scrubbing of every RAM | not met for the egress FIFOs and several small RAMs | known issues, item 7 |
| Pins, banks and I/O standards | met | `make pincheck`, rejects `tests/cases/bad_pins.lpf` |
| Packs for LFE5U-85F-8BG381C | met, 87 % of the logic cells | `make pack` |
| Every clock meets timing on the committed seed and one other, hold too | not met, no routing finished | known issues, items 1 and 2 |
| Copies kept apart in placement | not met, the floorplanned placement does not legalise | known issues, item 3 |
| Murphi models of ordering and cell ownership | met, no error | `make model`, `runs/model-2026-12-21.md` |
| Planted faults caught by the checks | 4 rows, each caught | `tests/planted.tsv`, `make planted` |
| Four-state reset run of the whole image | met | `make fourstate` |
| Gate-level smoke, 90 % line coverage | run on an earlier commit, passing | known issues, item 9 |
| Rates | met, 7 of 7 | `make rates`, `tests/top/README.md` |
| Bitstream | not run, no routed design | known issues, item 9 |

Unit sizes out of context are in `runs/2026-12-21-units.md`.

## Known issues

1. Timing is not met. Out of context the shared buffer reaches 94.1 to 107.2
   MHz against the 113 MHz aim (85 MHz needed), limited by the EBR
   clock-to-output into the data RAM's row multiplexer and by the free-list
   allocator loop; the ingress rx_clk 149.5 to 153.9 MHz and the egress tx_clk
   133.6 MHz against 166 (125 needed). No place and route of the whole image
   has finished. Since the reset folding of 288afc2 the static placer places
   the image without a floorplan in 30 to 40 minutes, but at 87 % of the logic
   cells router2 stops converging after seven to nine iterations on every
   placement, and router1 still had 45,071 of 306,762 arcs to route after
   2 h 31 min, slowing to 4 arcs per second, when the work had to land. The
   placer's estimate is core_clk 56.1, sram_clk 66.3 to 101.9 and tx_clk 71.7
   to 73.7 MHz (`runs/2026-12-21-pnr-third.md`). No routed timing exists.
2. nextpnr computes no hold figure for the ECP5. `scripts/hold_check.py`
   compares the least arrival of every clocked endpoint in the detailed timing
   report with the database hold time plus an assumed 0.3 ns clock skew
   allowance. It passed two units out of context with 0.107 ns to spare and
   fails one of them at a 0.5 ns allowance, so the verdict rests on the assumed
   skew. It has not run on the whole image, because no routing finished.
3. Copies are not kept apart in placement. With the column stripes of
   `pnr/floorplan.py` the static placer stays in strict legalisation (about
   55 minutes before it was stopped), and without them 2,507 slices hold cells
   of two copies (`scripts/placement_check.py` on seed 5).
4. The image packs to 72,856 logic cells, 87 % of the device, against the
   requirements' estimate of 49,700 LUTs. The eight ingress ports (3,196 each)
   and the shared buffer (16,534) are the largest. Voters and their mismatch
   detection cost about 4.3 LUTs per triplicated bit, and the netlist has 3,661
   voted bits. A further 2,530 cells come from folding the synchronous clears of
   small reset nets into logic, which nextpnr needs because the eight
   flip-flops of a logic tile share one LSR net
   (`runs/2026-12-21-pnr-second.md`).
5. The ingress key record (a 128 x 8 block RAM per port) has no SECDED, no scrub
   and no count, so a flipped key byte changes one frame's verdict, nearly
   always to DEFAULT_ACTION. The netlist check only checks the ECC RAM
   primitives and did not flag it.
6. The start rings and the copy engine's per-copy cell RAMs are voted copies in
   distributed RAM. Their flips are masked but not counted in VOTER_ERRORS, and
   the netlist check, the stripe constraints and the placement check do not see
   their copies.
7. The egress FIFOs have no scrub; a word is checked only when the transmitter
   reads it, within about 65 us of its write, because a write-back port doubles
   their EBRs. The lookup request queue, the descriptor templates, the start
   rings, the cell RAMs and the key records are not scrubbed either.
8. The ingress stamp, the shared buffer's descriptor template (stamp, stored
   length, kinds), the descriptor's first cell and error bit and the cell on its
   way to the link RAM are held as SECDED data in plain registers, where the
   architecture counts stamps, lengths and cell pointers as control state.
   Triplicating the template alone measured 19,639 LUTs against 16,663.
9. The bitstream pack has not run, because no routing finished. Line coverage (`make coverage`)
   measured 97.48 % of the 913 coverage points that Verilator places in rtl/,
   over the smoke and full sets, and the gate-level run (`make gate`) passed
   power_up and short_frames on the synthesized netlist in 44 minutes; both ran
   on commit 625f2d9, before the later fixes and area passes, and Verilator's
   points are not every source line. The netlist run uses the project's own
   models of the block RAM and PLL, which follow Yosys's mapping rather than the
   silicon. The four-state reset run (`make fourstate`) passes on 37cfe01 in
   31 s.
10. The SRAM clock leaves edge-aligned with the address and data, so hold at the
    SRAM rests on the board (the specification's budget shows -0.8 ns); the
    controller has no idle cycle at a change of bus direction.
11. The table sweep overrun event (lookup event 8) has no counter in the register
    map.
12. The review table's tests for findings 9 (double-bit injection in an ingress
    header, buffer data of a truncated frame and the egress FIFO at top level),
    12 (eight longest frames committing together) and 13 (upsets in the reset synchronizers) are not
    written; findings 15 and 16 have unit tests only.
13. The installed ecpmulti stops on one input with a golden image, so the flash
    layout carries the golden bitstream twice. The fallback has not been run on
    a device.
14. After a buffer rebuild the free list hands out cells 0 to 2,559 from a
    counter and reports 2,560 free at once, where the model's rebuild decision
    refills the RAM and counts only refilled cells; the model has not been rerun
    with this rule.
15. The top-level bench's synchronizer model lets any bit that changed since the
    last edge resolve late, so it also makes values a real synchronizer cannot
    (the core's timebase steps back one count in about 7 % of core cycles). The
    design is checked against this superset. The model scenario
    model_flush_decision predicts the core timebase by assuming it repeats its
    steps every 17 cycles, which the model breaks; one seed came within one count
    of a false failure.
16. A damaged word that the scrub finds in an unused slot of the lookup ticket
    RAM or a merge queue is counted again on every scrub pass until the slot is
    rewritten, which inflates ECC_UNCORRECTABLE.
