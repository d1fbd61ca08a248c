# Data RAM row selects by lane, not taken, and the tap clocks' loss traced, 2026-12-25

The data RAM of the shared buffer is 5,120 beats of 288 bits. Yosys mapped it as
16 lanes of 18 bits, five blocks deep, with one five-way read multiplexer per
bit whose select is the registered row address. The three select flip-flops
drove 576, 576 and 288 LUTs in both block RAM rows, and their nets led the
overuse of router2's congestion map in the eleventh record. The landed RTL
(2bf4463) also put every tap rx_clk short of 125 MHz in the placer's estimate,
against one or two short on be14249, and its paths had not been traced.

## Row selects by lane

The change was built and measured on a branch from 2bf4463 and is not in the
tree. `ecc_ram` took a new parameter, `ROW_AW`, which defaulted to 0 and left every
other RAM as it was. With `ROW_AW` set, synthesis built the RAM as rows of
2^`ROW_AW` words with the same ports, and every lane of `LANE_WIDTH` bits takes
its row select from three flip-flops of its own, kept apart from the other
lanes' copies. The data RAM uses 10 and 18, which gives five rows of 1,024 beats
and 16 lanes. Simulation keeps the single array, because the buffer's unit
bench, the top-level bench and the fault hooks address it by word.
`pnr/data_lanes.py` finds the blocks by the RAM's instance name, binds each
lane's select flip-flops into a free tile beside its middle block, and stops
when a lane does not have three of them. The netlist check reads the rows as the
RAM's memory, each with the whole 288-bit codeword.

A bench in tests/unit/common (`ecc_ram_rows_tb.v`, not in the tree either)
compiled ecc_ram with `SYNTHESIS` defined and runs the rows and the single array
side by side through 60,000 cycles of random writes, reads, single and double
flips and resets. No output differed in 20,011 reads with 1,358 corrected and
280 uncorrectable events:

```
rows: 60000 cycles, 1424 flips, 20011 reads, 1358 corrected and 280 uncorrectable events, 0 differences
PASS rows
CAUGHT rows mutant 1
CAUGHT rows mutant 2
```

The mutants are a lane select one row off and the row write-back removed. The
gate-level smoke on the synthesized netlist checks the mapped rows as well.

| Figure | Landed RTL (2bf4463) | Row selects |
|---|---|---|
| LUT4, `make synth` | 67,872 | 67,962 |
| TRELLIS_FF, `make synth` | 52,524 | 52,569 |
| DP16KD | 153 | 153 |
| data RAM select flip-flops and their loads | 3, with 576, 576 and 288 | 48, with 18 to 36 each |
| select nets' half-perimeter, seed 23 placed | 111, 111 and 106 tiles | median 9, most 59, 527 in all |

The three select flip-flops that the packer paired with the LUT before them stay
with it, so those lanes' nets still cross (the 59-tile net).

### Placement and routing, seed 23

`pnr/run.sh` with its defaults. "Unbound" is the first build of the change, whose lane binding left
the select flip-flops to the placer. Placer estimates in MHz:

| Clock | Landed | Unbound | Row selects |
|---|---|---|---|
| core_clk | 60.91 | 58.33 | 57.42 |
| sram_clk | 146.52 | 142.76 | 140.39 |
| tx_clk | 110.77 | 96.86 | 105.00 |
| tap rx_clk, lowest and highest | 96.35, 116.78 | 80.12, 118.50 | 90.41, 119.37 |
| placement time | 922 s | 908 s | 946 s |
| wirelength after placement | 620,080 | 604,797 | 606,548 |

Router1 with timing drive, arcs left of about 331,000, the three routed side by
side on the same host (the progress line nearest each time):

| Routing time | Landed | Unbound | Row selects |
|---|---|---|---|
| 900 s | 124,480 | 128,467 | 124,448 |
| 1,800 s | 79,247 | 84,145 | 84,807 |
| 2,700 s | 61,321 | 69,775 | 73,644 |
| 3,600 s | 49,331 | 63,063 | 68,820 |

### Seed 26

| Figure | Landed | Row selects |
|---|---|---|
| core_clk, placer | 55.60 MHz | 61.87 |
| sram_clk, placer | 137.76 MHz | 142.88 |
| tx_clk, placer | 105.06 MHz | 105.70 |
| tap rx_clk, lowest and highest | 74.53, 113.34 MHz | 94.81, 111.92 |
| placement time | 787 s | 869 s |
| wirelength after placement | 625,539 | 609,945 |
| router1 arcs left, 900 s | 117,365 | 126,264 |
| router1 arcs left, 1,800 s | 74,978 | 78,775 |
| router1 arcs left, 2,700 s | 60,810 | 63,357 |

