# Whole-image place and route, ninth attempt, 2026-12-23

The eighth record's seed 23 finished routing after the work had landed
(core_clk 66.48, sram_clk 174.89, tx_clk 113.93 MHz, tap port 4 at 119.30), and
`scripts/setup_slack.py` then listed every failing endpoint of it: 1,487 on
core_clk, 32 on tap port 4's rx_clk and 7 on tx_clk. The fixes below follow
those lists.

| Failing endpoints, eighth record seed 23 | Endpoints | Worst slack (ns) | Cause | Fix |
|---|---|---|---|---|
| core_clk timebase copy | 43 | -3.280 | vote and gray-to-binary conversion (10 LUTs) into output copies drawn 46 x 47 tiles apart | the voted gray count is registered per copy before the conversion (65a5e82) |
| merge status, last released, order, clamp | 206 | -1.507 | every path starts at the timebase copies, 128 to 148 tiles (width plus height) from the merge | `now` reaches the merge and the register bus through two boundary stages each (65a5e82) |
| ingress readers | 1,176 | -2.989 | the reader's state enables and clears 288 assembly registers that were drawn 109 to 165 tiles towards the buffer's beat multiplexer | beats and their flags cross through two stages beside their valid (dd5bfc1) |
| buffer copy engine | 45 | -1.168 | a tap port's reset copy through the unstaged beat flags into the copy engine | as above |
| tx_clk, egress FIFOs | 4 | -0.777 | error flags after the FIFO's decoder (12 cells) | the dual-clock RAM's events a cycle behind its data (65a5e82) |
| tx_clk, timebase copy 1 | 3 | -0.123 | not traced | none |
| tap port 4 receive | 32 | -0.382 | FCS register's clear from a received-byte register placed 80 rows from the port | none in RTL; a placement outlier |

The netlist of 65a5e82 (73,488 logic cells, 87.9 %, 47,723 flip-flops) was
placed on the committed seed 23 and on seeds 26, 25 and 31 with `pnr/run.sh`
(static placer, then router1 with timing drive). The netlist of dd5bfc1, with
the staged beats (73,490 logic cells, 52,363 flip-flops), was placed on the same
four seeds. The placements of 65a5e82 on seeds 23 and 26 took 1,780 and 1,490 s.
The placer's estimates are below those of the eighth record, as the eighth
record's estimates were below its routed figures:

| Clock | Seed 23 | Seed 26 | Eighth record, seed 23 estimate / routed | Target |
|---|---|---|---|---|
| core_clk | 38.09 | 37.20 | 46.56 / 66.48 | 85 |
| sram_clk | 83.41 | 106.89 | 133.32 / 174.89 | 150 |
| tx_clk | 102.73 | 92.70 | 101.33 / 113.93 | 125 |
| tap rx_clk short of 125 | 2 of 8 | 3 of 8 | 5 of 8 / 1 of 8 | |

Router1 with timing drive on these two placements had not finished when the
work landed. Remaining arcs of 317,908 (router1's queue):

| Seed | 3,061 s | 6,014 s | 9,297 s | 13,928 s |
|---|---|---|---|---|
| 23 | 125,089 | 88,226 | 60,906 | 42,406 |
| 26 | 133,917 (3,336 s) | 101,293 (6,284 s) | 72,571 (9,584 s) | 58,715 (14,234 s) |

At the last rate of about 250 arcs a minute seed 23 needed nearly three hours
more, against 3 h 43 min in all for the eighth record's seed 23, whose queue
was at 33,873 after two hours. So this netlist has no routed figures, and
whether the timebase, `now` and event changes cleared their endpoints is not
shown.

Seeds 25 and 31 of 65a5e82, started again after a first stop, stayed in the
static placer's strict legalisation for 90 minutes until they were stopped, and
seeds 23 and 26 of dd5bfc1 for more than three and a half hours (seeds 25 and
31 of dd5bfc1 were stopped after 50 minutes to free cores). The placements of
seeds 23 and 26 of 65a5e82 had left it after about 20 minutes on the same
machine. The staged beats add 4,640 flip-flops that have no
enable and no clear, and legalisation of that netlist did not end on either
seed, so whether they help core_clk is not known. The tap ports' placement is
tighter than in the eighth record: the blue tap logic keeps to the edges.

![Placement of seed 23 of 65a5e82](2026-12-23-pnr-ninth-seed23.png)

Router2 with timing drive on the placements of seeds 23 and 26 brought the
overused wires from 126,099 to 49,492 in six iterations, then rose again to
53,937 and 56,053 at the eighth, after about 28 minutes, and was stopped.

## Unit boxes

`pnr/bounds.py` (`BOUNDS=1`) holds each unit's logic inside a box near its pins,
with boxes overlapping their neighbours and each 15 to 51 % full, to cut the
spread that the placement images show (tap port 0 from column 3 to 97 on the
eighth record's seed 23). On the netlist of 65a5e82 the static placer spent
more than an hour in strict legalisation on seeds 23 and 26 before the runs were
stopped, as the unit regions and stripes of `pnr/floorplan.py` had at 90 %. The
heap placer with the same boxes stopped after 46 s:

```
ERROR: Unable to find legal placement for cell 'request[2]_LUT4_Z_7' of type 'TRELLIS_COMB' after 10001 attempts
```

So the regions fail in the placer's legalisation at any fill tried, and the
region fill is not the only cause.

## Not run

- No routed report, hold check, setup report, placement check or bitstream of
  either netlist.
- Seeds 25 and 31 of 65a5e82 and the four seeds of dd5bfc1 did not leave
  placement; the key record and sram_clk reset changes that followed
  (7cfffd0, 6dce814) were synthesized and packed only (73,773 logic cells).
- No unit was timed out of context in its region.
