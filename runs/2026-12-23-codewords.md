# Stamp and ticket fields held with their check bits, 2026-12-23

Two plain registers in the path of queue data held fields without their check
bits. In each tap port the timebase went to binary through two registered
stages (`timebase_partial`, `timebase_binary`), and both the stamp and its share
of the H0 check bits were worked out from them, so an upset there gave a valid
codeword of a wrong stamp. A byte parity bit of `timebase_partial` fed up to 25
stamp bits. In the copy engine the corrected ticket waited in `ticket_fixed`,
and its fields were read from there and encoded again into the descriptor
template.

## Fix

- Tap port: the voted gray count is converted and encoded in one cycle and
  loaded into `stamp_early` at the SFD. The stamp register copies it two cycles
  later, after the H0 write of a frame that ended in the cycle before the SFD.
  The two conversion registers (64 flip-flops a port) and one stage of the
  capture delay are gone.
- Copy engine: the ticket's fields are used in the decoder's cycle (stage 1),
  where the truncation test and the stored length are worked out. The stored
  length, kinds and truncation flag wait in the triplicated stage 2 register,
  widened from 5 to 19 bits, and the stamp as a (39,32) codeword
  (`stamp_pending`). The template is encoded from the voted stage register and
  the stamp's codeword is added to it. `ticket_fixed` is gone.

The admission pipeline keeps its five stages, and the stamp is still the count
at the SFD. The unit bench's frames, coincide and rate scenarios, with a line
added to print each stamp against the SFD count, gave the same stamps for all
262 frames on 31cd35b and on this RTL (the line is not committed).

## Figures

| Figure | 31cd35b | This change |
|---|---|---|
| LUT4, `make synth` | 65,275 | 65,179 |
| TRELLIS_FF, `make synth` | 52,578 | 52,067 |
| TRELLIS_COMB, `make pack` | 74,557 (89 %) | 74,471 (89 %) |
| TRELLIS_FF, `make pack` | 52,542 | 52,031 |
| ingress_rx out of context, LUT4 and FF | 1,831 and 1,372 | 1,819 and 1,305 |
| ingress_rx out of context, rx_clk | 140.04 MHz | 152.46 MHz |
| buffer_copy out of context, LUT4 and FF | 4,457 and 1,474 | 4,553 and 1,499 |
| buffer_copy out of context, core_clk | 117.74 MHz | 98.98 MHz |

The out-of-context figures are one `scripts/ooc.sh` run each. The worst rx_clk
path of ingress_rx is in the key record's sweep in both. The copy engine's worst
path was `ticket_fixed` through the truncation compare and the cell count into
the stage 3 register (8.49 ns). It is now `ticket_raw` through the ticket
decoder (five LUT levels, 4.46 ns), the compare and the stored length into the
stage 2 register (10.10 ns):

```
Info:   clk-to-q  0.40  0.40 Source ticket_raw_TRELLIS_FF_Q_13.Q
Info:                          Sink stage2_r.r1_TRELLIS_FF_Q_6.M
Info:      setup  0.00  10.10 Source stage2_r.r1_TRELLIS_FF_Q_6.M
```

## Tests

The fault hooks now cover every codeword register that the known issue named
but the boundary stages, and faults_codewords and faults_codewords_double flip them (tests/top/README.md
gives the sites, times and counts).

| Run | Result |
|---|---|
| `make lint`, `make -C tests/top lint` | pass |
| `make -C tests/unit/ingress test` | 10 of 10 pass |
| `make -C tests/unit/buffer test` | 10 of 10 pass |
| `make top-test` (smoke and model sets) | 108 passed, 0 failed |
| top_faults, seed 4 | 5 of 5 pass |
| `--seed 1 --run faults_codewords,faults_codewords_double` | 3 of 3 pass |
| top_findings2, seed 5 | 11 of 11 pass |
| top_resets, seed 3 | 15 of 15 pass |
| top_findings, seed 2 | 12 of 12 pass |
| top_upsets, seed 6, and top_keyecc, seed 8 | 2 of 2 and 5 of 5 pass |
| `make netcheck` | pass, 537 triplicated registers, 3,768 voted bits |
| `make fourstate` | pass |
| scratch build, ticket decoder neither correcting nor counting, faults_codewords seed 4 | fails |

In the scratch build the count check failed on the ticket flips, each reported
one with 0 corrected words against 1 (a check reports three at most), and a
ticket flipped in a stamp bit held port 2's merge queue behind a stamp far
ahead, so its later frames were overtaken and 1,090 of them were congestion
drops.

## Not run

No place and route of the whole image was run, so the copy engine's new path is
not known in context, where core_clk was already at 59 to 66 MHz.
