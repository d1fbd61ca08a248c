# Flush with a head load in flight

The pipeline model showed that a merge queue read issued for an empty head register can land in the head after the flush. The descriptor of the flushed buffer was then released without a reservation, pointing at cells that were back in the free list.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 64 bytes. In the cycle after the merge queue read that loads port 1's empty head register is issued, inject an uncorrectable error into a monitor queue word.

**Expected outcome.** The head register stays empty after the flush, and no descriptor is released until a new frame is committed. The monitor reader reads no cell. The free count reads 2,560 after the rebuild, and the testbench finds each of the 2,560 cell numbers in the free list exactly once.

**Test.** Set `model`, scenario `model_flush_head_load` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** A monitor queue word is read only when the monitor reader fetches an entry, so the reader's queue-ready input is held low, a forced net added in `tb/probes.vlt`, while a 64-byte mirror frame F on port 0 is released into the monitor queue. When the copy engine's done stage shows G's last beat on port 1, two cycles before G's descriptor write, the hold is dropped. The reader then fetches F's entry within two cycles, and two bits of that entry are flipped through the RAM hook in the cycle of its read. The flush reaches the merge four cycles later, while the read that fills port 1's empty head is in flight, which the testbench confirms from the merge's request, flight and arrival registers. F is lost with the flush.

**Checks.** Port 1's head register is never loaded after the flush, nothing is released until a new frame is committed, and the monitor reader reads no cell. One uncorrectable word and one flush are counted and FLAGS[0] is set. After the rebuild the free count reads 2,560, every reservation reads zero, and the free list census (counter range, front register, prefetch slots and pointer RAM words) finds each of the 2,560 cell numbers exactly once. Neither F nor G leaves, and a 64-byte frame sent after the rebuild does.
