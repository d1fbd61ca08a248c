Protocol models
===============

The release rule of the ordered merge and the ownership of buffer cells are
checked in two Murphi models. They were written before the merge and allocator
RTL, and they now follow the rules of the RTL as built, the buffer rebuild
included. The message model (``model/release.m``) takes each unit's action as
one atomic step and lets the units interleave in every order. The pipeline
model (``model/pipeline.m``) steps the copy engine, free list, merge and
readers together, one core cycle per step, with the decision phases, read
latencies, stalls and register stages of the RTL, scaled as described below.
Both are run by ``make model`` in ``model/``, outside CI. The target builds
each model with rumur (one verifier thread), compiles the generated C with
``cc -O2 -mcx16 -lpthread`` into ``build/model/``, and runs it with a limit of
300 s. It fails when rumur or cc is missing, when a model reports an error,
and when a model runs past the limit.

Scaling
-------

The models keep the design's rules and shrink its numbers. Every rule of the
merge reads a stamp only through its difference from ``now`` or from another
stamp, so both models hold each stamp as its age (``now - stamp`` modulo the
stamp range) and advance every stored age by one at a timebase tick. The
stored values still wrap through zero, and the clamp must still catch
``last_released`` before its age reaches half the range. Only the absolute
value of ``now`` is lost, and no rule reads it. The quarantine cell counts are
read only through their difference in the same way, so the lagging count is
rebased to zero after each step and the leader's count wraps in the
comparison.

The real merge drains a frame within microseconds of its release delay, while
the stamp range takes 34 s to turn. The models hold the timebase while a frame
in the merge path (copy, merge queue or head register) has reached
the oldest modelled age, which keeps every stored age exact.

==========================================  ==============  ===============  ==============
Quantity                                    Design          Message model    Pipeline model
==========================================  ==============  ===============  ==============
Stamp range                                 2^32            8                16
Eligibility limit (half range)              2^31            4                8
Clamp distance                              2^30            2                4
Release delay                               2,373           1                1
Oldest age in the merge path                see below       2                4
Timebase steps per core cycle               1.47            any              0 or 1
Quarantine count modulus                    2^13            16               16
==========================================  ==============  ===============  ==============

In the design a frame in the merge path is never much older than
RELEASE_DELAY, far below the clamp distance. In the message model the oldest
age equals the clamp distance. The pipeline model needs a frame to age past
the release delay plus the two cycles between CHOOSE and VERDICT, and a
released frame younger than the clamp distance, so it uses 4-bit stamps.

Message model
-------------

Two ports commit frames. A commit carries a kind (mirror or quarantine), a
size of one or two cells and a stamp of any age from 0 to the oldest age,
chosen independently per port, so stamps of different ports arrive in any
order. A port's stamps never decrease, which the model enforces against the
port's previous commit. Truncated frames follow the mirror rules and are not
modelled apart.

The copy engine admits or drops each frame at commit by the admission rule of
the specification, with the cell reserve and the queue reserve, and takes the
cell, monitor, capture and merge queue reservations. It then pops one cell per
step, linking each new cell from the previous one, and writes the descriptor
into the port's merge queue. The merge releases the eligible head with the
largest age, ties to port 0, marks it discard when its age exceeds
``now - last_released``, and writes it to the monitor queue and, for a kept
quarantined frame, to the capture queue in the same step. A discarded
quarantined frame returns its capture reservation in that step. The clamp acts
at every tick. The monitor reader frees mirrored cells and the cells of
discarded frames, one cell per step. Both readers pass quarantined cells, and the
reader that passes cell number i frees it when the other reader's count is
already above i.

A message that its receiver does not expect is an error: a pop from an empty
free list, a pop without a reserved cell, a push of a cell that the pushing
frame does not own, a descriptor without a merge queue reservation or without
room, a release without a monitor or capture reservation, a discarded or
mirrored frame in the capture queue, and a reservation returned that was
never taken.

==================================  =====
Size                                Value
==================================  =====
Ports                               2
Cells                               4
Cells per frame                     1 or 2
Merge queue entries per port        1
Monitor queue entries               3
Capture queue entries               2
Cell reserve, queue reserve         1, 1
==================================  =====

