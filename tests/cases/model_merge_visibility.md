# Descriptor written at the release deadline

The pipeline model showed that a frame whose descriptor reaches its merge queue within the release delay can still be discarded as late, because a newer frame on another port is released before the merge has loaded the first frame into its head register and evaluated it at C0.

**Initial state.** Reset done, buffer empty, release delay set by register to a short value D.

**Stimulus.** Port 0 commits a frame A of 1,536 bytes with stamp s. Port 1 commits a frame B of 64 bytes with stamp s + 1, timed so that B is at its head register and eligible while A is still being copied. Sweep the commit time of A so that its descriptor write falls from D - 40 to D - 1 timebase ticks after its SFD, one run per tick.

**Expected outcome.** Every run in which A's descriptor is written at least the specification's merge visibility time before A's age reaches D leaves A and then B in stamp order, with no discard. In later runs A may be discarded and counted as late, but the monitor output is never out of stamp order and the free count returns to 2,560.
