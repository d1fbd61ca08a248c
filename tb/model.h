#pragma once

#include "cuckoo.h"
#include "frames.h"
#include "release_delay.h"

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <list>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

namespace tb {

struct Config {
    int default_action = 2;
    int error_action = 3;
    std::array<int, 12> trunc_length{};
    uint32_t release_delay = release::default_delay;

    Config() { trunc_length.fill(128); }
};

// what the host has written into the flow table, by entry index {bucket, entry}
struct TableImage {
    std::vector<uint64_t> data = std::vector<uint64_t>(flowhash::FlowTable::slots, 0);
    std::set<uint32_t> uncorrectable;
};

enum class Reason { good, fcs, length, rx_error };

struct Verdict {
    int action = 0;
    bool miss = false;
    bool error = false;
    bool header_drop = false;  // dropped before its lookup, as for an uncorrectable header word
};

struct Outputs {
    bool monitor = false;
    bool capture = false;
    bool cut = false;
    Bytes monitor_bytes;
};

Reason classify(const Bytes& frame, bool rx_error);
Verdict look_up(const TableImage& table, const Config& config, const flowhash::Hash& hash);
Outputs outputs_for(const Bytes& frame, int action, const Config& config);

struct Sent;
// the verdict of a frame at its SFD, from its key or from a damaged key record
Verdict verdict_for(const TableImage& table, const Config& config, const Sent& frame);

// An uncorrectable word met on the way to one output. Bytes [from, to) may
// differ from the expected frame, and the FCS sent is the complement of the
// good one (the received FCS, or for a cut frame the FCS of the bytes sent).
struct Damage {
    bool set = false;
    size_t from = 0, to = 0;
};

// a frame sent into a tap port and what may come out of it; alternatives after
// the first are outcomes the specification allows besides the normal one, such
// as the error verdict for a lookup lost to an SRAM reset
struct Sent {
    int id = 0;
    int port = 0;
    uint64_t sequence = 0;  // per port
    uint64_t start_ps = 0;
    uint64_t sfd_ps = 0;
    uint64_t end_ps = 0;
    Bytes bytes;
    bool rx_error = false;
    Reason reason = Reason::good;
    Verdict verdict;
    std::vector<Outputs> alternatives;
    bool losable = false;
    bool key_uncorrectable = false;  // a key byte will be read with a double error
    std::string note;
    Damage damage[2];  // monitor, capture

    // results
    int monitor_index = -1;
    int capture_index = -1;
    int monitor_alternative = -1;
    int capture_alternative = -1;
    uint64_t monitor_sfd_ps = 0;
    bool lost_monitor = false;
    bool lost_capture = false;
};

struct Observed {
    Bytes bytes;  // after the SFD
    uint64_t start_ps = 0;
    uint64_t sfd_ps = 0;
    uint64_t end_ps = 0;
    bool preamble_ok = true;
    bool tx_error = false;
    bool odd_nibbles = false;
};

// A frame may leave only after every frame that must precede it has left or
// been declared lost, and only a losable frame may be declared lost. Frames on
// different ports whose SFDs are within 16 ns may leave in either order.
class OutputChecker {
public:
    OutputChecker(const char* name, bool capture) : name(name), capture(capture) {}

    void expect(const std::shared_ptr<Sent>& frame);
    void observe(const Observed& frame);
    void finish();  // end of a scenario: whatever is pending is missing or lost

    // frames that were cut on the wire by a transmit reset are allowed inside this span
    size_t allow_cut(uint64_t from_ps, uint64_t to_ps) {
        cut_windows.push_back({from_ps, to_ps});
        return cut_windows.size() - 1;
    }
    void close_cut(size_t window, uint64_t to_ps) { cut_windows[window].second = to_ps; }

    size_t waiting() const;  // pending frames that must still leave
    size_t pending_count() const { return pending.size(); }

    static constexpr uint64_t tie_ps = 16000;

    std::string name;
    bool capture;
    int matched = 0, lost = 0, skipped = 0, cut = 0, errors = 0;
    uint64_t max_latency_ps = 0;
    uint64_t first_error_ps = UINT64_MAX;
    uint64_t now_ps = 0;
    std::vector<std::string> messages;
    std::vector<std::shared_ptr<Sent>> order;  // frames in the order they left

private:
    struct Entry {
        std::shared_ptr<Sent> frame;
        bool optional;  // not every alternative leaves on this output
    };

    bool must_precede(const Sent& earlier, const Sent& later) const;
    int wants(const Sent& frame, const Bytes& bytes) const;
    bool in_cut_window(const Observed& frame) const;
    void error(const std::string& text);

    std::list<Entry> pending;  // sorted by SFD
    std::vector<std::pair<uint64_t, uint64_t>> cut_windows;
};

}