The free list is a set in this model, and a pop may return any free cell.
Free cells are named nowhere else, so every order of reuse, the FIFO order
included, gives the same states up to a renaming of cells, and the model pops
the first free cell in its own order. The flush is left to the pipeline model.

Pipeline model
--------------

The model is one rule, the core cycle, whose inputs are a header arriving at
one idle port, a timebase step of 0 or 1, the reader that the egress lets use
the buffer read port (none, monitor or capture), and a flush. Every register
is read at the start of the cycle and written at its end.

The copy engine serves one beat of one busy port per cycle in rotation. A beat
that starts a cell pops the head of the prefetch queue, or stalls the whole
engine for that cycle when the prefetch queue is empty, without moving the
rotation. Each cell is two beats. Admission is decided from the registered
counters in the cycle that the header arrives, and the frame's first beat
comes at the earliest in the next cycle. The descriptor is written into the
merge queue in the cycle of the frame's last beat, and the stamp is the
timebase at the header.

The free list holds its cells in three places, as in the RTL. After reset and
after every rebuild a counter holds all cells, and it hands them out one per
cycle straight into the prefetch queue. Pushed pointers go to the tail of a
FIFO RAM, which is read only once the counter has handed out every cell. A RAM
read is issued when the RAM holds a pointer that was not written in the same
cycle and the prefetch queue plus the read in flight hold fewer than two, and
its pointer enters the prefetch queue at the end of the next cycle. At most
one push and one pop are made per cycle. ``free_count`` counts the cells in
the counter, the RAM, the read in flight and the prefetch queue, so it is the
full cell count at once after a rebuild.

The merge runs the RTL's five phases in turn: CHOOSE, RELOAD, VERDICT,
RELEASE and RELOADED (C0 to C4 of the specification). CHOOSE takes the oldest
head in range, ties to port 0, and holds it to RELEASE. VERDICT finds the
chosen head due when its age is at least the release delay, and late when its
stamp is older than ``last_released``.
RELEASE pops a due head, updates ``last_released`` for a kept one, and sends
the release on. The merge queues share one read port with one request per
cycle. In CHOOSE it reloads the chosen port when that port's queue holds a
word, and in any other cycle it fills the lowest port whose head register is
empty, whose queue is not empty and that has no read in flight. A request is
read in the next cycle and lands in the head register three cycles after the
read, and the queue's read pointer steps then. A reload whose head is not
released is dropped in RELEASE. The clamp acts at the end of every cycle.

A release and the merge's pop reach the buffer one cycle after RELEASE,
through one register that stands for the RTL's two boundary stages and its
release register. Only then are the output queues written and the monitor,
capture and merge queue reservations returned. A late quarantined frame
returns its capture reservation there, as ``release_unreserve_capture`` does
in the RTL. The merge queue reservation is held from admission until that
pop, so it covers the head register and the reads in flight.

A reader takes a descriptor from its output queue in a cycle when it is idle.
It reads one beat per cycle in which it holds the read port, reads the link
word of a cell with the cell's first beat, and frees the cell after its second
beat. A discard walk takes one cell per grant, reading its link word and
freeing it in the same grant. The monitor and capture readers keep their
quarantine counts as in the message model.

A flush starts a rebuild in the cycle that it is raised. The buffer holds its
registers clear for 2 cycles, where the RTL takes 16: copy contexts,
reservations, output queues, free list, both readers and their quarantine
counts. It drops a release that reaches it in that time. The merge sees the
flush one cycle later and for as many cycles, and in each of them clears its
queues, heads, reads in flight and decision, while its phase runs on. The
model asserts that no descriptor reaches the merge during its flush.

==================================  ========================================
Size                                Value
==================================  ========================================
Ports                               2
Cells                               3
Frame sizes                         port 0 two cells, port 1 one cell
Beats per cell                      2
Merge queue entries per port        2, the head register included
Monitor queue entries               2
Capture queue entries               1
Prefetch queue entries              2
Cell reserve, queue reserve         1, 1
Decision period                     5 cycles (CHOOSE to RELOADED)
Merge queue read to head register   4 cycles from the request
Rebuild                             2 cycles, the merge 1 cycle later
Release to the output queues        1 cycle
==================================  ========================================

The model also asserts that the copy engine never stalls two cycles in a row,
and that a descriptor written into an empty merge path has its head valid at a
CHOOSE at most 10 cycles after the cycle of its write.

