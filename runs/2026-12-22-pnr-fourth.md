# Whole-image place and route, fourth attempt, 2026-12-22

The netlist is that of commit 1a6177d, whose RTL is the RTL of 4d0d5ec: 72,841
logic cells after packing (87 %), 45,070 flip-flops, 153 EBRs, 513 distributed
RAMs, 2 PLLs and 13 global clocks. It differs from the netlist of the third
attempt (288afc2) only by a reset flop per copy beside every core_clk and
tx_clk unit. Every run used `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--timing-allow-fail`, which this first complete run is allowed so that a
failing design still gives its report, and the static placer with timing
drive. Routing ran on the placed design with `--no-pack --no-place` and router1
without timing drive, which `pnr/run.sh` now does by default.

Seed 23 routed completely: router1 took 4 h 8 min (14,877 s) after a
placement of 34 minutes, and the bitstream packed (`ecppack`, 2,282,379
bytes). Timing fails on most clocks. It is the first complete place and
route of the whole image.

The placement ran as `nextpnr-ecp5 ... --seed 23 --placer static
--timing-allow-fail --no-route --write placed.json`; before routing, the
placed design's `router` setting was set to router1 and its `timing_driven`
setting to 0, and the routing ran with `--no-pack --no-place --no-tmdriv
--timing-allow-fail --detailed-timing-report`. `pnr/run.sh` now makes the same
two runs, with `pnr/route_settings.py` between them.

| Resource | Used | Device |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 72,841 | 83,640 (87 %) |
| Flip-flops | 45,070 | 83,640 (53 %) |
| Distributed RAM write ports (TRELLIS_RAMW) | 513 | 10,455 |
| EBR (DP16KD) | 153 | 208 |
| PLL | 2 | 4 |
| Global clocks (DCCA) | 13 | 16 usable |
| I/O pins | 147 | 365 |
| IOLOGIC and SIOLOGIC | 62 and 60 | 224 and 141 |

| Clock | Achieved (MHz) | Target (MHz) | Verdict |
|---|---|---|---|
| core_clk | 52.85 | 85 | fail |
| sram_clk | 99.51 | 150 | fail |
| tx_clk | 113.82 | 125 | fail |
| tap rx_clk 0, 1, 3 | 128.52, 141.24, 133.26 | 125 | pass |
| tap rx_clk 2, 4, 5, 6, 7 | 113.06, 96.24, 120.44, 102.16, 119.70 | 125 | fail |
| monitor and capture receive clocks | 192.83 and 198.29 | 125 | pass |

From the routing log:

```
Max frequency for clock    '$glbnet$mon_rxc$TRELLIS_IO_IN': 192.83 MHz (PASS at 12.00 MHz)
Max frequency for clock    '$glbnet$cap_rxc$TRELLIS_IO_IN': 198.29 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[0]$TRELLIS_IO_IN': 128.52 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[1]$TRELLIS_IO_IN': 141.24 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[5]$TRELLIS_IO_IN': 120.44 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[2]$TRELLIS_IO_IN': 113.06 MHz (PASS at 12.00 MHz)
Max frequency for clock            '$glbnet$sram_core_clk': 99.51 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[6]$TRELLIS_IO_IN': 102.16 MHz (PASS at 12.00 MHz)
Max frequency for clock                   '$glbnet$tx_clk': 113.82 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[4]$TRELLIS_IO_IN': 96.24 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[3]$TRELLIS_IO_IN': 133.26 MHz (PASS at 12.00 MHz)
Max frequency for clock                 '$glbnet$core_clk': 52.85 MHz (PASS at 12.00 MHz)
Max frequency for clock '$glbnet$tap_rxc[7]$TRELLIS_IO_IN': 119.70 MHz (PASS at 12.00 MHz)
```

The routing stage read the LPF after the placed design, whose clocks already
run through their global buffers (`$glbnet$core_clk` and so on), so the
FREQUENCY constraints stayed on the nets before the buffers and nextpnr
checked every clock against its default 12 MHz and printed PASS. The achieved
frequencies do not depend on the target; the verdicts above compare them with
the LPF by hand. `pnr/summary.py` reports the 12 MHz targets for this run and
must take them from the LPF instead.

Worst path per clock (from `pnr/summary.py`):

| Clock | Path | Delay | Routing | Cause |
|---|---|---|---|---|
| core_clk | `buffer_reset.copy[0]` to a header register in tap port 7's reader | 18.92 ns | 17.09 ns | the buffer's reset copy sits by the buffer and reaches the ingress reader through the buffer's ready logic, 52 x 62 tiles |
| sram_clk | `sram_reset.copy[1].por_chain` to the lookup scrub entry register | 10.05 ns | 8.75 ns | one reset synchronizer for the domain, 62 tiles from the engine |
| tx_clk | egress FIFO held word to its uncorrectable flag | 8.79 ns | 6.95 ns | the (72,64) decoder after the EBR, as out of context |
| tap rx_clk 4 | the port's power-up reset to its commit state | 10.39 ns | 8.92 ns | the reset crosses 89 tiles |
| tap rx_clk 2, 7 | `rx_reset.copy[0].domain_reset` to the store data registers | 8.85, 8.35 ns | 7.19, 7.06 ns | a single register fed by copy 0 of the reset, across the port |

Routing is 80 to 90 % of every worst path. The reset copies removed the
device-wide reset nets, but a unit's reset still reaches logic in other units
through their handshakes, so a reset copy must sit beside the logic it gates or
those outputs must be registered.

