# Discard walk beside a quarantine free

The pipeline model showed that a monitor reader walking a late descriptor without the shared read port frees a cell in the same cycle as the capture reader frees a quarantined cell, which is two free list pushes in one cycle.

**Initial state.** Reset done, buffer empty, release delay set short so that late frames can be forced.

**Stimulus.** Port 1 commits a quarantined frame of 512 bytes (8 cells). Port 0 commits a mirror frame of 1,536 bytes whose SFD comes just before that of the quarantined frame. With the short release delay its descriptor arrives after the quarantined frame has been released, so it is marked discard. Hold the capture egress not ready until the monitor reader has passed the quarantined frame, then let it run while the monitor reader walks the discarded frame, so that the capture reader frees the quarantined cells during the walk.

**Expected outcome.** The discarded frame does not leave. The monitor reader walks it through the shared read port, one beat per grant, so no cycle carries two free list pushes. The late count steps by one, the free count returns to 2,560, and the quarantined frame leaves whole on both ports.

**Test.** Set `model`, scenario `model_discard_walk_push` of the top-level testbench (`tests/top/tests.list`).

**How it is driven.** The capture egress cannot be held from the pins, so the capture stream's handshake is forced low at both ends, ready toward the buffer and valid toward the egress (forced nets added in `tb/probes.vlt`). The release delay is 100 counts and Q's SFD follows M's by 100 ns. The capture reader buffers Q's first four beats and waits, while the monitor reader passes all eight cells. The hold is dropped in the cycle in which the monitor reader starts walking M. The RTL walks a discarded frame one cell per monitor read slot, with a link read and no beat read, rather than one beat per grant.

**Checks.** The monitor reader has passed all of Q when the walk starts, the walk frees M's 24 cells, each in a monitor read slot, and at least one capture free falls inside the walk. No cycle carries a free from both readers. M never leaves, Q leaves on both ports, one late discard and one freed discard are counted, and the free count and census are whole at the end.
