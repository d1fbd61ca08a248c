#pragma once

#include <array>
#include <cstdint>

// The stage allowances of the release delay derivation in the specification
// (Ordering, Release delay), in cycles of each stage's own clocks. The selftest
// reads the specification's table and fails when its figures differ from the
// ones derived here.
namespace tb::release {

constexpr double rx_ns = 8.0 * 1.0001;  // 125 MHz - 100 ppm
constexpr double core_ns = 1000.0 / 85.0;
constexpr double sram_ns = 1000.0 / 150.0;
constexpr double count_ns = 8.0;

struct Stage {
    double rx = 0, core = 0, sram = 0, counts = 0;
    constexpr double ns() const { return rx * rx_ns + core * core_ns + sram * sram_ns + counts * count_ns; }
};

constexpr Stage reception{1536};
constexpr Stage fcs_commit{66};
constexpr Stage commit_crossing{0, 3};
constexpr Stage header_read{0, 8};
constexpr Stage lookup{0, 23, 100};
constexpr Stage admission{0, 23};
// the first beat within 10 cycles of the command, 47 more one slot of 8 cycles
// apart, and one slot lost to the free list
constexpr double copy_first_beat = 10, copy_beats = 47 * 8, copy_lost_slot = 8;
constexpr Stage copy{0, copy_first_beat + copy_beats + copy_lost_slot};
constexpr Stage descriptor{0, 15};
constexpr Stage timebase{0, 0, 0, 2};

// the descriptor stage up to the write, before the boundary stages and the merge
constexpr double descriptor_write_cycles = 3;

constexpr std::array<Stage, 9> stages{reception, fcs_commit, commit_crossing, header_read, lookup,
                                      admission, copy,       descriptor,      timebase};

constexpr double total_ns() {
    double sum = 0;
    for (const Stage& stage : stages)
        sum += stage.ns();
    return sum;
}

// the default RELEASE_DELAY, the next whole count above the total
constexpr uint32_t default_delay = uint32_t(total_ns() / count_ns) + 1;

// from the last FCS byte to the descriptor write
constexpr double after_reception_ns() {
    return fcs_commit.ns() + commit_crossing.ns() + header_read.ns() + lookup.ns() + admission.ns() + copy.ns() +
           descriptor_write_cycles * core_ns;
}

}  // namespace tb::release
