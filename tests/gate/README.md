# Netlist simulation

`make gate` runs the top-level testbench on the synthesized netlist. Yosys writes
`build/syn/tap_top.json` from `make synth` out as Verilog (`read_json`,
`write_verilog -noattr`), and Verilator builds that netlist, instead of the RTL,
with the C++ harness in `tb/`. The run covers power_up and the short_frames traffic
scenario, whose frames are checked one by one against the reference model on
both outputs, with the counter checks that follow it.

## Cell models

The logic cells (LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) come
from `ecp5/cells_sim.v` of the installed Yosys, read where it is installed. The
tristate buffers that the netlist keeps on sram_dq, mdio and spi_miso come from
the installed `simcells.v`. The remaining cells have no behaviour in the
installed library, so the netlist run uses its own models.

| Cell | Model | Modelled |
|---|---|---|
| DCCA | `tests/gate/ecp5_dcca.v` | clock enable |
| DP16KD | `tests/gate/ecp5_dp16kd.v` | widths 9, 18 and 36, NOREG, no initial values |
| EHXPLLL | `tests/gate/ecp5_ehxplll.v` | feedback from CLKOP, outputs CLKOP and CLKOS |
| IDDRX1F, ODDRX1F | `sim/ecp5_iddrx1f.v`, `sim/ecp5_oddrx1f.v` | as in the RTL runs |

The block RAM model follows the pin use of the Yosys block RAM mapping, so it
checks the netlist against the mapping's view of the primitive, not against the
silicon. At width 18 the byte enables are AD[1:0]. At width 36 port A writes with
byte enables on ADA[3:0] and port B reads the word onto DOB and DOA. A cell with
any other setting stops the run at time zero. The installed library declares
DP16KD as an empty black box, and Verilator keeps the first definition of a
module, so the models are read ahead of it.

Both ports of a block RAM at width 9 or 18 write the array with blocking
assignments, as `ecc_ram_2c` does in the RTL. With a nonblocking write from each
port, Verilator dropped the pending write of one port whenever the other port's
clock rose a delta later in the same picosecond. In the netlist run a tap clock
edge sometimes meets a core_clk edge from the PLL model. The ingress FIFO word
written at that edge then kept its power-up zero, which is a valid codeword, so
short_frames lost one frame of port 2 with word 3 read as zero. A read in the time
step of a write to the same word by the other port returns the word that the
write replaced, as it did with nonblocking writes. At width 36 only port A
writes, so that write stays nonblocking.

The PLL model starts each output burst on an input edge and follows the measured
input period, as `sim/clocks_sim.v` does. CLKOP trails the input by 0.25 ns and
CLKOS by 0.55 ns, so no two clocks share an edge.

## Probes and fault hooks

The netlist has neither the hierarchical probes of `tb/probes.vlt` nor the
`TMR_FAULT` hooks, and `tb/gate_fault.cpp` stands in for `tb/fault.cpp` with an
empty site list.

| Scenario | Needs | On the netlist |
|---|---|---|
| power_up | free cell probe, optional | runs |
| short_frames, errors, drift_extremes, busy, long_run, crossing, oversubscribed, stamp_wrap, runts_one_port, runts_all_ports, entry_move, table_ecc, idle, checker_check | nothing | can run |
| reset_core, reset_tx | reset probes, optional | run without the first-access timing |
| reset_rx0 to reset_rx7 | rx_rst probe, which releases the first frame after the reset | run, but the first-cycle access is not tested |
| reset_sram | sram_rst probe | fails |
| late_discard | free cell probe | fails |
| fault_sample, faults_every_register | fault hooks | fail on the empty site list |

`GATE_SCENARIOS` names the scenarios after power_up (default short_frames).

## Limits

The run uses zero-delay cells, so it checks the function of the mapped netlist
and says nothing about timing. power_up must give its verdict within an hour of
wall time and the whole run within four hours, or the target fails. The model is
built for two threads (`GATE_THREADS`), because on one thread power_up comes
close to that hour.
