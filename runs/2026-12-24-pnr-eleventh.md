# Whole-image routing congestion mapped, eleventh attempt, 2026-12-24

The tenth record's anchored placements of the RTL of 5fe66d7 did not finish
routing: router1 had 88,000 to 96,000 arcs left after three hours. This record
maps where the routing is congested, moves the data RAM and the anchors that
caused most of it, and runs the whole full-size flow (`make -j6 full`) from a
clean checkout of be14249, whose RTL is that of 31cd35b.

## Where the congestion was

Router2 with timing drive and `--router2-heatmap` ran four iterations on seed 23
of the 31cd35b netlist placed by the tenth record's flow, and
`scripts/congestion_map.py` attributed the overuse of its fourth iteration to
the unit with most cells in each tile and to the nets that cross it:

```
iteration 4: overuse 115419 in 9834 tiles
overuse by the unit with most cells in the tile:
  buffer         34076   29.5 %
  registers      15118   13.1 %
  egress          7610    6.6 %
  tap4            7259    6.3 %
hottest tiles:
  X63  Y35     91  registers 16
  X64  Y36     79  registers 16
nets with most overuse:
     368  buffer.data_ram.mem.0.0_DOA0[0]
     366  buffer.data_ram.mem.0.0_DOA0[1]
     192  buffer_rst[2]
```

Two causes stood out:

- The data RAM is 5,120 words of 288 bits, mapped as 16 lanes of 18 bits, each
  five blocks deep, so every data bit passes a five-way multiplexer whose select
  register drives 576 LUTs. The placer spread the 80 blocks over all four block
  RAM rows (36 in row 46, 19 in row 70, 17 in row 22, 8 in row 82), so the
  multiplexers, their selects and the write and scrub buses crossed the device.
- The hottest tiles held the register bus's statistics selects (`taken`, 864
  flip-flops on 16 line clears), which `pnr/anchor.py` had bound into a solid
  block of whole tiles at the register bus's centre. The placer then filled the
  LUTs of those tiles with the OR trees they feed, so each tile took 40 routed
  inputs.

## Fix

- `pnr/data_lanes.py` binds each lane's five blocks to adjacent sites, lanes 0
  to 7 in row 46 and lanes 8 to 15 in row 70, as the architecture's region
  table places the data RAM. It stops the run when it does not find 16 lanes
  of 5 blocks (`lanes-bad` in CI).
- `pnr/anchor.py` binds into every other tile in a checkerboard.

| Seed 23, 31cd35b netlist | Tenth record's flow | With both fixes |
|---|---|---|
| placed wirelength | 705,120 | 603,366 |
| router2, overuse at iteration 4 | 115,419 | 82,755 |
| router2, overused wires at iteration 4 | 56,215 | 40,769 |
| router1 arcs left | 213,918 after 2,011 s | 139,905 after 538 s |

## Full-size run of be14249

`make -j6 full` on a clean checkout of be14249. Synthesis, the netlist check
(537 triplicated registers, 3,754 voted bits, 19 ECC RAMs, 8 key records), the
pin check, the gate-level smoke (power_up and short_frames pass), coverage
(95.78 % of rtl/ lines, smoke and full sets), the four-state reset run and the
rate set (7 of 7) passed. Placement took 811 to 958 s. Placer estimates:

| Clock (MHz) | 23 | 26 | 25 | 31 | golden, 23 | Target |
|---|---|---|---|---|---|---|
| core_clk | 57.02 | 56.42 | 62.13 | 63.33 | 52.06 | 85 |
| sram_clk | 156.64 | 140.39 | 139.18 | 147.86 | 146.65 | 150 |
| tx_clk | 106.11 | 105.50 | 120.63 | 116.04 | 95.60 | 125 |
| lowest tap rx_clk | 120.55 | 116.29 | 117.29 | 110.71 | 117.14 | 125 |

Router1 with timing drive, arcs left of about 322,500, by routing time:

| Seed | 0.5 h | 1 h | 2 h | 2.8 h | 3.8 h, when the work landed |
|---|---|---|---|---|---|
| 23 | 64,124 | 46,357 | 37,813 | 30,666 | 25,691 |
| 26 | 64,359 | 45,735 | 35,375 | 26,172 | 25,258 |
| 25 | 50,660 | 26,650 | 24,230 | 20,509 | 14,458 |
| 31 | 73,469 | 47,305 | 39,934 | 34,007 | 26,872 |
| golden, 23 | 70,754 | 51,356 | 45,763 | 44,510 | 37,510 |

Router1 cleared the first 270,000 to 295,000 arcs in about an hour, three
times as fast as on the tenth record's placements (149,710 and 106,992 left
after an hour there), and then nearly stopped: between the first and the
second hour the seeds cleared 2,400 to 10,400 arcs, and the golden image's
5,600, and in the next 1.8 hours 5,800 to 12,100. At that rate seed 25
needed several more hours. Router2 on the
same placement of seed 23 shows why. Its overuse fell to 31,063 wires at the
eighth iteration and rose again after it, and at the eighth iteration 37 % of
the overuse lay in buffer tiles and 15 % in the register bus tiles in the
centre of the device, still led by the data RAM's multiplexer selects (234 and
196) and the buffer's reset copies (183, 157, 138):

![Router2 overuse at its eighth iteration, seed 23](2026-12-24-pnr-eleventh-congestion.png)

![Placement of seed 23 of be14249](2026-12-24-pnr-eleventh-seed23.png)

## The landed RTL

The RTL landed with this record adds the start ring sweep, the request queue
and template scrubs and the codeword changes (77,150 logic cells, 92.2 %). It
placed on seeds 23 and 26 in 777 and 786 s with the committed flow, and
router1 then had 52,310 and 60,671 arcs left of about 330,900 after 2,690 s,
against 60,437 and 57,952 for be14249 at about 2,000 s and 50,606 and 49,869
at about 2,600 s, so the 3 % more cells routed a little behind:

| Clock (MHz, placer estimate) | 23 | 26 | be14249, 23 |
|---|---|---|---|
| core_clk | 60.91 | 55.60 | 57.02 |
| sram_clk | 146.52 | 137.76 | 156.64 |
| tx_clk | 110.77 | 105.06 | 106.11 |
| tap rx_clk short of 125 | 8 of 8, lowest 96.35 | 8 of 8, lowest 74.53 | 2 of 8, lowest 120.55 |

ingress_rx alone out of context (`scripts/ooc.sh`, 166 MHz asked) gives 150.38
MHz, against 152.46 before the sweep, so the loss of the tap clocks comes from
the whole-image placement. Its paths were not traced.

## Tried and not taken

| Change, seed 23 | Result |
|---|---|
| register bus anchors centred at (45, 30), away from the buffer | 111,058 arcs left after 1,019 s, against about 80,000 with the committed flow; stopped |
| anchors in every fourth tile | 134,081 arcs left after 983 s; stopped |
| heap placer with the bound blocks | stops after 32 s, failing to expand the whole device's region of 153 DP16KDs |

## Not run or not shown

No seed finished routing, so there are no routed clock figures, hold results,
placement check or bitstream of this netlist, and `make full` did not complete.
The next congestion fixes that the map supports are one multiplexer select
register per data RAM lane, so that no select crosses from row 46 to row 70,
and fewer routed inputs on the register bus's statistics selects; neither was
built.
