# Flush with the quarantine counts apart

The pipeline model showed that a flush that keeps the readers' quarantine cell counts leaves them unequal, so that after the flush the capture reader frees a cell that the monitor reader has not yet passed.

**Initial state.** Reset done, buffer empty, default configuration, capture egress held not ready.

**Stimulus.** Port 0 commits one quarantined frame of 128 bytes (2 cells). The monitor reader passes both cells while the capture reader waits, so the monitor count is two ahead. Inject an uncorrectable error into a link RAM word, release the capture egress, and after the rebuild commit one quarantined frame of 64 bytes on port 1.

**Expected outcome.** The flush sets both counts to zero. The second frame leaves whole on both the monitor and the capture port, its cell is freed exactly once and only after both readers have read it, and the free count returns to 2,560 when both ports are idle.

**Test.** Set `model`, scenario `model_flush_counts` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** Holding the capture egress not ready does not hold the capture reader here, because a reader buffers four beats before it waits for its egress, and Q has four beats. The capture reader's queue-ready input is held low instead, a forced net added in `tb/probes.vlt`, so the capture reader does not take Q until the monitor reader has passed both cells. When the hold is dropped, the capture reader reads Q's first cell and its link word, and two bits of that word are flipped through the RAM hook in the cycle of the read. The capture reader passes Q's first cell before the flush arrives, so the counts are two and one at the flush. Q is lost on the capture port.

**Checks.** The monitor count is two ahead before the flush and the counts differ at the flush. Both counts read zero in the cycle after it. One uncorrectable word and one flush are counted and FLAGS[0] is set. For the 64-byte quarantined frame sent after the rebuild, its one cell is freed exactly once, and only after both readers have read both of its beats, and the frame leaves on both ports. The free count reads 2,560 and the census finds each cell number once at the end.
