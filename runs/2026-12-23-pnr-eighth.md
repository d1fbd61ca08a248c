# Whole-image place and route, eighth attempt, 2026-12-23

The netlist is the RTL of af3c098: the area passes of the buffer, egress,
lookup, timebase and ingress receive side, the unit boundary stages, the
interface timing changes and the dual-clock RAM without dead scrub logic
(`runs/2026-12-23-area.md`). It packs to 71,004 logic cells (84.9 %), 46,350
flip-flops, 153 of 208 EBRs, 2 of 4 PLLs, 14 of 16 primary clocks (DCCA) and
147 I/O. `pnr/run.sh` placed it with the static placer on the committed seed
23 and on seeds 26, 25 and 31 side by side, without the floorplan (see below),
and routed it with router1, timing-driven on seeds 23 and 26 and without
timing drive on seeds 25 and 31.

| Clock | Seed 23 | Seed 26 | Seed 25 | Seed 31 | Target |
|---|---|---|---|---|---|
| core_clk | 46.56 | 48.95 | 47.67 | 49.07 | 85 |
| sram_clk | 133.32 | 77.58 | 115.15 | 120.47 | 150 |
| tx_clk | 101.33 | 96.48 | 99.10 | 104.48 | 125 |
| tap rx_clk, lowest | 93.44 | 103.47 | 94.43 | 96.53 | 125 |
| tap rx_clk short of 125 | 5 of 8 | 5 of 8 | 3 of 8 | 4 of 8 | |
| monitor and capture receive | 206.06, 123.43 | 188.04, 108.48 | 192.53, 160.21 | 158.48, 140.65 | 125 |

These are the placer's estimates in MHz (placement took 1,327 to 1,585 s).
Routing had not finished when the work landed, about 120 minutes into it, with
these arcs of 308,344 still to route (router1's count of remaining arcs):

| Seed | Router | Remaining arcs | Routing time (s) |
|---|---|---|---|
| 23 | timing-driven | 33,873 | 7,237 |
| 26 | timing-driven | 69,408 | 7,201 |
| 25 | without timing drive | 81,181 | 7,212 |
| 31 | without timing drive | 50,589 | 7,438 |

At the rate of the last half hour (about 500 arcs a minute on seed 23) the
first seed needed more than another hour. The landing stopped the work but not
the runs: seed 23 finished routing after 13,396 s (3 h 43 min), while seeds 26,
25 and 31 still had 20,289, 39,339 and 12,617 arcs in router1's queue after
about 5 h and were ended by the next session.

## Routed seed 23

| Clock | Routed (MHz) | Placer estimate (MHz) | Best before (MHz) | Target (MHz) | Verdict |
|---|---|---|---|---|---|
| core_clk | 66.48 | 46.56 | 58.16 | 85 | fail |
| sram_clk | 174.89 | 133.32 | 92.39 | 150 | pass |
| tx_clk | 113.93 | 101.33 | 113.82 | 125 | fail |
| tap rx_clk 0 to 7 | 149.57, 146.80, 129.28, 148.32, 119.30, 148.28, 136.97, 135.72 | | | 125 | port 4 fails |
| monitor and capture receive | 230.31, 157.68 | | | 125 | pass |

Timing-driven routing took the placer's estimates up by 10 to 40 MHz, and this
is the first netlist with sram_clk met on a routed seed. Hold passed with the
assumed allowance (`scripts/hold_check.py --skew 0.30 --pll tx_clk,sram_core_clk
--phase-error 0.50`): 95,781 endpoints, worst slack 0.042 ns on the I/O registers
and 0.107 ns in the fabric, 1,741 crossing endpoints not checked. The bitstream
packed (2,282,379 bytes). The placement check fails as placed (5,596 shared
slices).

`scripts/setup_slack.py`, written after this run because nextpnr names only the
worst path of each clock, timed every endpoint of the routed design and agrees
with nextpnr's figure for all 14 clocks:

```
clock            target MHz worst slack ns  fmax MHz nextpnr MHz  diff % endpoints  failing     TNS ns
core_clk              85.01         -3.280     66.48       66.48    0.00     64273     1487   -917.458
tap_rxc[4]           125.00         -0.382    119.30      119.30    0.00      2772       32     -6.120
tx_clk               125.00         -0.777    113.93      113.93    0.00      4765        7     -2.201
```

| core_clk failures by unit | Endpoints | Worst slack (ns) |
|---|---|---|
| core_timebase | 43 | -3.280 |
| ingress readers, tap ports 0 to 3 | 1,164 | -2.989 |
| ingress readers, tap ports 4 to 7 | 12 | -1.046 |
| ordered merge (status, last released, order, clamp, verdict, queue) | 220 | -1.507 |
| buffer copy engine and data RAM | 45 | -1.168 |
| lookup client | 3 | -0.260 |

The worst core_clk path is the core_clk copy of the timebase: the voted gray
count and its conversion to binary (10 LUTs) feed copies of `now` that the
placer drew 46 x 47 tiles apart, towards the merge and the register bus. The
readers of tap ports 0 to 2 follow: their triplicated data state drives the
clock enable and clear of the 288-bit beat assembly registers, which the placer
spread 109 to 165 tiles (width plus height) towards the buffer's beat
multiplexer. The tx_clk failures are the egress FIFO's error flags after its
decoder (12 cells), and tap port 4's are its FCS register's clear from the
received byte, whose register was placed 80 rows from the port.

![Placement of seed 23, routed](2026-12-23-pnr-eighth-seed23.png)

Against 9bba8a6's placement estimates (core_clk 45.33 and 45.52, sram_clk 79.85
and 66.13, tx_clk 116.81 and 110.19 MHz on seeds 23 and 26) core_clk moved by
about 3 MHz, within the seed-to-seed spread. The boundary stages turn each
crossing into a register-to-register hop, but without regions the placer still
spreads the units, so a hop remains one long route. The tap clocks on the right
edge (ports 4 to 7) are the short ones on every seed, where the egress ports'
transmit logic shares the edge with them.

