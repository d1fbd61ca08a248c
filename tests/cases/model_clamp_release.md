# Clamp in the cycle of a release

The pipeline model showed that a clamp which overwrites the stamp that C2 writes in the same cycle leaves the last released stamp behind the released frame, so that an older frame committed afterwards is released out of order. After a quiet spell the clamp acts in every cycle that follows a timebase step, so such a cycle is common.

**Initial state.** Reset done, buffer empty. The timebase is advanced by the test hook by more than 2^30 ticks with no traffic, so that the clamp holds the last released stamp at now - 2^30.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, released in a cycle in which the clamp also acts. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release.

**Expected outcome.** After B's release the last released stamp is s + 1. A is marked discard, counted as late and not sent, and the monitor output is never out of stamp order.
