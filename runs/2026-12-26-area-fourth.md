# Fourth area pass and the staged header take, 2026-12-26

The third area pass left the image at 73,711 logic cells (88.1 %), and its
layout run showed router1 no faster than at 92 %. The only netlist that ever
routed was the eighth record's, at 84.9 %. This pass took out the three largest
pieces that the unit owners could find without a change of any port's
transfer cycles, except where noted, and staged the header take, which was the
worst placed core_clk path of the third pass.

| Change | Commit | Logic cells packed | Flip-flops | TRELLIS_RAMW | EBR |
|---|---|---|---|---|---|
| before (34a70e7 RTL) | 0ffa9c2 | 73,711 | 52,635 | 513 | 153 |
| header take through two boundary stages, lookup masks a port while its take crosses | 6f8abd0 | 73,752 (+41) | 52,700 | 513 | 153 |
| merge head stamps as two (22,16) codewords each, chosen stamp in a triplicated copy | c469b92, 8901363 | 72,999 (-712) | 52,315 | 513 | 153 |
| buffer readers' four-beat output in block RAM, head from its read register | 9382617 | 72,768 (-943) | 52,641 | 351 | 171 |
| start ring end-of-frame port reads 8 bits; pad words cleared in the FIFO output register | 948878b, cb95b42 | 72,916 (-795) | 52,635 | 489 | 153 |
| all four together | be0be43 | 71,411 (85.4 %) | 52,386 | 327 | 171 |

Each row but the last was measured alone on 0ffa9c2. The sum of the four
changes is 109 cells more than the combined figure; abc9 maps the flattened
image as a whole. The details are in `runs/2026-12-26-header-take.md` and
`runs/2026-12-26-area-merge.md`, and in the specification's sections of the
shared buffer and the ingress port.

The buffer readers now offer a beat one core cycle later (the block RAM's
read), so the frame ahead of the latency row takes 103 core cycles instead of
102 and the uncongested latency bound 45,212.7 ns; the release delay is not
affected, because the reader follows the release. The header take reaches the
reader two cycles later; the request words are still written in the take's
cycle and the reader's read-ahead ends long before the answer, so no latency
term changed, and admission_worst and admission_allowance gave the same figures
as before on seeds 5, 21, 22 and 31 (lookup at most 823.5 ns, admission 270.6
ns, copy at most 4,611.8 ns, descriptor at the merge at most 18,714.0 ns after
its SFD).

Out of context, single seeds: the ingress port rx_clk 137.10 to 145.96 MHz and
core_clk 124.04 to 125.85; the lookup core_clk 119.6 to 123.4 and sram_clk
178.1 to 181.4; the merge 110.1 MHz on average over three seeds against 112.0
before, short of its 113 MHz aim. The buffer has no out-of-context target.

## Layout run

`make pnr-seeds` on the netlist of be0be43 (static placer, data RAM lanes
bound, anchors, router1 with timing drive), seeds side by side with the full
top-level set, the rate set, the gate-level build and coverage running on the
same machine. It is the first layout run with the clock ordering and overflow
routing of `runs/2026-12-26-clock-lines.md`: on every seed the clocks alone
routed before the full routing and `pnr/clock_check.py` passed all fourteen,
each on its planned line.

| Seed | Placement | core_clk (85) | sram_clk (150) | tx_clk (125) | tap rx_clk (125) | taps met |
|---|---|---|---|---|---|---|
| 23 | 1,389 s | 54.21 | 145.45 | 84.01 | 96.46 to 132.22 | 2 |
| 26 | 1,307 s | 60.87 | 134.32 | 99.56 | 98.82 to 137.38 | 1 |
| 25 | 1,297 s | 56.16 | 142.88 | 104.74 | 105.27 to 142.23 | 2 |
| 31 | 1,765 s | 60.61 | 158.00 | 106.06 | 83.40 to 123.78 | 0 |

These are the placer's estimates in MHz; the third pass's netlist gave core_clk
53.1 to 57.1 on the same seeds. The header take no longer leads the placed
core_clk paths of seed 23 (`scripts/placed_paths.py`):

```
21.32 ns  tap[6].port.fifo.pending_code  from tap[6].port.fifo.held.ram_held_TRELLIS_FF_Q_13
17.05 ns  tap[1].port.reader.out_code  from tap[1].port.reader.assembled_r.r0_TRELLIS_FF_Q_2
16.78 ns  lookup.client.issue_r  from tap[6].port_reset.copy[2].rst_q_TRELLIS_FF_Q
16.31 ns  buffer.copy_engine.stage2_r  from buffer.copy_engine.ticket_raw_TRELLIS_FF_Q_37
```

The worst runs from the ingress FIFO's read register through its decoder and
scrub compare into the pending word's enable, with the port's cells drawn over
28 columns (X111 to X83). Next come the readers' beat assembly and, in the
lookup client, the header valid that returns from the reader without a stage
(known issue 5).

Router1, arcs left of about 314,200 (the progress line nearest each time):

| Seed | 30 min | 1 h | 1.5 h | 2.5 h |
|---|---|---|---|---|
| 23 | 115,514 | 79,214 | 63,100 | 45,968 |
| 26 | 101,755 | 64,008 | 53,588 | 40,746 |
| 25 | 82,458 | 49,962 | 40,891 | 24,389 |
| 31 | 136,908 | 94,659 | 76,324 | 54,361 |

Against the third pass's netlist (46,809 to 65,181 arcs after an hour, 38,299
to 46,498 after two) router1 is no faster at 85.4 % than at 88.1 %. Seed 25
cleared about 8,000 arcs between 2 h and 2.3 h and then about 450 in the next
ten minutes, and no seed had finished
when this landed, so there are no routed figures. The fill of the eighth
record's routed netlist (84.9 %) is reached, but its routing took 3 h 43 min on
one seed of four, so fill alone does not decide it.

![seed 25 placement, be0be43](2026-12-26-area-fourth-seed25.png)

## Checks on be0be43

| Stage | Result |
|---|---|
| `make lint`, `make unit` | pass |
| `make -C tests/top full` | 178 passed, 0 failed, no known failure |
| `make rates` | 7 of 7; uncongested latency median 22.55 us, maximum 45.40 us |
| `make gate` | power_up and short_frames pass on the synthesized netlist |
| `make fourstate` | PASS, 20 control outputs and enables known for 5.0 us after the reset |
| `make coverage` | smoke set 92.61 % of rtl/ lines (1,091 of 1,178); the full set under coverage had run 3 of its groups when this landed |

The merge's stamp counts (af761c8 and after) were checked by the merge unit
suite (19 of 19) and its mutants, faults_codewords and faults_codewords_double
on seeds 1 and 4, `make netcheck` and the smoke set, not by the full set.
