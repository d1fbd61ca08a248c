# Clamp in the cycle of a release

The pipeline model showed that a clamp which overwrites the stamp that C2 writes in the same cycle leaves the last released stamp behind the released frame, so that an older frame committed afterwards is released out of order. After a quiet spell the clamp acts in every cycle that follows a timebase step, so such a cycle is common.

**Initial state.** Reset done, buffer empty. The timebase is advanced by the test hook by more than 2^30 ticks with no traffic, so that the clamp holds the last released stamp at now - 2^30.

**Stimulus.** Port 1 commits a frame B of 64 bytes with stamp s + 1, released in a cycle in which the clamp also acts. Port 0 then commits a frame A of 1,536 bytes with stamp s whose descriptor arrives after B's release.

**Expected outcome.** After B's release the last released stamp is s + 1. A is marked discard, counted as late and not sent, and the monitor output is never out of stamp order.

**Test.** Set `model`, scenario `model_clamp_release` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** Each attempt writes TIMEBASE_LOAD with a value 2^30 to 3 x 2^30 counts ahead of the timebase and waits 3 us, and then launches A and B as in `model_late_age_latch`, with a release delay of 100 counts. For two cycles after a load the core may read a mix of the old and new values, as the interface specification allows, and the clamp acts on what it reads. A mix up to 2^30 ahead of the new count leaves the last released stamp less than 2^30 behind, and by the rule the clamp then stays off until the timebase passes the mix, which can take seconds. The load value therefore differs from the running count in one or two gray bits above bit 15, every partial mix of those bits lies more than 2^30 behind the new count, and its low 16 bits sit 32 counts below the top of their block, so that no mix runs more than 31 counts ahead. Near a quarter boundary of the count no such value exists, and the timebase is first moved by flipping gray bit 28. The merge's clamp term is read through a probe in B's release cycle, and an attempt counts only when it is set there and B's stamp is exactly one above A's. The clamp is off in the cycles in which the core's timebase does not pass its last value, so up to 30 attempts are made.

**Checks.** In every core cycle from the timebase load to the launch, the last released stamp follows the clamp rule exactly, on the timebase that the core read in the cycle before. At the launch it is 2^30 behind the newest timebase read since the load, leaving out the first two cycles of the new count. In every attempt in which B is newer, the last released stamp in the cycle after B's release is B's stamp, and A is marked late and never sent. An A that is released (equal stamps) leaves. Every B leaves, the late count and the freed discards equal the number of older A frames, and the free count and census are whole at the end.
