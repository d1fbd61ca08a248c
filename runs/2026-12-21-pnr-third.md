# Whole-image place and route, third attempt, 2026-12-21

The netlist is the one of commit 288afc2, whose RTL is unchanged up to c17ef19
(the synthesis in that commit's CI run gives the same counts): 72,856 logic
cells after packing (87 %), 45,058 flip-flops, 153 EBRs, 513 distributed RAMs,
2 PLLs, 13 global clocks. Every run used `nextpnr-ecp5 --85k --package CABGA381
--speed 8` with `--timing-allow-fail`, which this first complete run is allowed
so that a failing design still gives its report. No run finished routing before
the session's work had to land, so this record has placements, placer
estimates and router progress, and no routed timing.

## Runs

| Placement | Placer | Floorplan | Placed in | Router | State when stopped |
|---|---|---|---|---|---|
| seeds 1 to 4 | static | none | 12 to 20 min legalising, about 30 min in all | router2, 3 threads | overuse rose again after iteration 7 to 9, stopped |
| seeds 5, 6 | static | stripes | no | | strict legalisation for about 55 min, stopped |
| seed 6 (t6) | static | none | 31 min | router2 with heat map | overuse rose again after iteration 7, stopped |
| seed 6 (t6) | static | none | 31 min | router1 | 49,829 of 306,762 arcs left after 2 h 53 min, still routing when the work landed |
| seed 5 (t5) | static | none | 39 min | router1 | 45,071 arcs left after 2 h 31 min, still routing when the work landed |
| seed 5 (t5) | static | none | 39 min | router2, alternate weights, 4 threads | overuse 26,042 at iteration 29, falling slowly, stopped |
| seed 1 | heap, beta 0.8 | none | no | | 15 heap iterations in 2 h 15 min, stopped |
| seed 2 | heap, beta 0.7 | none | no | | no progress line in 60 min, stopped |

Seeds 1 to 6 in the first rows ran through the single-run `pnr/run.sh` of
c17ef19 (`NO_FLOORPLAN=1 PNR_OPTIONS="--timing-allow-fail --router router2
--threads 3"` for seeds 1 to 4). t5 and t6 were placed with `--placer static
--seed N --timing-allow-fail --no-route --write placed.json` and routed with
`--json placed.json --no-pack --no-place --timing-allow-fail
--detailed-timing-report`, the two stages that `pnr/run.sh` now runs.

`pnr/run.sh` now places and routes in two nextpnr runs. The first writes the
placed design (`placed.json`), the second routes it with `--no-pack --no-place`,
so that one placement can be routed with more than one router. The placed
design carries the placer's settings, among them the router, and the second run
takes the router from there, not from its own command line (the first trial of
router2 on t6 ran router1 for that reason).

## Router2 does not converge

With the default weights router2 brought the overused wires down for seven to
nine iterations and then up again on every placement, while the wire count kept
growing:

| Seed | Overused wires, iterations 1 to the last |
|---|---|
| 1 | 114,602, 71,663, 50,026, 38,918, 33,824, 30,785, 29,635, 30,193, 30,814, 32,537 |
| 2 | 114,767, 71,386, 49,905, 38,616, 32,492, 29,310, 27,626, 27,439, 27,549, 28,839, 31,010 |
| 3 | 110,013, 68,375, 45,854, 34,247, 28,252, 24,673, 22,743, 21,554, 21,038, 21,054, 22,014, 24,090, 25,532, 28,185, 31,642, 34,991 |
| 4 | 111,395, 71,804, 51,411, 41,048, 36,365, 34,360, 33,728, 34,949 |

The heat map of t6 (router2, iteration 7) spreads the overuse over the middle
of the device, where the core_clk units are placed, rather than over a few
tiles. The highest counts per net were those of the three copies of `core_rst`
(270 to 334 each, about 1,800 reset inputs per copy) and of the outputs of the
buffer's data RAM.
The alternate weights (`--router2-alt-weights`) did not turn back, but fell
only about 2 % per iteration near the end (68,246 after the first iteration,
29,380 after the 13th, 26,042 after the 29th, about a minute each).

## Router1

Router1 routes arc by arc and rips up where it must. Its remaining arcs, read
from its progress lines:

| Time | t5 | t6 |
|---|---|---|
| 15 min | 200,043 | 232,419 |
| 30 min | 149,477 | 183,522 |
| 45 min | 118,254 | 146,382 |
| 60 min | 97,590 | 124,030 |
| 75 min | 81,938 | 112,484 |
| 90 min | 72,555 | 90,963 |
| 105 min | 63,429 | 81,650 |
| 120 min | 54,464 | 70,867 |
| 135 min | 48,574 | 63,354 |
| 150 min | 45,073 | 56,644 |
| 165 min | | 51,492 |
| 173 min | | 49,829 |

On t5 the rate fell from 56 arcs per second in the second quarter hour to 10
in the sixth and 4 in the tenth, as more arcs were ripped up, so at the last
rate t5 needed about three more hours. nextpnr keeps
no state between runs, so a later run starts the routing again from the placed
design.

## Placement

The placer's estimate for the two placements that router1 was routing, before
routing, which only lowers it:

| Clock | Target | t5 | t6 |
|---|---|---|---|
| core_clk | 85 | 56.10 | 56.22 |
| sram_core_clk | 150 | 66.30 | 101.91 |
| tx_clk | 125 | 73.68 | 71.72 |
| tap rx_clk 0 to 7 | 125 | 123.14 to 157.06 | 82.38 to 138.10 |
| monitor and capture receive clocks | 125 | 218.63 and 188.04 | |

![Placement of seed 5 before routing](2026-12-21-pnr-third-seed5.png)

The picture has one 4 x 4 pixel block per tile, coloured by unit: tap ports
blue, lookup orange, shared buffer green, merge red, egress ports pink,
register bus light blue, timebase yellow, and darker shades for copies 1 and 2
of triplicated registers. Without the floorplan the tap ports fill both sides
next to their pins and the core units share the middle.

`scripts/placement_check.py` on this placement (no regions given) fails, as it
should without the stripes:

```
placement_check: FAIL: 20929 copy cells in 14680 slices, 2507 slices shared
```

## Hold

nextpnr computes no hold figure for the ECP5 in this version.
`scripts/hold_check.py` now reads the detailed timing report
(`--detailed-timing-report`, which `pnr/run.sh` now asks for) and compares the
least arrival at every clocked endpoint with the largest hold time of its pin in
the Trellis speed 8 database plus a 0.3 ns clock skew allowance. The allowance
is assumed, because nextpnr leaves clock routing out of its arrival times. It
was tried on two units out of context, where every endpoint passed:

| Unit | Endpoints | Least arrival | Worst slack |
|---|---|---|---|
| egress_fabric (core_clk, tx_clk, erx_clk) | 3,010 | 0.639 ns | 0.107 ns |
| timebase (tx_clk) | 1,016 | 0.639 ns | 0.107 ns |

With a 0.5 ns allowance the egress unit fails on 38 synchronizer inputs, which
shows how much the verdict rests on the assumed skew. The check has not run on
the whole image because no routing finished.

## Not done

- No routed design, so no routed frequency, setup slack, worst paths, hold
  check, utilization after routing or bitstream of the whole image.
- No floorplanned placement: with the stripes the static placer stays in strict
  legalisation. So the copies-apart rule has no result, and the unfloorplanned
  placements share 2,507 slices between copies.

## Next

Routing at this fill takes router1 more than five hours, if it ends at all, and
router2 cannot settle the middle of the device at 87 %. The fill must come down,
or the routing demand in the middle: the three core reset copies, each with
about 1,800 reset inputs over the whole device, could be replicated per unit.
The stripes need sizing from the copies' flip-flop tiles per clock and LSR
group before a floorplanned placement can legalise.
