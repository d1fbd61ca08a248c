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

See the known-issues list below. Figures name the run that made them.

## Known issues
