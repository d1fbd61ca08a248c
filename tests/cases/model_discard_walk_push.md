# Discard walk beside a quarantine free

Found by the pipeline model: the monitor reader walked a late descriptor without taking the shared read port and freed a cell in the same cycle as the capture reader freed a quarantine cell, which is two free list pushes in one cycle.

**Initial state.** Reset done, buffer empty, release delay set short so that late frames can be forced.

**Stimulus.** Port 1 commits a quarantined frame of 64 bytes. Port 0 commits a mirror frame of 128 bytes with an older stamp whose descriptor arrives after the quarantined frame has been released, so that it is marked discard. Keep the capture egress ready so that the capture reader is passing its cell while the monitor reader walks the discarded frame.

**Expected outcome.** The discarded frame does not leave. The monitor reader walks it through the shared read port, one beat per grant, so no cycle carries two free list pushes. The late count steps by one, the free count returns to 2,560, and the quarantined frame leaves whole on both ports.
