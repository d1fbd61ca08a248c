# Protocol models brought to the RTL

Both Murphi models were run with rumur 2025.02.02 (Debian package), one verifier thread, and the generated C compiled with `cc -O2 -mcx16 -lpthread`, on the shared machine while other jobs held most of its cores (load average 13). The final run was

    cd model && make model

which printed

    checking release.m
    	928757 states, 12643322 rules fired in 90s.
    checking pipeline.m
    	436010 states, 8270963 rules fired in 233s.

and took 5 min 50 s with both models compiled. `make model` from the top directory then gave 91 s and 197 s, 5 min 14 s in all. Both verifiers reported `No error found.` each time. The models of the earlier record, run first on the same machine, took 55 s and 42 s (1 min 51 s in all).

| Model | Before: states | Before: time | After: states | After: time | Result |
|---|---|---|---|---|---|
| release.m | 888,116 | 55 s | 928,757 | 90 s | no error |
| pipeline.m | 198,011 | 42 s | 436,010 | 233 s | no error |

## Cause

After a rebuild the RTL's free list hands out cells 0 to 2,559 from a counter and reports all 2,560 free at once, while the pipeline model refilled its RAM one pointer a cycle, counted only refilled cells and held admission meanwhile. The model also took the rebuild as one step that cleared the merge together with the buffer. In the RTL the merge sees the flush 2 cycles after the buffer and its releases and pops take 3 cycles back, so a release made in between could reach a buffer that already counts every cell free. Reading the RTL against the model's other rules gave these differences as well: the late quarantine frame's capture reservation is returned by the merge at the release, not by the monitor reader; the merge queue reservation is held until the merge pops the head, not until the descriptor write; the discard walk reads the link word and frees the cell in one read slot; the merge runs five phases (CHOOSE to RELOADED) with queue words landing four cycles after their request and a reload that is dropped when its head stays; and the rebuild leaves the merge's phase running.

## Fix

The pipeline model now holds the free list as the RTL does: a counter of cells not yet handed out, a FIFO RAM of pushed pointers read only after the counter is used up, a read in flight and a prefetch queue, each holding cell names. A new invariant requires every free cell to sit exactly once in them and no held cell anywhere in them. A flush is an input of the core cycle. The buffer holds its registers clear for 2 cycles and the merge clears its own 1 cycle later, and a release with the merge's pop reaches the buffer one cycle after RELEASE. The merge follows the RTL's phases, read port and reload rule. Both models return a late frame's capture reservation at the release. The visibility bound was re-derived as 10 cycles from the descriptor write to the CHOOSE that sees the head, the 10 cycles of the specification's release-delay table. No counterexample to the RTL's rules was found.

## Planted rules and bounds

Each row is a copy of the final pipeline model with one rule changed.

| Change | States | Failed check |
|---|---|---|
| the pop leaves its cell at the head of the prefetch queue (a cell handed out twice) | 65 | free list holds every free cell once and no other |
| the same, without that invariant | 207 | pop of a cell that is not free |
| the rebuild keeps the pointer RAM | 31,367 | free count matches the free list |
| rebuild of 1 cycle | 23,222 | release without a monitor reservation |
| chosen head and verdict kept over a flush | 29,075 | chosen head is empty |
| merge queue reads kept over a flush | 3,857 | head load from an empty merge queue |
| readers kept over a flush | 32,263 | monitor reader reads a cell of another frame |
| quarantine counts kept over a flush | 33,323 | reader counts differ by the cells one reader is ahead |
| on-time judged at the descriptor write | 49,424 | on-time frame discarded as late |
| discard walk without the read port | 58,318 | two pushes in one cycle |
| clamp from the register's old value | 39,660 | monitor output out of stamp order |
| stall bound 0 | 58,250 | copy engine stalls longer than the stated bound |
| visibility bound 9 | 22,192 | descriptor not seen by the merge within the bound |

In the message model, a late quarantine frame that keeps its capture reservation at the release fails `idle buffer holds every cell free` (54,676 states).

## Not checked

The pipeline model takes 233 s of its 300 s limit on the loaded machine, and the whole target took 5 min 50 s. It leaves out the descriptor's 5 cycles from the last beat to the merge, the reader's next-entry register, the copy engine's fixed beat slots and the free list's longer RAM latency, which the models document argues but no run shows. The revert of the age latched at C0 was not repeated, because the model no longer latches an age. No top-level scenario checks that the 16-cycle rebuild outlasts the 4 cycles that it must.