Checks
------

Both models check the same properties.

* Ownership. Every cell is held by exactly one owner: the free list or one
  frame. A pop must find the cell free, a push must come from the frame that
  holds the cell, and a reader may read only cells of its own frame (a frame
  is named by its first cell). ``free_count`` must equal the free cells, and
  the reserved cells must never exceed ``free_count``. In the pipeline model
  every free cell must also sit exactly once in the counter, the RAM, the read
  in flight or the prefetch queue, and no held cell anywhere in them, so a
  cell that the free list hands out twice fails at once.
* No leak. Whenever no frame is anywhere in the buffer, every cell is free,
  every reservation is zero and the two quarantine counts are equal. The
  liveness property ``traffic drains`` requires that such an idle state stays
  reachable from every state, which also rules out deadlock.
* Order. Each output's frames leave in non-decreasing stamp order. A checker
  age per output is compared with the real age of each frame that is kept.
* Capture order. The cells of kept quarantined frames are passed by both
  readers in one order. The leading reader's cells are queued in a checker
  list, and the lagging reader must pass them in that order.
* On-time frames. A frame whose head is first seen at a CHOOSE with an age at
  most the release delay is never discarded, unless it is released older
  than the clamp distance. In the message model the merge sees a descriptor as
  soon as it is written, so the age is taken at the write.

Results
-------

The figures are from the ``make model`` run kept in the model run record
(``runs/model-2026-12-23.md``). Both models found no error, and the whole
target took 5 min 50 s with compilation on a shared machine under load. The
pipeline model is within 67 s of its limit there.

==============  ==========  ===============  ========  ===========
Model           States      Rules fired      Time      Result
==============  ==========  ===============  ========  ===========
release.m       928,757     12,643,322       90 s      no error
pipeline.m      436,010     8,270,963        233 s     no error
==============  ==========  ===============  ========  ===========

The bounds of the pipeline model are tight. With the stall bound at 0 cycles
the model fails once the counter is used up, when a cell freed into the RAM
is admitted in the next cycle and its first beat meets the RAM read in
flight. With the visibility bound at 9 cycles it fails on a lone descriptor
written in a CHOOSE, whose head lands during the next CHOOSE, too late for
it, and waits for the one after. With a rebuild of 1
cycle it fails on a release made in the merge's last cycle before its flush,
which reaches the buffer after the rebuild (release without a monitor
reservation).

In the message model the counts need a modulus of at least twice the cell
count. With 4 cells a modulus of 8 passes and a modulus of 7 fails.

Decisions
---------

The specification's rules for the merge, the allocator and the readers leave
the points below open. The models fix them as follows, and the RTL follows
them.

1. The late test compares the two stamps and needs no timebase. The chosen
   frame is late when ``(last_released - stamp) mod 2^32`` is at least 1 and
   below 2^31. The RTL also takes a distance of exactly 2^31 as late, which
   the clamp never lets occur. An age latched at CHOOSE must never be
   compared with a distance taken from ``now`` at VERDICT.
2. The clamp acts on the value written in the same cycle. The next
   ``last_released`` is the chosen stamp when RELEASE keeps a frame, else the
   current value, and it is then set to ``now - 2^30`` if it is more than
   2^30 behind ``now``. A release is never overwritten by the clamp.
3. The release delay covers the time from a frame's SFD until its head is seen
   by a CHOOSE, not only until its descriptor is written. With two ports the
   model gives at most 10 core cycles from the write to that CHOOSE, the
   figure of the specification's release-delay table. With eight ports the
   fill of an empty head can also wait behind the fills of the other ports,
   which the model does not cover, and the merge unit testbench measures it.
4. An empty head register is filled through the merge queue read port in any
   cycle that the CHOOSE reload does not use, lowest port first, and only
   when no read for that port is in flight. There is no bypass from the
   descriptor write to a head register.
5. The monitor reader walks a discarded frame through the shared buffer read
   port, one cell per grant, reading the link word and freeing the cell in the
   same grant, with the egress write suppressed. Cell pushes then stay at one
   per cycle.
