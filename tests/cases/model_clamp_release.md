# Clamp in the cycle of a release

The pipeline model showed that a clamp which overwrites the stamp that C2 writes in the same cycle leaves the last released stamp behind the released frame, so that an older frame committed afterwards is released out of order. After a quiet spell the clamp acts in every cycle that follows a timebase step, so such a cycle is common.

**Initial state.** Reset done, buffer empty. The timebase is advanced by the test hook by more than 2^30 ticks with no traffic, so that the clamp holds the last released stamp at now - 2^30.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, released in a cycle in which the clamp also acts. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release.

**Expected outcome.** After B's release the last released stamp is s + 1. A is marked discard, counted as late and not sent, and the monitor output is never out of stamp order.

**Test.** Set `model`, scenario `model_clamp_release` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** Each attempt writes TIMEBASE_LOAD with the timebase plus 0x50000000 and waits 3 us, and then launches A and B as in `model_late_age_latch`, with a release delay of 100 counts. The merge's clamp term is read through a probe in B's release cycle, and an attempt counts only when it is set there and B's stamp is exactly one above A's.

**Checks.** After the timebase step the last released stamp is 2^30 (up to two counts more) behind the timebase. In every attempt in which B is newer, the last released stamp in the cycle after B's release is B's stamp, and A is marked late and never sent. An A that is released (equal stamps) leaves. Every B leaves, the late count and the freed discards equal the number of older A frames, and the free count and census are whole at the end.
