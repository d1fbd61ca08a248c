# Flow lookup sram_clk pass, 2026-12-22

In the fifth whole-image attempt sram_clk reached 82.98 and 90.74 MHz against
150. Its two worst paths were a reset net and a decoder output. Seed 23 ran
from `sram_reset.copy[1].por_chain` to the lookup's scrub entry register (11.02
ns, 9.73 ns of routing, 62 x 10 tiles), because the sram_clk synchronizer drove
every reset input of the lookup engine from wherever it was placed. Seed 26 ran
from the decoder's last stage through the correcting xor to `code_result` (11.48
ns, one route over 53 x 52 tiles), because the corrected word left a LUT and fed
the request fetch, the fingerprint compare and the host and scrub captures.

An out-of-context run of the unit does not time a net that starts at a port, so
neither reset path shows there. `tests/unit/lookup/flow_lookup_resets.v` puts
the unit behind `reset_sync` and `reset_copy` as `tap_top` does, and
`make -C tests/unit/lookup ooc-resets-seeds` times it on seeds 1 to 3. With it,
copy 1 of the sram_clk power-up chain reached the fetch state through five
cells (5.91 ns) on seed 1, and copy 0 of the domain reset reached the op state
on seed 3 (6.13 ns).

## Changes

- Both sram_clk resets pass through a `reset_copy` inside `flow_lookup`, one
  flop per copy beside the engine. The copies are preset by their own copy of
  `sram_rst_por`, since the unit has no port for the raw power-up reset. Logic
  held once still takes the majority of the three copied resets.
- The decoder registers the corrected word in its third stage. The flip mask is
  taken from the syndrome and the overall parity, which is now registered with
  the syndrome, so each mask bit depends on eight flops. The word leaves the
  decoder in the same cycle as before.
- The request queue's two halves are read with the addresses of voters 0 and 1,
  and the word phase and the write data selects have their own votes for each
  wide group of data registers.
- The fetch steps (kind, data, flags) and the op's last pair are held as
  triplicated flags set a cycle ahead, and the eights of the answer queue in use
  are registered before the room compare.
- Engine events are registered once more before their crossing.

No cycle was added to the lookup pipeline. The release delay allowances add up
to 18,694.9 ns against 18,696 ns for the 2,337 counts, so one more sram_clk
cycle (6.7 ns) would need RELEASE_DELAY 2,338. A cycle in the request fetch
would also make the lookup-near flag miss the choice that follows a lookup's
last pair, which costs two cycles for every lookup.

## Results

Seeds 1 to 3 of `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static` at 200 MHz on the same netlist per row, base
c2040b7:

| Top | RTL | sram_clk seed 1, 2, 3 (MHz) | core_clk seed 1, 2, 3 (MHz) | Logic cells | FFs |
|---|---|---|---|---|---|
| flow_lookup | base | 197.67, 175.01, 187.97 | 126.36, 127.16, 133.07 | 7,473 | 5,252 |
| flow_lookup | after | 184.81, 197.71, 199.76 | 134.35, 133.21, 137.06 | 7,536 | 5,291 |
| flow_lookup_resets | base | 169.06, 172.71, 163.24 | 135.39, 128.93, 132.10 | 7,516 | 5,294 |
| flow_lookup_resets | after | 201.78, 196.27, 196.19 | 125.80, 129.75, 129.23 | 7,563 | 5,333 |

Worst sram_clk paths before, seeds 1 to 3 of each top:

```
flow_lookup        answer pointer voter -> answer room compare -> scrub state    5.06 ns, 6 cells
flow_lookup        fetch state voter -> data step -> fetch pointer                5.71 ns, 4 cells
flow_lookup        op voter -> last pair -> choice -> op                          5.32 ns, 6 cells
flow_lookup_resets sram_reset.copy[1].por_chain -> fetch state                    5.91 ns, 5 cells
flow_lookup_resets fetch state voter -> fetch pointer                             5.79 ns, 4 cells
flow_lookup_resets sram_reset.copy[0].domain_reset -> op state                    6.13 ns, 6 cells
```

and after:

```
flow_lookup        last marker stage -> outcome register LSR                     5.41 ns, 4 cells
flow_lookup        word phase voter -> scrub entry                                5.06 ns, 4 cells
flow_lookup        choice voter -> op                                             5.01 ns, 6 cells
flow_lookup_resets word phase voter -> decoder input select                      4.96 ns, 3 cells
flow_lookup_resets last marker stage -> outcome register LSR                     5.10 ns, 4 cells
flow_lookup_resets fetch pointer voter -> request queue read -> decoder input     5.10 ns, 3 cells
```

No reset net is among the worst paths after the change. Routing is 70 to 80 %
of every remaining path, and the spread between seeds (up to 15 MHz on one
netlist) is larger than most single fixes. The unit alone stays below the 200 MHz
aim on seed 1 (184.81 MHz). The lookup client's core_clk logic was not changed.

## Not run

The whole image was not synthesized, placed or routed again, so the in-context
effect on the decoder and reset paths is not measured. Hold was not analysed.