6. A buffer rebuild, besides the actions already specified, cancels the
   merge decision in progress (the chosen head and the verdict are cleared,
   and the phase runs on), drops the merge queue reads in flight and clears
   every head register, aborts both readers (the egress drops a frame that it
   has only partly received), clears both quarantine counts, and empties the
   prefetch queue and the free list read in flight. The free list then hands
   out every cell from its counter before it reads its RAM, and ``free_count``
   is the full cell count at once, so admission resumes when the rebuild
   ends. The rebuild must outlast the merge's view of the flush, which comes
   later, plus the way back of the merge's last release, so that no release
   or pop of a frame from before the flush reaches the rebuilt buffer.
7. The quarantine counts are 13 bits. The other reader has passed cell number
   i when ``(other - i) mod 2^13`` is from 1 to 2^12 - 1. The models take 1
   to half the modulus, which no count difference reaches with 2,560 cells,
   so the two rules agree. The modulus must be at least twice the 2,560
   cells, so 12 bits would not do.
8. A reader reads a cell's link word with the cell's first beat, before it
   frees the cell, because a freed cell can be handed out again and
   relinked. A discard walk reads the link word in the grant that frees the
   cell, and the RAM is read before a pushed pointer can leave the free list
   again.
9. Each counter (``free_count``, ``reserved_cells``, queue occupancies and
   reservations) takes all increments and decrements of a cycle in one update.
10. Admission is decided from the registered counters at least one cycle
    before the frame's first beat. With a registered free list read and a
    prefetch queue of two entries, a pop then stalls the model's copy engine
    for at most one cycle, and a stalled cycle does not advance the port
    rotation. The RTL instead lets the port lose its beat slot.
11. The merge returns the capture reservation of a late quarantined frame
    when it releases the frame as a discard. Cells of discarded frames are not
    counted in either quarantine count.
12. The two readers share the buffer read port, so they never pass a
    quarantined cell in the same cycle. The rule that the capture reader frees
    a cell passed by both in one cycle is kept but is never used.

Counterexamples
---------------

The pipeline model was first written with the literal reading of the
specification's rules: the flush as listed, the age latched at C0 and compared at C2, the
clamp written after C2 from the register's old value, the discard walk
without the read port, and on-time frames judged at the descriptor write.
The message model found no error in its first complete run. Each
counterexample below was fixed in the model by the decision named, and the
model was run again. With the final models, each fix reverted on its own makes
the model fail again with the same property.

===  ========================================  =================================  ========  =============================
No.  Case                                      Failed check                       Decision  Test case
===  ========================================  =================================  ========  =============================
1    flush between C1 and C2                   selected head is empty             6         model_flush_decision.md
2    flush with a head load in flight          release without a reservation      6         model_flush_head_load.md
3    flush while a reader is inside a frame    reader reads another frame's cell  6         model_flush_reader.md
4    flush with the quarantine counts apart    counts differ from the checker     6         model_flush_counts.md
5    descriptor written at the deadline        on-time frame discarded            3, 4      model_merge_visibility.md
6    discard walk beside a quarantine free     two pushes in one cycle            5         model_discard_walk_push.md
7    timebase step between C0 and C2           monitor output out of order        1         model_late_age_latch.md
8    clamp in the cycle of a release           monitor output out of order        2         model_clamp_release.md
===  ========================================  =================================  ========  =============================

Case 4 fails first on the checker invariant that ties the count difference
to the list of cells that one reader is ahead. With that check removed, the
same stimulus makes the capture reader free a cell that the monitor reader
then reads.

These cases were found with an earlier pipeline model, which refilled the
free list RAM after a flush, cleared everything in the flush step, and ran a
four-phase decision (C0 latch, C1 select, C2 release) with a one-cycle head
load. Its C1 is the RTL's CHOOSE and its C2 is VERDICT with RELEASE. The
present model follows the RTL, and in it the reverts of cases 1 to 6 and 8
fail again. Case 2 now fails on a head load from an emptied merge queue, and
case 4 without its checker on the idle check. Case 7 has no revert in the
present model, which latches no age. The test case files give the stimulus and outcome at the design's
sizes, and the top-level testbench implements them.

Executable tests
----------------

Each counterexample runs as a scenario of the top-level testbench, named after
its test case file, and the eight make up the set ``model`` of
``tests/top/tests.list``. After ``make -C tests/top build flowhash`` the set is
run by ``python3 tests/top/run_tests.py model``, one simulation of seed 7 that
took 260 s, of which the power-up took 135 s.

