#pragma once

#include "frames.h"
#include "model.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>

namespace tb {

// 125 MHz within +-100 ppm, wandering between random targets
class DriftClock {
public:
    DriftClock(Random& random, bool drift, double phase_ps, double ppm = 0.0, double ppm_limit = 100.0);

    uint64_t next_ps() const { return uint64_t(next_edge + 0.5); }
    bool level() const { return high; }
    double ppm() const { return offset; }
    void toggle();
    void stop() { halted = true; }
    void resume(uint64_t now_ps) { halted = false, next_edge = double(now_ps) + 4000.0; }
    bool stopped() const { return halted; }
    void hold_ppm(double ppm) { offset = ppm, target = ppm, drifting = false; }

    double low_ppm = 0.0, high_ppm = 0.0;

private:
    Random& random;
    bool drifting;
    double limit;
    double offset, target, slope = 0.0;
    double next_edge;
    bool high = false;
    bool halted = false;
};

struct WireFrame {
    std::shared_ptr<Sent> frame;
    int error_byte = -1;  // RX_ER on this byte after the SFD
    int gap = 12;         // idle byte times after the frame
};

// The data changes with the edge that samples it, which is the PHY-delayed
// (RGMII-ID) timing at zero setup. Idle cycles carry the in-band status of a
// full-duplex gigabit link.
class RgmiiSource {
public:
    RgmiiSource(Random& random, bool drift, double ppm = 0.0) : clock(random, drift, double(random() % 8000), ppm) {}

    void edge();  // at clock.next_ps()
    void send(const WireFrame& wire) { queue.push_back(wire); }
    bool idle() const { return queue.empty() && !active; }
    size_t queued() const { return queue.size(); }

    DriftClock clock;
    uint8_t rxd = 0xD;
    bool ctl = false;

    // a frame waits at the start of its preamble until the gate opens
    std::function<bool()> gate;
    std::function<void(const std::shared_ptr<Sent>&)> on_sfd;
    std::function<void(const std::shared_ptr<Sent>&)> on_end;
    uint64_t bytes_sent = 0;

private:
    std::deque<WireFrame> queue;
    bool active = false;
    int position = 0;  // -8 to -1 preamble and SFD, then frame bytes, then gap
    WireFrame current;
    uint8_t byte = 0;
    bool valid = false, error = false;
};

// decodes an RGMII transmit port, sampled right after each TXC edge
class RgmiiSink {
public:
    void sample(bool clock, uint8_t txd, bool ctl, uint64_t now_ps);

    std::function<void(const Observed&)> on_frame;
    uint64_t frames = 0, short_gaps = 0, edges = 0;
    uint64_t min_period_ps = UINT64_MAX, max_period_ps = 0;

private:
    bool last_clock = false;
    bool in_frame = false;
    bool rise_valid = false;
    uint8_t low = 0;
    Bytes wire;
    Observed current;
    uint64_t idle_bytes = 1000;
    uint64_t last_rise_ps = 0;
};

}
