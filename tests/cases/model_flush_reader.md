# Flush while a reader is inside a frame

The pipeline model showed that a flush that leaves the readers running lets the monitor reader go on reading a frame whose cells have been put back in the free list.

**Initial state.** Reset done, buffer empty, default configuration.

**Stimulus.** Port 1 commits one mirror frame of 1,536 bytes (24 cells). After the monitor reader has read the first beat of its second cell, inject an uncorrectable error into a free list word.

**Expected outcome.** Both readers abandon their frames in the flush cycle, and the monitor egress drops the part of the frame already in its FIFO, so nothing of it leaves the monitor port. The free count reads 2,560 after the rebuild, and no pointer is pushed twice (the free list never reports an overflow). The next committed frame leaves whole and with a good FCS.

**Test.** Set `model`, scenario `model_flush_reader` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** After a rebuild the free list hands out cells from a counter until all 2,560 have been used, and reads its pointer RAM only after that, so a RAM word cannot be reached in a short test. The damaged word is instead the prefetched free list codeword at the head of the prefetch queue (the free list's `slots` register, made writable in `tb/probes.vlt`), which is decoded at the next pop. A second longest mirror frame H on port 2, sent 3.5 us after G, is copied while G is read and pops a cell every 16 cycles. The testbench counts the monitor reader's beat reads of G from its read requests, flips two bits of the word after the third (the first beat of the second cell), and the flush follows at the next pop with the reader inside G. H is aborted by the flush and is lost.

**Checks.** The flush comes within 40 cycles of the damaged word, with the monitor reader inside G. Both readers are idle in the next cycle and read no beat after it. G never leaves the monitor port. One uncorrectable word and one flush are counted and FLAGS[0] is set. After the rebuild the free count reads 2,560 and the census finds each cell number once, and the free list never holds more than 2,560 cells in any cycle of the scenario. A 64-byte frame sent after the rebuild leaves whole with its FCS.