The RTL's merge decision runs CHOOSE, RELOAD, VERDICT, RELEASE and RELOADED,
as the pipeline model now does. Where a case
needs one particular cycle, the testbench follows the design through probes of
internal signals (``tb/probes.vlt``) and acts after a core clock edge. A RAM
word is damaged through the RAM hook in the cycle of its read and repaired in
the next, so the scrubber does not count it again. Three hooks go beyond the
pins and the fault-injection sites. The monitor and capture readers' queue-ready
inputs and the capture stream's handshake can be forced low, and the free
list's prefetch register can be written. The release delay is loaded at one
cycle through the triplicated-register site, all three copies together. Each
test case file says how its case is driven and lists its checks.

Case 5 takes the merge visibility time as 14 core cycles, 164.7 ns or 21
counts, which is the limit that the merge unit testbench holds for a descriptor
write to reach a choice. The specification's release-delay table counts 13
cycles for the descriptor write and the merge queue to a choice, inside that
limit.

The top-level bench defines ``SYNC_MIX``, under which the first flop of every
synchronizer takes a changing bit one cycle late at random, in each copy on its
own. In one run, stamps of two ports whose SFDs were less than 4 ns apart
differed by -1 to 2 counts, and the core's copy of the timebase moved by -1 to
4 counts in one core cycle, where it moves by 1 or 2 without the model. A real
synchronizer never moves it backwards, because only a bit that changes inside
the sampling window can resolve late, while the model lets any bit that changed
since the last edge do so. The design is therefore checked against a superset
of the mixes it can meet. Cases
5, 7 and 8 therefore repeat a run until the two stamps are exactly one count
apart, with up to 240 runs in case 5 and 30 attempts in cases 7 and 8. Case 8
checks the clamp in every cycle against the timebase that the core read, and
picks its TIMEBASE_LOAD value so that a mix of old and new bits read after the
load cannot hold the clamp off for more than 31 counts.

Every check of these scenarios can be inverted by naming it in the environment
variable ``TB_NEGATE`` (``all``, a scenario, a check, or ``scenario.check``),
which shows that each of them fails on a wrong expectation. The check
``counters`` expects one uncorrectable word more or fewer than was injected.

===  ===========================  ========  ==============================================
No.  Scenario                     Status    Result with seed 7
===  ===========================  ========  ==============================================
1    model_flush_decision         passing   flush in RELOAD, VERDICT and RELEASE of the
                                            releasing decision (3 of 11 attempts), each
                                            decision cancelled
2    model_flush_head_load        passing   flush one cycle before the head load lands,
                                            head stays empty, census whole
3    model_flush_reader           passing   flush at the next pop, 15 cycles after the
                                            damaged word, reader 38 beats from the end
4    model_flush_counts           passing   counts 2 and 1 at the flush, 0 and 0 after,
                                            next cell freed once after both reads
5    model_merge_visibility       passing   101 runs, 40 with stamps one apart, A
                                            discarded at margins 1 to 5, released first
                                            from 6 counts on
6    model_discard_walk_push      passing   6 capture frees inside the 93-cycle walk of
                                            24 cells, none in a walk free's cycle
7    model_late_age_latch         passing   A discarded with stamps one count apart, in
                                            the second attempt
8    model_clamp_release          passing   B released in a clamp cycle with stamps one
                                            apart in the third attempt, last released
                                            stamp is B's, clamp rule kept in every cycle
===  ===========================  ========  ==============================================

The RTL walks a discarded frame one cell per monitor read slot, with a link
read and no beat read, where decision 5 reads one beat per grant. The slots of
the two readers alternate, so cell pushes still stay at one per cycle, which
case 6 checks.

Four changed copies of the RTL put back literal readings that the models had
rejected, and were run against the matching scenarios. Each scenario failed.
With the merge's flush gating removed and the clamp written over a release,
cases 1 and 8 failed on a release after the flush and on A leaving after B. With the quarantine counts kept over a flush, case 4 failed on the
counts. With the readers running on after a flush, case 3 failed on the reader
state, a cell held twice and a free count of 2,561. With the discard walk moved
to the capture reader's slots, case 6 failed on the read slot, the census and
Q's capture copy.

