# First place and route of the whole image, 2026-12-21

The netlist came from commit 5d0b6c9, synthesized with `make synth` in a clean
work tree. The floorplan script of that commit stopped on nextpnr's name for the
output port direction, so seed 1 was rerun with the fix of commit 40a8ac3; nothing
else changed. Both seeds ran with `--placer static --timing-allow-fail`, which
this first run was allowed so that it could give a complete report.

| Seed | Floorplan | Command |
|---|---|---|
| 1 | copies of every triplicated register in their own column stripe (23,690 cells constrained) | `PNR_OPTIONS=--timing-allow-fail pnr/run.sh tap_top.json seed1 1` |
| 2 | none | `NO_FLOORPLAN=1 PNR_OPTIONS=--timing-allow-fail pnr/run.sh tap_top.json seed2 2` |

## Synthesis and packing

```
     4314   CCU2C
      145   DP16KD
        2   EHXPLLL
    64475   LUT4
      664   TRELLIS_DPR16X4
    44377   TRELLIS_FF
netlist_check: PASS: 490 triplicated registers, 4318 voted bits, 3 constant bits, 19 ECC RAMs, 145 block RAMs
Info: 	          TRELLIS_FF:   44377/  83640    53%
Info: 	        TRELLIS_COMB:   80915/  83640    96%
Info: 	        TRELLIS_RAMW:     664/  10455     6%
```

Synthesis took 15 minutes on the shared machine. The netlist holds 96 % of the
device's logic cells, because the ingress and register-bus area passes were only
part done at that commit.

## Result

Neither seed finished before this record was committed, about 90 minutes after
the netlist was ready.

Seed 1, with the floorplan, never left the placer's strict legalisation in 80
minutes. At 96 % fill the copies' column stripes leave the legaliser almost no
free sites.

Seed 2, without the floorplan, legalised (HPWL 1,288,726 after legalisation),
finished the annealing refinement and started routing 327,103 arcs. After 14
minutes of routing 280,479 arcs were still unrouted and the router was ripping
up about four arcs for every five it routed, which points at congestion. The
placer's estimate before routing, which routing only lowers:

| Clock | Estimate | Target |
|---|---|---|
| core_clk | 43.42 MHz | 85 |
| sram_clk | 51.68 MHz | 150 |
| tx_clk | 65.07 MHz | 125 |
| tap rx_clk 0 to 7 | 65.30 to 110.56 MHz | 125 |
| monitor and capture receive clocks | 163.61 and 189.14 MHz | 125 |

```
Info: HPWL after legalise: 1288726.000000 (delta: 750940.625000)
Info: Max frequency for clock                 '$glbnet$core_clk': 43.42 MHz (FAIL at 85.01 MHz)
Info: Routing 327103 arcs.
Info:     144000 |    31745     112254 |  198   802 |    280479|       7.13     814.21|
```

No routed timing or placement figure exists, so no placement picture is
committed. The estimates are far below the unit figures out of context
(`runs/2026-12-21-units.md`), because at this fill the placer spreads every
unit over the device and the voter routes cross it.

## Fix that follows

The image has to come down to well under 90 % of the logic cells before the
placer can legalise the floorplan's stripes. The area passes since then bring
the unit sum to about 79,000 cells (`runs/2026-12-21-units.md`), still 94 %, and
the shared buffer (19,999 cells) has had no area pass yet. The next run waits for
that pass, then repeats both seeds with the floorplan.

## Not run

Routing, timing, the placement check, the placement picture, hold (nextpnr has no
hold analysis for the ECP5) and the bitstream.
