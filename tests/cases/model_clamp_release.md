# Clamp in the cycle of a release

Found by the pipeline model: after a quiet spell the clamp acts in every cycle that follows a timebase step. When it overwrote the stamp that C2 wrote in the same cycle, the last released stamp fell behind the released frame, and an older frame committed afterwards was released out of order.

**Initial state.** Reset done, buffer empty. The timebase is advanced by the test hook by more than 2^30 ticks with no traffic, so that the clamp holds the last released stamp at now - 2^30.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, released in a cycle in which the clamp also acts. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release.

**Expected outcome.** After B's release the last released stamp is s + 1. A is marked discard, counted as late and not sent, and the monitor output is never out of stamp order.
