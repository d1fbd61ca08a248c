# sram_clk reset under line-rate traffic, 2026-12-23

reset_sram dropped one 64-byte frame in an ingress FIFO in top_resets, on port 1
at 4ad40f9 (seed 3), on port 6 at 65a5e82 (seed 4) and on port 6 at 6310a6a
(seed 3). At 65a5e82 it passed alone on seeds 1 to 3 and in top_resets on seed
5, so whether it failed depended on the traffic's phase against the reset.

The scenario writes DOMAIN_RESET bit 11, waits 2 us and clears it. The clearing
write is 7 bytes of SPI at 10 MHz, 5.6 us, so sram_rst was held 7.63 to 7.69 us
in every run. The lookup client stopped taking headers while the engine was in
reset, as the specification then stated, so every port's start ring filled at
one frame per 672 ns for the whole reset. A copy of 65a5e82 with display statements
in the receive MAC, the lookup client and the reset synchronizer gave these
times on seed 4 (port 6):

| Event | Time (us) |
|---|---|
| sram_rst asserted | 22,525.969 |
| lookup client down, intake stopped | 22,526.030 |
| ring at 5 frames, then one more every 672 ns | 22,528.347 |
| sram_rst released | 22,533.615 |
| client up, intake resumed | 22,533.688 |
| ring at 14 frames | 22,534.395 |
| frame ending with 14 in the ring, overflow drop | 22,534.547 |
| first frame released after the reset | 22,534.587 |

Intake stopped for 8.6 us from the reset to the first release, 12.8 frame
times, on top of the two to four frames that wait for lookup and copy in normal
traffic. The ring admits 14. The model predicted no drop, because the
specification listed none for an sram_clk reset. Since a DOMAIN_RESET pulse set
and cleared over SPI is never shorter than one write (5.6 us), letting headers
wait left about 1 to 2 us of margin at line rate, and no larger ring fits the
area.

## Fix

The lookup client keeps taking headers while the engine is in reset. Such a
header is pushed into the outstanding list without a request, so the request
pointer and the tag do not move and the SRAM sees nothing. It then completes
through the lost path with ERROR_ACTION and is counted as a lost lookup (event
3, FLAGS[3]). Host accesses still wait for the end of the reset. The down flag
now also waits for an idle issue stage before it falls, because a take under way
when the reset ends would otherwise land in the list without a request after
the flag had fallen, and the list would wait for an answer that never comes.
The specification's domain reset table and the interface's table of meeting
requests describe the new behaviour.

reset_sram now reports how long each reset was held and fails when any port has
no header taken from 1 us into a reset until its end. The lookup unit test
gains sram_reset_intake, in which 80 headers offered during a 5 us reset must
all be taken and come back lost, and a header offered one cycle later each time
across the end of 16 resets must complete. Two mutants are added: intake that
waits for the reset (caught by sram_reset_intake) and the epoch taken up during
a take (caught by the same test, tickets missing).

## Results

Before is 6310a6a unchanged unless 65a5e82 is named, and after is 6310a6a with
the change.

| Run | Before | After |
|---|---|---|
| top_resets, seed 3 | reset_sram fails, port 6 overflow drop | 15 of 15 pass |
| top_resets, seed 4 | passes; fails at 65a5e82 (port 6) | 15 of 15 pass |
| reset_sram alone, seeds 1, 2, 3, 5, 6 | seed 6 passes (12 lookups lost); 1 to 3 pass at 65a5e82 | all pass, 82 to 93 headers taken in each reset |
| reset_sram alone, seed 3, new check, at 65a5e82 | fails on all three resets, 0 to 2 headers taken | passes |
| lost lookups over the three resets | 12 to 16 | 257 to 286, each matched by an error verdict |
| lookup unit test | sram_reset_intake fails (0 headers taken) | 21 of 21 pass |
| `make -C tests/top smoke` | not run | 108 passed, 0 failed, reset_sram 81 to 86 headers a reset |
| `make netcheck` | 533 registers, 3,746 voted bits | 533 registers, 3,746 voted bits |
| synthesized LUT4, TRELLIS_FF | 64,198, 52,399 | 64,159, 52,399 |
| packed TRELLIS_COMB | 73,490 (87.9 %) | 73,451 (87.8 %) |
| lookup out of context, one seed, core_clk and sram_clk | 128.12 and 196.77 MHz | 129.00 and 188.86 MHz |

`make lint` and `make -C tests/top lint` pass. The out-of-context figures come
from `make -C tests/unit/lookup ooc`, one seed each, and the sram_clk logic was
not changed, so its difference is placement. Neither the other seeds of the
unit, the whole-image place and route, the full sets other than top_resets nor
the rate set were run with the change.
