# Area pass on the ordered merge, 2026-12-26

At 0ffa9c2 the merge took 5,579 cells by `make area` against the requirements'
4,000, and the image packed to 73,711 logic cells. Its largest share was the
triplicated register of the eight head stamps (256 bits): 768 flip-flops, 768
voters, 273 LUTs of parity compare and 768 LUTs of per-copy load multiplexers.
The head stamps are a descriptor's fields on their way out of the merge queues,
which the architecture classes as queue data, so they are now held as two
(22,16) codewords per head (`head_code`) and corrected in front of every
compare. The stamp of the chosen head is copied in C1 into a triplicated 32-bit
register (`chosen_r`), which the release and late tests and the update of
`last_released` read.

## Timing of the compare loop

The range and order compares run from the head stamps through a 33-bit carry
chain into the voted status and order bits in one cycle. Each variant was
placed and routed out of context with `scripts/ooc.sh ordered_merge` at 85 MHz,
and the landed variants on seeds 2 and 3 as well.

| Variant | Logic cells | FFs | core_clk, MHz | Limiting path |
|---|---|---|---|---|
| 0ffa9c2 | 5,425 | 2,027 | 110.86, 110.69, 114.52 | pointer step |
| one (39,32) code per head, `secded_dec` | 4,357 | 1,571 | 93.66 | stamp select into the release test |
| same, chosen stamp copied in C1 | 4,580 | | 105.22 | decoder (5 LUTs) into the order bits |
| two (22,16) codes per head, `secded_dec` | 4,623 | | 104.71 | same |
| same, syndrome and parity as kept wires | 4,868 | | 105.95, 104.77, 105.15 | pointer step; abc still mapped 6 levels |
| same, `merge_stamp_decoder` of mapped LUTs (5b39601) | 4,749 | 1,707 | 106.51, 107.41, 108.70 | decoder into the status bits |
| compare in the last LUT of the status bits (d0350f0) | 4,771 | 1,707 | 109.13, 111.53, 109.55 | decoder into the order bits, request choice |

The (22,16) code keeps every syndrome bit within 11 inputs, so a corrected bit
is four LUTs deep: the syndrome in two levels, the parity in three, the match
of the low four syndrome bits in the third and the flip in the fourth. The
decoder gives the same data as `secded_dec` for every single and double error
of 3,000 random words (an Icarus comparison outside the repository's targets).

```
Info: Max frequency for clock 'core_clk': 109.13 MHz (PASS at 85.00 MHz)
Info:   clk-to-q  0.40  0.40 Source head[1].low_decoder.check[0].first[1].lut.sum.b_TRELLIS_FF_Q.Q
Info:                          Sink order_r.r0_TRELLIS_FF_Q_7.DI
```

## Whole image

| | 0ffa9c2 | d0350f0 | Change |
|---|---|---|---|
| Packed logic cells (TRELLIS_COMB) | 73,711 | 72,999 | -712 |
| Packed flip-flops | 52,635 | 52,315 | -320 |
| TRELLIS_RAMW | not recorded | 513 | the merge's 9 unchanged out of context |
| `make area`, image | 74,496 | 73,816 | -680 |
| `make area`, ordered_merge | 5,579 | 4,899 | -680 |

By `make area` the merge's own logic went from 2,056 to 1,390 cells (389
flip-flops, 352 of them the head codewords), and the 16 decoders take 52 cells
each.

## Not done or not met

The out-of-context clock is about 2 MHz lower than before on the mean of three
seeds (110.1 against 112.0 MHz) and stays below the 113 MHz margin on two of
them. A flipped bit in a head codeword is corrected at every compare but not
counted, and it stays until the head is loaded again, so two upsets in one
half of a waiting head are not corrected. The top-level fault injection does
not flip `head_code`. Only the merge unit testbench does, one bit at a time
and only in a codeword that holds no error. Its double-upset row now flips two
stamp bits of one codeword and fails by time-out, because the head never comes
into range.

## Checks

