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
| `make full` | synthesis, place and route on four seeds, gate-level smoke test, coverage, rates, bitstreams |
| `make pnr SEEDS="1 2 3 4"` | place and route only |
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

The figures below come from commit 201e592 unless a run record says otherwise.
`make ci` passed on that commit from a clean clone with an empty HOME in 36 min
40 s: lint, 8 unit suites, synthesis (62,880 LUT4, 4,196 carry cells, 45,643
flip-flops, 145 EBRs; 78,942 logic cells after packing, 94 % of the device),
the netlist check (489 triplicated registers, 4,218 voted bits), the pin check,
the pack, the four planted faults, and the top-level smoke set (81 passed, 0
failed, 4 known failures).
Every unit is built at full size and passes its unit tests. The top-level
testbench runs the whole image in Verilator with drifting clocks, the ZBT SRAM
model and the SPI host, and checks both outputs against the reference model
frame by frame. Four of its smoke scenarios fail on a data-corruption bug that is
not yet found, and they are listed below. The image does not yet meet timing, and
no place and route has finished.

| Requirement | State | Evidence |
|---|---|---|
| Eight tap ports, lookup, shared buffer, ordered merge, two egress ports, register bus, timebase at full size | built, unit tests pass | `make unit` |
| Self-checking top-level testbench, short frames, errors, drift, resets | runs; 4 scenarios fail | `tests/top/known_failures.txt` |
| Triplicated control state with a voter per copy, kept through synthesis | met | `make netcheck`, rejects a netlist without keep (`make netcheck-bad`) |
| SECDED on every RAM word | met, with the exceptions listed below | netlist check of every ECC RAM's width |
| Scrubbing of every RAM | the egress FIFOs check but do not write back | known issues, item 6 |
| Pins, banks and I/O standards | met | `make pincheck`, rejects `tests/cases/bad_pins.lpf` |
| Packs for LFE5U-85F-8BG381C | met | `make pack` |
| Every clock meets timing on the committed seed and one other | open | known issues, item 2 |
| Copies kept apart in placement | floorplan written, not yet shown on a routed design | known issues, item 3 |
| Murphi models of ordering and cell ownership | met, no error | `make model`, `runs/model-2026-12-21.md` |
| Planted faults caught by the checks | 4 rows, each caught | `tests/planted.tsv`, `make planted` |

Unit sizes out of context are in `runs/2026-12-21-units.md`.

## Known issues

1. The top-level scenarios errors, reset_rx3, reset_core and fault_sample fail.
   After about 1 ms of traffic an 8-byte data word of a kept frame is replaced by
   a header word of another port's frame, and the flow lookup counts
   uncorrectable words under traffic with none injected. The cause is not yet
   found. The scenarios run in CI and are reported as known failures.
2. Timing is not met. Out of context, the shared buffer reaches 108.7 MHz, the
   flow lookup's sram_clk 136 to 161 MHz over three seeds (150 MHz needed), the
   ingress rx_clk 145.7 MHz and the egress tx_clk 133.6 MHz against the
   one-third margins. The first full place and route, of an earlier snapshot at
   96 % of the device's logic cells, had not finished when this landed
   (`runs/2026-12-21-pnr-first.md`).
3. The placement check (copies in their own column stripes, no slice holding two
   copies) has not run on a routed design, because no routing has finished.
4. The image needs about 79,000 logic cells by the unit figures, 94 % of the
   device, against the requirements' estimate of 49,700 LUTs. The shared buffer
   (19,999, with no area pass yet) and the eight ingress ports (3,831 each) are
   the largest.
5. nextpnr has no hold analysis for the ECP5, and no project check replaces it
   yet. Hold is not reported.
6. The egress FIFOs are checked and counted by the scrub but never written back,
   because a write-back port doubles their EBRs. Every word is read within about
   65 us of being written. The flow lookup's request queue is a SECDED
   distributed RAM that is corrected on read but not scrubbed, since each word
   lives under a microsecond.
7. The gate-level smoke test, line coverage, the rate runs, the four-state reset
   run of the whole image and the bitstream pack have not been run. `make full`
   names them; the gate, coverage and rates targets are not written yet.
8. The SRAM clock leaves edge-aligned with the address and data, so hold at the
   SRAM rests on the board (the specification's budget shows -0.8 ns); the
   controller has no idle cycle at a change of bus direction.
9. The table sweep overrun event (lookup event 8) has no counter in the register
   map.
10. An uncorrectable merge-queue word drops its descriptor without the buffer
    rebuild that the specification requires, so that frame's cells leak.
11. The review table's tests for findings 1 (synchronizer model with random bit
    mixes), 9 (double-bit injection in an ingress header, buffer data and the
    egress FIFO at top level) and 11 (latency distribution) are not written.
12. CI takes 37 minutes against its twenty-minute aim, mainly synthesis of the
    whole design (about 15 minutes) and the top-level build and smoke set
    (about 10 minutes).
13. The installed ecpmulti stops on one input with a golden image, so the flash
    layout carries the golden bitstream twice. The fallback has not been run on
    a device.
14. The shared buffer keeps each port's stamp, stored length and kinds as a
    SECDED descriptor template in distributed RAM rather than in triplicated
    registers, because they only ride along to the descriptor; the architecture
    counts stamps and lengths as control state. Triplicating them measured 19,639
    LUTs against 16,663.
15. After a buffer rebuild the free list hands out cells 0 to 2,559 from a
    counter instead of refilling its RAM, which departs from the model's rebuild
    decision; the model has not been rerun with this rule.
16. The shared buffer does not finish placement with `scripts/ooc.sh`
    (the static placer stays at 36 % EBR overlap with 94 EBRs); with the
    heap placer it reaches 99.2 and 104.2 MHz on two seeds, limited by the EBR
    clock-to-output and the multiplexer across the data RAM banks.
