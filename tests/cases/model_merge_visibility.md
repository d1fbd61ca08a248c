# Descriptor written at the release deadline

The pipeline model showed that a frame whose descriptor reaches its merge queue within the release delay can still be discarded as late, because a newer frame on another port is released before the merge has loaded the first frame into its head register and evaluated it at C0.

**Initial state.** Reset done, buffer empty, release delay set by register to a short value D.

**Stimulus.** Port 0 commits a frame A of 1,536 bytes with stamp s. Port 1 commits a frame B of 64 bytes with stamp s + 1, timed so that B is at its head register and eligible while A is still being copied. Sweep the commit time of A so that its descriptor write falls from D - 40 to D - 1 timebase ticks after its SFD, one run per tick.

**Expected outcome.** Every run in which A's descriptor is written at least the specification's merge visibility time before A's age reaches D leaves A and then B in stamp order, with no discard. In later runs A may be discarded and counted as late, but the monitor output is never out of stamp order and the free count returns to 2,560.

**Test.** Set `model`, scenario `model_merge_visibility` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** The time from A's SFD to its descriptor write varied from 2,246 to 2,269 counts over 160 runs with a fixed delay, too much to place the write by the SFD alone. RELEASE_DELAY is therefore held at 4,000 counts and is loaded in the cycle of A's descriptor write through the triplicated-register hook, with all three copies flipped together between two clock edges, to the value that puts A's deadline exactly the margin after the write. B's deadline is one count later, so each run behaves as if the delay had been written beforehand. A and B are launched a few nanoseconds apart, and the offset is tuned from the stamps of their descriptors. Margins 1 to 40 are run in turn, and a run whose stamps are not exactly one count apart is repeated. Each tap port's copy of the timebase can lag by up to two counts, and in one run of seed 7 SFDs less than 4 ns apart gave stamp differences from -1 to 2 counts. The stamps are exactly one apart in about half of the runs, so up to 240 runs are allowed for the 40 margins.

The merge visibility time is taken as 14 core cycles, 164.7 ns or 21 counts, the limit that the merge unit testbench holds for a descriptor write to reach a choice at C0.

**Checks.** In every run with a margin of at least 21 counts, A is released before B, is not discarded, and leaves the monitor port before B. In the other runs with stamps one or more apart, A is either discarded and never sent or released and sent before B. Every B leaves, the late count equals the discards seen, margins 1 to 40 are all covered, and the free count and free list census are whole at the end.
