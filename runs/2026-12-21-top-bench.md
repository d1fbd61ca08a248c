# Top-level bench: lost FIFO writes, 2026-12-21

The self-checking top-level bench (`tests/top`, Verilator) failed on commit
201e592: after about 1 ms of traffic one 8-byte word of a kept frame came out
wrong, identically on the monitor and the capture port, and the flow lookup
counted uncorrectable words with none injected.

## Cause

The word was lost in the simulation, not in the design. The ingress FIFO is an
`ecc_ram_2c`, written on rx_clk and by the scrub write-back on core_clk. Verilator
cancelled a pending nonblocking write to a memory written from two processes when
the other clock's process ran later in the same time step. The PLL model gives
core_clk a delta after the bench's rx_clk, so an rx_clk write that coincided with
a core_clk edge was dropped and the reader returned the word's previous contents.
A traced run of `--seed 2 --run busy` had 8 lost writes and exactly 8 time steps
where a write edge and a core_clk edge coincided; every "unexpected frame" of the
failing runs traced back to one of them. After the fix the same runs count no
uncorrectable lookup words, where they had counted 1 and 112. Lost header words
feed the lookup, which is the likely link, but that was not traced. Icarus passes the same unit test with either RAM
code, so the design itself was not at fault.

## Fix

Both ports of `ecc_ram_2c` write with blocking assignments, and the reader's port
reads before its scrub write-back (commit 61c49d1). Synthesis of the ingress port
is unchanged: 2,744 LUT4, 2,793 FF and 4 DP16KD with READBEFOREWRITE, before and
after. The ingress unit scenario `coincide` locks rx_clk at 8 ns and core_clk at
12 ns; it fails with 39,600 errors on the old RAM code and passes on the new.

The release delay was also raised to the 2,337 counts that the specification
derives from the RTL's stage counts (commit 61fb378). The bench had loaded 2,250,
and the crossing scenario's 1,536-byte frames were overtaken by frames that
started 19 and 21 ns after them.

## Result

| Set (seed) | 201e592 | 61c49d1 |
|---|---|---|
| smoke (1) | 6 passed, 4 failed | 10 passed |
| top_findings (2) | 6 passed, 6 failed | 11 passed, 1 failed (table_ecc) |
| top_resets (3) | 5 passed, 10 failed | 15 passed |
| top_faults (4) | 1 passed, 2 failed | 3 passed |

```
PASS crossing (1310.6 us simulated, 19 s)
PASS faults_every_register (32510.2 us simulated, 455 s)
FAIL table_ecc (1241.5 us simulated, 20 s)
      single flip: 0 corrected in the flow lookup for 6 lookups
```

table_ecc stays a listed known failure: a single-bit flip placed in a flow entry
is not counted as corrected by the flow lookup. The sets were run from a work
tree at 61c49d1; later commits were checked with the unit suites only until the
next full run.
