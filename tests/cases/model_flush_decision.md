# Flush between selection and release

The pipeline model showed that a flush that leaves the merge decision running lets C2 release from a head register that the flush has just cleared.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 64 bytes. Once the merge has selected it (the cycle after C1 of the decision that will release it), inject an uncorrectable error into a link RAM word, so that the flush cycle falls between C1 and C2.

**Expected outcome.** The flush cancels the decision, and the merge's phase runs on with no head chosen. Nothing is written to the monitor or capture queue after the flush, and the frame never leaves. The uncorrectable count and the flush flag step by one. Once the rebuild ends, the free count reads 2,560 and every reservation reads zero. A mirror frame committed on port 0 after the rebuild leaves normally.

**Test.** Set `model`, scenario `model_flush_decision` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** The RTL's decision runs CHOOSE, RELOAD, VERDICT, RELEASE and RELOADED, so C1 is CHOOSE and C2 is VERDICT with RELEASE. A link word is read only by a reader inside a frame of two or more cells. A mirror frame F of 512 bytes (8 cells) on port 0 is therefore sent ahead of the 64-byte frame G, and the monitor reader reads F's link words, one every fourth cycle, while G waits. G follows F by 100 ns to 310 ns, 30 ns more at each attempt, which moves G's deadline against F's reads.

The testbench follows the merge phase and the core's timebase through probes (`tb/probes.vlt`). The core clock makes 17 cycles in 25 timebase counts, so the timebase of a later cycle is known from the last 17. At each link read the testbench works out whether the uncorrectable result, which reaches the merge four cycles later, falls in the RELOAD, VERDICT or RELEASE of the first decision that finds G due. Only then are two bits of the word flipped through the RAM hook, in the cycle of the read, and flipped back a cycle later so that the scrubber does not count the word again. F is abandoned by the flush and may be lost. Attempts go on until the flush has fallen in each of the three phases, or 12 attempts have run, and at least one must succeed.

**Checks.** The flush reaches the merge in the predicted cycle, G is the selected head then, and the cancelled decision would have found G due. No release and no output queue write follow the flush, the port and head registers are clear in the next cycle, and G never leaves. The shared buffer counts one uncorrectable word and one flush per attempt and FLAGS[0] is set. After the rebuild the free count (`available_q`) reads 2,560, every reservation reads zero, and each cell number is found in the free list exactly once. A 64-byte mirror frame on port 0 then leaves.