Hold: `scripts/hold_check.py` passed on all 93,268 clocked endpoints of the 13
clocks, worst slack 0.107 ns against the assumed 0.3 ns skew allowance (least
arrival 0.639 ns, a flip-flop to flip-flop direct connection). 1,769 endpoints
of clock crossings were not checked, as the script does for crossings.

![Placement of seed 23](2026-12-22-pnr-fourth-seed23.png)

The picture has one 4 x 4 pixel block per tile, coloured by unit: tap ports
blue, lookup orange, shared buffer green, merge red, egress ports pink,
register bus light blue, timebase yellow, and darker shades for copies 1 and 2
of triplicated registers. The placement check without regions fails, as it
must without the stripes:

```
placement_check: FAIL: 20782 copy cells in 14562 slices, 2474 slices shared
```

Router1 on seeds 21 and 22 was still running when the work landed, with
15,125 and 38,829 arcs left after 262 and 246 minutes.

## Reset nets

The three core_clk reset copies of the previous netlist drove 1,815, 1,786 and
1,786 LSR inputs, and copy 0 of the power-up-only reset drove 2,472, each net
spread over the whole device. Router1 charges a rip-up in proportion to the
wires of the net it disturbs, so these nets stood in the congested middle as
near-fixed obstacles. With one flop per copy beside each unit (`reset_copy`)
no reset net spans the device. Placed wirelength after refinement, and the
placer's core_clk estimate, with the same placer settings:

| Netlist | Seed | Placed in | Wirelength | core_clk estimate (MHz) |
|---|---|---|---|---|
| 288afc2 | 5 | 39 min | 744,861 | 56.10 |
| 288afc2 | 6 | 31 min | 748,949 | 56.22 |
| 1a6177d | 21 | 32 min | 654,439 | 47.92 |
| 1a6177d | 22 | 49 min | 754,380 | 50.78 |
| 1a6177d | 23 | 34 min | 699,898 | 45.23 |
| 1a6177d | 24 | 53 min | 754,325 | |
| 1a6177d | 25 | 49 min | 781,190 | |

The gain is in the spread rather than in every seed: seeds 21 and 23 placed
shorter than any placement of the old netlist, seeds 22, 24 and 25 did not. The
placer's core_clk estimate fell from 56 to 45 to 51 MHz, because a unit's
reset copy now also drives logic of other units through their handshakes,
which is the routed worst path of seed 23.

## Router progress

Arcs left in router1's queue (rip-ups put arcs back), minutes after the start
of routing. Seed 5 is the old netlist, routed the same way.

| Minutes | seed 5, 288afc2 | seed 21 | seed 22 | seed 23 |
|---|---|---|---|---|
| 15 | 159,125 | 133,175 | 173,269 | 135,075 |
| 30 | 131,230 | 89,135 | 135,851 | 97,084 |
| 60 | 105,110 | 70,162 | 105,465 | 66,811 |
| 90 | 89,713 | 59,460 | 85,819 | 52,343 |
| 120 | stopped at 102 min, 81,986 | 51,478 | 74,466 | 39,847 |
| 150 | | 43,359 | 65,205 | 24,307 |
| 180 | | 34,672 | 53,620 | 19,557 |
| 210 | | 33,862 | | 10,860 |
| end | | | | 0 after 248 min |

With timing drive, router1 on seed 5 had 149,477 arcs left after 30 minutes
and 45,073 after 150 (third attempt); without it 131,230 after 30. Seeds 24
and 25 were stopped after 51 and 56 minutes with 130,112 and 209,418 arcs left,
too far behind to finish before the work had to land.

Router2 levelled off after seven to nine iterations in every form tried and
then rose again while its wire count grew, so no router2 run was carried on:

| Placement | Router2 settings | Overused wires, last iterations |
|---|---|---|
| seed 5 | defaults, no timing drive | 27,893, 27,528, 28,589 (iterations 6 to 8) |
| seed 5 | bounding-box margin 8 | 26,663, 26,088, 26,253 (6 to 8) |
| seed 5 | margin 12, history weight 2 | 34,963 at iteration 5, stopped for CPU |
| seed 21 | margin 8 | 18,432, 18,536, 19,235 (8 to 10) |
| seed 23 | margin 12 | 20,743, 20,853 (8 and 9) |

The heat map of the third attempt (router2, seed 6, iteration 8) puts the
overuse on the short wires (V02 7,586, H02 5,933, H06 5,798 and V06 2,398
wires bound to two nets) and on 4,712 tile-internal input wires, spread over the
middle third of the device with no single hot tile (the worst holds 43). About
70 % of the V02 and H02 wires were in use. That is general congestion at this
fill, not a few bad nets.

## Placer settings that did not work

- `--no-tmdriv` at placement: the static placer's global placement did not
  converge. Seeds 7, 8 and 9 of 288afc2 ran 5,868 to 6,009 iterations in 36
  minutes with the density penalty at 5,437 and rising, where the timing-driven
  placement stops after about 590. Seeds 21 and 22 of 1a6177d did the same
  (951 and 962 iterations when stopped). The placer stays timing-driven; only
  the router runs without timing drive.
- `--parallel-refine` on seed 21 gave exactly the placement of seed 21
  without it.

## Not done

- Timing is not met: core_clk reaches 52.85 MHz against 85, sram_clk 99.51
  against 150, tx_clk 113.82 against 125 and five of the eight tap clocks fall
  short of 125.
- The routing stage checked every clock against 12 MHz (see above), so
  nextpnr's own verdicts and slack histogram for this run are not against the
  targets.
- No floorplanned placement, so the copies-apart rule is not met (2,474 slices
  shared).
- Only one seed routed, so the committed seed and a second seed have not both
  been checked. The golden image was not placed and routed, and the
  bitstream was packed but not loaded into a device.
