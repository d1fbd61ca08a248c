# Whole-image place and route, second attempt, 2026-12-21

Every run below used `nextpnr-ecp5 --85k --package CABGA381 --speed 8` through
`pnr/run.sh`, with `--timing-allow-fail --router router2 --threads 2` so that a
complete report could come out of a failing design. Runs marked "floorplan"
constrain the copies of every triplicated register to their column stripes
(`pnr/floorplan.py`, 20,949 cells).

## Legalisation that never ended

| Netlist (commit) | Logic cells | Placer | Floorplan | Result |
|---|---|---|---|---|
| 201e592 | 78,942 (94 %) | static | none | stopped after 44 min, the last 23 in strict legalisation |
| 201e592 | 78,942 (94 %) | static | stripes | stopped after 44 min, the last 23 in strict legalisation |
| 201e592 | 78,942 (94 %) | heap, beta 0.9 | none | "Unable to find legal placement" for an ingress flip-flop |
| 625f2d9 | 78,248 (93 %) | static | none | stopped after 2 h 34 min, the last 2 h 24 min in strict legalisation |
| 625f2d9 | 78,248 (93 %) | heap, beta 0.98, no timeout | none and stripes | no progress line in 72 min |
| 29b9b45 | 70,326 (84 %) | static | none, and stripes on two seeds | stopped after 84 min, the last 68 in strict legalisation |
| 29b9b45 | 70,326 (84 %) | heap, beta 0.95 | none | no progress line in 77 min |

The area passes of the ingress ports and the shared buffer (commits 9b64b8a and
29b9b45) took the image from 93 % to 84 % of the logic cells, and legalisation
still did not end, so fill alone was not the cause.

```
Info: HPWL after legalise: 526608.250000 (delta: 114994.718750)
Info: Strict legalising 80114 cells...
```

## Cause

nextpnr's ECP5 model lets the eight flip-flops of a logic tile share one clock
net and one LSR net, and the two of a slice one clock enable. Synthesis mapped
every synchronous clear onto LSR, so the netlist of 29b9b45 had 707 groups of
flip-flops that cannot share a tile, 350 of them with fewer than eight
flip-flops. The strict legaliser places cells greedily and rips up a neighbour
when a tile's flip-flops disagree, and with that many small groups it kept
ripping up.

| Netlist | Logic cells | Clock and LSR groups | Least tiles for the flip-flops |
|---|---|---|---|
| 625f2d9 | 78,248 | 718 | 6,079 of 10,455 |
| 29b9b45 | 70,326 | 707 | 6,023 |
| 288afc2 | 72,856 | 159 | 5,670 |

Mapping every synchronous clear into logic measured 92,204 logic cells (110 %),
so that is not open. Commit 288afc2 folds only the clears whose reset net drives
fewer than 32 flip-flops (`syn/small_resets.py`: 3,792 flip-flops on 620 nets)
and keeps LSR for the domain resets and the wide clears, at a cost of 2,530
logic cells.

## Result with the fix

Three runs started on the netlist of 288afc2 (72,856 logic cells, 87 %): seed 1
without a floorplan and seeds 2 and 3 with the stripes.

| Seed | Floorplan | State when this record was written |
|---|---|---|
| 1 | none | placed (legalisation about 25 min, refinement 33 iterations), in router2's main loop |
| 2 | stripes | in strict legalisation after 45 minutes |
| 3 | stripes | in strict legalisation after 45 minutes |

```
Info: Strict legalising 81605 cells...
Info: HPWL after legalise: 902566.000000 (delta: 406336.593750)
Info:   at iteration #33: temp = 0.000000, timing cost = 5621, wirelen = 747749
Info: Running main router loop...
Info:     iter=1 wires=1273334 overused=114602 overuse=134524 archfail=NA
Info:     iter=2 wires=1318605 overused=71663 overuse=77074 archfail=NA
```

The placer's estimate for seed 1 before routing, which routing only lowers:

| Clock | Estimate | Target |
|---|---|---|
| core_clk | 55.14 MHz | 85 |
| sram_clk | 60.80 MHz | 150 |
| tx_clk | 63.03 MHz | 125 |
| tap rx_clk 0 to 7 | 111.40 to 146.78 MHz (4, 5 and 6 below 125) | 125 |
| monitor and capture receive clocks | 173.85 and 163.29 MHz | 125 |

Against the first attempt's estimate on the 96 % netlist (core_clk 43.42,
sram_clk 51.68, tx_clk 65.07 MHz, `runs/2026-12-21-pnr-first.md`) core_clk and
sram_clk gained about a quarter and tx_clk lost 3 %. Without the floorplan the
placer spreads each unit over the device, and the unit figures out of context
(113 MHz and more for core_clk) are far away.

This is the first whole-image placement of the project that left legalisation
within the hour, so the reset folding removed the main obstacle for the
unconstrained placement. No run had finished routing when the session's work
landed, so there is no routed timing, no utilization after routing, no hold
figure (nextpnr has none for the ECP5), no placement check and no placement
picture: the placement dump ran only after routing. `pnr/run.sh` now dumps the
placement before routing as well, so a run that stops in the router still
leaves its picture, and the dump script, which no run had reached before, was
corrected after a trial on a small design showed two calls that nextpnr's
Python interface does not have.

Two simulated-annealing runs (`--placer sa`) placed every cell legally in about
20 s, but their first iterations kept the random start's wirelength of about
12 million, against 0.9 million for the static placer after legalisation, and
they were stopped.

## Next

Route seed 1 of this netlist to the end with `--timing-allow-fail` for the
first complete report. The floorplanned seeds legalise more slowly because
each copy's flip-flops may only use their own stripe; the stripes should be
sized from the copies' flip-flop tiles per clock and LSR group rather than from
the unit areas alone.
