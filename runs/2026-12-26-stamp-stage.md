# Stamp encode split by a triplicated register, not taken, 2026-12-26

Each tap port stamps a frame with the core timebase in the cycle of its SFD. The
timebase arrives as three gray copies, each through its own two synchronizer
flops, and the stamp codeword (39,32) was formed in one rx_clk cycle: the vote
of the three copies, the gray to binary conversion, the SECDED encoder and the
load of `stamp_early` at `start0`. After the start ring sweep was held to two
cycles, this was the worst rx_clk path of taps 0, 1, 2, 3 and 5 in the placed
image of seed 23, about ten LUT levels behind a long route from the
synchronizer flops (`runs/2026-12-25-lanes.md`, "Tap rx_clk loss").

The change below was built and tested on a branch from 1aab890 and is not in
the tree: its netlist, 93.9 % full, did not place (Results).

## Change

The conversion loads a triplicated register every cycle
(`timebase_binary_r`, a `tmr_reg` of 32 bits with `d = {3{binary}}`). The binary
count has no check bits, so the register must be voted: in a plain register one
upset bit would be encoded into a valid codeword of a wrong stamp. Its mismatch
joins the port's voter error like the other `tmr_reg`s. It has no reset, like
the synchronizer in front of it, because it is rewritten every cycle.

