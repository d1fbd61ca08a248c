# Whole-image place and route, fifth attempt, 2026-12-22

The netlist is the same as in the fourth attempt (RTL of 1a6177d, synthesized
again from commit bb58fcb's tree with the same counts: 72,841 logic cells, 87 %,
45,070 flip-flops, 153 EBRs). The flow is `pnr/run.sh` of bb58fcb, started as
`make pnr SEEDS="23 24 25 26 27"`: the static placer with timing drive, then
router1 without timing drive on the placed design, both stages with
`--timing-allow-fail`. The machine was new and ran the placements in 10 to 19
minutes, about three times faster than before.

The routing stage now times every clock against its target. In the fourth
attempt it read the LPF after the placed design, whose clocks already ran
through their global buffers, so the FREQUENCY lines stayed on the nets before
the buffers and every clock was checked against nextpnr's 12 MHz default.
`pnr/route_lpf.py` now writes a routing LPF with one FREQUENCY NET line per
global clock net, taken from the placement report, and `pnr/summary.py` fails a
seed whose routing targets differ from its placement targets. From the routing
log of seed 23:

```
Info: constraining clock net '$glbnet$core_clk' to 85.01 MHz
Info: constraining clock net '$glbnet$sram_core_clk' to 150.01 MHz
Info: constraining clock net '$glbnet$tx_clk' to 125.00 MHz
Info: Max frequency for clock                 '$glbnet$core_clk': 49.79 MHz (FAIL at 85.01 MHz)
Info: Max frequency for clock            '$glbnet$sram_core_clk': 90.74 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                   '$glbnet$tx_clk': 104.85 MHz (FAIL at 125.00 MHz)
```

## Seed 23

The placement is the placement of the fourth attempt (wirelength 699,898, the
same picture byte for byte). Router1 finished in 4,829 s (81 minutes, against
248 minutes before on the slower machine) and the bitstream packed (`ecppack`,
2,282,379 bytes). The routing differs from the fourth attempt, and every clock
but the tap ports 0, 3 and 5 came out slower, so the figures of a routed seed
move by up to 10 % with the router's order of work alone.

| Clock | Achieved (MHz) | Fourth attempt (MHz) | Target (MHz) | Verdict |
|---|---|---|---|---|
| core_clk | 49.79 | 52.85 | 85 | fail |
| sram_clk | 90.74 | 99.51 | 150 | fail |
| tx_clk | 104.85 | 113.82 | 125 | fail |
| tap rx_clk 0, 1, 3 | 130.92, 138.68, 138.01 | 128.52, 141.24, 133.26 | 125 | pass |
| tap rx_clk 2, 4, 5, 6, 7 | 104.24, 99.94, 113.65, 112.96, 113.70 | 113.06, 96.24, 120.44, 102.16, 119.70 | 125 | fail |
| monitor and capture receive clocks | 187.58, 176.71 | 192.83, 198.29 | 125 | pass |

Worst paths (`pnr/summary.py`):

| Clock | Path | Delay | Routing | Span (tiles) |
|---|---|---|---|---|
| core_clk | `buffer_reset.copy[0]` to copy 2 of tap port 7's reader header register | 20.09 ns | 18.25 ns | 52 x 62 |
| sram_clk | `sram_reset.copy[1].por_chain` to the lookup scrub entry register | 11.02 ns | 9.73 ns | 62 x 10 |
| tx_clk | copy 1 of egress port 0's tx reset to egress port 1's transmit position register | 9.54 ns | 8.42 ns | 59 x 67 |
| tap rx_clk 4 | the port's power-up reset to its store data | 10.01 ns | 8.35 ns | 89 x 9 |
| tap rx_clk 2 | `rx_reset.copy[0].domain_reset` to the store data | 9.59 ns | 7.94 ns | 29 x 20 |

The causes are those of the fourth attempt: a reset copy reaches logic of other
units through their handshakes (the tx_clk path now runs from one egress
port's reset copy into the other port), and routing is 85 to 95 % of each worst
path.

Hold: `scripts/hold_check.py` passed on all 93,268 clocked endpoints, worst
slack 0.107 ns against the assumed 0.3 ns skew allowance; 1,769 endpoints of
clock crossings were not checked. The placement check fails as before:

```
placement_check: FAIL: 20782 copy cells in 14562 slices, 2474 slices shared
```

## Other seeds

Arcs left in router1's queue, seconds after the start of routing:

| Seed | Placed in | Wirelength | core_clk estimate (MHz) | 900 s | 1,800 s | 3,600 s | 4,800 s |
|---|---|---|---|---|---|---|---|
| 23 | 609 s | 699,898 | 45.23 | 74,496 | 48,377 | 18,327 | 204 |
| 24 | 1,077 s | 754,108 | 46.14 | 145,213 | 103,224 | 66,049 | 51,378 |
| 25 | 966 s | 781,190 | 51.93 | 227,180 | 192,574 | 145,918 | 130,069 |
| 26 | 1,119 s | 745,572 | 55.87 | 127,155 | 85,973 | 44,667 | 25,269 |
| 27 | 1,038 s | 791,677 | 47.22 | 163,450 | 129,104 | 94,026 | 78,225 |

Seed 26 routed completely in 7,948 s (132 minutes), and its bitstream packed
(2,282,379 bytes). It is the best seed so far on core_clk and on the tap
clocks, with five of the eight tap ports and both egress receive clocks
passing:

| Clock | Seed 26 (MHz) | Seed 23 (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 58.16 | 49.79 | 85 |
| sram_clk | 82.98 | 90.74 | 150 |
| tx_clk | 101.25 | 104.85 | 125 |
| tap rx_clk 0 to 7 | 132.12, 140.49, 128.07, 140.67, 125.53, 107.69, 112.13, 119.35 | 130.92, 138.68, 104.24, 138.01, 99.94, 113.65, 112.96, 113.70 | 125 |
| monitor and capture receive clocks | 175.10, 203.46 | 187.58, 176.71 | 125 |

Its worst core_clk path runs from tap port 7's reader header state to copy 0
of tap port 6's next-header register, 17.19 ns with 15.18 ns of routing over
37 x 40 tiles, the readers' shared header arbitration. The sram_clk path is one
route of 11.48 ns, 53 x 52 tiles, from the lookup decoder to the result
register, and the tx_clk path again starts at a reset copy of the other egress
port (9.88 ns, 8.76 ns of routing). Hold passed on all 93,268 endpoints
(`scripts/hold_check.py`, 0.3 ns assumed skew), and the placement check found
2,462 slices holding two copies.

![Placement of seed 26](2026-12-22-pnr-fifth-seed26.png)

The picture has one block per tile, coloured by unit as in the fourth record.

Seeds 24, 25 and 27 were stopped when the work had to land, with 19,150,
93,458 and 49,769 arcs left after 9,092, 9,206 and 9,136 s of routing. The
golden image (the same netlist with bit 0 of the ID register set, seed 23) was
placed and had 57,970 arcs left after 4,581 s of routing when it was stopped.

## Not done

- Timing is not met: core_clk reaches 58.16 MHz against 85 (seed 26),
  sram_clk 90.74 against 150 and tx_clk 104.85 against 125 (seed 23).
- The copies-apart rule is not met (no floorplan).
- Two of the four seeds that the requirements ask for routed (23 and 26), and
  neither meets timing. Seeds 24, 25 and 27 and the golden image were stopped
  before their routing ended.
- The bitstreams were packed but not loaded into a device.
