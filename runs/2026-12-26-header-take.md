# Header take staging, 2026-12-26

The lookup client drove `header_take[7:0]` from its issue state and the voted
core reset straight into the eight ingress readers, so one core_clk cycle held
a lookup reset copy, the client's ring and issue logic and a route across the
device into a reader's taken count and header state. No routed figure of this
change exists, and the path was not timed here.

## Change

The take now crosses two boundary stages like the ticket handshake:
`edge_lookup_take` in the lookup's region and one more bit in each port's
`edge_tapN_port`, so a reader sees the take two cycles after the client.
`header_valid` and the header words are unchanged and return without a stage.
The reader's state register lowers `header_valid` a cycle after the take
arrives, so the client first sees a take 3 cycles after it
(`HEADER_ROUND_TRIP`). A triplicated mask (`crossing_r`, 16 bits a copy, its
mismatch in the lookup's voter error) keeps the port out of `eligible` until
then. `tap_top` stops the simulation when a take reaches a port whose
`header_valid` is low, outside a core_clk reset. A take in the stages when a
core_clk reset begins reaches its port inside the reset, which lasts at least
four core_clk edges after the power-up reset is released, and the reader
offers no header for several cycles after it. The lookup and ingress unit
benches model the two stages and the round trip on their side of the
handshake.

No latency term changes. The request words are still written in the client's
take cycle, and the reader's read-ahead, which now starts two cycles later,
ends long before the lookup answers. RELEASE_DELAY stays at 2,373 counts.

## What the mask guards

The client tests `header_valid` once more at the pick, two cycles after the
cycle whose `eligible` it chose from. At a round trip of 3 that test alone
already stops a second take of one header, so the mask is not needed for
correctness here. The test reads `header_valid` at least 4 cycles after the
take when the choice was made from the first cycle that the issue state no
longer excludes, so without the mask a round trip of 5 would take a header
twice. The lookup unit tests were run in scratch copies:

| Copy | Result |
|---|---|
| as landed | 25 of 25 pass, 0 choices of a port whose `header_valid` had fallen |
| mask removed from `eligible` | 25 of 25 pass, 1,341 such choices, each failing its test at the pick |
| bench with two stages on `header_valid`, `HEADER_ROUND_TRIP` 5, mask removed | fails, 579 headers taken while not valid, 1,175 errors |
| same, with the mask | 25 of 25 pass |

The assertion in `tap_top` was seen to fail on a copy of the whole image with
two stages added on `header_valid` into the lookup and the mask removed:
`build/tb/tb_top --seed 1 --smoke` stopped 1.7 us into short_frames with
"a header take reached port 0, which offered no header". The same copy with
the mask kept (`HEADER_ROUND_TRIP` still 3) ran past short_frames and errors
until it was stopped, because the mask and the test at the pick together cover
a round trip of up to 5 cycles.

The maximum and paced lookup rates of the unit bench are the same as landed,
with the mask removed and before the change (18.68 M lookups/s and 11.86 M
lookups/s), because the SRAM limits both.

## Figures

`make synth pack`, before (0ffa9c2, the RTL of 34a70e7) and after:

| | Before | After | Change |
|---|---|---|---|
| Logic cells packed (TRELLIS_COMB) | 73,711 | 73,752 | +41 |
| Flip-flops packed (TRELLIS_FF) | 52,635 | 52,700 | +65 |
| LUT4 after synthesis | 64,733 | 64,796 | +63 |
| CCU2C after synthesis | 2,158 | 2,149 | -9 |

The 65 flip-flops are the 48 of the mask, 16 of the stages and one held
mismatch bit.

The lookup unit out of context (`make -C tests/unit/lookup ooc`, one seed) went
from 7,388 to 7,489 logic cells and from 5,377 to 5,426 flip-flops, with
routed core_clk 119.62 to 123.43 MHz and sram_clk 178.06 to 181.42 MHz. The
take's stages lie outside the unit, so these figures time only the mask, and
a change of a few MHz on one seed is smaller than the spread over three seeds
in `runs/2026-12-21-units.md` (core_clk 120.6 to 134.2 MHz). The
ingress port's RTL is unchanged, and its out-of-context figures were not run.

## Tests

`make lint` and `make unit` pass (every suite, the lookup's 25 tests and the
ingress port's 10 scenarios among them). `make -C tests/top full`, which runs
the smoke and model sets too, passed 178 of 178 in 71.5 min on the model of the
first commit of this change; the later commits change comments only.

admission_worst and admission_allowance alone, after the change, with the
figures of the RTL before it in the last column:

| Seed | Lookup at most | Admission | Copy at most | Frames losing a beat slot | At a choice of the merge | Before |
|---|---|---|---|---|---|---|
| 5 | 811.8 ns | 270.6 ns | 4,600.0 ns | 9 | 18,667.9 ns | the same |
| 21 | 823.5 ns | 270.6 ns | 4,588.2 ns | 9 | 18,705.5 ns | the same |
| 22 | 823.5 ns | 270.6 ns | 4,611.8 ns | 12 | 18,714.0 ns | the same |
| 31 | 823.5 ns | 270.6 ns | 4,588.2 ns | 9 | 18,670.9 ns | the same |

The allowances are 937.3 ns for the lookup, 270.6 ns for the admission and
4,635.3 ns for the copy, and the bar at a choice of the merge is 18,968.0 ns
(RELEASE_DELAY 2,373 less the timebase uncertainty). Inside the full set's
top_findings2 (seed 5, after the ECC scenarios) the lookup took at most
823.5 ns, the copy at most 4,600.0 ns, 21 frames lost a beat slot and a
descriptor reached a choice of the merge at most 18,719.5 ns after its SFD,
the same figures as the simulation of the RTL before the change.

`make netcheck` passes with 554 triplicated registers and 3,869 voted bits
(553 and 3,853 before), the mask being the new register.