| Check | Result |
|---|---|
| `make -C tests/unit/merge test`, after each commit | 17 of 17 pass |
| `make -C tests/unit/merge mutants` | 16 of 16 caught; rows 10 and 11 by time-out |
| chosen stamp assertion, copy taken in RELEASE instead of RELOAD (edited copy, not kept) | fires in equal_stamps |
| `make lint` | PASS |
| `make unit` | PASS |
| `make netcheck` | PASS: 553 triplicated registers, 3,629 voted bits |
| `make -C tests/top smoke` | 113 passed, 0 failed |
| `make -C tests/top full` | 12 of 19 groups passed, with no failure, when this record was written (top_faults 6 of 6, top_upsets 2 of 2); the other seven still running |
| `make model` | not run: rumur is not installed here; the release rule and the decisions are unchanged |

The synthesis for `make netcheck` ran on d0350f0 with the assertion in place and
gave the same cell counts as the one that was packed (64,063 LUT4, 2,143 CCU2C).

## Head stamp errors

The decoders now give the single and double flags of `secded_dec` from four
more LUTs each on the syndrome and parity nets, and every data bit stays four
LUTs deep. A head is chosen in every decision while it is the oldest in range
(80 times for one frame in the unit test stamp_ecc, at a delay of 600 counts), so
counting at the copy into `chosen_r` would count a flipped bit many times.
The chosen head's single flags and the double flags of every head that holds a
frame are therefore taken into the verdict register in C2. A corrected stamp is
counted in C3 only when its frame is released, and an uncorrectable one holds
back that release and raises `queue_error` and ECC_UNCORRECTABLE, so the buffer
rebuilds as for an uncorrectable merge queue word. Every head is checked, not
only the chosen one, because in the unit testbench's +double run, before this
change, the merge released nothing after about 10 us while seven heads were in
range. abc chained the flag ORs seven LUTs deep behind the parity (106.62 MHz,
decoder into `verdict_r`), so they are mapped LUTs over four heads at a time.

| | be0be43 | head stamp errors | Change |
|---|---|---|---|
| Out of context, logic cells | 4,771 | 4,864 | +93 |
| Out of context, FFs | 1,707 | 1,713 | +6 |
| core_clk, MHz, default seed and seeds 1 to 4 | 109.13, 111.35, 111.53, 109.55, 109.65 | 111.57, 111.38, 108.96, 107.58, 110.30 | mean 110.24 to 109.96 |
| Packed logic cells (TRELLIS_COMB) | 71,411 | 71,473 | +62 |
| Packed flip-flops | 52,386 | 52,392 | +6 |

Seeds 2 and 3 were limited by the request choice (`order_r` and
`read_pointer_r` into `request_r`), seed 4 by the queue RAM's pending address
into `voter_error_r` and the default seed by the decoder into the order bits,
so no seed was limited by the new flags. The change of the mean is within the
spread of the seeds.

| Check | Result |
|---|---|
| `make -C tests/unit/merge test` | 19 of 19 pass (17 tests, the overflow assertion and the decoder), stamp_ecc again alone after its last change, and the decoder matches `secded_dec` on 136,200 words; it gave 1,884 differences with the LUT that marks syndromes past 21 changed (edited copy, not kept) |
| `build/tb/tb_top --seed N --run faults_codewords,faults_codewords_double`, N = 1 and 4 | pass; `head_code` counted 1 corrected word on each of 6 flips, and the double flip flushed 0.071 and 0.082 us after it with 1 uncorrectable word |
| same, seed 4, scratch copy with both decoder flags tied low (not kept) | faults_codewords fails: each `head_code` flip 0 corrected words against 1, the merge 9 against 12 to 24 |
| `make -C tests/unit/merge mutants` | 18 of 19 caught; row 11 (+double) now by the queue error at 875 ns; row 17 (release not held back) survived, because stamp_ecc flushed five cycles after the error, before the head fell due |
| rows 16, 17 and 18 again by hand, after stamp_ecc was changed to wait 800 cycles before the flush | all three caught; the full set was not run again |
| `make lint`, `make unit`, `make netcheck` | PASS; netcheck 554 triplicated registers, 3,649 voted bits |
| `make -C tests/top smoke` | 113 passed, 0 failed |
| `make area`, `make -C tests/top full` | not run |