With an earlier timing of the same scenarios, cases 1 and 5 each failed once on
an unexpected frame, a longest frame with one 8-byte word replaced by another
frame's word. That was the lost ingress FIFO write of the simulation
(``runs/2026-12-21-top-bench.md``), since fixed, and no check of these
scenarios was involved. The frame that carries case 1's link reads had been
shortened to 512 bytes before the fix and was left so.

When the synchronizer model was added, case 5 reached only margin 36 in its 90
runs, and case 8 failed its clamp check in both of its attempts, each of which
had checked a fixed distance of 2^30 to 2^30 + 2 counts 3 us after a load of the
timebase plus 0x50000000. After the first load the core read 701D4ED3 for one
cycle, between the old count 001D4ED3 and the new 501D4C14. The clamp set the
last released stamp to 301D4ED3 from it, which left it 1FFFFD41 behind the next
timebase, where the rule keeps the clamp off. After the second load the
timebase moved by three counts in the cycle after the clamp had acted, which
left the last released stamp 40000003 behind it. The RTL followed the clamp rule
in both. With the old load value and the present checks, seed 7 kept the rule
in every cycle of 11 attempts, and ``clamp_holds`` failed in 3 of them.

Left out
--------

Neither model contains data beats, ECC, the voters, the lookup, the egress
FIFOs or any clock crossing. The pipeline model steps the timebase at most
once per core cycle, where the design steps it 1.47 times per cycle on
average, so a decision sees at most two steps between CHOOSE and VERDICT in
the model and up to three in the design. The order and ownership results do
not depend on that rate, because the message model allows any interleaving of
steps, but the cycle counts of decision 3 are core cycles and must be
converted at the real rate.

The pipeline model keeps the RTL's rules but not all of its latencies. The
table lists where it differs from the RTL and why the results still hold.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - RTL
     - Pipeline model
     - Reason
   * - Rebuild of 16 cycles, merge flush 2 cycles later, release back to the
       buffer's release register in 3 more
     - Rebuild of 2 cycles, merge flush 1 cycle later, release back in 1
     - Scaled. The rebuild must exceed the merge's lag plus the way back, 4
       cycles in the RTL, and the model fails at 1 cycle against its 2.
   * - Descriptor 3 cycles after the last beat, then 2 boundary stages
     - Written in the cycle of the last beat
     - Pure delay in a FIFO path, counted in the release-delay table. The
       copy engine sends no descriptor in a rebuild, and one sent before it
       reaches the merge a cycle before the merge's flush, which clears it.
   * - The reader fetches its next output queue entry while it walks a frame
     - An entry is taken only by an idle reader
     - The entry is only held, and a rebuild clears it. It frees one more
       queue slot early, which admission sees sooner.
   * - Beat slots in a fixed rotation of 8 cycles per port, a port without
       two prefetched cells loses its slot
     - Work-conserving rotation, the engine stalls for an empty prefetch
       queue
     - Timing only. The specification's release-delay table counts one lost
       slot per frame.
   * - Front register and prefetch queue of 4, RAM read latency 3, a push
       written to the RAM one cycle after it, ``available`` counting a
       returned cell one cycle after the push
     - Prefetch queue of 2, RAM read latency 1, a push counted at once
     - Scaled to 3 cells. A pushed pointer reaches the prefetch queue no
       earlier in the RTL than in the model, so the margin of decision 8 only
       grows.
   * - Admission stages 5 cycles deep, a decision every 2 cycles
     - Admission in the cycle of the header
     - Each RTL decision sees the counters after the previous commit, as the
       model's does.
   * - Range flags from the check of the previous cycle
     - Range taken at CHOOSE
     - The model's ages stay below half the stamp range, so every valid head
       is in range in both.

The pipeline model was cut down to stay within 300 s. Earlier versions with 4
cells and one frame size per port ran past 335 s, and with 3 cells and both
frame sizes on both ports explored 577,428 states in 221 s before the liveness
check. It has no header older than its admission cycle, so late frames come
only from copy times and timebase steps. Its counter hands out 3 cells after a
rebuild instead of 2,560, so the RAM is read again after three pops. The
message model holds the timebase at zero and the counts rebased, as described
under Scaling, and leaves out the flush.
