# Protocol model runs

Both Murphi models were run with rumur 2025.02.02 (Debian package), one verifier thread, and the generated C compiled with `cc -O2 -mcx16 -lpthread` (gcc 12.4). The final run was

    cd model && make model

which printed

    checking release.m
    	888116 states, 12083101 rules fired in 137s.
    rumur --threads 1 --output ../build/model/pipeline.c pipeline.m
    cc -O2 -mcx16 -o ../build/model/pipeline ../build/model/pipeline.c -lpthread
    checking pipeline.m
    	198011 states, 3936214 rules fired in 86s.

and took 4 min 29 s, with only the pipeline model compiled again after a small edit. The run before it, which compiled both models, took 4 min 42 s with 129 s and 92 s in the two verifiers. Both verifiers reported `No error found.`

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| release.m | 888,116 | 12,083,101 | 137 s | no error |
| pipeline.m | 198,011 | 3,936,214 | 86 s | no error |

## Counterexamples

The message model found no error in its first complete run. The pipeline model was first written with the literal reading of the specification's merge, allocator and reader rules and failed eight times before it passed. Each failure was fixed in the model by a rule that the design must take over (Protocol models, Decisions), and the model was run again.

Four failures came from the buffer rebuild, which was modelled as the decisions list it: queues emptied, free list refilled, reservations and merge queues cleared, copy contexts aborted. A flush between C1 and C2 left the selection standing and C2 found an empty head (`selected head is empty`). A merge queue read in flight landed after the flush and its descriptor was released without a reservation. The monitor reader went on walking a frame whose cells had been refilled (`monitor reader reads a cell of another frame`). The quarantine counts stayed apart, which the checker flagged at once. With that checker removed the same run shows the capture reader freeing a cell that the monitor reader then reads. The rebuild now also cancels the decision, drops the head load, aborts both readers and clears both counts. The first version already cleared the head registers with the merge queues, emptied the prefetch queue with the free list and held admission until the refill ended.

A frame whose descriptor was written at its release delay was discarded, because the other port's newer frame was released while the first descriptor waited for the merge queue read port and the next C0. The release delay must cover the time to the first C0 that evaluates the descriptor. The model gives 6 core cycles from the write with two ports, and the bound is tight (5 fails).

The monitor reader walked a discarded frame without the shared read port and freed a cell in the cycle that the capture reader freed one (`two pushes in one cycle`). The discard walk now takes read port grants like any other walk.

The run with 3-bit stamps and frames at most 2 ticks old finished with no error (1,077,143 states, 880 s), but with those ages the two merge cases below cannot be reached. With frames up to 3 ticks old, the checker first flagged a frame that had grown older than the clamp distance as an on-time discard. The design discards such a frame by rule and never holds one that long, so the on-time check was limited to frames released younger than the clamp distance. The run then found that an age latched at C0 and compared with `now - last_released` at C2 let a frame one tick older than the last release leave after a timebase step between C0 and C2 (`monitor output out of stamp order`). The late test now compares the two stamps. With 4-bit stamps, the clamp, written after C2 from the register's old value, overwrote a release made in the same cycle, and an older frame left after it. The clamp now acts on the value that C2 writes.

| No. | Case | Before the fix | After |
|---|---|---|---|
| 1 | flush between C1 and C2 | 13,890 states, 2 s, selected head is empty | passes |
| 2 | flush with a head load in flight | 17,485 states, 3 s, release without a monitor reservation | passes |
| 3 | flush inside a frame | 16,601 states, 3 s, monitor reader reads a cell of another frame | passes |
| 4 | flush with the counts apart | 22,302 states, 5 s, count checker invariant | passes |
| 5 | descriptor written at the deadline | 25,958 states, 5 s, on-time frame discarded as late | passes |
| 6 | discard walk beside a quarantine free | 86,453 states, 19 s, two pushes in one cycle | passes |
| 7 | timebase step between C0 and C2 | 44,669 states, 8 s, monitor output out of stamp order | passes |
| 8 | clamp in the cycle of a release | 64,609 states, 12 s, monitor output out of stamp order | passes |

Rows 1 to 6 were found with 4 cells and 3-bit stamps, row 7 with frames up to 3 ticks old and row 8 with 4-bit stamps. Each case has a test case in tests/cases/model_*.md.

## Checks that the checks fail

Each fix was reverted on its own in a copy of the final pipeline model, and each copy failed again.

| Reverted | States | Time | Failed check |
|---|---|---|---|
| 1, decision kept over a flush | 5,673 | 1 s | selected head is empty |
| 2, head load kept over a flush | 9,213 | 1 s | release without a monitor reservation |
| 3, readers kept over a flush | 7,713 | 1 s | monitor reader reads a cell of another frame |
| 4, counts kept over a flush | 10,741 | 2 s | count checker invariant |
| 4, same without the count checker | 201,963 | 41 s | monitor reader reads a cell of another frame |
| 5, on-time judged at the write | 14,514 | 2 s | on-time frame discarded as late |
| 6, discard walk without the read port | 27,680 | 4 s | two pushes in one cycle |
| 7, age latched at C0 | 12,404 | 1 s | monitor output out of stamp order |
| 8, clamp from the old value | 14,151 | 2 s | monitor output out of stamp order |

Copies of the final message model with one rule broken:

| Broken rule | States | Failed check |
|---|---|---|
| no late test | 6,995 | monitor output out of stamp order |
| no clamp | 39,478 | on-time frame discarded as late |
| quarantine admitted without the capture queue test | 38,191 | write of out-of-range value into capture_reserved |
| a count distance of 0 read as passed | 2,831 | readers pass quarantine cells in different orders |
| capture reservation of a discard not returned | 54,676 | idle buffer holds every cell free |
| count modulus 7 with 4 cells | 346,901 | leading reader runs past every cell |

A count modulus of 8 with 4 cells passed (888,116 states, 111 s), so the modulus must be at least twice the cell count. In the pipeline model a stall bound of 0 fails at the first pop (23 states) and a visibility bound of 5 fails (5,141 states).

The Makefile was run with `RUMUR=rumur-missing` and with `CC=cc-missing`, and failed with an error each time. A copy of the models with the late test removed made `make model` fail, and `TIME_LIMIT=5` made it fail with `pipeline ran past 5 s`.

## Size of the models

The first message model carried frame identities, a FIFO free list, a push channel and 4-bit stamps held against an absolute timebase. It explored 7 million states in 30 minutes without finishing and was stopped. Holding the timebase at zero and the quarantine counts rebased, popping any free cell, dropping the push channel and frame identities, a merge queue of one entry and 3-bit stamps brought it to 888,116 states. The rebasing is exact, because no rule reads an absolute stamp or count. In the rebased form with 4-bit stamps it ran past 290 s (3.57 million states explored).

After fix 7 the pipeline model with 4 cells and 3-bit stamps found no error in 1.78 million states before it was stopped at 15 minutes, and after fix 8 the same model with 4-bit stamps found none in 890,000 states before it was stopped at 400 s. With 4 cells and 4-bit stamps and one frame size per port it explored 1,037,860 states in about 335 s and had not finished its liveness check at 600 s. With 3 cells and both frame sizes on both ports it explored 577,428 states in 221 s before the liveness check. It was cut to 3 cells with two-cell frames on port 0 and one-cell frames on port 1. Its refill after a flush takes 3 cycles, too few for a reader push to meet it, so the admission hold during the refill rests on the reasoning in Protocol models, Decisions, and was not shown by a run. The visibility bound for eight ports (16 core cycles) is counted, not modelled.