### Congestion map, seed 23

Router2 with timing drive and `--router2-heatmap`, on the seed 23 placements,
stopped after its eighth iteration (`scripts/congestion_map.py`):

| Router2 | Landed | Row selects |
|---|---|---|
| overused wires, iteration 4 | 44,482 | 44,420 |
| overuse, iteration 4 | 90,393 in 9,714 tiles | 90,416 in 9,742 tiles |
| buffer tiles' share, iteration 4 | 31.0 % | 31.8 % |
| overused wires, iteration 7 (the least) | 35,830 | 35,340 |
| overuse, iteration 8 | 73,877 in 7,947 tiles | 74,242 in 7,692 tiles |
| overuse on data RAM nets, iteration 4 | 9,265 | 9,909 |

```
landed, iteration 4, nets with most overuse:
     308  buffer.data_ram.mem.0.0_DOA0[1]
     307  buffer.data_ram.mem.0.0_DOA0[0]
     209  $PACKER_GND_NET
     189  buffer_rst[1]
row selects, iteration 4:
     228  $PACKER_GND_NET
     189  buffer_rst[0]
     186  buffer_rst[1]
     167  tap[5].port.reader.assembled_d_LUT4_Z_B[2]
     130  buffer.data_ram.decoded_repair_LUT4_D_Z[0]
```

The select nets left the list, but the total overuse did not fall, and the data
RAM's nets together carry as much as before: the write and read addresses, which
each reach all 80 blocks, and the scrub's write-back enable (288 flip-flops) took
their place. Router1 did not route the row selects' placements faster. After 45
minutes they were behind by 12,300 arcs on seed 23 and by 2,500 on seed 26, and on seed 23
the bound placement cleared only 4,800 arcs in the next quarter hour, against
12,000 for the landed RTL. Seeds 23 and 26 of the landed RTL were 8,361 arcs
apart after 2,690 s in the eleventh record, so two seeds do not separate a cost
of the change from the spread between placements, and the slower pace was not
traced. The change is function-neutral and cheap, but on its own it does not
bring routing closer, and the figures give no reason to land it for routing
alone.

## Tap rx_clk loss

nextpnr writes no critical path after placement, so `scripts/placed_paths.py`
rebuilds the paths of one clock from the placed JSON with a distance-based net
delay. Its estimates run 5 to 16 % above the placer's on the landed RTL's seed
23, so only the order of the paths is read from them. Worst path into each
register, landed RTL, seed 23:

| Tap | Placer | First | Second | Third |
|---|---|---|---|---|
| 0 | 96.35 MHz | stamp_early 11.55 ns | repair_r 9.58 | key sweep address 9.02 |
| 1 | 103.19 | stamp_early 11.20 | repair_r 9.28 | key sweep address 8.54 |
| 2 | 106.53 | stamp_early 10.44 | repair_r 9.58 | key sweep address 9.25 |
| 3 | 104.53 | stamp_early 10.74 | key sweep address 9.83 | repair_r 9.28 |
| 4 | 116.78 | repair_r 8.97 | key sweep address 8.76 | key store address 8.50 |
| 5 | 112.63 | repair_r 9.43 | stamp_early 8.08 | count 7.82 |
| 6 | 109.57 | store_data 9.84 | repair_r 9.48 | stamp_early 8.80 |
| 7 | 105.97 | rx reset request synchronizer 9.98 | repair_r 9.88 | request synchronizer 9.82 |

Two paths added after be14249 limit the tap clocks:

- The stamp encode (8b48638). The voted timebase is converted to binary and
  encoded in the SFD's cycle, ten LUT levels with the vote, and the placer put
  tap 0's timebase synchronizer and voter at X81 to X84, 48 columns from the
  encoder (`scripts/placed_paths.py`, estimated arrival in ns):

  ```
  0.40  X84  Y42  tap[0].port.receive.timebase_sync_TRELLIS_FF_Q_9.Q
  2.40  X81  Y32  tap[0].port.receive.timebase_vote.bits[22].maj.F
  6.84  X33  Y32  tap[0].port.receive.stamp_encode.check[1].covered_LUT4_Z_4_C_LUT4_Z.F
  ...
 11.55  X34  Y31  tap[0].port.receive.stamp_early_TRELLIS_FF_Q_32.DI
  ```

