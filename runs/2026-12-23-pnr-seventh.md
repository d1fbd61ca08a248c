# Whole-image place and route, seventh attempt, 2026-12-23

The netlist is the RTL of 57e5638, with the reset copies and triplicated
registers kept apart in synthesis (74,441 logic cells, 45,663 flip-flops, 153
EBRs). The flow is `pnr/run.sh` of bb58fcb, started as
`make pnr SEEDS="23 25 26"`. Seed 26 routed in 9,723 s (162 minutes). Seeds 23
and 25 were stopped with about 7,000 and 40,000 arcs left after 167 minutes of
routing, so that the work could land.

| Clock | Seed 26 (MHz) | Sixth attempt, best seed (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 57.31 | 55.45 | 85 |
| sram_clk | 92.10 | 92.39 | 150 |
| tx_clk | 85.24 | 99.82 | 125 |
| tap rx_clk | 120.67 to 139.80, one of eight short | 101.92 to 141.12, four short | 125 |
| monitor and capture receive | 190.29, 158.03 | 208.29, 211.82 | 125 |

Worst paths (`pnr/summary.py`):

| Clock | Path | Delay | Routing | Span (tiles) |
|---|---|---|---|---|
| core_clk | the buffer's flush register to tap port 0's reader assembly enable | 17.45 ns | 16.15 ns | 46 x 47 |
| sram_clk | lookup decoder code3 to the engine's next_high register | 10.86 ns | 10.28 ns | 60 x 46 |
| tx_clk | power-up counter copy 1 to the timebase reset copy's set input | 11.73 ns | 10.87 ns | 112 x 58 |

No reset copy reaches another unit now. The tx_clk path is the power-up release
that 9bba8a6 moves to the board reference clock, where nextpnr treats it as a
crossing; that change and the lookup's sram_clk changes have only placement
estimates (seeds 23 and 26 of 9bba8a6: core_clk 45.33 and 45.52, sram_clk
79.85 and 66.13, tx_clk 116.81 and 110.19 MHz). core_clk is still set by
single hops across the device between the buffer, the lookup client and the
ingress readers.

Hold: `scripts/hold_check.py` passed 93,229 endpoints, worst slack 0.107 ns
with the assumed 0.3 ns skew, 1,717 crossing endpoints not checked. Placement
check: `FAIL: 20932 copy cells in 14506 slices, 2667 slices shared`. The
bitstream packed (2,282,379 bytes) and was not loaded into a device. The
placement is `runs/2026-12-23-pnr-seventh-seed26.png`.