## Floorplan

`pnr/floorplan.py` on the netlist of 4ad40f9 (73,528 cells) stops before
placement, as the closure plan requires when a region is over its bar:

```
region     tiles         logic    fill    flip-flops    fill       EBR
tap0         504   3809/4032    94.5 %   2928/4032    72.6 %    5/5
tap5         489   3819/3912    97.6 %   2928/3912    74.8 %    5/7
lookup      1083   7524/8664    86.8 %   5569/8664    64.3 %    4/10
registers    627   4471/5016    89.1 %   4641/5016    92.5 %    3/8
merge        759   5585/6072    92.0 %   2260/6072    37.2 %    4/5
buffer      2321  16273/18568   87.6 %   6776/18568   36.5 %   94/99
floorplan: EBR row 22: tap0 5, tap1 5, tap4 5, tap5 7, lookup 10, mon_fifo 12, registers 8; 52 of 52 sites
floorplan: 19 regions or stripes over their bars, placement not started
```

Every tap region is 90 to 98 % full, and a carry chain of the buffer spans five
tile columns against its copy's stripe of two. On the netlist of 9ed4755 with
the logic bar raised to 92 %, the unit regions alone kept two seeds in the
static placer's strict legalisation for 90 minutes until they were stopped, as the stripes
had in the first three attempts. The register bus alone legalises in its region with
one-column stripes (`make floorplan-unit`, 86.35 MHz estimated at 85), with no
slice shared by two copies.

## Checks

`scripts/placement_check.py`, which now follows every cell of every copy
(flip-flops, voters, next-state logic of one copy, distributed RAM), on the
placed seeds:

```
placement_check: FAIL: 52287 copy cells (17208 flip-flops, 34773 LUT cells, 306 RAM write ports; 2142 of them distributed RAM) in 22613 slices, 5596 slices shared, 0 cells outside their stripes
placement_check: FAIL: 52287 copy cells (17208 flip-flops, 34773 LUT cells, 306 RAM write ports; 2142 of them distributed RAM) in 22715 slices, 5468 slices shared, 0 cells outside their stripes
```

for seeds 23 and 26. The routed seed 23 gives the same count. The placement of seed 23 is
`runs/2026-12-23-pnr-eighth-seed23.png`.

## Not run

Seeds 26, 25 and 31 did not finish routing. No golden image was built from this netlist. The
RTL after af3c098 (bus turnaround, uncorrectable-word memory, key record sweep)
was synthesized and packed but not placed.
