# Late test across a timebase step

The pipeline model showed that with the age latched at C0 and the last released age taken at C2, a frame one tick older than the last released stamp is released instead of discarded when the timebase steps between C0 and C2.

**Initial state.** Reset done, buffer empty, release delay set short.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, which is released. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release. Run the core and timebase clocks at their nominal ratio, so that the timebase steps between C0 and C2 of the decision that selects A.

**Expected outcome.** A is marked discard, counted as late and not sent. The monitor port carries B and no frame with an older stamp after it.

**Test.** Set `model`, scenario `model_late_age_latch` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** The release delay is 100 counts. Stamps come from separate tap clocks, so A and B are launched a few nanoseconds apart and the offset is tuned between attempts from the stamps of their descriptors, until B's stamp is exactly one above A's. The core and timebase clocks run at their nominal ratio, and the testbench reads the core's timebase in the cycle before the CHOOSE of A's decision and at its VERDICT.

**Checks.** In every attempt in which B is newer, A is decided after B, marked late and never sent, and the last released stamp after B's release is B's. The timebase steps between the two readings of A's decision in the attempt with stamps one apart. An A that is released (equal stamps) leaves. Every B leaves, the late count and the freed discards equal the number of older A frames, and the free count and census are whole at the end.
