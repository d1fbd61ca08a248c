# Flush with the quarantine counts apart

The pipeline model showed that a flush that keeps the readers' quarantine cell counts leaves them unequal, so that after the flush the capture reader frees a cell that the monitor reader has not yet passed.

**Initial state.** Reset done, buffer empty, default configuration, capture egress held not ready.

**Stimulus.** Port 0 commits one quarantined frame of 128 bytes (2 cells). The monitor reader passes both cells while the capture reader waits, so the monitor count is two ahead. Inject an uncorrectable error into a link RAM word, release the capture egress, and after the refill commit one quarantined frame of 64 bytes on port 1.

**Expected outcome.** The flush sets both counts to zero. The second frame leaves whole on both the monitor and the capture port, its cell is freed exactly once and only after both readers have read it, and the free count returns to 2,560 when both ports are idle.
