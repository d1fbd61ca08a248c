# Flush while a reader is inside a frame

The pipeline model showed that a flush that leaves the readers running lets the monitor reader go on reading a frame whose cells have been put back in the free list.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 1,536 bytes (24 cells). After the monitor reader has read the first beat of its second cell, inject an uncorrectable error into a free list word.

**Expected outcome.** Both readers abandon their frames in the flush cycle, and the monitor egress drops the part of the frame already in its FIFO, so nothing of it leaves the monitor port. The free count reads 2,560 after the refill, and no pointer is pushed twice (the free list never reports an overflow). The next committed frame leaves whole and with a good FCS.
