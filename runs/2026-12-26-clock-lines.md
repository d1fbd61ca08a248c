# Clocks left unrouted by nextpnr's global router, 2026-12-26

The routing log of seed 23 of the third area pass (34a70e7) lists ten
`routing clock net ... using global` lines for the fourteen global buffers of
the image:

```
Info:     routing clock net reset_clk using global 0
Info:     routing clock net $glbnet$tx_clk using global 1
Info:     routing clock net $glbnet$tap_rxc[7]$TRELLIS_IO_IN using global 2
  ... tap_rxc[6] to tap_rxc[2] on globals 3 to 7
Info:     routing clock net $glbnet$mon_rxc$TRELLIS_IO_IN using global 8
Info:     routing clock net $glbnet$cap_rxc$TRELLIS_IO_IN using global 9
```

core_clk, sram_clk (`sram_core_clk`) and the rx_clk of tap ports 0 and 1 have
no line.

## Cause

nextpnr-ecp5 0.11.1 gives a global buffer one of lines 0 to 7 when its net has
any load other than a slice clock, a distributed RAM write clock or an I/O logic
clock, and a block RAM's CLKA or CLKB is such a load. It takes the buffers in
the reverse order of their names, gives the others the lowest free line, and
skips a buffer of the first kind once lines 0 to 7 are taken. The router then
leaves the skipped nets alone, because they are marked global. Eleven clocks of
the image have block RAM loads (core_clk with 248, sram_clk 2, tx_clk 8 and a
PLL input, each rx_clk 6), and reset_clk took line 0 first, so four were
skipped.

A stand-in with twelve clocks, each with one block RAM and a few flip-flops
(`tests/cases/clock_standin.v`), shows the result: routed the same way, the
four skipped clocks keep only their source wire in the routed design
(`clock_check: ... on global lines none`). The routed figures of the earlier
records, and the bitstreams made from them, therefore rest on unconnected
clocks wherever the same order applied. For 34a70e7 it did, as above; the
eighth record's logs are not kept.

The limit is nextpnr's, not the device's. In the routing graph a block RAM's
clock pin is reached from every line through the tile's clock multiplexer:

```
X4/Y22/JCLKB_EBR <- X5/Y22/JCLK0 <- X5/Y22/G_HPBX1200
X4/Y22/JCLKB_EBR <- X5/Y22/JCLK0 <- X5/Y22/G_HPBX0300
```

## Fix

Before routing, `pnr/clock_order.py` renames the buffers so that nextpnr takes
the block RAM clocks first, largest first, and then the others, and writes the
plan. `pnr/clock_overflow.py`, a pre-route script, routes each clock that
nextpnr will skip onto a spare line from 15 down, as nextpnr routes its own:
the buffer to the line in all four quadrants, each load from the line's branch
in its tile through the tile's clock multiplexer, and the tap and spine buffers
of that branch, all bound locked. `pnr/clock_check.py` fails a routed design
with a clock on no line, on two lines, on an unplanned line or on a general
routing wire.

Plan for the placement of 34a70e7, seed 23, and the start of its routing:

```
clock_order: $glbnet$core_clk: 36773 loads (DP16KD.CLKA, DP16KD.CLKB), line 0 by nextpnr
clock_order: $glbnet$tx_clk: 2834 loads (DP16KD.CLKB, EHXPLLL.CLKI), line 1 by nextpnr
clock_order: $glbnet$sram_core_clk: 2708 loads (DP16KD.CLKB), line 2 by nextpnr
clock_order: $glbnet$tap_rxc[0]$TRELLIS_IO_IN: 1579 loads (DP16KD.CLKA, DP16KD.CLKB), line 3 by nextpnr
  ... tap_rxc[1] to tap_rxc[4] on lines 4 to 7
clock_order: $glbnet$tap_rxc[5]$TRELLIS_IO_IN: 1579 loads (DP16KD.CLKA, DP16KD.CLKB), line 15 by clock_overflow
clock_order: $glbnet$tap_rxc[6]$TRELLIS_IO_IN: 1579 loads (DP16KD.CLKA, DP16KD.CLKB), line 14 by clock_overflow
clock_order: $glbnet$tap_rxc[7]$TRELLIS_IO_IN: 1579 loads (DP16KD.CLKA, DP16KD.CLKB), line 13 by clock_overflow
clock_order: $glbnet$cap_rxc$TRELLIS_IO_IN: 68 loads (clock pins only), line 8 by nextpnr
clock_order: $glbnet$mon_rxc$TRELLIS_IO_IN: 68 loads (clock pins only), line 9 by nextpnr
clock_order: reset_clk: 33 loads (clock pins only), line 10 by nextpnr
clock_overflow: $glbnet$tap_rxc[7]$TRELLIS_IO_IN routed on line 13, 1579 loads
clock_overflow: $glbnet$tap_rxc[6]$TRELLIS_IO_IN routed on line 14, 1579 loads
clock_overflow: $glbnet$tap_rxc[5]$TRELLIS_IO_IN routed on line 15, 1579 loads
Info:     routing clock net $glbnet$core_clk using global 0
  ... eleven lines, every clock as planned
```

Router1 counts no arcs of global nets, so the change does not alter its work
(323,019 arcs either way on 34a70e7); its effect is on the image, not on
routing time.

## Check at full size

`pnr/clocks_only.py` keeps only the buffers' nets of a placed design, so the
clocks route in about 40 s. On the placement of 34a70e7, seed 23:

| Routing | clock_check |
|---|---|
| nextpnr alone, buffers as placed | FAIL: core_clk, sram_core_clk, tap_rxc[0], tap_rxc[1] on no line |
| ordered, overflow routed | PASS: 14 clocks, each on its planned line, no general routing wire |

```
clock_check: $glbnet$core_clk: 55610 wires, line [0], 0 general routing wires
clock_check: $glbnet$tap_rxc[5]$TRELLIS_IO_IN: 2572 wires, line [15], 0 general routing wires
clock_check: $glbnet$tx_clk: 5170 wires, line [1], 0 general routing wires
clock_check: PASS: 14 clocks on global lines only
```

`pnr/run.sh` now routes the clocks alone this way after placement and stops
the seed when they do not route or the check fails, and `make placement` runs
the check again on each routed seed. On the stand-in, `make clockcheck-bad`
routes one placement both ways: the check fails four clocks on no line without
the two scripts and passes twelve with them.
