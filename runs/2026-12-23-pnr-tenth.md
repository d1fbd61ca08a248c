# Whole-image placement legalises, tenth attempt, 2026-12-23

The netlist of ab1caf2 (73,773 logic cells, 88.2 %, 52,519 flip-flops) did not
leave the static placer's strict legalisation on any of eight seeds. Every seed
reached it after about five minutes and stayed there until it was stopped:

| Netlist | Change | Seeds | Result |
|---|---|---|---|
| ab1caf2 | none | 23, 26, 25, 31, 1, 7, 42, 57 | stopped after 35 to 82 min in legalisation |
| ab1caf2, golden | none | 23 | stopped after 70 min in legalisation |
| ab1caf2 | simulated annealing placer | 23 | legal at once (12.5 s), but its temperature was 0.011 after 10 iterations with the wirelength of a random placement (12.8 M, against about 1 M), stopped |
| ab1caf2 | LUTs mapped for area by ABC (72,826 cells) | 23, 26 | stopped after 27 min in legalisation |
| ab1caf2, edited | LSR removed from the 3,787 lone flip-flops of the 62 reset sets without a paired one | 26, 25 / 23, 31 | placed in 1,272 and 1,485 s / stopped after 75 and 55 min |
| ab1caf2, edited | LSR removed from all 5,970 lone flip-flops on a reset net | 23, 25 | stopped after 20 min |
| 5fe66d7, without `pnr/anchor.py` | reader slots and receive lanes without their clears | 26, 31 / 23, 25 | placed in 1,410 and 1,924 s / stopped after 27 min |
| 5fe66d7 | as above, with `pnr/anchor.py` | 23, 25 | placed in 884 and 956 s |
| 5fe66d7, golden | with `pnr/anchor.py` | 23 | placed in 1,023 s |
| 5fe66d7 | with `pnr/anchor.py` and the unit boxes of `pnr/bounds.py` | 23 | stopped after 37 min in legalisation |

The edited netlists were test inputs for the placer only and are not the design.

## Cause

nextpnr gives the eight flip-flops of a logic tile one clock and one LSR net, and
the two flip-flops of a slice one clock enable. Its packer ties a flip-flop to
the LUT that drives it, and the static placer's legaliser places these pairs
first, largest first, and never moves them again. A flip-flop without a LUT
before it comes last, and it can only go to a tile whose flip-flops all share
its clock and LSR net. When no paired flip-flop uses that pair of nets, it needs
a tile that holds no other flip-flop at all, and the legaliser searches the
whole device for one without a limit. The netlist had 62 such reset sets with
3,787 flip-flops: the four beat assembly slots of each ingress reader, cleared
when their beat moved on (2,304), the receiver's upper word lanes (448) and the
AND-OR selects of the statistics block and the register read path (1,035). The
staged beats of dd5bfc1 added 4,640 lone flip-flops that take the free
flip-flop sites such a set could still use, which fits the netlist of 65a5e82
placing on two of four seeds and that of dd5bfc1 on none. This reading of the
legaliser comes from nextpnr's static placer source and the runs above, not
from a trace of the stalled runs, which have no symbols.

## Fix

- The reader's slots no longer take a clear. A pad word is written as zero
  through a mapped gate (`zero_gate`, one LUT a bit shared by the four slots),
  and each beat writes all four slots in turn. A simulation check stops a beat
  that moves on with a slot unwritten; it stopped every ingress unit scenario
  when pads were not written, and passes on the committed RTL.
- The receiver's lanes 1 to 7 load a gated byte instead of taking the word's
  clear (8 LUTs a port).
- `pnr/anchor.py`, run before placement, binds the lone flip-flops of every
  reset set with fewer than eight paired flip-flops into whole tiles near their
  unit, two of one clock enable to a slice: 1,445 flip-flops of 63 sets in 206
  tiles. The placer keeps them fixed. This takes the statistics selects and the
  reset synchronizers out of the legaliser's hands without adding logic.

The two RTL changes add 609 logic cells (74,382, 88.9 %). The full top-level
set passed 156 of 156 on this RTL, with the unit suites and the four-state run.

With the anchors the legaliser also moved the cells less: the wirelength it
added was 305,405 and 309,847 on seeds 23 and 25, against 540,349 to 638,480 on
the four placements without them, and the placer's estimates rose:

| Clock (MHz, placer estimate) | 23, anchors | 25, anchors | 26, none | 31, none | Target |
|---|---|---|---|---|---|
| core_clk | 58.95 | 59.50 | 26.77 | 46.68 | 85 |
| sram_clk | 161.47 | 159.87 | 92.66 | 128.97 | 150 |
| tx_clk | 101.44 | 119.82 | 109.19 | 97.06 | 125 |
| lowest tap rx_clk | 82.08 (port 3) | 108.61 (port 3) | 78.87 (port 3) | 94.94 (port 4) | 125 |

The eighth record's seed 23 estimated core_clk at 46.56 MHz and routed at 66.48.

![Placement of seed 23 of 5fe66d7 with the anchors](2026-12-23-pnr-tenth-seed23.png)

## Routing

Router1 with timing drive ran on all four placements of 5fe66d7. Arcs left of
about 320,000 in router1's queue, with its elapsed routing time:

| Seed | Placement | 1 h | 2 h | 3 h | Last seen |
|---|---|---|---|---|---|
| 23 | anchors | 149,710 | 107,096 | 98,262 | 95,913 (11,819 s) |
| 25 | anchors | 106,992 | 90,208 | 87,752 | 87,779 (11,557 s) |
| 26 | none | 146,508 | | | 131,660 (5,954 s), stopped |
| 31 | none | 141,832 | | | 117,013 (5,456 s), stopped |

In their third hour the anchored seeds cleared only about 9,000 and 2,500 arcs,
against the eighth record's seed 23, which was at 33,873 after two hours and
finished at 3 h 43 min, so at this fill router1 no longer converges within a
working session on these placements. The congestion behind it was not mapped.
Seeds 26 and 31 and the golden image's routing were stopped to leave cores to
the anchored seeds and to router2. The edited netlist's seed 26 had 64,207 arcs
left after 2 h 28 min and was stopped as well. Router2 with timing drive and
eight threads on the anchored placements of seeds 23 and 25 went from 121,565
overused wires to 43,729 in six iterations on seed 25, then rose again to
49,314 at the ninth, and seed 23 to 55,337, after about 35 minutes, so it was
stopped. None of these runs finished before the work landed, so there are no
routed figures, hold results or placement check of this netlist.

## Not run or not shown

The floorplan's unit regions and stripes (`FLOORPLAN=1`) still stop
before placement: the tap regions are 93 to 97 % full, the timebase copy 2
stripe 61 %, and three carry chains span more columns than their stripe.
The unit boxes (`BOUNDS=1`, raised to a 90 % bar) with the anchors stayed in
legalisation on seed 23 for 37 minutes until the run was stopped, so the boxes
stall for another reason as well, which was not traced. It was tried on one
seed only.
