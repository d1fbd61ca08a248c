# Whole-image place and route, sixth attempt, 2026-12-22

The netlist is the RTL of ffe2ddd: the key record with (13,8) codewords and the
voted resets of single logic, on top of the fifth attempt's RTL. It packs to
74,003 logic cells (88 %), 45,516 flip-flops and 153 EBRs. The flow is
`pnr/run.sh` of bb58fcb, unchanged, started as
`make pnr SEEDS="23 26 31 32"`: the static placer with timing drive, then
router1 without timing drive, both with `--timing-allow-fail`. Seeds 31 and 32
were stopped during routing, with 93,000 and 129,000 arcs left after 15
minutes, to free cores for the next netlist. Placement took 16 to 21 minutes
and routing 104 minutes (seed 23) and 124 minutes (seed 26).

This netlist still has the reset copies that synthesis merged across units
(`runs/2026-12-22-placement-resets.md`), and its worst core_clk and tx_clk
paths are those of the fifth attempt.

| Clock | Seed 23 (MHz) | Seed 26 (MHz) | Fifth attempt, seeds 23 / 26 (MHz) | Target (MHz) |
|---|---|---|---|---|
| core_clk | 55.45 | 49.90 | 49.79 / 58.16 | 85 |
| sram_clk | 92.39 | 78.27 | 90.74 / 82.98 | 150 |
| tx_clk | 98.56 | 99.82 | 104.85 / 101.25 | 125 |
| tap rx_clk, slowest | 101.92 (port 7) | 118.39 (port 6) | 99.94 / 107.69 | 125 |
| tap rx_clk short of target | 4 of 8 | 4 of 8 | 5 / 3 of 8 | |
| monitor and capture receive | 208.29, 211.82 | 187.72, 177.27 | | 125 |

Worst paths (`pnr/summary.py`):

| Seed | Clock | Path | Delay | Routing | Span (tiles) |
|---|---|---|---|---|---|
| 23 | core_clk | `buffer_reset.copy[1]` to tap port 6's reader taken register | 18.03 ns | 16.20 ns | 75 x 59 |
| 26 | core_clk | `buffer_reset.copy[2]` to tap port 6's reader header_next | 20.04 ns | 18.21 ns | 52 x 57 |
| 23 | sram_clk | lookup decoder code3 to the engine's code_result | 10.82 ns | 10.25 ns | 117 x 56 |
| 26 | sram_clk | the same pair of registers | 12.78 ns | 12.20 ns | 88 x 73 |
| 23 | tx_clk | egress port 0's tx reset copy 0 to egress port 1's transmit position | 10.15 ns | 9.03 ns | 59 x 63 |
| 23 | tap rx_clk 7 | copy 0 of the port's power-up chain to the assembly register's clock enable | 9.81 ns | 8.34 ns | 53 x 28 |

The voted resets and the key record did not change the character of the
result: the seed spread (core_clk 49.9 to 58.2 MHz over four routed seeds of
two netlists) is larger than any difference between the netlists. The
sram_clk path has one cell and runs 88 to 117 tiles, so the lookup engine's
registers are spread across the device rather than slow in logic.

Hold: `scripts/hold_check.py` passed both seeds on 93,415 endpoints, worst
slack 0.107 ns against the assumed 0.3 ns skew allowance, with 1,765 crossing
endpoints not checked. The placement check fails as before:

```
placement_check: FAIL: 20633 copy cells in 14501 slices, 2430 slices shared   (seed 23)
placement_check: FAIL: 20633 copy cells in 14529 slices, 2479 slices shared   (seed 26)
```

Both bitstreams packed with `ecppack` (2,282,379 bytes each). They were not
loaded into a device, and the golden image was not placed in this attempt.

## What followed

The merged reset copies were removed in synthesis (57e5638), the power-up
counters moved to the board reference so that the power-up release is no longer
timed against tx_clk, and the lookup's sram_clk paths were shortened out of
context (9bba8a6, `runs/2026-12-22-lookup-sram.md`). The placement of seed 23
is `runs/2026-12-23-pnr-sixth-seed23.png`.
