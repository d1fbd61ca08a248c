# Third area pass: mapping settings, the mismatch compare and four units, 2026-12-26

At 0763803 the image packed to 77,019 logic cells (92.1 %), and the twelfth
record showed router1 not converging at that fill. This pass looked first at
synthesis settings, which cost no function, then at the mismatch compare that
every voted bit carries, and then at the own logic of the ingress port (eight
instances), the shared buffer, the flow lookup and the egress port. Every
function, triplicated register and check bit is kept, and no port of any unit
takes or gives a transfer in a different cycle; values on a port may differ
only in cycles without a transfer.

## Mapping settings

Each row is `make synth pack` on the RTL of 0763803 with one change to
`syn/synth.sh`. abc9 maps about 51,000 of the LUTs; the voters (three kept LUT4
a voted bit), the carry chains, the distributed RAM and the hand-placed
multiplexers lie outside it.

| Setting | Logic cells packed | Change |
|---|---|---|
| `synth_ecp5 -nowidelut` (landed) | 77,019 | |
| wide LUTs (PFUMX, L6MUX21) allowed | 77,401 | +382 |
| abc9 with LUT5 (`-maxlut 5`) | 76,727 | -292 |
| same, with a 9 ns delay target or `&if -a` | 76,727 | -292 |

```
landed:        Mapping (K=4)  :  lut =  51163  edge =  165742  lev =   12
LUT5 allowed:  Mapping (K=5)  :  lut =  46637  edge =  159329  lev =   20
```

ABC already recovers area under its delay target, so neither wide LUTs nor an
area-first mapping moves the total by as much as 0.5 %, and the LUT5 mapping
nearly doubles the logic depth. None was taken.

## Mismatch compare

`tmr_reg` set its mismatch flag from a bitwise compare of the three copies, a
LUT a bit and an OR tree, about 1.33 LUT a voted bit. It now compares the
parities of the copies, one XOR tree each, about one LUT a bit. Every single
upset changes exactly one parity, so the counts of the fault injection are
unchanged (faults_every_register passed); copies that differ in an even number
of bits are no longer counted, which only a multiple upset or a copy held in
reset can make.

## Unit passes

The per-unit figures are `make area` (synthesis without flattening). It
overstates modules whose inputs are tied to constants, so several changes that
remove such logic only show there; the packed total is the figure that counts.

| Unit | Estimate | 0763803 | now | Main changes |
|---|---|---|---|---|
| Shared buffer | 6,000 | 15,815 | 15,385 | granted port's fields through `buffer_mux8`, one beat count subtractor per reader, one request multiplexer per copy, one lead subtraction for both readers, state codes |
| Flow lookup | 5,500 | 8,267 | 7,436 | decoder flip mask from split syndrome decodes, narrow encoders for mostly constant words, slice selects for the request word and truncation length, write pointer taken from the tag |
| Ordered merge | 4,000 | 5,682 | 5,579 | parity compare only |
| Ingress port, each | 3,000 | 4,402 to 4,440 | 4,089 to 4,120 | one load of the reader's words left, shared release step, event counts compared in gray, the key writer's EtherType flag registered |
| Register bus | 3,000 | 3,983 | 3,944 | parity compare only |
| Egress port, each | 2,000 | 3,777 | 3,344 | read position as a word offset, pad count in place of the stored byte count, one FCS step, occupancy and boundary steps on carry chains |
| Timebase | 1,200 | 1,984 | 1,956 | parity compare only |
| Whole image, `make area` | 49,700 | 79,225 | 74,496 | |

| Step | Commit | Logic cells packed | Flip-flops |
|---|---|---|---|
| before | 0763803 | 77,019 (92.1 %) | 52,759 |
| parity compare | 3c16b8f | 75,731 (90.5 %) | 52,759 |
| egress port and ingress reader | dbbe9d3 | 74,455 (89.0 %) | 52,671 |
| flow lookup, ingress receive side, shared buffer | 34a70e7 | 73,711 (88.1 %) | 52,635 |

Out of context on one seed each, before and after: egress_fabric tx_clk 131.6
to 136.5 MHz and core_clk 133.0 to 140.2; ingress_port core_clk 121.79 to
125.06 and rx_clk 147.12 to 149.86 (another build 153.63); flow_lookup sram_clk
174.25 to 175.28 and core_clk 114.39 to 119.67; shared_buffer core_clk 91.19 to
93.99. Single-seed figures moved by several MHz between builds of identical
logic, so they show only that nothing got clearly slower.

## Layout runs

`make pnr-seeds` (static placer, data RAM lanes bound, anchors, router1 with
timing drive) on two netlists, seeds side by side, with the top-level sets,
coverage and the gate-level build running on the same machine, so the
placement times are longer than the twelfth record's. Placer estimates in MHz;
taps are the lowest and highest of the eight and how many reach 125.

| Seed | RTL | Placement | core_clk (85) | sram_clk (150) | tx_clk (125) | tap rx_clk (125) | taps met |
|---|---|---|---|---|---|---|---|
| 23 | 17b9798 (parity compare) | 1,448 s | 55.79 | 164.45 | 85.71 | 98.71 to 133.07 | 2 |
| 26 | 17b9798 | 1,332 s | 58.93 | 148.13 | 90.11 | 100.61 to 133.21 | 1 |
| 25 | 17b9798 | 1,299 s | 60.62 | 148.13 | 73.29 | 88.96 to 130.91 | 1 |
| 31 | 17b9798 | 1,197 s | 59.06 | 169.98 | 80.98 | 101.88 to 119.20 | 0 |
| 23 | 34a70e7 (all passes) | 1,233 s | 57.09 | 164.77 | 98.35 | 98.96 to 126.21 | 1 |
| 26 | 34a70e7 | 1,303 s | 56.62 | 145.45 | 112.55 | 96.81 to 135.08 | 3 |
| 25 | 34a70e7 | 1,085 s | 53.78 | 158.03 | 95.09 | 93.07 to 137.76 | 1 |
| 31 | 34a70e7 | 1,196 s | 53.08 | 164.45 | 93.55 | 111.00 to 137.61 | 2 |

