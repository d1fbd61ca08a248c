# Flush with a head load in flight

The pipeline model showed that a merge queue read issued for an empty head register can land in the head after the flush. The descriptor of the flushed buffer was then released without a reservation, pointing at cells that were back in the free list.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 64 bytes. In the cycle after the merge queue read that loads port 1's empty head register is issued, inject an uncorrectable error into a monitor queue word.

**Expected outcome.** The head register stays empty after the flush, and no descriptor is released until a new frame is committed. The monitor reader reads no cell. The free count reads 2,560 after the refill, and the testbench finds each of the 2,560 cell numbers in the free list exactly once.
