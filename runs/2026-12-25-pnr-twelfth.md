# Layout run of the reset mends and the held ring sweep reads, twelfth attempt, 2026-12-25

The reset boundary mends (power-up reset of stopped receive domains, the
ingress reader's skip, the lookup client's lost flag, the SPI target's arming,
the lookup sweep's write-back count, the transmitter's cut at the last byte)
changed RTL in the ingress, lookup, egress, register bus and top level, and
the flow now places and routes without `--timing-allow-fail`. Every change
goes into this layout run. It was made twice: once on 5ca6ee5, and again on
1aab890 after the start ring sweep's compare was moved behind a register
(runs/2026-12-25-lanes.md), which is the run that the README's figures name.

## Same-cause checks made with the mends

Two bits that change at one edge and are used as a pair after crossing
separately were looked for in every crossing of the specification's table.
Only the lookup engine's epoch and in_reset bits were such a pair (mended in
the lookup client). The answer write pointer with the reset status resolves
correctly in either order, because a stale answer is dropped by its tag and the
list is empty when the lost flag falls. The single gray pointers with the data
they qualify, the request queue write-back handshake (its phase already shows
no write-back pending when a toggle is seen), the egress receive count behind
its hold bit, the egress and lookup event toggles (each feeds its own counter),
the timebase load value behind its toggle, the domain reset requests and the
SPI pins were found safe. The status levels sampled in `tap_top` can show a
mixed value for one core cycle, which changes no state.

Receivers that leave reset into an idle state while their line may be active:
the SPI target was mended. The MDIO master drives its own clock, and its PHYs
are held in reset by the same power-up reset. The tap receive MACs wait for the
end of a frame in progress, and the egress receive side's three-cycle hold
absorbs one.

## Synthesis and pack, 1aab890

| Figure | ae0b481 (eleventh record's RTL) | 1aab890 |
|---|---|---|
| logic cells after packing | 77,150 (92.2 %) | 77,019 (92.1 %) |
| flip-flops | 52,488 | 52,759 |
| flip-flops with an asynchronous clear or set | 303 | 987 |
| triplicated registers, voted bits | 551, 3,870 | 552, 3,871 |
| EBRs, global buffers | 153, 14 | 153, 14 |

## Placement

`make pnr` (static placer, data RAM lanes bound, anchors in a checkerboard,
router1 with timing drive), seeds 23, 26, 25 and 31 side by side. Placer
estimates in MHz; the tap figures are the lowest and highest of the eight.

| Seed | RTL | Placement | core_clk (85) | sram_clk (150) | tx_clk (125) | tap rx_clk (125) | taps met |
|---|---|---|---|---|---|---|---|
| 23 | 5ca6ee5 | 1,047 s | 58.95 | 143.93 | 85.79 | 90.11 to 111.84 | 0 |
| 26 | 5ca6ee5 | 885 s | 55.60 | 153.52 | 104.74 | 94.15 to 116.62 | 0 |
| 25 | 5ca6ee5 | 861 s | 58.00 | 161.16 | 86.25 | 101.25 to 114.22 | 0 |
| 31 | 5ca6ee5 | 984 s | 58.42 | 120.47 | 100.82 | 88.47 to 111.07 | 0 |
| 23 | 1aab890 | 920 s | 58.85 | 138.97 | 106.45 | 103.85 to 128.40 | 1 |
| 26 | 1aab890 | 818 s | 58.06 | 135.46 | 92.70 | 96.98 to 130.80 | 1 |
| 25 | 1aab890 | 766 s | 56.18 | 132.12 | 102.99 | 99.37 to 133.07 | 1 |
| 31 | 1aab890 | 881 s | 57.04 | 133.23 | 100.19 | 93.07 to 130.09 | 1 |

Both egress receive clocks and the reset clock met on every placement. The held
sweep reads lifted the lowest tap of each seed by 5 to 14 MHz. The remaining
tap paths are the stamp encode in the SFD cycle and the key record sweep's
address (`scripts/placed_paths.py`, runs/2026-12-25-lanes.md).

```
seed 23, 1aab890, place.log:
Info: Max frequency for clock '$glbnet$tap_rxc[5]$TRELLIS_IO_IN': 128.40 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$tap_rxc[1]$TRELLIS_IO_IN': 103.85 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$sram_core_clk': 138.97 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock                   '$glbnet$tx_clk': 106.45 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$core_clk': 58.85 MHz (FAIL at 85.01 MHz)
```

The run on 5ca6ee5 was stopped after 32 to 35 minutes of routing to route the
final RTL instead, with 78,113 to 101,410 of about 331,000 arcs left.

## Routing, 1aab890

Router1 with timing drive on the four placements side by side, arcs left of
about 331,000 (the progress line nearest each time):

| Seed | 30 min | 1 h | 1.5 h | 2 h |
|---|---|---|---|---|
| 23 | 86,171 | 59,567 | 48,640 | 46,013 |
| 26 | 82,173 | 62,792 | 53,150 | 48,745 |
| 25 | 79,656 | 62,459 | 53,617 | 47,829 |
| 31 | 87,145 | 69,991 | 63,190 | 58,629 |

```
seed 23, pnr.log, router1 progress (iterations | overuse | arcs left | seconds):
Info:       1000 |      359        640 |  359   640 |    331037|       5.86       5.86|
Info:    1133000 |   375029     754738 |  571   429 |     45970|      82.40    7296.23|
```

After the first hour each seed cleared only 2,000 to 7,000 arcs in half an
hour, slower than be14249 in the eleventh record, whose netlist was 3 % less
full (about 32,000 arcs left after an hour). The run was left routing when the
work landed, so there are no routed clock figures, hold check, placement check,
routed crossing check or bitstream of 1aab890, and `make pnr` would have failed
on its summary in any case, since no placer estimate of core_clk or tx_clk
reaches its target. The fill (92.1 %), not this change, keeps the netlist from
routing; the stamp stage that would have lifted the tap clocks could not even
be placed at 93.9 % (runs/2026-12-26-stamp-stage.md).

## Sign-off stages on 1aab890

| Stage | Result |
|---|---|
| `.ci/run`, clean clone, empty HOME | passed in 7 min 11 s |
| `make -C tests/top full` | 178 passed, 0 failed (84 scenario runs in 15 simulations, the harness self-test and the host hash tests), no known failure |
| `make rates` | 7 of 7; uncongested latency median 22.45 us, maximum 45.38 us over 1,390 frames |
| `make gate` | power_up and short_frames pass on the synthesized netlist (789 s) |
| `make fourstate` | PASS |
| `make coverage` | 96.06 % of rtl/ lines (1,098 of 1,143) after the smoke and full sets, 93.61 % after the smoke set |
| `make pnr` summary, hold check, `make placement`, `make crossings` | not reached: no seed finished routing |
| golden image, bitstreams | not run |

![seed 23 placement](2026-12-25-pnr-twelfth-seed23.png)