The encoder reads the register's votes in the next cycle, and `stamp_early`
loads the codeword when the vote of the three first capture stages is high
(`capture_q` bit 0 of each copy, which is the copy's SFD a cycle late). In that
cycle the register holds the binary timebase of the SFD cycle, so `stamp_early`
holds exactly the codeword that it held before, one cycle later. The three
voted outputs of the register share the work: the data bits come from the
first, check bits 0 to 3 from the second and check bits 4, 5 and the overall
parity from the third. The first synthesis used the first output alone and left
the other 64 voter LUTs of each port without a load.

The conversion itself is four LUT levels from the synchronizer flops: the vote,
the sum of the gray bits from each bit to the top of its nibble, the parities
of the higher nibbles in groups of up to four, and the total. The sums are
instantiated as LUT4s under `ECP5_PRIMS`, as the voters are. Written as a plain
expression, with or without `keep` on the nibble sums, abc9 took each bit from
the one above it and chained up to eight LUTs between the vote and the
register. Out of context (ingress_port), the plain expression gave a routed
critical path of 7.75 ns into `timebase_binary_r` through eight LUTs after the
vote, `keep` on the sums gave 7.19 ns estimated by `scripts/placed_paths.py`,
and the mapped sums give 4.84 ns estimated. The landed RTL had the same chain
inside the old single-cycle path, tap 1 on seed 23:

```
 0.40  X59  Y64  tap[1].port.receive.timebase_sync_TRELLIS_FF_Q_73.Q
 3.62  X45  Y51  tap[1].port.receive.timebase_vote.bits[22].maj.F
 6.87  X18  Y51  ...stamp_encode.check[1].covered_LUT4_Z_5.F  timebase_binary[16]
 7.58  X20  Y51  ...stamp_encode.check[1].covered_LUT4_Z.F    timebase_binary[12]
 ...
10.23  X19  Y50  ...stamp_encode.check[0].covered_LUT4_Z_9.F  timebase_binary[0]
11.04  X19  Y50  tap[1].port.receive.timebase_code_LUT4_Z.F
```

The stamp itself is unchanged in value and time. `capture_now`, two cycles
after the SFD, copies `stamp_early` into `stamp` and `stamp_check` as before;
`stamp_early` now changes at the start of that cycle instead of a cycle
earlier. No second SFD can come in between, because the MAC is in its frame
state from the SFD on. The H0 write of the frame before still meets the same
`stamp` register at the same edge, and the release delay's stamp term is not
touched. The only timing that moved is the live cycle of `stamp_early`, so the
codeword fault bench now flips it in the cycle of `capture_q` bit 1 instead of
bit 0; a flip in the old cycle would be overwritten by the load.

## Results

The figures compare the landed RTL (1aab890) with this change. Out of context
is `make -C tests/unit/ingress ooc` (ingress_port, 166 MHz asked, fabric
capture) on the default seed, and the same netlist placed and routed again with
`--seed 2`. The synthesis is `make synth`.

| Figure | Landed | Stamp stage |
|---|---|---|
| ooc rx_clk, routed, default seed | 147.12 MHz | 151.10 MHz |
| ooc rx_clk, routed, seed 2 | 147.47 MHz | 149.88 MHz |
| ooc core_clk, routed, default seed and seed 2 | 121.79 and 109.63 MHz | 113.20 and 123.69 MHz |
| ooc TRELLIS_COMB, TRELLIS_FF | 3,931, 2,944 | 4,126, 3,040 |
| ooc estimate into `stamp_early` | 5.53 ns (enable from `rx_byte`) | 4.75 ns |
| ooc estimate into `timebase_binary_r` | no such register | 4.84 ns |
| synthesis LUT4 | 67,785 | 69,241 |
| synthesis TRELLIS_FF | 52,795 | 53,563 |
| synthesis CCU2C | 2,240 | 2,249 |
| placed TRELLIS_COMB (seed 23) | 77,019 (92 %) | 78,505 (93 %) |
| `make netcheck` | 552 triplicated registers, 3,871 voted bits | 560, 4,127 |

Out of context, the worst rx_clk path is the key record sweep address in both
builds (6.80 ns routed before, 6.62 ns after), which the change does not touch,
so the out-of-context figure moves with the placement and not with the stamp.
The stamp paths fell from the top of the port's list to rank 50 and 54 of the
estimated endpoint registers. The core_clk figures differ by placement alone.

The cost is area. Each port gains 96 flip-flops and about 180 LUTs: the three
voter outputs of the register (96 LUTs, kept), its 32-bit mismatch compare,
the 54 mapped sums, and a second copy of part of the encoder, since the check
bits of the two encoder instances no longer share terms. With the check bits
taken from the first voted output alone the synthesis gave 69,153 LUT4, 88 fewer,
but 64 voter LUTs a port then had no load.

The landed netlist placed on seed 23 (`pnr/run.sh`, static placer) in 874 s,
and `scripts/placed_paths.py` ranked its tap paths as below (estimated ns,
worst path into each register, the placer's figure per clock):

| Tap | Placer | First | Second | Third |
|---|---|---|---|---|
| 0 | 120.09 MHz | stamp_early 9.22 | key sweep address 8.26 | key pending 7.85 |
| 1 | 103.85 | stamp_early 11.27 | key sweep address 8.26 | key bank 7.68 |
| 2 | 106.19 | store_data 10.80 | key sweep address 9.75 | stamp_early 9.60 |
| 3 | 117.47 | stamp_early 10.06 | key sweep address 8.87 | key pending 7.70 |
| 4 | 118.61 | assembly 8.95 | stamp_early 8.56 | key sweep address 8.38 |
| 5 | 128.40 | fcs 8.72 | key sweep address 8.26 | ring copy 1 7.93 |
| 6 | 124.95 | stamp_early 9.33 (enable from `rx_byte`) | count_r 9.00 | ring copy 2 8.46 |
| 7 | 110.41 | ring copy 1 9.94 | ring copy 0 9.78 | ring copy 2 9.68 |

core_clk was 58.85 MHz, sram_clk 138.97 and tx_clk 106.45 in the same run.
The stamp was the worst path of taps 0, 1, 3 and 6 and among the first three
of taps 2 and 4. On taps 5 and 6 the worst path into `stamp_early` was its load
enable, the SFD decode of `rx_byte`, which the change also removes, because
the enable now comes from flip-flops.

The netlist of this change did not place on seed 23. The static placer
reached strict legalisation of 94,788 cells four minutes after the start and
was still in it after 55 minutes, when the run was stopped. The landed netlist
legalised 92,817 cells and finished the whole placement in under 15 minutes. The
likely cause is the fill, which rose from 92.1 % to 93.9 % of the logic cells,
but this was not traced. There is therefore no placed figure of the change, and
whether it lifts the tap clocks in the whole image is open.

Seed 26 of the same netlist, started later, reached strict legalisation after
four minutes as well and was still in it 11 minutes later, when it was stopped.

`make lint` passed. `make -C tests/unit/ingress test` passed 11 of 11
(flowhash_reference, frames, overflow, drain, reset, rate, coincide, key, sweep,
scrub, power_stopped). `make -C tests/top build` gave no Verilator warning, and
these rows of `tests/top/tests.list` passed:

| Row | Command | Result |
|---|---|---|
| top_smoke | `--seed 1 --smoke` | 10 passed |
| top_faults, four of its scenarios | `--seed 4 --run faults_every_register,faults_codewords,faults_codewords_double,faults_ram_copies` | 5 passed with power_up |
| top_resets | `--seed 3 --run short_frames,...,checker_check` | 15 passed |
| top_power_stopped | `--seed 22 --random-state --run power_up_clocks_stopped` | 1 passed |
| top_relock | `--seed 14 --run relock_stopped_clocks` | 2 passed |
| top_model | `--seed 7 --run model_flush_decision,...,model_clamp_release` | 9 passed |

faults_every_register made 560 register flips with none miscounted, one for
each triplicated register. faults_codewords applied 12 flips to `stamp_early`,
each counted twice as corrected in its port, and faults_codewords_double
applied 2, each counted once as uncorrectable. With the bench's old flip cycle
(`capture_q` bit 0) on this RTL, faults_codewords failed as it must: all 12
flips of `stamp_early` were overwritten by the load and counted 0 times.

The unit bench accepts a stamp within four counts of the SFD, so it would not
see a stamp one cycle off. The H0 stamps were therefore printed from scratch
builds of the unit bench on both trees and compared. They were identical in
frames (134 headers), coincide (120) and rate (8). A mutant that loads
`stamp_early` at `start0`, a cycle early, passed the unit bench's frames
scenario but differed in all 134 stamps.

## Not run

The other rows of `tests/top/tests.list` were not run, nor drift_extremes of
the top_faults row, `make -C tests/top lint`, the four-state unit run, the
gate-level smoke or the rest of `make ci`. No placement was routed, and seed 23
is the only seed placed.

The specification's ingress port section, its table of codeword registers and
the README describe the tree, in which the codeword is still formed and loaded
at the SFD. A stage of this kind needs area taken out elsewhere first, or a
`tmr_reg` with one voted output (about 64 LUTs a port less), before it can be
placed.
