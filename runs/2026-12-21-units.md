# Units out of context, 2026-12-21

Each unit was synthesized with `synth_ecp5 -nowidelut` and placed and routed alone
with `nextpnr-ecp5 --out-of-context --placer static` on the LFE5U-85F, speed 8,
through `scripts/ooc.sh`. Every clock was constrained to the one frequency given
to the script, so a unit with two clocks shows both against the faster target.
nextpnr cannot place DDR I/O cells without pads, so the ingress, lookup and egress
runs replace them with fabric flops. Logic cells are TRELLIS_COMB as nextpnr
reports them (LUT4, two per carry cell, and the LUTs of distributed RAM).

## First pass and area passes

The first synthesis of the whole image came to 93,005 logic cells after packing,
111 % of the device, so nothing could be placed. Triplication was the main cost:
every triplicated bit costs three voter LUTs and about 1.3 LUTs of mismatch
detection before its next-state logic. The area passes triplicated only the
control state (statistics counts, keys, hash and CRC state and data shift
registers became single registers) and narrowed what stayed triplicated.

| Unit | Logic cells, first | Logic cells, latest | FFs | EBRs | Fmax, latest | Target with margin |
|---|---|---|---|---|---|---|
| Ingress port (one of eight) | 6,655 | 3,831 | 2,789 | 4 | rx_clk 145.7, core_clk 128.9 | 166, 113 |
| Flow lookup | 9,000 | about 7,600 (synthesis) | 5,377 | 4 | sram_clk 161.3 / 135.9 / 148.3 on seeds 1-3, core_clk 106.1 | 200 (150 needed), 113 |
| Shared buffer | 18,000 | 19,999 | 6,797 | 94 | core_clk 108.7 | 113 |
| Ordered merge | 9,785 | 5,574 | 2,027 | 4 | core_clk 117.0 | 113 |
| Egress port (one of two) | 4,981 | 4,292 | 2,179 | 4 | tx_clk 133.6, core_clk 143.9 | 166, 113 |
| Register bus | 16,706 | 3,987 | 3,926 | 3 | core_clk 139.0 | 113 |
| Timebase | 2,336 | 2,336 | 725 | 0 | tx_clk 171.3 | 166 |

By these figures the image needs about 79,000 logic cells, 94 % of the device's
83,640. The shared buffer has had no area pass and is the largest single unit.

## What limits timing

- Every ECC RAM path started with the EBR clock-to-output (about 4.3 ns) and ran
  through the SECDED decoder into the scrub's control state. The scrub now acts on
  the registered decoder result a cycle later, and `OUTPUT_REGISTER=1` adds the
  EBR output register where a unit can take a read latency of 3.
- The merge reached 117 MHz after its head reload was read a cycle earlier and its
  mismatch OR was registered.
- The flow lookup's sram_clk path runs from the pair and window registers back
  into the window registers through a voter and 4 to 7 logic levels.
- The egress tx_clk path runs through the (72,64) decoder of the egress FIFO into
  its event register.

## Second round

A second round of timing and area passes followed on the three units that
most limited the image. Figures are from `scripts/ooc.sh` and nextpnr seeds run
side by side on the same netlist.

| Unit | Logic cells before | after | FFs | EBRs | Fmax after | Commit |
|---|---|---|---|---|---|---|
| Ingress port (one of eight) | 3,873 | 3,196 | 2,800 | 5 | rx_clk 149.5 to 153.9, core_clk 127.5 to 128.8 over four runs | 9b64b8a |
| Shared buffer | 19,999 | 16,534 | 6,386 | 94 | heap placer 94.1, 96.7, 107.2; static placer 99.8 on one seed, two seeds stay at EBR overlap | 29b9b45 |
| Flow lookup | 7,451 | 7,476 | 5,252 | 4 | sram_clk 192.7 to 198.6, core_clk 120.6 to 134.2 over three seeds | 91d609a |

In the ingress port most of the saving came from short sums. A carry chain
costs about five logic cells more than its LUTs once packed, and the port had
about 50 short increments, constant additions and compares on chains; written
as gates they map to LUTs. The stamp is held as data with its share of the H0
check bits instead of as a triplicated register, and the key record moved into
a block RAM. In the shared buffer the copy engine's per-port contexts went from
288 voted bits to 96, with each port's cell pointers in a per-copy distributed
RAM, and the 8:1 beat multiplexer is built from wide-function primitives.

The buffer still misses 113 MHz. Two of the three heap seeds are limited by the
EBR clock-to-output (4.26 ns) and the route to the data RAM's 5:1 row
multiplexer inside `ecc_ram`, the third by the free-list allocator loop (grant,
pop, free-list advance, prefetch enable). The ingress rx_clk paths (6.5 to 6.7
ns) run from a count voter through the word and store logic to the overflow
register, and from the committed gray count through the ring read to the limit
register.

With both passes the image packs to 70,326 logic cells at 29b9b45, 84 % of the
device against 93 % before, and to 72,856 (87 %) once synthesis folds the
synchronous clears of small reset nets into logic (288afc2,
`runs/2026-12-21-pnr-second.md`).

## Not run

Hold was not analysed, because nextpnr has no hold analysis for the ECP5.
