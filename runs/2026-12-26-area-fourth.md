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

LAYOUT