- The start ring sweep (ae0b481). The voted frame count goes through the gray
  decode and the three-way read address multiplexer into each ring copy's read
  port, and the three copies' reads are compared pairwise into `repair_r` in
  the same cycle. ingress_rx out of context has no ring, which is why it gave
  150.38 MHz. ingress_port out of context (`scripts/ooc.sh` at 166 MHz, fabric
  capture) has it, and there this is the worst path, nine LUT levels:

  ```
  Info:   clk-to-q  0.40  0.40 Source receive.committed_r.r2_TRELLIS_FF_Q_4.Q
  Info:      logic  0.18  5.20 Source ring.copy[1].ram.mem.3.0$DPRAM_COMB2.F
  Info:      setup  0.00  9.09 Source receive.repair_r.r0_TRELLIS_FF_Q_1.M
  ```

The fix of both lies in `ingress_rx.v`. The
ring modules cannot break the sweep path alone, since a registered read port
would change the read timing that ingress_rx relies on. A sweep change was
built to measure it, and it is now in the tree. Each copy's sweep read is held in an
`ingress_stage` loaded in phase 0 (30 flip-flops a port) and compared in phase
1, the rewrite lands in phase 2, and a write by the writer in phases 0 to 2
sends the sweep back to phase 0. The pending-start and limit reads take the
pipeline's held binary counts instead of the decoded vote, which is safe for
the reasons the existing comments give for their staleness, one cycle more. The
limit is still read at least once in six cycles and the pending start once in
three.

| Figure | Landed | Held sweep read | Held read and held counts |
|---|---|---|---|
| ingress_port ooc rx_clk, routed | 110.00 MHz | 140.17 | 144.47 |
| ingress_port ooc rx_clk, placer | 103.72 MHz | 132.64 | 146.65 |
| ingress_port ooc core_clk, routed | 117.62 MHz | 110.24 | 119.77 |
| ingress unit tests | 9 of 9 | 9 of 9 | 9 of 9 |
| sweep scenario: ring flips, rewritten, restarted | 300, 166, 9 | 300, 169, 6 | 300, 169, 6 |

With both sweep changes on the row selects' RTL (LUT4 67,808, TRELLIS_FF
52,809), seed 23 placed with tap clocks of 88.43 to 128.85 MHz, one of eight
above 125 (core_clk 62.11, sram_clk 128.12, tx_clk 106.39, lane selects left
to the placer). `repair_r` left every port's list, and the stamp encode was
the worst path of taps 0, 1, 2, 3 and 5 (12.79 ns estimated on tap 0), the key
record sweep's address of taps 4 and 6. The sweep change is therefore needed
but not enough. The stamp path needs its own stage: for example, the three
synchronized copies of the gray count loaded at the SFD into a triplicated
register and converted and encoded from its vote in the next cycle, which
keeps the rule that no plain register holds the stamp without its check bits.
The stamp then reaches `stamp_early` a cycle later, and its copy into the stamp
register against the H0 write of the frame before would need to be checked
again, as would the release delay's stamp lag term. The stamp change is not
built.

With the sweep change on the RTL of the reset mends (no row selects),
ingress_port out of context (`make -C tests/unit/ingress ooc`, 166 MHz asked)
routed at 147.12 MHz on rx_clk and 121.79 MHz on core_clk, and the ingress unit
tests passed 10 of 10, power_stopped among them.

## Checks of the row selects' branch

| Check | Result |
|---|---|
| `make lint` | PASS |
| `make netcheck` | PASS: 551 triplicated registers, 3870 voted bits, 19 ECC RAMs, 8 key records, 9 voted distributed RAMs in 27 copies, 153 block RAMs |
| `make unit` | every suite passes (117 PASS lines, no FAIL) in 5 min 11 s; common has 36 passes and 13 of 13 mutants caught, the rows bench and its mutants adding about two minutes |
| `make -C tests/top smoke` | 108 passed, 0 failed |
| `make gate` on the row selects' netlist | PASS: power_up and short_frames |
| `make lanes-bad` | PASS, the binding rejected the netlist without the data RAM |
| lane binding on the landed netlist (by hand) | stops: "expected 3 row select flip-flops in each of 16 lanes, found {}" |
| `scripts/placed_paths.py` on a pattern matching eight clocks | stops, as it must |

## Not run

No seed finished routing, so there are no routed clock figures of the row
selects. The full top-level set, coverage, rates and the four-state run were
not run on this RTL. The lane binding's new stop is not in
`make lanes-bad`, which would need a synthesized netlist with the data RAM.
Only seeds 23 and 26 were placed, and the router1 spread of several placements
of one netlist was not measured. The top-level
scenarios of the sweep change are in the record of the twelfth layout run.
