# Whole-image placement with separate reset copies, 2026-12-22

The worst core_clk and tx_clk paths of the fifth attempt start at a reset copy of
one unit and end in another unit. The cause is in synthesis, not in placement.
Yosys merges flip-flops whose inputs are equal, and the keep attribute of
`reset_copy` sat only on the register's wire, which does not stop that. Every
`reset_copy` instance has the same inputs, so the 31 instances (93 flops) of the
fifth attempt's netlist came out as 12 flops:

| Flop left in the netlist | Instances merged into it | Loads, copies 0, 1, 2 |
|---|---|---|
| `buffer_reset.copy[c].rst_q` (core_rst) | 13, every core_clk unit | 2,046, 1,959, 1,957 |
| `core_timebase_reset.copy[c].rst_q` (core_rst_por) | 13 | 2,534, 924, 924 |
| `egress[0].port_tx_reset.copy[c].rst_q` (tx_rst) | 2, both egress ports | 173, 152, 152 |
| `egress[0].port_tx_reset_por.copy[c].rst_q` (tx_rst_por) | 3, both egress ports and the timebase | 271 each |

So the shared buffer's reset copy reset all eight ingress readers, and abc shared
reset-gated logic between the readers. The seed 23 core_clk path ran from
`buffer_reset.copy[0]` through LUTs named after tap ports 5, 4 and 1 into tap
port 7's reader. The same merge joined `tmr_reg` instances that load the same
value, such as the copy engine's own copy of the flush state and the capture
reader's.

## Changes

- `reset_copy` and `tmr_reg` put the keep attribute on their always blocks, so
  it reaches the flip-flop cells. The netlist then holds 93 reset copies.
- `rst` of `reset_sync` is the `domain_reset` flop itself rather than its OR
  with the power-up chain, which it already covers, so the reset copies are fed
  from a flop.
- The lookup client takes a chosen header without testing `header_valid` a
  second time, which kept the header state of one ingress port on the take of
  another.
- The shared buffer sends `flush` from its own one-bit triplicated register.
- The egress writer loads its data registers through the voter of copy 1, so the
  enable is not shared with the buffer reader's take.

No change adds a cycle. admission_allowance reports the same 6,361.4 ns as
before.

| Netlist | LUT4 | Flip-flops | Voted bits |
|---|---|---|---|
| fifth attempt | 61,607 | 45,070 | 3,661 |
| with the changes | 62,024 | 45,217 | 3,662 |

## Placement

Placement only, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf
constr/tap.lpf --placer static --timing-allow-fail --no-route --seed S`. The
figures are the placer's estimates at the end of placement. Seeds 23, 25 and 26
of the old netlist were placed again and gave the fifth attempt's figures
exactly. The seed 24 figures of the old netlist are the fifth attempt's.

| Seed | core_clk before (MHz) | core_clk after (MHz) | tx_clk before (MHz) | tx_clk after (MHz) | Wirelength before | Wirelength after |
|---|---|---|---|---|---|---|
| 23 | 45.23 | 54.58 | 83.61 | 59.98 | 699,898 | 782,183 |
| 24 | 46.14 | 39.11 | | 65.06 | 754,108 | 729,902 |
| 25 | 51.93 | 56.42 | 80.25 | 75.40 | 781,190 | 710,008 |
| 26 | 55.87 | 52.80 | 80.28 | 75.05 | 745,572 | 690,081 |

Over the four seeds the mean moves from 49.8 to 50.7 MHz, and the estimate
moves by about 10 % with the seed alone. The reset path was the worst on seeds
23 and 25 and is gone. Seed 24 is now limited inside `timebase_sync` of core_clk,
where the second synchronizer flop of one gray bit was placed 56 x 59 tiles from
the gray-to-binary chain that follows it. That path is in the old netlist too.
No reset copy reaches another unit now, and the paths between units that
remain are single hops between the registers of two units. The longest cross
the device: the ingress readers' logic behind `beat_ready`, `header_take` from
the lookup client into the readers, and the descriptor into the merge, whose
write pointers are selected and incremented after the hop. The egress control
of copy 0 still shares one LUT with the buffer reader's take, now with 11 loads
instead of 300, and on seed 23 it was still placed at the egress port.

tx_clk is now limited by the power-up reset. `por` of `power_on_reset` is a LUT
(`!count[10]`) that drives the asynchronous set of every reset flop of the
device, and nextpnr times that release against tx_clk. The path was in the old
netlist as well, behind the egress reset path that it now leads.

## Tests

| Set | Result |
|---|---|
| `make lint` | pass |
| `make unit` | 72 pass, 0 fail |
| smoke and model sets | 94 passed, 0 failed |
| top_resets | 14 passed, reset_sram failed as listed (one FIFO overflow drop on port 4) |
| top_findings2 | the five listed failures and no other; admission_allowance at 6,361.4 ns as before |
| top_faults | 3 passed, the new flush register included |
| `make netcheck`, `make netcheck-bad` | pass, and the check still rejects the netlist without voters |

## Not done

- No seed was routed, so these are placer estimates, not routed figures.
- Timing is still far from 85 MHz. A path across the device from corner to
  corner is about 13 ns by the placer's own estimate, so handshakes alone
  cannot close core_clk while units sit at opposite edges.
- top_upsets, the gate-level run, coverage and the rate set were not run.
