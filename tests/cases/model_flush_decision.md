# Flush between selection and release

The pipeline model showed that a flush that leaves the merge decision running lets C2 release from a head register that the flush has just cleared.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 64 bytes. Once the merge has selected it (the cycle after C1 of the decision that will release it), inject an uncorrectable error into a link RAM word, so that the flush cycle falls between C1 and C2.

**Expected outcome.** The flush cancels the decision, and the merge starts again at C0. Nothing is written to the monitor or capture queue after the flush, and the frame never leaves. The uncorrectable count and the flush flag step by one. Once the refill ends, the free count reads 2,560 and every reservation reads zero. A mirror frame committed on port 0 after the refill leaves normally.
