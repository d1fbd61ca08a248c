# Gate-level smoke on the netlist of ab1caf2, 2026-12-23

The netlist came from `make synth` on ab1caf2 (64,471 LUT4, 52,519 TRELLIS_FF,
153 DP16KD, 2 EHXPLLL) and was simulated with `make -C tests/top gate` on seed 1.
As on the netlists of 9ed4755 and of the interface timing change, short_frames
failed on one frame. The RTL build passed the same scenario on the same seed
with 352 monitor and 49 capture frames.

```
monitor: unexpected frame of 87 bytes at 8605.729 us: ...; closest is frame 112 (port 2, 87 bytes,
SFD at 8586.179 us, action 3), first difference at byte 24, 8 bytes differ, word 3 expected
421cb6a4ff65ca63 got 0000000000000000
```

The capture port carried the same zero word, so the word was lost before the
shared buffer. A scratch copy of the block RAM model checked at every write
port edge that the previous write of that port had landed, and reported edges
of the two ports in the same time step. It reported one lost write, in the four
blocks of the port 2 ingress FIFO:

```
tap[2].port.fifo.mem.0.0 COINCIDE-A at 8586482851 wea 0 addr_a 173 addr_b 185
tap[2].port.fifo.mem.0.0 LOST-B at 8586490851 addr 185 want 21c42 have 00000
```

Times are in ps, and blocks 0.1 to 0.3 gave the same lines. The probe stopped
printing after 50 lines per block, which the blocks with both ports on one clock
used up early, so it does not show that those blocks lost no write. A tap_rxc[2]
edge wrote word 185 through port B while a core_clk edge from the PLL model
reached port A in the same picosecond, reading word 173. The two addresses
differ, so the block RAM serves both. In the model, however, both ports wrote
the array with nonblocking assignments. The generated model runs both port
processes in Verilator's active region, clears the pending write flags of both
ports each time either process is triggered, and applies the writes only in the
NBA region that follows. The core_clk edge arrives a delta after the tap clock
edge, because the PLL model raises it from a timed process, so it cleared the
tap write before the write was applied. Word 185 kept its power-up zero, and the
all-zero word is a valid (72,64) codeword, so the FIFO decoder passed it without
an error count. The RTL model of `ecc_ram_2c` already writes with blocking
assignments for this reason.

## Fix

The DP16KD model in `tests/gate/ecp5_dp16kd.v` writes the array with blocking
assignments from both ports at widths 9 and 18. Each port reads its word before
it writes, and a read in the time step of the other port's write to the same
word returns the replaced word, which is what the nonblocking writes returned
when both edges fell in one delta. At width 36 only port A writes, so that path
is unchanged. No RTL changed, and the netlist is the same.

## Results

| Block RAM model | power_up | short_frames | Frames matched (monitor, capture) | Wall time |
|---|---|---|---|---|
| before (ab1caf2) | PASS, 731 s | FAIL, frame 112 of port 2, word 3 zero | 351 of 352, 48 of 49 | 873 s |
| after | PASS, 1,013 s | PASS, 108 s | 352 of 352, 49 of 49 | 1,121 s |

Seed 2 ran short_frames, errors, drift_extremes and crossing after power_up
through `scripts/gate_run.py` with both models. The model before lost three
frames in short_frames, each with one word read as zero (frame 110 of port 2,
word 11, frame 17 of port 0, word 7, and frame 291 of port 5, word 6). The other
four scenarios passed. The fixed model passed all five in 1,134 s (power_up
757 s, then 107, 76, 92 and 102 s), and both outputs carried the same frames as
the RTL build on the same seed and scenarios (1,054 monitor and 144 capture
frames).

| Seed 2, block RAM model | power_up | short_frames | errors | drift_extremes | crossing |
|---|---|---|---|---|---|
| before | PASS | FAIL, 3 frames with a zero word | PASS | PASS | PASS |
| after | PASS | PASS | PASS | PASS | PASS |

The model builds took 699 s before and 1,633 s after, on two and one cores of a
machine shared with eight place-and-route runs, which also explains the spread
of the run times. The Verilator build of the fixed model reports no MULTIDRIVEN
warning, where the model before gave 36.
