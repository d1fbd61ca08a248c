#pragma once

#include "bench.h"

#include <vector>

namespace tb {

struct Traffic {
    std::vector<const Flow*> flows;
    int min_length = 64, max_length = 128;
    std::vector<int> lengths;  // when set, lengths are drawn from this list instead
    int min_gap = 12, max_gap = 12;
    double stall = 0.0;  // chance of a long pause after a frame
    int stall_bytes = 4000;
    double fcs_error = 0.0, runt = 0.0, giant = 0.0, rx_error = 0.0;
    bool tiny_runts = false;  // runts of 1 to 4 bytes, with no room for an FCS
};

// queues `frames` frames on `port` and returns them
std::vector<std::shared_ptr<Sent>> offer(Bench& bench, int port, int frames, const Traffic& traffic);
uint32_t next_serial();

// flows of each kind, installed once after power-up
struct Catalogue {
    std::vector<Flow> drop, mirror, quarantine, truncate, unknown;
    std::vector<const Flow*> all() const;
    std::vector<const Flow*> kept() const;  // every flow that leaves on an output
};

}
