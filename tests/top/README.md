# Top-level testbench

The testbench runs `tap_top` in Verilator with the behavioural clock module `sim/clocks_sim.v` and the I/O cell models in `sim/`. A C++ harness drives every input pin from one event loop: ten RGMII receive ports (eight taps and the receive sides of the two egress PHYs) on their own 125 MHz clocks, the 125 MHz reference, the 10 MHz reference, the SPI pins and the SRAM data bus. It decodes both RGMII transmit ports and checks each frame against the C++ reference model as it leaves.

## Running

| Target | Action |
|---|---|
| `make -C tests/top build` | Verilates the design and builds `build/tb/tb_top` and `build/tb/selftest` |
| `make -C tests/top lint` | Lints the simulation models alone and with the design under `-Wall`, and fails on any warning in the testbench C++ |
| `make -C tests/top smoke` | The CI set: host hash tests, harness self-test, the smoke scenarios in one simulation and the model set in another |
| `make -C tests/top full` | The smoke and model sets and every other scenario, in three more simulations run two at a time |
| `make -C tests/top coverage` | The smoke and full sets with Verilator line coverage, against 90 % of the rtl/ points |
| `make -C tests/top gate` | power_up and short_frames on the synthesized netlist |

`tests/top/tests.list` holds the commands of the sets and `tests/top/run_tests.py` runs them. Each command ends with a `N passed, N failed` line, and the runner prints the sum in the same form. A scenario that the simulation was asked for and never reported, a crash and a time-out all count as failures. Logs go to `build/tb/logs/`. A scenario listed in `tests/top/known_failures.txt` with its reason runs and is reported but does not fail the set; the list is empty.

A single simulation takes `--smoke`, `--full` or `--run a,b,c`, with `--seed N`. `--list` names the scenarios, `--sites` lists the fault injection sites with their units, and `--dump FILE` writes every frame sent, for tracing a corrupted word back to its source.

The model is about 50 MB of generated C++. Its one-time code is compiled at `-O0` and the rest at `-O1`, which builds in about five minutes on two cores and runs as fast as `-O2`. The power-up clear of the flow table takes 7.3 ms of simulated time, about two minutes, so every simulation runs its scenarios one after another after a single power-up.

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
| tx_clk reset | as for core_clk | frames cut on the wire during the reset |
| sram_clk reset | none | frames from 20 us before the reset request until 3 us after the reset ends may take ERROR_ACTION |
| congestion scenarios | mirrored and truncated frames | none |
| late discard scenario | every frame | none |

The capture port is also checked against the monitor port: frames that leave on both must leave in the same order. After each scenario the harness reads the counters of the register map and compares them with the model: per-port good, FCS, length and RX_ER counts, lookups and misses, frames sent on each egress port, and no uncorrectable word in any unit. Runts of 1 to 4 bytes cannot carry an FCS, so the split of those between the FCS and length counters is left open, while their sum is checked.

Two hierarchical probes are read through `tb/probes.vlt`. The reset outputs of `reset_sync` in `tap_top` time the frame that starts on the first rx_clk edge after a receive reset ends and measure the first transfer after the other resets. `TOP.tap_top.buffer.reserve.available_q` gives the count of unclaimed buffer cells, because no register exposes the free cell count.

## Fault injection

Built with `TMR_FAULT`, every `tmr_reg` and ECC RAM registers itself through DPI at start, and the harness maps its instance name to a unit of the register map. The build needs `-Wno-BLKANDNBLK`, because the hooks flip bits with blocking assignments from a DPI export beside the registers' nonblocking updates. A flip between clock edges is seen by the voters and repaired at the next edge.

Register flips run one at a time during traffic, each followed by a read of the unit's VOTER_ERRORS, which must have stepped by exactly one. RAM flips run one at a time during traffic with the unit's ECC counts read after each, and none may raise an uncorrectable count. One word of every RAM that the scrubber sweeps in full is then flipped in a quiet spell, and each unit's ECC_CORRECTED must rise by exactly the number of its flipped words. The outputs are checked throughout. The table ECC scenario flips one and then two bits of a flow entry in the SRAM model and checks the corrected count and the error verdict.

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
| idle | full | 3 ms without traffic, in which no unit counts an error |
| faults_every_register | full | every triplicated register and 300 RAM words flipped |
| model_flush_decision to model_clamp_release | model | the eight counterexamples of the Murphi models, one scenario each (`doc/models.rst`) |

## Limits

The testbench does not exercise MDIO, the golden image, the LEDs, the 10 MHz loss, a tap clock that stops, or double-bit errors in on-chip RAMs. Stamps are not compared with the timebase, only the order they produce. Rates and the latency distribution of the specification's full-length runs are not measured here.
