#pragma once

#include "bench.h"

#include <array>
#include <functional>
#include <string>
#include <vector>

namespace tb {

struct Scenario {
    std::string name;
    bool smoke;
    std::function<void(Bench&)> run;
};

std::vector<Scenario> scenarios();
std::vector<Scenario> rate_scenarios();

// counters that every scenario checks against the model
struct Checkpoint {
    Counters counters;
    Expected expected;
    int monitor = 0, capture = 0, cut = 0, monitor_lost = 0, capture_lost = 0;
    uint64_t monitor_wire = 0, capture_wire = 0;
};

struct Allow {
    bool losses = false;          // frames may be lost somewhere after the MAC
    uint32_t loose_ports = 0;     // ports whose counts a reset leaves open
    bool lookup_errors = false;
    bool cut_frames = false;
    uint32_t congestion = 0;      // ports whose frames may meet congestion
    std::array<uint32_t, 15> uncorrectable{};  // words each unit must count, all injected
    std::array<uint32_t, 8> header_drops{};    // uncorrectable header drops each port must count
    std::array<int, 2> inverted{-1, -1};       // frames sent with an inverted FCS, when checked
};

Checkpoint checkpoint(Bench& bench);
// compares the counters gained since `start` with what the model expects
Counters check_counters(Bench& bench, const Checkpoint& start, const Allow& allow);
// drains the outputs and closes the output checks
void settle(Bench& bench);

void fail(Bench& bench, const char* format, ...) __attribute__((format(printf, 2, 3)));
void note(const char* format, ...) __attribute__((format(printf, 1, 2)));

// a named check that TB_NEGATE can invert, in the scenario that current_case names
extern std::string current_case;
void expect(Bench& bench, const char* check, bool ok, const char* format, ...) __attribute__((format(printf, 4, 5)));

}