The sram_clk estimate rose from 132 to 139 MHz in the twelfth record to 145 to
170, with the lookup's smaller decoder and selects. core_clk, tx_clk and the tap
clocks did not move beyond the spread between seeds. `scripts/placed_paths.py`
on seed 23 of 34a70e7 names the causes:

```
20.56 ns (48.6 MHz) into tap[6].port.reader.taken_r.r2_TRELLIS_FF_Q_4.DI
    0.40  X65  Y53  lookup_reset.copy[2].rst_q_TRELLIS_FF_Q.Q  lookup_rst[2]
    6.61  X44  Y17  lookup.client.ring_r.d_LUT4_Z_1_D_LUT4_Z_1.F
   16.98  X93  Y89  lookup.client.ring_r.d_LUT4_Z_17_D_LUT4_C.F
11.00 ns (90.9 MHz) into tap[2].port.receive.stamp_early_TRELLIS_FF_Q_7.CE
    0.40  X6   Y44  tap[2].port.capture.rx_byte_TRELLIS_FF_Q_7.Q
    4.86  X9   Y76  tap[2].port.receive.mac_state_r.r0_..._LUT4_D.F
11.80 ns (84.7 MHz) into timebase.level_sync.meta0_TRELLIS_FF_Q_8.LSR
    0.40  X100 Y20  timebase_reset.copy[0].rst_q_TRELLIS_FF_Q.Q
```

The worst core_clk path is the header take, which the lookup client decides
from its answer queue and sends to all eight ingress readers without a stage
(known issue 5): its route crosses the device from the lookup under the top
banks to port 6 in the lower right. The next group lies inside one reader's
beat assembly. The tap clock paths run from the receive byte register through
the SFD decision to the stamp's enable, with the port's logic spread over 40
rows, and tx_clk's worst endpoint is a reset net into the timebase's level
synchronizer. A stage on the header take, with the take counted as a credit in
the reader, is the next fix for core_clk; it changes the header handshake and
the specification's admission term, so it was not made in this pass.

Router1 on the four placements of 34a70e7, arcs left of about 323,000 (the
progress line nearest each time):

| Seed | 30 min | 1 h | 2 h |
|---|---|---|---|
| 23 | 106,586 | 65,181 | 46,498 |
| 26 | 92,518 | 57,967 | 42,117 |
| 25 | 94,216 | 58,075 | 46,154 |
| 31 | 81,097 | 46,809 | 38,299 |

The twelfth record's netlist (92.1 %) had 79,656 to 87,145 arcs left after 30
minutes, 59,567 to 69,991 after an hour and 46,013 to 58,629 after two hours,
on a machine without other load. At 88.1 %, on a shared machine, router1 is no
faster in the first hour and about 10,000 arcs ahead after two, and it still
clears only a few thousand arcs in each later half hour, so the area taken out
here is not enough for routing to converge. The eighth record's netlist
(84.9 %) is the only one that routed. The run was left routing when this
landed.

![seed 23 placement, 34a70e7](2026-12-26-area-third-seed23.png)

## Checks on 34a70e7

| Stage | Result |
|---|---|
| `.ci/run`, clean clone, empty HOME (c4f6c1c, one specification paragraph more) | passed in 13 min 54 s, with four layout seeds and coverage running alongside |
| `make unit`, `make lint` | pass |
| `make -C tests/top full` | 178 passed, 0 failed, no known failure |
| `make rates` | 7 of 7; uncongested latency median 22.45 us, maximum 45.38 us over 1,390 frames |
| `make gate` | power_up and short_frames pass on the synthesized netlist (1,211 s) |
| `make fourstate` | PASS |
| `make coverage` | 95.59 % (1,083 of 1,133) of rtl/ lines after the smoke and full sets, 93.20 % (1,056 of 1,133) after the smoke set |
| `make netcheck` | PASS: 553 triplicated registers, 3,853 voted bits, 19 ECC RAMs, 9 voted distributed RAMs in 27 copies |
| unit mutants | lookup 25 of 25 caught (two rows had named lines that an earlier mend rewrote, and now follow them), buffer 13 of 13 caught, egress selftest (its planted faults, with a new short-frame row) passes |

## Not done or not checked

No seed finished routing, so there are no routed clock figures, hold check,
placement check, routed crossing check or bitstream of this netlist. The
out-of-context figures above are single seeds. Ideas measured and not taken:
the data RAM's depth select done by the block RAMs' output reset and an OR
(about 305 cells, in `ecc_ram`, not simulated), 2,048 x 9 data blocks for a
3:1 select (about 288 cells for 16 more EBRs), the lookup's sweep timer as an
LFSR (about 80, which the sweep_period unit test reads as a binary count), one
adder for the reader's first data address and address step (31 to 37 cells,
core_clk out of context down to about 113 MHz). The invariants that some of the
changes rest on are listed in the README's known issues.
