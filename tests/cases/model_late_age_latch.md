# Late test across a timebase step

The pipeline model showed that with the age latched at C0 and the last released age taken at C2, a frame one tick older than the last released stamp is released instead of discarded when the timebase steps between C0 and C2.

**Initial state.** Reset done, buffer empty, release delay set short.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, which is released. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release. Run the core and timebase clocks at their nominal ratio, so that the timebase steps between C0 and C2 of the decision that selects A.

**Expected outcome.** A is marked discard, counted as late and not sent. The monitor port carries B and no frame with an older stamp after it.
